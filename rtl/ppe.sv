// Betimes-PPE top level
module ppe #(
  parameter int N_STATES = 12
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        din_valid,
  output logic        din_ready,
  input  logic [31:0] din_data,
  input  logic [5:0]  din_tag,

  input  logic        hw_req,
  input  logic [5:0]  hw_slot,
  output logic [15:0] hw_sample,
  output logic        hw_valid,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets and the host handshake
  logic         rst;
  logic         core_hold;
  logic         host_quiet;
  logic         axi_rst_n_sampled;
  logic         axi_rst;
  logic         h_req;
  logic         h_write;
  logic [15:0]  h_addr;
  logic [31:0]  h_wdata;
  logic [3:0]   h_wstrb;
  logic         h_ack;
  logic [31:0]  h_rdata;
  logic         h_err;
  logic [3:0]   flag_any;

  // Line state
  logic         en_wr;
  logic [63:0]  en_wdata;
  logic [63:0]  en_wmask;
  logic [63:0]  en;
  logic [63:0]  active;
  logic [63:0]  busy;
  logic         host_wait;
  logic [5:0]   host_wait_line;
  logic [127:0] in_full;
  logic [127:0] ob_full;
  logic         line_clear;
  logic [5:0]   line_clear_id;
  logic         slot_free;
  logic [5:0]   free_line;
  logic         free_slot;
  logic         set_full;
  logic [5:0]   set_line;
  logic         set_buf;
  logic         overrun_set;
  logic [5:0]   overrun_line;
  logic         underrun_set;
  logic [5:0]   underrun_line;
  logic         cfgerr_set;
  logic [5:0]   cfgerr_line;
  logic         sat_set;
  logic [5:0]   sat_line;
  logic [6:0]   k_bits;

  // Stage control
  logic         map_start;
  logic [5:0]   map_line;
  logic         map_slot;
  logic         map_bank;
  logic         map_done;
  logic         map_err;
  logic         search_start;
  logic [5:0]   search_line;
  logic         search_bank;
  logic         search_done;
  logic         search_sat;
  logic         pfe_start;
  logic [5:0]   pfe_line;
  logic         pfe_parity;
  logic         pfe_done;
  logic [3:0]   cand_sym;
  logic [63:0]  cand_levels;

  // Host memory ports
  logic [5:0]   host_pc_req;
  logic [5:0]   host_pc_we;
  logic [23:0]  host_pc_wmask;
  logic [53:0]  host_pc_addr;
  logic [191:0] host_pc_wdata;
  logic         host_ps0_req;
  logic         host_ps0_we;
  logic [3:0]   host_ps0_wmask;
  logic [8:0]   host_ps0_addr;
  logic [31:0]  host_ps0_wdata;
  logic         host_ps1_req;
  logic [8:0]   host_ps1_addr;
  logic         host_ps2_req;
  logic [8:0]   host_ps2_addr;
  logic         host_cm_req;
  logic         host_cm_we;
  logic [3:0]   host_cm_wmask;
  logic [7:0]   host_cm_addr;
  logic [31:0]  host_cm_wdata;

  // Scheduler memory ports
  logic [5:0]   sched_pc_req;
  logic [5:0]   sched_pc_we;
  logic [53:0]  sched_pc_addr;
  logic [191:0] sched_pc_wdata;
  logic         sched_ps1_req;
  logic         sched_ps1_we;
  logic [8:0]   sched_ps1_addr;
  logic [31:0]  sched_ps1_wdata;
  logic         sched_ps2_req;
  logic         sched_ps2_we;
  logic [8:0]   sched_ps2_addr;
  logic [31:0]  sched_ps2_wdata;

  // Search memory ports
  logic [5:0]   search_pc_req;
  logic [53:0]  search_pc_addr;
  logic         search_ps0_req;
  logic [8:0]   search_ps0_addr;
  logic         search_ps1_req;
  logic         search_ps1_we;
  logic [8:0]   search_ps1_addr;
  logic [31:0]  search_ps1_wdata;
  logic         search_ps2_req;
  logic         search_ps2_we;
  logic [8:0]   search_ps2_addr;
  logic [31:0]  search_ps2_wdata;

  // Prefilter engine memory ports
  logic [5:0]   pfe_pc_req;
  logic [5:0]   pfe_pc_we;
  logic [53:0]  pfe_pc_addr;
  logic [191:0] pfe_pc_wdata;
  logic         pfe_ps1_req;
  logic [8:0]   pfe_ps1_addr;
  logic         pfe_ob0_req;
  logic         pfe_ob0_we;
  logic [8:0]   pfe_ob0_addr;
  logic [31:0]  pfe_ob0_wdata;
  logic         pfe_ob1_req;
  logic         pfe_ob1_we;
  logic [8:0]   pfe_ob1_addr;
  logic [31:0]  pfe_ob1_wdata;

  // Input, mapper and highway memory ports
  logic         din_ib_req;
  logic         din_ib_we;
  logic [8:0]   din_ib_addr;
  logic [31:0]  din_ib_wdata;
  logic         map_ib_req;
  logic [8:0]   map_ib_addr;
  logic         map_cm_req;
  logic [7:0]   map_cm_addr;
  logic         hwy_ob0_req;
  logic [8:0]   hwy_ob0_addr;
  logic         hwy_ob1_req;
  logic [8:0]   hwy_ob1_addr;

  // Wrapper results, per bank and requester
  logic [3:0]   pc_gnt [6];
  logic [3:0]   pc_rvalid [6];
  logic [31:0]  pc_rdata [6];
  logic [5:0]   search_pc_gnt;
  logic [5:0]   search_pc_rvalid;
  logic [5:0]   pfe_pc_gnt;
  logic [5:0]   pfe_pc_rvalid;
  logic [5:0]   sched_pc_gnt;
  logic [5:0]   host_pc_gnt;
  logic [5:0]   host_pc_rvalid;
  logic [191:0] pc_rdata_all;
  logic [1:0]   ps0_gnt;
  logic [1:0]   ps0_rvalid;
  logic [31:0]  ps0_rdata;
  logic [3:0]   ps1_gnt;
  logic [3:0]   ps1_rvalid;
  logic [31:0]  ps1_rdata;
  logic [2:0]   ps2_gnt;
  logic [2:0]   ps2_rvalid;
  logic [31:0]  ps2_rdata;
  logic [1:0]   ob0_gnt;
  logic [1:0]   ob0_rvalid;
  logic [31:0]  ob0_rdata;
  logic [1:0]   ob1_gnt;
  logic [1:0]   ob1_rvalid;
  logic [31:0]  ob1_rdata;
  logic [1:0]   ib_gnt;
  logic [1:0]   ib_rvalid;
  logic [31:0]  ib_rdata;
  logic [1:0]   cm_gnt;
  logic [1:0]   cm_rvalid;
  logic [31:0]  cm_rdata;

  // Scan chains are inserted after synthesis
  assign scan_out = 8'd0;

  // Resets
  ppe_rst u_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .host_quiet (host_quiet),
    .core_rst   (rst),
    .core_hold  (core_hold)
  );

  // Register the core reset beside each unit and memory, so that no one net spans the die. Every
  // copy is one cycle behind core_hold, which the host domain watches, and all release together.
  logic       rst_host;
  logic       rst_sched;
  logic       rst_din;
  logic       rst_map;
  logic       rst_search;
  logic       rst_pfe;
  logic       rst_hwy;
  logic [5:0] rst_pc;
  logic       rst_ps0;
  logic       rst_ps1;
  logic       rst_ps2;
  logic       rst_ob0;
  logic       rst_ob1;
  logic       rst_ib;
  logic       rst_cm;

  always_ff @(posedge clk) begin
    rst_host <= rst;
    rst_sched <= rst;
    rst_din <= rst;
    rst_map <= rst;
    rst_search <= rst;
    rst_pfe <= rst;
    rst_hwy <= rst;
    rst_pc <= {6{rst}};
    rst_ps0 <= rst;
    rst_ps1 <= rst;
    rst_ps2 <= rst;
    rst_ob0 <= rst;
    rst_ob1 <= rst;
    rst_ib <= rst;
    rst_cm <= rst;
  end

  ppe_sync u_axi_rst_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_rst_n_sampled)
  );

  ppe_test_mux u_axi_reset_select (
    .test_mode  (test_mode),
    .functional (~axi_rst_n_sampled),
    .raw        (~axi_rst_n),
    .selected   (axi_rst)
  );

  // Host interface
  ppe_axi #(
    .N_STATES (N_STATES)
  ) u_axi (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .h_req         (h_req),
    .h_write       (h_write),
    .h_addr        (h_addr),
    .h_wdata       (h_wdata),
    .h_wstrb       (h_wstrb),
    .h_ack         (h_ack),
    .h_rdata       (h_rdata),
    .h_err         (h_err),
    .core_hold     (core_hold),
    .host_quiet    (host_quiet),
    .flag_any      (flag_any)
  );

  ppe_host u_host (
    .clk            (clk),
    .rst            (rst_host),
    .scan_en        (scan_en),
    .core_hold      (core_hold),
    .h_req          (h_req),
    .h_write        (h_write),
    .h_addr         (h_addr),
    .h_wdata        (h_wdata),
    .h_wstrb        (h_wstrb),
    .h_ack          (h_ack),
    .h_rdata        (h_rdata),
    .h_err          (h_err),
    .en_wr          (en_wr),
    .en_wdata       (en_wdata),
    .en_wmask       (en_wmask),
    .en             (en),
    .active         (active),
    .busy           (busy),
    .host_wait      (host_wait),
    .host_wait_line (host_wait_line),
    .overrun_set    (overrun_set),
    .overrun_line   (overrun_line),
    .underrun_set   (underrun_set),
    .underrun_line  (underrun_line),
    .cfgerr_set     (cfgerr_set),
    .cfgerr_line    (cfgerr_line),
    .sat_set        (sat_set),
    .sat_line       (sat_line),
    .line_clear     (line_clear),
    .line_clear_id  (line_clear_id),
    .flag_any       (flag_any),
    .k_rd_line      (map_line),
    .k_rd_data      (k_bits),
    .pc_req         (host_pc_req),
    .pc_we          (host_pc_we),
    .pc_wmask       (host_pc_wmask),
    .pc_addr        (host_pc_addr),
    .pc_wdata       (host_pc_wdata),
    .pc_gnt         (host_pc_gnt),
    .pc_rvalid      (host_pc_rvalid),
    .pc_rdata       (pc_rdata_all),
    .ps0_req        (host_ps0_req),
    .ps0_we         (host_ps0_we),
    .ps0_wmask      (host_ps0_wmask),
    .ps0_addr       (host_ps0_addr),
    .ps0_wdata      (host_ps0_wdata),
    .ps0_gnt        (ps0_gnt[1]),
    .ps0_rvalid     (ps0_rvalid[1]),
    .ps0_rdata      (ps0_rdata),
    .ps1_req        (host_ps1_req),
    .ps1_addr       (host_ps1_addr),
    .ps1_gnt        (ps1_gnt[3]),
    .ps1_rvalid     (ps1_rvalid[3]),
    .ps1_rdata      (ps1_rdata),
    .ps2_req        (host_ps2_req),
    .ps2_addr       (host_ps2_addr),
    .ps2_gnt        (ps2_gnt[2]),
    .ps2_rvalid     (ps2_rvalid[2]),
    .ps2_rdata      (ps2_rdata),
    .cm_req         (host_cm_req),
    .cm_we          (host_cm_we),
    .cm_wmask       (host_cm_wmask),
    .cm_addr        (host_cm_addr),
    .cm_wdata       (host_cm_wdata),
    .cm_gnt         (cm_gnt[1]),
    .cm_rvalid      (cm_rvalid[1]),
    .cm_rdata       (cm_rdata)
  );

  // Scheduler
  ppe_sched u_sched (
    .clk            (clk),
    .rst            (rst_sched),
    .scan_en        (scan_en),
    .en_wr          (en_wr),
    .en_wdata       (en_wdata),
    .en_wmask       (en_wmask),
    .en             (en),
    .active         (active),
    .busy           (busy),
    .host_wait      (host_wait),
    .host_wait_line (host_wait_line),
    .in_full        (in_full),
    .ob_full        (ob_full),
    .line_clear     (line_clear),
    .line_clear_id  (line_clear_id),
    .slot_free      (slot_free),
    .free_line      (free_line),
    .free_slot      (free_slot),
    .set_full       (set_full),
    .set_line       (set_line),
    .set_buf        (set_buf),
    .map_start      (map_start),
    .map_line       (map_line),
    .map_slot       (map_slot),
    .map_bank       (map_bank),
    .map_done       (map_done),
    .map_err        (map_err),
    .search_start   (search_start),
    .search_line    (search_line),
    .search_bank    (search_bank),
    .search_done    (search_done),
    .search_sat     (search_sat),
    .pfe_start      (pfe_start),
    .pfe_line       (pfe_line),
    .pfe_parity     (pfe_parity),
    .pfe_done       (pfe_done),
    .cfgerr_set     (cfgerr_set),
    .cfgerr_line    (cfgerr_line),
    .sat_set        (sat_set),
    .sat_line       (sat_line),
    .pc_req         (sched_pc_req),
    .pc_we          (sched_pc_we),
    .pc_addr        (sched_pc_addr),
    .pc_wdata       (sched_pc_wdata),
    .pc_gnt         (sched_pc_gnt),
    .ps1_req        (sched_ps1_req),
    .ps1_we         (sched_ps1_we),
    .ps1_addr       (sched_ps1_addr),
    .ps1_wdata      (sched_ps1_wdata),
    .ps1_gnt        (ps1_gnt[2]),
    .ps2_req        (sched_ps2_req),
    .ps2_we         (sched_ps2_we),
    .ps2_addr       (sched_ps2_addr),
    .ps2_wdata      (sched_ps2_wdata),
    .ps2_gnt        (ps2_gnt[1])
  );

  // Datapath
  ppe_din u_din (
    .clk           (clk),
    .rst           (rst_din),
    .scan_en       (scan_en),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_tag       (din_tag),
    .line_active   (active),
    .line_clear    (line_clear),
    .line_clear_id (line_clear_id),
    .slot_free     (slot_free),
    .free_line     (free_line),
    .free_slot     (free_slot),
    .in_full       (in_full),
    .ib_req        (din_ib_req),
    .ib_we         (din_ib_we),
    .ib_addr       (din_ib_addr),
    .ib_wdata      (din_ib_wdata),
    .ib_gnt        (ib_gnt[0]),
    .overrun_set   (overrun_set),
    .overrun_line  (overrun_line)
  );

  ppe_map u_map (
    .clk       (clk),
    .rst       (rst_map),
    .scan_en   (scan_en),
    .start     (map_start),
    .line      (map_line),
    .slot      (map_slot),
    .k_bits    (k_bits),
    .wr_bank   (map_bank),
    .done      (map_done),
    .cfg_err   (map_err),
    .ib_req    (map_ib_req),
    .ib_addr   (map_ib_addr),
    .ib_gnt    (ib_gnt[1]),
    .ib_rvalid (ib_rvalid[1]),
    .ib_rdata  (ib_rdata),
    .cm_req    (map_cm_req),
    .cm_addr   (map_cm_addr),
    .cm_gnt    (cm_gnt[0]),
    .cm_rvalid (cm_rvalid[0]),
    .cm_rdata  (cm_rdata),
    .rd_bank   (search_bank),
    .rd_sym    (cand_sym),
    .rd_levels (cand_levels)
  );

  ppe_search #(
    .N_STATES (N_STATES)
  ) u_search (
    .clk         (clk),
    .rst         (rst_search),
    .scan_en     (scan_en),
    .start       (search_start),
    .line        (search_line),
    .cand_bank   (search_bank),
    .done        (search_done),
    .sat_err     (search_sat),
    .cand_sym    (cand_sym),
    .cand_levels (cand_levels),
    .pc_req      (search_pc_req),
    .pc_addr     (search_pc_addr),
    .pc_gnt      (search_pc_gnt),
    .pc_rvalid   (search_pc_rvalid),
    .pc_rdata    (pc_rdata_all),
    .ps0_req     (search_ps0_req),
    .ps0_addr    (search_ps0_addr),
    .ps0_gnt     (ps0_gnt[0]),
    .ps0_rvalid  (ps0_rvalid[0]),
    .ps0_rdata   (ps0_rdata),
    .ps1_req     (search_ps1_req),
    .ps1_we      (search_ps1_we),
    .ps1_addr    (search_ps1_addr),
    .ps1_wdata   (search_ps1_wdata),
    .ps1_gnt     (ps1_gnt[0]),
    .ps2_req     (search_ps2_req),
    .ps2_we      (search_ps2_we),
    .ps2_addr    (search_ps2_addr),
    .ps2_wdata   (search_ps2_wdata),
    .ps2_gnt     (ps2_gnt[0]),
    .ps2_rvalid  (ps2_rvalid[0]),
    .ps2_rdata   (ps2_rdata)
  );

  ppe_pfe u_pfe (
    .clk       (clk),
    .rst       (rst_pfe),
    .scan_en   (scan_en),
    .start     (pfe_start),
    .line      (pfe_line),
    .parity    (pfe_parity),
    .done      (pfe_done),
    .pc_req    (pfe_pc_req),
    .pc_we     (pfe_pc_we),
    .pc_addr   (pfe_pc_addr),
    .pc_wdata  (pfe_pc_wdata),
    .pc_gnt    (pfe_pc_gnt),
    .pc_rvalid (pfe_pc_rvalid),
    .pc_rdata  (pc_rdata_all),
    .ps1_req   (pfe_ps1_req),
    .ps1_addr  (pfe_ps1_addr),
    .ps1_gnt   (ps1_gnt[1]),
    .ps1_rvalid (ps1_rvalid[1]),
    .ps1_rdata (ps1_rdata),
    .ob0_req   (pfe_ob0_req),
    .ob0_we    (pfe_ob0_we),
    .ob0_addr  (pfe_ob0_addr),
    .ob0_wdata (pfe_ob0_wdata),
    .ob0_gnt   (ob0_gnt[1]),
    .ob1_req   (pfe_ob1_req),
    .ob1_we    (pfe_ob1_we),
    .ob1_addr  (pfe_ob1_addr),
    .ob1_wdata (pfe_ob1_wdata),
    .ob1_gnt   (ob1_gnt[1])
  );

  ppe_hwy u_hwy (
    .clk           (clk),
    .rst           (rst_hwy),
    .scan_en       (scan_en),
    .hw_req        (hw_req),
    .hw_slot       (hw_slot),
    .hw_sample     (hw_sample),
    .hw_valid      (hw_valid),
    .ob0_req       (hwy_ob0_req),
    .ob0_addr      (hwy_ob0_addr),
    .ob0_rdata     (ob0_rdata),
    .ob1_req       (hwy_ob1_req),
    .ob1_addr      (hwy_ob1_addr),
    .ob1_rdata     (ob1_rdata),
    .set_full      (set_full),
    .set_line      (set_line),
    .set_buf       (set_buf),
    .line_clear    (line_clear),
    .line_clear_id (line_clear_id),
    .line_active   (active),
    .full          (ob_full),
    .underrun_set  (underrun_set),
    .underrun_line (underrun_line)
  );

  // Coefficient and history banks: search, prefilter engine, scheduler, host
  for (genvar j = 0; j < 6; j++) begin : g_pc
    ppe_sram512 #(
      .N_PORTS (4)
    ) u_pc (
      .clk     (clk),
      .rst     (rst_pc[j]),
      .scan_en (scan_en),
      .req     ({host_pc_req[j], sched_pc_req[j], pfe_pc_req[j], search_pc_req[j]}),
      .we      ({host_pc_we[j], sched_pc_we[j], pfe_pc_we[j], 1'b0}),
      .wmask   ({host_pc_wmask[4*j +: 4], 4'hF, 4'hF, 4'hF}),
      .addr    ({host_pc_addr[9*j +: 9], sched_pc_addr[9*j +: 9], pfe_pc_addr[9*j +: 9], search_pc_addr[9*j +: 9]}),
      .wdata   ({host_pc_wdata[32*j +: 32], sched_pc_wdata[32*j +: 32], pfe_pc_wdata[32*j +: 32], 32'd0}),
      .gnt     (pc_gnt[j]),
      .rvalid  (pc_rvalid[j]),
      .rdata   (pc_rdata[j])
    );

    assign search_pc_gnt[j] = pc_gnt[j][0];
    assign pfe_pc_gnt[j] = pc_gnt[j][1];
    assign sched_pc_gnt[j] = pc_gnt[j][2];
    assign host_pc_gnt[j] = pc_gnt[j][3];
    assign search_pc_rvalid[j] = pc_rvalid[j][0];
    assign pfe_pc_rvalid[j] = pc_rvalid[j][1];
    assign host_pc_rvalid[j] = pc_rvalid[j][3];
    assign pc_rdata_all[32*j +: 32] = pc_rdata[j];
  end

  // Precoder coefficients: search, host
  ppe_sram512 #(
    .N_PORTS (2)
  ) u_ps0 (
    .clk     (clk),
    .rst     (rst_ps0),
    .scan_en (scan_en),
    .req     ({host_ps0_req, search_ps0_req}),
    .we      ({host_ps0_we, 1'b0}),
    .wmask   ({host_ps0_wmask, 4'hF}),
    .addr    ({host_ps0_addr, search_ps0_addr}),
    .wdata   ({host_ps0_wdata, 32'd0}),
    .gnt     (ps0_gnt),
    .rvalid  (ps0_rvalid),
    .rdata   (ps0_rdata)
  );

  // Committed blocks: search, prefilter engine, scheduler, host
  ppe_sram512 #(
    .N_PORTS (4)
  ) u_ps1 (
    .clk     (clk),
    .rst     (rst_ps1),
    .scan_en (scan_en),
    .req     ({host_ps1_req, sched_ps1_req, pfe_ps1_req, search_ps1_req}),
    .we      ({1'b0, sched_ps1_we, 1'b0, search_ps1_we}),
    .wmask   (16'hFFFF),
    .addr    ({host_ps1_addr, sched_ps1_addr, pfe_ps1_addr, search_ps1_addr}),
    .wdata   ({32'd0, sched_ps1_wdata, 32'd0, search_ps1_wdata}),
    .gnt     (ps1_gnt),
    .rvalid  (ps1_rvalid),
    .rdata   (ps1_rdata)
  );

  // Search state: search, scheduler, host
  ppe_sram512 #(
    .N_PORTS (3)
  ) u_ps2 (
    .clk     (clk),
    .rst     (rst_ps2),
    .scan_en (scan_en),
    .req     ({host_ps2_req, sched_ps2_req, search_ps2_req}),
    .we      ({1'b0, sched_ps2_we, search_ps2_we}),
    .wmask   (12'hFFF),
    .addr    ({host_ps2_addr, sched_ps2_addr, search_ps2_addr}),
    .wdata   ({32'd0, sched_ps2_wdata, search_ps2_wdata}),
    .gnt     (ps2_gnt),
    .rvalid  (ps2_rvalid),
    .rdata   (ps2_rdata)
  );

  // Output buffers: highway first, then the prefilter engine
  // The highway captures their read data in its own sample register.
  ppe_sram512 #(
    .N_PORTS (2),
    .CAPTURE (1'b0)
  ) u_ob0 (
    .clk     (clk),
    .rst     (rst_ob0),
    .scan_en (scan_en),
    .req     ({pfe_ob0_req, hwy_ob0_req}),
    .we      ({pfe_ob0_we, 1'b0}),
    .wmask   (8'hFF),
    .addr    ({pfe_ob0_addr, hwy_ob0_addr}),
    .wdata   ({pfe_ob0_wdata, 32'd0}),
    .gnt     (ob0_gnt),
    .rvalid  (ob0_rvalid),
    .rdata   (ob0_rdata)
  );

  ppe_sram512 #(
    .N_PORTS (2),
    .CAPTURE (1'b0)
  ) u_ob1 (
    .clk     (clk),
    .rst     (rst_ob1),
    .scan_en (scan_en),
    .req     ({pfe_ob1_req, hwy_ob1_req}),
    .we      ({pfe_ob1_we, 1'b0}),
    .wmask   (8'hFF),
    .addr    ({pfe_ob1_addr, hwy_ob1_addr}),
    .wdata   ({pfe_ob1_wdata, 32'd0}),
    .gnt     (ob1_gnt),
    .rvalid  (ob1_rvalid),
    .rdata   (ob1_rdata)
  );

  // Input buffer: input, mapper
  ppe_sram512 #(
    .N_PORTS (2)
  ) u_ib (
    .clk     (clk),
    .rst     (rst_ib),
    .scan_en (scan_en),
    .req     ({map_ib_req, din_ib_req}),
    .we      ({1'b0, din_ib_we}),
    .wmask   (8'hFF),
    .addr    ({map_ib_addr, din_ib_addr}),
    .wdata   ({32'd0, din_ib_wdata}),
    .gnt     (ib_gnt),
    .rvalid  (ib_rvalid),
    .rdata   (ib_rdata)
  );

  // Constellation masks: mapper, host
  ppe_sram256 #(
    .N_PORTS (2)
  ) u_cm (
    .clk     (clk),
    .rst     (rst_cm),
    .scan_en (scan_en),
    .req     ({host_cm_req, map_cm_req}),
    .we      ({host_cm_we, 1'b0}),
    .wmask   ({host_cm_wmask, 4'hF}),
    .addr    ({host_cm_addr, map_cm_addr}),
    .wdata   ({host_cm_wdata, 32'd0}),
    .gnt     (cm_gnt),
    .rvalid  (cm_rvalid),
    .rdata   (cm_rdata)
  );

endmodule
