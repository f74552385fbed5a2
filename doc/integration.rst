Betimes-PPE integration notes
=============================

Betimes-PPE is hardened as one flat block, ``ppe``, on sky130 with thirteen SRAM macros. It takes
data words from the datapump sequencer on its west edge, answers the codec highway's sample
requests on its east edge, and is configured over AXI4-Lite on its north edge. Its ports and
registers are specified in *Betimes-PPE interface*, and its sizes and floorplan in *Betimes-PPE
specification*. You receive it as the views that ``make handoff`` builds (see Hand-off views).

The pins, insertion delays, minimum periods, the test top's figures and the port slacks in these
notes are read from release 1.3.2's hand-off views, which ``make handoff`` built at commit
``987d6ad`` from release 1.3.2's layout: the pins of ``layout/ppe.def``, ``readback/clocks.txt``,
``readback/model_*.txt`` and ``readback/flat_*.txt``. Release 1.3.2 is laid out once with the
120 MHz constraints and timed at both grades of the core clock, so every figure that depends on
the period is given for the 120 MHz grade (mode ``func120``) and the 108 MHz grade (mode
``func``). The figures of earlier releases' notes were taken from other layouts and do not apply.

The hand-off views hold no power or IR-drop figures.

Every figure that rests on the SRAM macros is an estimate, because the macros have typical-only
models. That covers timing through the macros, the block's power and its IR drop. The block's own
timing derates the macros by 10%.

Placement and pins
------------------

The block is 3,419.64 × 2,450.72 µm, with its origin at the lower left. Place it unrotated, with
its west edge towards the datapump sequencer and its east edge towards the codec serializer. Pin
positions are pin centres along the edge, counted from the lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins lie between
   * - West
     - ``din_valid``, ``din_ready``, ``din_data[31:0]``, ``din_tag[5:0]`` (40)
     - met3
     - y = 1,447.4 and 1,520.8 µm
   * - East
     - ``hw_req``, ``hw_slot[5:0]``, ``hw_sample[15:0]``, ``hw_valid`` (24)
     - met3
     - y = 1,489.5 and 1,520.8 µm
   * - North
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``s_axi_*`` and ``irq`` (119)
     - met2
     - x = 1,453.8 and 1,904.6 µm
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` (18)
     - met2
     - x = 1,453.8 and 1,965.4 µm

The pins are release 1.3.1's. Only the west range differs from release 1.3's, whose west pins
began at y = 1,455.5 µm.

The floorplan places the input unit, the mapper, the scheduler and the host port together beside
the west opening, and the AXI unit in the north notch beside its ports (see *Betimes-PPE
specification*, section Floorplan). In earlier layouts the host port stood in the north notch, so
figures taken from them do not apply to this block.

The block uses met1 to met4 for its signals and met4 and met5 for its supplies. The abstract
obstructs li1 to met4 over the whole outline except within 2 µm of the edges, where the pins are.
Inside that margin it obstructs only the block's own wires at its pins. On met5 it obstructs the
gaps between the supply straps, so none of your signals crosses them.

Supplies
--------

The block has one supply, ``VPWR``, and one ground, ``VGND``. The SRAMs' ``vccd1`` and ``vssd1``
are joined to them inside the block. Each net is a pin of 89 horizontal met5 straps, 1.6 µm wide,
on a 27.2 µm pitch. The nets alternate every 13.6 µm, from the ``VGND`` strap centred at y =
27.20 µm to the ``VPWR`` strap centred at y = 2,434.40 µm. Every strap runs from x = 12.42 µm to
x = 3,407.22 µm.

Your ring must join every strap at both ends. The abstract leaves met5 open in the 12.42 µm margin
at the west and east edges, so you can run met5 from the ring to each strap end. The block's IR
drop was analysed with each net fed only 1 µm inside both ends of each strap (178 points a net),
as such a ring feeds it, so joining the straps anywhere else is not covered by that analysis.

The static IR-drop limit is 3% per rail (54 mV at 1.8 V), shared between the block and the chip,
because their drops add. The block's share is its drop from the strap ends to its cells. The drops
below are release 1.3.2's sign-off figures (run 116), at tt_025C_1v80 in mode ``func120``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop (estimate)
     - Left for your grid to the strap ends
   * - ``VPWR``
     - 9.92 mV (0.55%)
     - 44.08 mV (2.45% of 1.8 V)
   * - ``VGND``
     - 9.65 mV (0.54%)
     - 44.35 mV (2.46% of 1.8 V)

The analysis took 235.7 mW for the block (estimate), with activity from the testbench's sustained
workload of 361,050 cycles at 8.333 ns. Of that, 78.0 mW are the 13 SRAMs at the specification's
estimate of 6 mW each, which sign-off adds in place of the macros' own typical-only power tables,
and 157.7 mW are the rest of the block. The project's power report (``make power-report``) splits
the same run's figure into 47.4 mW of clock trees, 74.8 mW of flops and clock gates, and the logic
and repeaters. Release 1.0's notes gave 349 mW, which counted each SRAM twice.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - 120 MHz grade (``func120``)
     - 108 MHz grade (``func``)
     - Relation
   * - ``clk``
     - 120 MHz (8.333 ns)
     - 108 MHz (9.259 ns)
     - core clock
   * - ``axi_clk``
     - 60 MHz (16.666 ns)
     - 54 MHz (18.518 ns)
     - ``clk`` divided by two in your clock controller, in phase with it
   * - both, scan shift
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - mode ``shift``

You deliver ``axi_clk`` so that each of its rising edges coincides at the block's pins with a
rising edge of ``clk``. Paths between the two clocks are timed as ordinary synchronous paths, with
no synchroniser and no exception. Inside the block the ``axi_clk`` tree is balanced to the ``clk``
tree. The block was timed with 280 ps of setup uncertainty and 50 ps of hold uncertainty on both
clocks, with 5% derates on cells and wires and 10% on the SRAMs.

Inside the block, the registers that exchange data on ``clk`` see their clocks within -0.492
to +0.393 ns of each other at ss_100C_1v60, and those on ``axi_clk`` within -0.202 to +0.009 ns
(capture less launch, over the worst path of each endpoint). These are the project's clock report
(``make clock-report``) on the final layout that the hand-off views were made from, not a hand-off
figure. The sign-off command's skew among the registers at the ports is not in the hand-off views,
and these notes do not give it for release 1.3.2. What your tree must match is the insertion delay
in the table below, because the block's skew is already inside its own timing and its timing
models.

Port budgets count from the mean clock arrival at the block's port registers, not from the clock
pins. Your tree must therefore reach the block's clock pins earlier than the registers of yours
that exchange data with the block, by the block's insertion delay. The timing models carry it as
each clock pin's clock tree path.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay
     - ``axi_clk`` insertion delay
     - Minimum period, ``clk`` and ``axi_clk``
     - Margin at 120 MHz, ``clk`` and ``axi_clk``
     - Margin at 108 MHz, ``clk`` and ``axi_clk``
   * - ss_100C_1v60
     - 4.292 to 4.932 ns
     - 4.660 to 4.673 ns
     - 8.191 ns, 8.113 ns
     - 0.142 ns, 8.553 ns
     - 1.068 ns, 10.405 ns
   * - tt_025C_1v80
     - 2.347 to 2.681 ns
     - 2.524 to 2.533 ns
     - 4.514 ns, 4.246 ns
     - 3.819 ns, 12.420 ns
     - 4.745 ns, 14.272 ns
   * - ff_n40C_1v95
     - 1.557 to 1.756 ns
     - 1.666 to 1.673 ns
     - 3.544 ns, 2.680 ns
     - 4.789 ns, 13.986 ns
     - 5.715 ns, 15.838 ns

The delays are the models' rising-edge clock tree paths at the smallest input slew, and the
minimum periods are the models' own. One set of models, written from the 120 MHz constraints,
serves both grades, so the delays and minimum periods are the same at either. The margin is the
grade's period less the minimum period, as ``readback/clocks.txt`` gives it. At ss_100C_1v60 the
minimum period of ``clk`` lies 142 ps under 8.333 ns, which is the setup slack of the model's
session (+0.142 ns). At 108 MHz it lies 1.068 ns under 9.259 ns, but the block's worst setup path
at that grade is the east highway input, with +0.933 ns (see Port budgets), and the minimum
period does not cover port paths.

The hand-off test top (``tests/handoff/ppe_top.v``) clocks its registers straight from the clock
ports, with no tree, and times the block's model at each grade's periods. It gives the figures
below (``readback/model_*.txt``). The hold check into ``hw_req`` is negative and the
clock-to-output of ``hw_valid`` is long because the test top's registers are clocked at the same
time as the block's clock pins, and not the insertion delay later, as yours will be.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock-to-output of ``hw_valid``, both grades
     - Hold into ``hw_req``, both grades
     - Setup from ``hw_valid``, 120 MHz
     - Setup from ``hw_valid``, 108 MHz
   * - ss_100C_1v60
     - 6.111 ns
     - -2.985 ns
     - +1.945 ns
     - +2.871 ns
   * - tt_025C_1v80
     - 3.265 ns
     - -1.681 ns
     - +4.956 ns
     - +5.882 ns
   * - ff_n40C_1v95
     - 2.133 ns
     - -1.130 ns
     - +6.132 ns
     - +7.058 ns

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the host domain. Both are active low and
asynchronous, and each is synchronised inside the block in its own domain. Both clocks must run
during either reset.

At power-up you hold both resets low with both clocks running for at least three rising edges of
``axi_clk``, since each synchroniser takes two or three edges, and release them in either order.
The STATUS bit CORE_RESET is then set, and the software clears it, writes the coefficients, masks
and K registers, and enables its lines. Later, either reset may be
applied alone, as *Betimes-PPE interface* (section Resets) describes. A low on ``rst_n`` over one
rising edge of ``clk`` is enough, because the core holds its own reset for at least four cycles. A
low on ``axi_rst_n`` must last over at least three rising edges of ``axi_clk``, as at power-up.

Each reset pin's wire to its synchroniser is bounded to one ``clk`` period of the grade (8.333 ns
at 120 MHz, 9.259 ns at 108 MHz), counted without clock latency, and has no hold requirement.
``test_mode`` takes both resets straight from their pins, past the synchronisers. Keep it at 0 in
functional mode and in scan shift.

Port budgets
------------

The budget is the share of the clock period outside the block, counted from the mean clock
arrival at the block's port registers. For an input it must cover your launching register's
clock-to-output, your wire and the skew between your register's clock and the block's. For an
output it must cover your wire, your capturing register's setup time and the same skew. The
minimum input and output delays are 0 ns. Each budget is a fixed share of its clock's period, so it
differs by grade.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget outside, 120 MHz
     - Budget outside, 108 MHz
     - Drive and load assumed
   * - West
     - ``din_*``
     - ``clk``
     - 3.78 ns
     - 4.2 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
   * - East
     - ``hw_*``
     - ``clk``
     - 5.40 ns
     - 6.0 ns
     - ``sky130_fd_sc_hd__buf_4``, 20 fF
   * - North
     - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 7.47 ns
     - 8.3 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
   * - South, functional mode
     - ``scan_*``
     - ``clk``, ``scan_in[0]`` on ``axi_clk``
     - 3.33 ns
     - 3.7 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
   * - Every port, scan shift
     - all but ``scan_en`` and ``test_mode``
     - both at 25 MHz, each port on its functional clock (``scan_in[0]`` and ``axi_rst_n`` on
       ``axi_clk``)
     - 16 ns
     - 16 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF

Inside the block the ports keep the slack below. Setup is read at ss_100C_1v60 on the parasitics
at maximum RC, and hold at ff_n40C_1v95 on those at minimum RC. Hold does not depend on the
period and reads the same at both grades.

.. list-table::
   :header-rows: 1

   * - Edge
     - Setup at ss, 120 MHz, inputs and outputs
     - Setup at ss, 108 MHz, inputs and outputs
     - Hold at ff, both grades, inputs and outputs
   * - West
     - +0.573 ns, +1.407 ns
     - +1.079 ns, +1.913 ns
     - +0.154 ns, +0.690 ns
   * - East
     - +0.607 ns, +0.751 ns
     - +0.933 ns, +1.077 ns
     - +0.151 ns, +0.383 ns
   * - North
     - +2.861 ns, +6.259 ns
     - +3.883 ns, +7.281 ns
     - +0.130 ns, +0.214 ns
   * - South, functional mode
     - +0.831 ns, +1.250 ns
     - +1.387 ns, +1.806 ns
     - +0.226 ns, +0.456 ns
   * - Every port, scan shift
     - not read back
     - not read back
     - not read back

Every figure in the table is the flat read-back's, which ``scripts/handoff_flat.tcl`` makes in
OpenSTA during ``make handoff``. Setup comes from ``readback/flat_ss_100C_1v60.txt``, for which
the script reads ``netlist/ppe.v`` and ``spef/ppe.slow.spef``, and hold from
``readback/flat_ff_n40C_1v95.txt``, for which it reads ``netlist/ppe_pg.v`` and
``spef/ppe.fast.spef``. Each corner's session also reads that corner's sky130_fd_sc_hd library
and the SRAMs' typical library. The 120 MHz figures are the scene ``func120``, timed with
``sdc/ppe_func120.sdc``, and the 108 MHz figures the scene ``func``, timed with
``sdc/ppe_func.sdc``. For each edge the script finds the worst path from its input ports and the
worst path to its output ports in each path group (``-group_path_count 1``), and keeps the least
slack. The constraints define no path groups of their own, so the groups are the capturing clocks,
``clk`` and ``axi_clk``. The read-back gives no port slack in scan shift. That mode's worst paths
over the whole block are in the table under Hand-off views.

The south row covers ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. ``scan_en`` is held at
0 by case analysis in the functional mode, so none of its paths is timed. Every scan figure above
comes from the ``clk`` group. The ``axi_clk`` group holds only the path from ``scan_in[0]`` to the
first flop of chain 0, which has more slack (+9.492 ns of setup at ss at 120 MHz, +0.656 ns of
hold at ff, on release 1.3.1's views). The groups were found by repeating the script's search in a
separate OpenSTA session on release 1.3.1's views, which printed each path's group and reproduced
every scan figure. ``make handoff`` does not run that session, and it was not repeated on release
1.3.2's views. Release 1.2's notes gave +0.870 and +0.693 ns of setup for these ports, and an
earlier run +1.509 and +0.727 ns by a method that was not recorded. Both came from earlier layouts
and do not apply to release 1.3.2.

Your wires may use the whole budget. The slack inside is the block's, and is no allowance for
your side.

Codec highway
-------------

A request is answered exactly four cycles of ``clk`` after the edge after which your serializer
drives it (E0 to E4 in *Betimes-PPE interface*, section Codec highway). The testbench measured 4
cycles in run 116, on release 1.3.2's RTL, which is release 1.3.1's. Your serializer must meet the
bounds below, each counted from the mean clock arrival at the block's highway registers, where T is
the ``clk`` period and B the east budget. ``hw_req`` and ``hw_slot`` change no earlier than E1.
``hw_sample`` and ``hw_valid`` hold until after E5, so your serializer samples them at E5 with B for
its wire and setup.

.. list-table::
   :header-rows: 1

   * - Bound
     - 120 MHz (T = 8.333 ns, B = 5.40 ns)
     - 108 MHz (T = 9.259 ns, B = 6.0 ns)
   * - ``hw_req`` and ``hw_slot`` at the block's pins after E0, at most B
     - 5.40 ns
     - 6.0 ns
   * - ``hw_sample`` and ``hw_valid`` at the block's pins after E4, at most T - B
     - 2.93 ns
     - 3.26 ns
   * - Port to port, at most 4T - B + (T - B), against four cycles
     - 30.9 ns of 33.33 ns
     - 34.3 ns of 37.04 ns

Inside the block it includes a half-cycle SRAM read, so the inside figures rest on the typical-only
model and are estimates.

Scan
----

The design has full scan in 8 chains. In release 1.3.2 they hold 23,669 flops, 2,958 or 2,959
each, so a load takes 2,959 shift cycles (118.4 µs at 25 MHz). Both clocks run at 25 MHz in shift,
with ``scan_en`` at 1 and ``test_mode`` at 0. The SRAMs are deselected while ``scan_en`` is high.
Chain 0 begins with the ``axi_clk`` flops, so ``scan_in[0]`` is timed against ``axi_clk`` and the
other inputs against ``clk``, in shift as in the functional modes. Each ``scan_out`` follows the
last flop of its chain. The chains have no lock-up latches. The chain lengths are those that the
placement stage reported when it stitched the chains of release 1.3.1's layout, whose placement
release 1.3.2 keeps. They are not a hand-off figure. The project's scan shift simulation (``make
scan-test``) flushed every chain through release 1.3.2's routed netlist and passed.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - 1 shifts the chains, 0 in functional mode and capture
   * - ``test_mode``
     - 1 takes both resets straight from their pins; 0 in functional mode and in shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain inputs and outputs, chain i on bit i

Hand-off views
--------------

``make handoff`` builds the views in ``build/handoff/`` from the final routed layout in
``build/layout/`` and nothing else, and builds that layout first if it is out of date. To build
them from another build's layout without touching it, give ``HANDOFF_LAYOUT_DIR``. The sessions
use ``HANDOFF_THREADS`` threads (4 by default). Release 1.3.2's views were built by ``make
handoff`` at commit ``987d6ad`` from release 1.3.2's layout, with 4 threads, in 294 s. That commit
has the release commit's flow and settings, and changes only records and documents after them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``gds/ppe.gds``
     - the merged stream with the kit's cells and the SRAMs, as sign-off reads it
   * - LEF
     - ``lef/ppe.lef``
     - the abstract: outline, pins, obstructions on li1 to met4 and between the met5 straps, and
       the straps as the ``VPWR`` and ``VGND`` pins
   * - Liberty
     - ``lib/ppe_ss_100C_1v60.lib``, ``lib/ppe_tt_025C_1v80.lib``, ``lib/ppe_ff_n40C_1v95.lib``
     - one timing model a corner, each written in a session with that corner alone, from
       ``sdc/ppe_func_model.sdc`` and the corner's parasitics, serving both grades
   * - Netlist
     - ``netlist/ppe.v``, ``netlist/ppe_pg.v``
     - the routed netlist without and with supply connections
   * - SPEF
     - ``spef/ppe.slow.spef``, ``spef/ppe.typical.spef``, ``spef/ppe.fast.spef``
     - parasitics at maximum, nominal and minimum RC
   * - SDC
     - ``sdc/ppe_func120.sdc``, ``sdc/ppe_func.sdc``, ``sdc/ppe_shift.sdc``,
       ``sdc/ppe_func_model.sdc``
     - the functional constraints at 120 MHz and at 108 MHz and the shift constraints, as the block
       was timed and read again on the final parasitics, and the 120 MHz functional ones without
       input drivers that the models were written from
   * - Routed layout
     - ``layout/ppe.def``, ``layout/ppe.odb``
     - the final routed database and its DEF
   * - Cell list
     - ``cells/approved.txt``, ``cells/cells.tsv``, ``cells/dont_use.txt``, ``cells/dont_use.tcl``,
       ``cells/cell_list.py``, ``cells/check.txt``
     - the approved cells, the script that derives them, and the check that the routed netlist
       holds no cell off the list
   * - Read-back
     - ``readback/*.txt``
     - what each view gave when it was read back
   * - Manifest
     - ``manifest.txt``
     - each view with its commit, the command that made it and its SHA-256, and the layout files
       it was made from

The constraint files name the driving cell ``sky130_fd_sc_hd__buf_4`` without a library, so it is
taken from the corner's library that is loaded. The models leave input drivers out, because a
driver on the clock ports would be counted into every arc. The models were written with the
block's derates in effect, which raise their input checks and minimum periods, so agree with your
timing team whether your own derate applies to the block's arcs on top. The models cover the
functional mode. They were written from the 120 MHz constraints and serve both grades.

The target fails if any view cannot be written or read back. It reads every view back with the
tool that would use it:

- The abstract and each model are read by OpenROAD into a test top (``tests/handoff/ppe_top.v``)
  that instantiates the block between two registers. The outline must equal the DEF's die area,
  each of the 201 signal pins must lie on its planned edge and layer, the supply pins must be met5
  straps clear of every obstruction, and the model and the abstract must hold the same pins. The
  timer must find timed paths into and out of the block at the periods of both grades, the
  clock-to-output of ``hw_valid`` must be the same at both, and it must fall from ss_100C_1v60
  through tt_025C_1v80 to ff_n40C_1v95 (see the test top's table under Clocks).
- The netlists, the three modes' constraint files and each corner's parasitics are read by
  OpenSTA, which times ``func120``, ``func`` and ``shift`` (``netlist/ppe_pg.v`` at the fast
  corner) and gives the port slacks under Port budgets. For release 1.3.2 it reproduced within
  1 ps the worst slack of the layout tool's session that wrote the views from the same database
  and parasitics (``logs/views.log``), except setup in ``func``. There the views session gave
  +0.564 ns and the read-back +0.933 ns, as on release 1.3.1 (+0.551 and +0.937 ns). The cause of
  that difference was not found for these notes. The port slacks under Port budgets are the
  read-back's, and the sign-off command read +0.912 ns of setup in ``func`` on release 1.3.2's
  layout (run 116).

  .. list-table::
     :header-rows: 1

     * - Mode
       - Setup at ss, read-back
       - Setup at ss, views session
       - Hold at ff, read-back
       - Hold at ff, views session
     * - ``func120``
       - +0.142 ns
       - +0.142 ns
       - +0.117 ns
       - +0.117 ns
     * - ``func``
       - +0.933 ns
       - +0.564 ns
       - +0.117 ns
       - +0.117 ns
     * - ``shift``
       - +16.530 ns
       - +16.529 ns
       - +0.117 ns
       - +0.117 ns

- The GDS is read by KLayout. Its only top cell must be ``ppe`` and its bounding box must equal
  the DEF's die area.
- The routed netlist is held to the approved cell list by ``scripts/check_cells.py``.
