Release 1.3: the 120 MHz grade
==============================

Release 1.3 is one layout of release 1.2.1's function, built with the 120 MHz constraints (``clk``
at 8.333 ns) and signed off in three modes: ``func120``, ``func`` (108 MHz) and ``shift``. Setup
figures are at ss_100C_1v60 with scan flops, clock gates, derates and uncertainty, from the flow's
stage reports unless they are marked as sign-off's. Placement means the design after timing-driven
global placement and its repair.

Runs 74 to 77: retiming from the placement
------------------------------------------

Run 74 placed ``c5f8636``, which takes release 1.2.1's function into the main line, with the
120 MHz constraints. Synthesis gave 83,139 cells, and placement missed setup by 1.457 ns. By class:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at placement (ns)
   * - highway SRAM address (``addr0`` and ``csb0`` of OB0 and OB1)
     - -0.973
   * - other SRAM inputs
     - -1.457
   * - other registers
     - -0.639
   * - survivor units
     - -0.255

Every class but the survivor units failed on the highway's 64-way pointer lookup. The lookup drove
the address pins of OB0 and OB1 straight from the request flop, and it also fed the select of the
prefilter engine's write data into ``din0`` (the worst path) and the line number
``underrun_line``, which selects the host's underrun flag. Run 75 registered the lookup at E2 and
took the read data of OB0 and OB1 from the macro pins straight into the sample register at E4,
with wrappers that have no capture flop, so the answer still comes on the fourth edge. Placement
then missed by 0.411 ns.

Run 76 tried a survivor unit that kept one compare of the high metric bits and missed by 1.377 ns,
from ``min_high_q`` into the compare. Run 77 is ``971e42e``: the retimed highway, a survivor unit
that compares the high metric bits in two registered 13-bit halves, and a copy of ``cand`` of its
own for lane P's operand select. Synthesis gave 82,751 cells. Placement reached -0.052 ns (the
survivor class -0.029 ns), within the 0.42 ns (5% of the period) allowed for placed timing of this
release.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Synthesis (cells)
     - Worst setup at placement (ns)
   * - 74
     - ``c5f8636``
     - release 1.2.1's function, 120 MHz constraints
     - 83,139
     - -1.457
   * - 75
     - working tree before ``971e42e``
     - lookup registered at E2, read data of OB0 and OB1 straight into the sample register at E4
     - not recorded
     - -0.411
   * - 76
     - working tree before ``971e42e``
     - survivor unit with one compare
     - not recorded
     - -1.377
   * - 77
     - ``971e42e``
     - the highway of run 75, the two-half compare, lane P's own ``cand``
     - 82,751
     - -0.052

Run 78: the layout of the retimed RTL
-------------------------------------

Run 78 is the full layout of ``971e42e`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
   * - after the clock tree
     - +0.027
   * - global route
     - -0.229
   * - detailed route
     - -0.124
   * - ECO, first round
     - +0.026
   * - ECO, final
     - +0.016

The ECO never went below the routed figure. Hold ends at +0.111 ns, with 1,575 hold buffers
(0.53% of cell area). The layout has 46,841 repeaters and 1,381,241 µm² of routed cells with
spares, against the goal of 1,421,692 µm². Two pins stay over the slew limit, both on one net that
the router detoured by 700 µm.

The ``clk`` tree has 14 to 18 levels and a mean insertion delay of 6.26 ns at ss. The specification
plans about 4.0 ns in 10 to 14 levels (*Betimes-PPE specification*, section Clock tree).

Run 79: sign-off slack and electrical
-------------------------------------

Run 79 ran the sign-off command's slack and electrical checks on run 78's layout.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at sign-off (ns)
     - Worst path
   * - ``func120``
     - -0.008
     - ``u_pfe/pc_req[2]`` to ``addr0`` of ``g_pc[2]``, 2 endpoints
   * - ``func``
     - +0.417
     -
   * - ``shift``
     - +16.44
     -

Hold at sign-off is +0.112 ns. The electrical check fails on run 78's two slew pins. The mean
clock arrival at ss is 6.13 ns at sign-off. The lock, design and bench checks pass on the retimed
RTL, with 834 cycles between block completions and a highway latency of 4 cycles.

Runs 80 to 84: the clock tree
-----------------------------

Run 80 looked for the cause of the deeper tree of release 1.1's run 48 (12 to 17 levels and 4.64
to 5.19 ns, against run 36's 9 to 14 levels). No change of the flow since run 36
caused it, and the depth is a draw of the placement: five placement seeds of release 1.2's
floorplan gave ``clk`` trees from 10 to 14 levels up to 16 to 20. In the deep trees the builder pads
every branch to the depth behind gated branches whose registers are spread wide, and the top levels
zig-zag. Two gates stand out. ``u_search``'s ``u_ring_g_gate`` drives 768 flops over
0.89 × 1.34 mm, and ``u_ps1_data_gate`` drives 41 flops that lie 1 mm apart.

Run 81 tried three changes of the flow on release 1.2's floorplan, in a study at 108 and 120 MHz:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - ``clk`` levels
     - Mean insertion at ss (ns)
     - Result
   * - 1
     - clock gates cloned for each cluster of their registers
     - 10 to 14
     - 4.661
     - the ECO dipped to -0.352 ns
   * - 2
     - no hold repair in the clock tree stage
     - 10 to 14
     - 4.510
     - the ECO dipped to -0.473 ns
   * - 3
     - trees built with sink cluster sizes 20, 16, 24 and 28, the least mean latency kept
     - 9 to 13
     - 4.342 after the tree, 4.551 final
     - skew -0.524 ns, 403 slew pins after detailed routing

Run 82 fixed the cause in the RTL (``ecc060e``). The g link ring is now clocked from four gates of
six stages each, and the PS1 address from a gate apart from its write data, which gives 259 clock
gates. With this change alone, on the 120 MHz placement, the tree builder's own report gave 13 to 17
levels and 5.09 to 5.60 ns of insertion delay, before the stage's repairs.

Run 83 added attempt 3's cluster-size trial to the flow. The trial's means were 5.771 ns at size
20, 6.542 ns at 16, 4.541 ns at 24 and 4.586 ns at 28, so size 24 was kept. Setup after the tree
was +0.299 ns, but on the global routes the repair stopped after four few-cell rounds at
-0.812 ns over 448 endpoints. The failing paths run from ``u_sched/line_clear_id`` and
``u_sched/active`` into the highway's per-line registers through five slew buffers of 0.4 to
0.7 ns each. They launch on a clock that arrives at 5.08 ns and are captured on one at 4.35 ns, so
the tree alone takes 0.73 ns from them. The global routes ended at -1.055 ns and the detailed
routes at -0.822 ns with 706 slew violations, and the run was stopped. A rerun with size 24 alone
repeated it exactly.

Run 84 took the same placement with size 20 alone, through the ECO. The tree's mean insertion
delay was 5.771 ns and setup after the tree +0.242 ns. On the global routes the repair buffered
the same paths, from -2.090 ns, and the stage ended at +0.053 ns, but 543 pins stayed over the
slew limit there (run 78: 211). Detailed routing ended at +0.059 ns with 500 slew pins. The ECO's
first round mended all but 25 of them and fell to -0.113 ns, and its second to -0.469 ns, on a
path from ``u_search/pc_req_q[0]`` into the prefilter engine whose new buffers drove 0.33 pF. The
layout held 1.435 mm² of cells with spares, over the goal. The split gained 0.08 ns of mean
insertion delay after the tree (5.851 ns without it, run 86) and closed worse, so ``210bd06``
took it back.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock gating and tree
     - ``clk`` tree
     - Setup after the tree (ns)
     - Global route (ns)
     - Detailed route (ns)
   * - 78
     - one gate for the g link ring (``971e42e``)
     - 14 to 18 levels, mean 6.26 ns at the end
     - +0.027
     - -0.229
     - -0.124
   * - 82
     - ring gate split (``ecc060e``)
     - 13 to 17 levels, 5.09 to 5.60 ns
     - not recorded
     - not run
     - not run
   * - 83
     - split, cluster-size trial, size 24 kept
     - mean 4.541 ns
     - +0.299
     - -1.055
     - -0.822, 706 slew violations
   * - 84
     - split, size 20
     - mean 5.771 ns
     - +0.242
     - +0.053
     - +0.059 routed, -0.469 after the ECO

What was not run or not checked
-------------------------------

Runs 75 and 76 were placed from working trees and went no further. Run 79 ran the slack,
electrical, lock, design and bench checks alone, so no other check of the sign-off command has run
on run 78's layout, and the patched testbench has not yet run on its netlists. The flow attempts of
run 81 were made on release 1.2's floorplan, not on the 120 MHz layout, and only the third was
carried on (run 83). Run 83 was stopped after detailed routing, before the ECO.

Runs 85 to 92: closing the layout
---------------------------------

Run 85 placed the split with sink clusters of 28 alone (4.586 ns after the tree). The tree stage's
repair left -0.872 ns, area recovery +0.074 ns, and the global routes -0.233 ns with 415 slew
pins. It was not routed.

Run 86 is the layout of ``210bd06`` with the constraints read again after extraction
(``4a37cb5``) and an ECO that also repairs setup below its margin of 0.05 ns. Up to detailed
routing it repeated run 78 exactly, as did continuous integration's layout of ``4c7cfdf`` at 6
threads (+0.027 ns after the tree, -0.229 ns on the global routes, 211 slew pins there). The ECO
went from -0.124 to -0.033 and +0.023 ns. Two pins stayed over the slew limit, both on
``net93105``, which joins a ``buf_8`` to a ``buf_2`` 80 µm away and which the router took round
1,469 µm.

Run 87 is the sign-off command's slack and electrical checks on run 86:

.. code-block:: text

   fail setup/func120/ss_100C_1v60: -0.009162 ns (at least 0), u_search/pc_req_q[3]$_DFFE_PP_/Q to u_host/state[2]$_DFFE_PP_/D; 1 of 49295 endpoints miss
   fail slew/func120/ss_100C_1v60: 2 pins over; worst load_slew105693/A 1.006 ns (at most 0.5), wire105734/X 0.7059 ns (at most 0.5)

Run 88 tried to mend the detour by hand on run 86's database. Routed again alone, the net ended
open at its load pin ("more nets than tracks"). Moved next to its driver, the buffer's input net
took 9 µm but its output net could not reach the ``a221o_4`` in the search that it drives; moved
half-way or near that gate, both nets stayed open. With the wires of its 15 neighbours within
8 µm taken up as well, 6 nets stayed open, and with 166 nets within 20 µm the router left over
15,000 shorts. The search's control logic between the survivor columns has no free track at these
pins.

Run 89 ran the ECO again from run 86's routed database with setup margins of 0.08 and 0.1 ns. With
0.08 ns the second round routed 35 nets, none round that pin, and the layout ended at +0.021 ns
with no pin over a limit; with 0.1 ns it ended at +0.014 ns with 4 slew pins. On the 0.08 ns
layout the sign-off command passed every electrical item but missed setup at ``func120`` on two
endpoints, by 0.0106 ns from ``u_search/pc_req_q[3]`` into ``u_host/state[2]`` and by 0.0017 ns
from the prefilter engine's ``u_pfe/pc_req[2]`` into PC2. The flow read them at +0.021 and +0.148 ns.
Both cross the die. The host's state register is clocked at 5.90 ns and the search's request
register at 6.68 ns, and PC2's clock pin 0.63 ns before the prefilter engine's request register;
the data paths are already chains of ``inv_16`` and ``buf_16`` that the repair cannot shorten.

Run 90 moved the two clocks on that database. A ``clkbuf_1`` at the host register's clock pin
delays it by 0.19 ns, and the prefilter engine's request register takes its clock from the input
of its leaf buffer, 0.25 ns earlier:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup into it (ns)
     - Setup out of it (ns)
     - Hold into it at ff (ns)
     - Hold out of it at ff (ns)
   * - ``u_host/state[2]``, before
     - +0.021
     - +0.403
     - +0.379
     - +0.414
   * - ``u_host/state[2]``, delayed
     - +0.164
     - +0.262
     - +0.322
     - +0.455
   * - ``u_pfe/pc_req[2]``, before
     - +1.326
     - +0.148
     - +0.313
     - +0.392
   * - ``u_pfe/pc_req[2]``, advanced
     - +1.091
     - +0.406
     - +0.432
     - +0.258

Run 91 ran the ECO of ``310b649``, which holds the 0.08 ns margin and the clock step, from run
86's routed database: +0.045 ns setup and +0.111 ns hold in the flow, no pin over a limit, 132,313
cells, 1.381 mm² with spares and 1,575 hold buffers (0.53%). The sign-off command's slack and
electrical checks passed: setup +0.011647 ns and hold +0.11215 ns, 54 of 54 slack items and 28 of
28 electrical items.

Run 92 is ``make final`` at ``db30feb`` from synthesis, at the default 6 threads. Every stage
repeated the runs before it: -0.052 ns at placement, +0.027 ns after the tree, -0.229 ns on the
global routes, -0.124 ns and 212 slew pins after detailed routing, and the ECO's -0.124, +0.021
and +0.045 ns. ``make check-targets`` counts 41,236 repeaters (at most 35,000, and 40,158 as
release 1.2's rise over release 1.1), 212 slew pins after detailed routing (at most 100, and 216)
and two ECO rounds with no dip below the routed figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed setup (ns)
     - ECO rounds (ns)
     - Slew pins after the ECO
     - Sign-off setup at ``func120`` (ns)
   * - 78
     - -0.124
     - +0.026, +0.016
     - 2
     - -0.008
   * - 86
     - -0.124
     - -0.033, +0.023
     - 2
     - -0.009
   * - 89, margin 0.08 ns
     - -0.124
     - +0.021, +0.021
     - 0
     - -0.011
   * - 91 and 92, with the clock step
     - -0.124
     - +0.021, +0.045
     - 0
     - +0.012

Routed layout and sign-off
--------------------------

Run 93 is the whole sign-off of ``signoff/ppe.toml`` with ``--record`` on run 92's layout, at
``5439431``, recorded as ``dfcdd1f`` (``runs/signoff.csv`` committed alone). A first attempt at
``db30feb`` stopped at the IR drop check, which refused the workload's run at 9.259 ns once the
first functional mode signs off at 8.333 ns; ``7f31230`` passes the bench ``+period_ns=8.333``
for power, and a run of the power, IR and goal checks alone then passed power and IR drop. Run 93
took 48 minutes with 10 cores:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 965 s
   PASS  electrical   28 of 28 items passed, 960 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ppe: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 93
   * - Setup at ss, ``func120``
     - +0.0116 ns (``rst_n`` into the reset synchroniser, bound to one period)
   * - Setup at ss, ``func`` and ``shift``
     - +0.416 ns (``hw_req`` into the highway), +16.442 ns
   * - Hold, every mode and corner
     - +0.112 ns at ff_n40C_1v95 (``s_axi_wdata[1]`` into the AXI unit)
   * - Slew, capacitance and fanout
     - no pin over; worst slew 0.4915 ns at ``g_pc[4].u_pc/u_macro/addr0[5]``
   * - Power at the workload, 120 MHz, tt
     - 228.0 mW, 150.0 mW outside the SRAMs, 451,370 nJ
   * - IR drop
     - 0.53% (9.46 mV) on VPWR, 0.51% on VGND
   * - Bench
     - 834 cycles between block completions, highway latency 4
   * - Routed cell area with spares
     - 1,381,460 µm² (goal 1,421,692 µm²)
   * - Mutants
     - 30 of 30 caught, and 17 of 20 in control logic with 2 proved equivalent

Run 94 is the release run: ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` in a clean clone of
``dfcdd1f``, 4,365 s. It rebuilt the layout from the committed files with ``final.def``
byte-identical to run 93's, and the sign-off command gave ``SIGNOFF PASS`` (30 checks; the lock
check has no locked copy beside a clone and is not applicable there). The project's checks all
passed but ``make check-targets``, which failed on the three pending rows:

.. code-block:: text

   check_targets: FAIL release_repeaters: 41236 repeaters against at most 35000, missed; listed in signoff/pending, so the target stays open
   check_targets: FAIL release_repeaters_rise: 41236 repeaters against at most 40158, missed; listed in signoff/pending, so the target stays open
   check_targets: FAIL release_slew_after_routing: 212 pins over the slew limit against at most 100, missed; listed in signoff/pending, so the target stays open
   SCAN PASS: 8 chains shift with their traced lengths
   EQUIVALENCE PASS: layout, 18 s

Hold buffers take 0.577% of the standard-cell area besides spares by the project's own count, the
farthest logic cell from a spare cluster is 183.3 µm, and the routed netlist uses approved cells
alone. ``make handoff`` on the same checkout wrote 31 views in 293 s, with a manifest at
``dfcdd1f`` and nothing changed. ``.ci/run`` passed in another clean clone of ``dfcdd1f``, with an
empty home folder and the system's search path, in 1,621 s while run 94 shared the machine.

The ``clk`` tree target has no check of the project's; ``make clock-report`` and ``make
stage-report`` give its figures, and ``signoff/pending`` lists it.
