--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=host_grant",
       "+test=busy_writes",
       "+test=config_errors",
-      "+test=full_scale"
+      "+test=full_scale",
+      "+test=end_marker"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/ppe_model_pkg.sv
+++ b/model/ppe_model_pkg.sv
@@ -21,7 +21,10 @@
   localparam logic [15:0] ADDR_STATUS = 16'h0008;
   localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
   localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0010;
-  localparam logic [31:0] ID_VALUE = 32'h5050_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5050_4502;
+
+  // Input word indices
+  localparam logic [1:0] INDEX_END = 2'd3;
 
   // Core registers
   localparam logic [15:0] ADDR_LINE_EN_LO = 16'h0020;
--- a/tb/ppe_tb.sv
+++ b/tb/ppe_tb.sv
@@ -520,6 +520,7 @@
   bit din_taken = 1'b0;
   longint din_low_since = 0;
   int din_words = 0;
+  int end_markers = 0;
 
   // Judge a word as the input unit will when it leaves the FIFO
   function automatic void din_accepted(input logic [5:0] tag, input logic [31:0] data,
@@ -530,6 +531,14 @@
     line = int'(tag);
     index = int'(data[31:30]);
     din_words++;
+
+    // An end-of-call marker never sets the flag, and an active line then waits for index 0
+    if (data[31:30] == INDEX_END) begin
+      end_markers++;
+      if (active_state(line, t, t + INPUT_MARGIN) != 0)
+        frame_index[line] = 0;
+      return;
+    end
     if (core_window(t, t + INPUT_MARGIN) && !core_running(t)) begin
       flag_set(flag_id(OVERRUN, line), t, t + INPUT_MARGIN + CORE_SETTLE, 1'b0);
       frame_index[line] = -1;
@@ -1865,7 +1874,7 @@
     // An access in the first cycle after the release
     reg_read(ADDR_ID, data);
     if (data !== ID_VALUE)
-      fail($sformatf("ID reads %h", data));
+      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
     reg_read(ADDR_CONFIG, data);
     n_states = int'(data[7:0]);
     n_states_known = 1'b1;
@@ -2904,6 +2913,11 @@
       din_drain();
       wait_active(line_set(5, 1));
       tick(INPUT_MARGIN);
+      if (trial % 3 == 2) begin
+        read_line_bit(ADDR_OVERRUN_LO, 5, seen);
+        if (seen)
+          fail("a word of index 3 sent during line 5's initialisation set its overrun flag");
+      end
       clear_flag(OVERRUN, 5);
       din_push(5, {2'd0, 30'($urandom())});
       din_drain();
@@ -3782,6 +3796,159 @@
     read_flags();
   endtask
 
+  // End-of-call marker
+  // Send words to one line and judge its overrun flag, IRQ_STATUS bit 0 and irq, with the overrun
+  // interrupt alone enabled. The flag is cleared afterwards whatever it showed, so that a wrong
+  // flag does not hide the next case.
+  task automatic marker_words(input string label, input int line, input logic [1:0] indices [$],
+                              input bit flag_expected);
+    logic [31:0] data;
+    bit seen;
+    string register;
+    register = (line < 32) ? "OVERRUN_LO" : "OVERRUN_HI";
+    note(label);
+    foreach (indices[i])
+      din_push(line, {indices[i], 30'($urandom())});
+    din_drain();
+    tick(INPUT_MARGIN);
+    read_line_bit(ADDR_OVERRUN_LO, line, seen);
+    if (seen !== flag_expected)
+      fail($sformatf("%s: %s bit %0d reads %0d, expected %0d", label, register, line % 32, seen,
+                     flag_expected));
+    reg_read(ADDR_IRQ_STATUS, data);
+    if (data[OVERRUN] !== flag_expected)
+      fail($sformatf("%s: IRQ_STATUS bit 0 reads %b, expected %0d", label, data[OVERRUN],
+                     flag_expected));
+    tick(16);
+    if (irq !== flag_expected)
+      fail($sformatf("%s: irq is %b with the overrun interrupt enabled, expected %0d", label, irq,
+                     flag_expected));
+    clear_flag(OVERRUN, line);
+    tick(16);
+    if (irq !== 1'b0)
+      fail($sformatf("%s: irq is %b after the overrun flag of line %0d was cleared", label, irq,
+                     line));
+  endtask
+
+  // Judge the words, then send a whole block, which must play and leave the flag clear
+  task automatic marker_case(input string label, input int line, input logic [1:0] indices [$],
+                             input bit flag_expected);
+    bit seen;
+    marker_words(label, line, indices, flag_expected);
+    send_block(line, random_data());
+    wait_drained(line_set(line, 1), 20000);
+    tick(INPUT_MARGIN);
+    read_line_bit(ADDR_OVERRUN_LO, line, seen);
+    if (seen)
+      fail($sformatf("%s: the whole block sent next set the overrun flag of line %0d", label,
+                     line));
+    if (irq !== 1'b0)
+      fail($sformatf("%s: irq is %b after the whole block sent next", label, irq));
+  endtask
+
+  task automatic test_end_marker();
+    logic [31:0] data;
+    bit seen;
+    int count;
+    longint limit;
+    note("lines 0 and 33 carry calls, lines 7 and 40 stay disabled, overrun interrupt enabled");
+    write_line_config(7, normal_config());
+    start_lines(line_set(0, 1) | line_set(33, 1));
+    poll_lines(line_set(0, 1) | line_set(33, 1));
+    reg_write(ADDR_IRQ_ENABLE, 32'h1);
+    feed(0, 1);
+    feed(33, 1);
+    wait_drained(line_set(0, 1) | line_set(33, 1), 40000);
+    read_flags();
+
+    // Active lines between blocks and inside one
+    marker_case("index 3 on active line 0 between blocks", 0, '{2'd3}, 1'b0);
+    marker_case("three words of index 3 on active line 33 between blocks", 33, '{2'd3, 2'd3, 2'd3},
+                1'b0);
+    marker_case("index 3 after index 0 on line 0, then index 0 starting a block in its slot", 0,
+                '{2'd0, 2'd3}, 1'b0);
+    marker_case("index 3 after index 1 on line 33", 33, '{2'd0, 2'd1, 2'd3}, 1'b0);
+    marker_case("index 3 after index 1 on line 0, then a whole block at once", 0,
+                '{2'd0, 2'd1, 2'd3, 2'd0, 2'd1, 2'd2}, 1'b0);
+
+    // After a marker the line waits for index 0, and other words still set the flag
+    marker_case("index 1 after index 0 and index 3 on line 0 is out of sequence", 0,
+                '{2'd0, 2'd3, 2'd1}, 1'b1);
+    marker_case("index 2 after index 1 and index 3 on line 33 is out of sequence", 33,
+                '{2'd0, 2'd1, 2'd3, 2'd2}, 1'b1);
+    marker_case("index 2 after index 3 on line 0 is out of sequence", 0, '{2'd3, 2'd2}, 1'b1);
+    marker_case("index 0 discarding a partial block opened after index 3 on line 33", 33,
+                '{2'd0, 2'd3, 2'd0, 2'd1, 2'd0, 2'd1, 2'd2}, 1'b1);
+    marker_case("index 3 leaves the flag that index 1 set on line 0", 0, '{2'd1, 2'd3}, 1'b1);
+
+    // Lines that are not active
+    marker_words("index 3 for disabled line 7", 7, '{2'd3}, 1'b0);
+    marker_words("two words of index 3 for disabled line 40", 40, '{2'd3, 2'd3}, 1'b0);
+    marker_words("index 2 for disabled line 40 still sets the flag", 40, '{2'd2}, 1'b1);
+    marker_words("index 3 leaves the flag that index 0 set for disabled line 7", 7, '{2'd0, 2'd3},
+                 1'b1);
+
+    // Words 13 cycles apart span the initialisation, so that some are judged after its clear of the
+    // flags
+    note("line 7 enabled while words of index 3 arrive through its initialisation");
+    din_gap = 0;
+    set_enables(enable_shadow | line_set(7, 1));
+    for (int i = 0; i < 8; i++) begin
+      din_push(7, {INDEX_END, 30'($urandom())});
+      tick(13);
+    end
+    wait_active(line_set(7, 1));
+    din_drain();
+    din_gap = 30;
+    tick(INPUT_MARGIN);
+    read_line_bit(ADDR_OVERRUN_LO, 7, seen);
+    if (seen)
+      fail("words of index 3 sent through line 7's initialisation set its overrun flag");
+    poll[7] = 1'b1;
+    marker_case("index 3 after index 1 on line 7, just enabled", 7, '{2'd0, 2'd1, 2'd3}, 1'b0);
+
+    // A line whose output buffers and input slots are all full
+    note("line 33 not drained: two blocks fill its output buffers and two more its input slots");
+    poll[33] = 1'b0;
+    highway_idle_wait();
+    reg_read(state_address(33, OFFSET_PS2), data);
+    count = int'(data[31:16]) + 2;
+    send_block(33, random_data());
+    send_block(33, random_data());
+    limit = cycle + 40000;
+    do
+      reg_read(state_address(33, OFFSET_PS2), data);
+    while (int'(data[31:16]) < count && cycle < limit);
+    if (int'(data[31:16]) < count)
+      fail("line 33 did not commit two blocks");
+    send_block(33, random_data());
+    send_block(33, random_data());
+    din_drain();
+    tick(INPUT_MARGIN);
+    slots_full[33] = 1'b1;
+    marker_words("index 3 on line 33 with both slots full", 33, '{2'd3}, 1'b0);
+    marker_words("index 0 on line 33 with both slots full still sets the flag", 33, '{2'd0}, 1'b1);
+    poll[33] = 1'b1;
+    wait_completed(33, completed[33] + 2, 20000);
+    slots_full[33] = 1'b0;
+    wait_drained(line_set(33, 1), 40000);
+    marker_case("index 3 after index 0 on line 33, drained again", 33, '{2'd0, 2'd3}, 1'b0);
+
+    // The order rule for a word and its line's disable
+    note("line 33 disabled after its call");
+    set_enables(enable_shadow & ~line_set(33, 1));
+    marker_words("index 3 for line 33 after its disable", 33, '{2'd3}, 1'b0);
+    marker_words("index 1 for line 33 after its disable still sets the flag", 33, '{2'd1}, 1'b1);
+
+    // A block that the marker should have discarded would play within this time
+    note("no block is played that the model does not expect");
+    tick(6000);
+    poll_lines('0);
+    highway_idle_wait();
+    read_flags();
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
   // Run selection: each test runs in a process of its own
   bit test_started = 1'b0;
   bit test_ended = 1'b0;
@@ -3875,6 +4042,14 @@
   end
 
   initial begin
+    wait (test_started);
+    if (test_name == "end_marker") begin
+      test_end_marker();
+      test_ended = 1'b1;
+    end
+  end
+
+  initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
@@ -3892,13 +4067,13 @@
     note($sformatf("start, clk period %0.3f ns, seed %0d", period_ns, seed));
     if (!(test_name inside {"workload", "axi", "din_overrun", "highway", "lines", "core_reset",
                             "host_reset", "host_grant", "busy_writes", "config_errors",
-                            "full_scale"})) begin
+                            "full_scale", "end_marker"})) begin
       fail($sformatf("no test named %s", test_name));
       finish_run();
     end
     if (test_name inside {"workload", "din_overrun"})
       watchdog_cycles = 800000;
-    else if (test_name == "highway")
+    else if (test_name inside {"highway", "end_marker"})
       watchdog_cycles = 400000;
     else
       watchdog_cycles = 200000;
@@ -3906,8 +4081,9 @@
     test_started = 1'b1;
     wait (test_ended);
     tick(64);
-    note($sformatf("%0d good blocks, %0d discarded, %0d saturated, %0d committed through another predecessor, %0d input words",
-                   blocks_good, blocks_bad, blocks_saturated, blocks_predecessor, din_words));
+    note($sformatf("%0d good blocks, %0d discarded, %0d saturated, %0d committed through another predecessor, %0d input words, %0d end-of-call markers",
+                   blocks_good, blocks_bad, blocks_saturated, blocks_predecessor, din_words,
+                   end_markers));
     note($sformatf("%0d AXI accesses, %0d read bits judged, %0d left open", axi_accesses, bits_judged,
                    bits_open));
     finish_run();
