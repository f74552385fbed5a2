Betimes-PPE integration notes
=============================

Betimes-PPE is hardened as one flat block, ``ppe``, on sky130 with thirteen SRAM macros. It takes
data words from the datapump sequencer on its west edge, answers the codec highway's sample
requests on its east edge, and is configured over AXI4-Lite on its north edge. Its ports and
registers are specified in *Betimes-PPE interface*, and its sizes and floorplan in *Betimes-PPE
specification*. You receive it as the views that ``make handoff`` builds (see Hand-off views).

The pins, insertion delays, minimum periods, the test top's figures and the port slacks in these
notes are read from the hand-off views of release 1.2 (commit ``c4222ef``), which ``make handoff``
built from a layout equal to that release's digest (``make check-base-digest``), and, where they
differ, from release 1.2.1's (``make handoff HANDOFF_LAYOUT_DIR=build/eco1/layout
HANDOFF_DIR=build/eco1/handoff``): ``readback/clocks.txt``, ``readback/model_*.txt`` and
``readback/flat_*.txt`` of each, and the pins of its DEF. The power and IR drop below are release
1.1's sign-off figures (run 50); release 1.2's are within 1.5 mW of them (see *Betimes-PPE release
1.2*). These figures were read from release 1.1's first release run (run 37) before; the west and
east pin ranges and every clock and port figure have changed since, and the table values below
replace them.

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
     - y = 1,467.8 and 1,520.8 µm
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

The static IR-drop limit is 3% per rail, shared between the block and the chip, because their
drops add. The block's share is its drop from the strap ends to its cells.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop (estimate)
     - Left for your grid to the strap ends
   * - ``VPWR``
     - 8.7 mV (0.48%)
     - 45.3 mV (2.52% of 1.8 V)
   * - ``VGND``
     - 8.5 mV (0.47%)
     - 45.6 mV (2.53% of 1.8 V)

The analysis took 213.8 mW for the block (estimate), with activity from the testbench's sustained
workload of 361,050 cycles. Of that, 78.0 mW are the 13 SRAMs at the specification's estimate of
6 mW each, which sign-off adds in place of the macros' own typical-only power tables, and
135.8 mW are the rest of the block: 40.2 mW of clock trees, 66.0 mW of flops and clock gates, and
the logic and repeaters. Release 1.0's notes gave 349 mW, which counted each SRAM twice.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk``
     - 108 MHz (9.259 ns)
     - core clock
   * - ``axi_clk``
     - 54 MHz (18.518 ns)
     - ``clk`` divided by two in your clock controller, in phase with it
   * - both, scan shift
     - 25 MHz (40 ns)
     - mode ``shift``

You deliver ``axi_clk`` so that each of its rising edges coincides at the block's pins with a
rising edge of ``clk``. Paths between the two clocks are timed as ordinary synchronous paths, with
no synchroniser and no exception. Inside the block the ``axi_clk`` tree is balanced to the ``clk``
tree. The block was timed with 280 ps of setup uncertainty and 50 ps of hold uncertainty on both
clocks, with 5% derates on cells and wires and 10% on the SRAMs.

Inside the block, the registers that exchange data see their clocks within -0.268 to +0.291 ns
of each other at ss_100C_1v60 (capture less launch, over the worst path of each endpoint; the
project's clock report on an earlier layout, not read again for release 1.2), and the sign-off
command reports 0.153 ns of skew among the registers at the ports (release 1.2, run 57). What your tree
must match is the insertion delay in the table below: the block's skew is already inside its own
timing and its timing models.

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
   * - ss_100C_1v60
     - 4.33 to 4.82 ns
     - 4.61 to 4.62 ns
     - 9.214 ns, 6.746 ns (release 1.2.1: 7.241 ns)
   * - tt_025C_1v80
     - 2.38 to 2.61 ns
     - 2.50 to 2.50 ns
     - 5.086 ns, 3.540 ns (release 1.2.1: 3.776 ns)
   * - ff_n40C_1v95
     - 1.57 to 1.71 ns
     - 1.65 to 1.65 ns
     - 3.441 ns, 2.275 ns (release 1.2.1: 2.411 ns)

The delays are the models' rising-edge clock tree paths at the smallest input slew, and the
minimum periods are the models' own; release 1.2.1's delays are up to 0.01 ns longer, from its own
extraction. At ss_100C_1v60 the minimum period of ``clk`` lies 45 ps under 9.259 ns, which is the
setup slack of the model's session. Release 1.2.1's ``axi_clk`` minimum period is longer because
its ID change adds gates and wire before two bits of the read data register. In the hand-off test top, whose
registers are clocked with no tree, the hold check into ``hw_req`` reads -2.985 ns at
ss_100C_1v60 and -1.154 ns at ff_n40C_1v95 (release 1.2.1: -2.995 and -1.157 ns), which is what
an unbalanced tree gives.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the host domain. Both are active low and
asynchronous, and each is synchronised inside the block in its own domain. Both clocks must run
during either reset.

At power-up you hold both resets low with both clocks running for at least three rising edges of
``axi_clk``, since each synchroniser takes two or three edges, and release them in either order. The STATUS bit CORE_RESET is then set, and the software clears it,
writes the coefficients, masks and K registers, and enables its lines. Later, either reset may be
applied alone, as *Betimes-PPE interface* (section Resets) describes. A low on ``rst_n`` over one
rising edge of ``clk`` is enough, because the core holds its own reset for at least four cycles.

Each reset pin's wire to its synchroniser is bounded to one ``clk`` period (9.259 ns), counted
without clock latency, and has no hold requirement. ``test_mode`` takes both resets straight from
their pins, past the synchronisers. Keep it at 0 in functional mode and in scan shift.

Port budgets
------------

The budget is the share of the clock period outside the block, counted from the mean clock
arrival at the block's port registers. For an input it must cover your launching register's
clock-to-output, your wire and the skew between your register's clock and the block's. For an
output it must cover your wire, your capturing register's setup time and the same skew. The
minimum input and output delays are 0 ns. Inside the block the ports keep the slack below, as the
timer gives it from the routed layout's netlist, the functional constraints and its parasitics at
maximum RC (setup) and minimum RC (hold), from which the hand-off netlist and SPEF are written.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget outside
     - Drive and load assumed
     - Slack inside, setup at ss, inputs and outputs
     - Slack inside, hold at ff, inputs and outputs
   * - West
     - ``din_*``
     - ``clk``
     - 4.2 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
     - +0.688 ns, +1.644 ns
     - +0.190 ns, +0.771 ns
   * - East
     - ``hw_*``
     - ``clk``
     - 6.0 ns
     - ``sky130_fd_sc_hd__buf_4``, 20 fF
     - +0.891 ns, +1.517 ns
     - +0.150 ns, +0.298 ns
   * - North
     - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 8.3 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
     - +3.969 ns (release 1.2.1: +3.473 ns), +6.954 ns
     - +0.128 ns, +0.210 ns
   * - South, functional mode
     - ``scan_*``
     - ``clk``, ``scan_in[0]`` on ``axi_clk``
     - 3.7 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
     - +0.870 ns, +0.693 ns
     - +0.156 ns, +0.578 ns
   * - Every port, scan shift
     - all but ``scan_en`` and ``test_mode``
     - both at 25 MHz
     - 16 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
     -
     -

Your wires may use the whole budget. The slack inside is the block's, and is no allowance for
your side. Release 1.2.1's port slacks are within 0.001 ns of release 1.2's above, but for its AXI
inputs' setup, +3.473 ns.

Codec highway
-------------

A request is answered exactly four cycles of ``clk`` after the edge after which your serializer
drives it (E0 to E4 in *Betimes-PPE interface*, section Codec highway). The testbench measured 4
in the release run. Your serializer must meet these bounds, each counted from the mean clock
arrival at the block's highway registers:

- ``hw_req`` and ``hw_slot`` arrive at the block's pins at most 6.0 ns after E0, and change no
  earlier than E1.
- ``hw_sample`` and ``hw_valid`` are at the block's pins at most 3.26 ns (T - 6.0 ns) after E4 and
  hold until after E5, so your serializer samples them at E5 with 6.0 ns for its wire and setup.

Port to port the path takes at most 4T - 6.0 + 3.26 = 34.3 ns against the four cycles of 37.04 ns.
Inside the block it includes a half-cycle SRAM read, so the inside figures rest on the typical-only
model and are estimates.

Scan
----

The design has full scan in 8 chains. They hold 23,377 flops, 2,922 to 2,923 each, so a load takes
2,923 shift cycles (116.9 µs at 25 MHz). Both clocks run at 25 MHz in shift, with ``scan_en`` at 1
and ``test_mode`` at 0. The SRAMs are deselected while ``scan_en`` is high. Chain 0 begins with
the ``axi_clk`` flops, so ``scan_in[0]`` is timed against ``axi_clk`` and the other inputs against
``clk``. Each ``scan_out`` follows the last flop of its chain. The chains have no lock-up latches.
In the release run a shift of every chain through the routed netlist gave each chain's traced
length.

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
use ``HANDOFF_THREADS`` threads (4 by default). In the release run the target took 214 s with 4
threads.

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
       ``sdc/ppe_func_model.sdc`` and the corner's parasitics
   * - Netlist
     - ``netlist/ppe.v``, ``netlist/ppe_pg.v``
     - the routed netlist without and with supply connections
   * - SPEF
     - ``spef/ppe.slow.spef``, ``spef/ppe.typical.spef``, ``spef/ppe.fast.spef``
     - parasitics at maximum, nominal and minimum RC
   * - SDC
     - ``sdc/ppe_func.sdc``, ``sdc/ppe_shift.sdc``, ``sdc/ppe_func_model.sdc``
     - each mode's constraints as the block was timed, and the functional ones without input
       drivers that the models were written from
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
functional mode.

The target fails if any view cannot be written or read back. It reads every view back with the
tool that would use it:

- The abstract and each model are read by OpenROAD into a test top (``tests/handoff/ppe_top.v``)
  that instantiates the block between two registers. The outline must equal the DEF's die area,
  every signal pin must lie on its planned edge and layer, the supply pins must be met5 straps
  clear of every obstruction, and the model and the abstract must hold the same pins. The timer
  must find timed paths into and out of the block, and the clock-to-output of ``hw_valid`` must
  fall from ss_100C_1v60 (5.288 ns) through tt_025C_1v80 (2.835 ns) to ff_n40C_1v95 (1.818 ns).
- The netlists, both constraint files and each corner's parasitics are read by OpenSTA, which
  times both modes (``netlist/ppe_pg.v`` at the fast corner). In the release run it reproduced the
  flow's slack within 1 ps: +0.078 ns of setup at ss_100C_1v60 and +0.094 ns of hold at
  ff_n40C_1v95, against the flow's +0.077 ns and +0.095 ns.
- The GDS is read by KLayout. Its only top cell must be ``ppe`` and its bounding box must equal
  the DEF's die area.
- The routed netlist is held to the approved cell list by ``scripts/check_cells.py``.
