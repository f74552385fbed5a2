Release 1.3.1: the reset mend and a new layout
==============================================

Release 1.3.1 mends two faults of the reset logic and the shift constraints of ``scan_in[0]`` and
``axi_rst_n``, and is laid out anew with the 120 MHz constraints. Setup figures are at
ss_100C_1v60 in ``func120`` from the flow's stage reports unless they are marked as sign-off's.
Every run here was made on a new machine of the same kind, at 6 layout threads.

Run 95: release 1.3 built again
-------------------------------

Run 95 is ``make final`` in a clean clone of ``f5c6baa``, release 1.3's layout commit with its
records on top, to see that this machine repeats release 1.3. Every stage gave release 1.3's
figures: -0.052 ns at placement, 5.851 ns mean ``clk`` latency after the tree, -0.124 ns after
detailed routing with 212 slew pins, and an ECO of -0.124, +0.021 and +0.045 ns that ends with the
two clock skews, 1.381 mm² with spares and no pin over a limit. It took about 18 minutes.

Run 96: the layout of the mended RTL
------------------------------------

Run 96 is ``make final`` at ``7e9d650``: the mended reset logic and shift constraints with release
1.3's flow. Synthesis gave 82,921 cells (release 1.3: 82,751), with the same 23,669 registers and
255 clock gates. The two gates of the mend and a new draw of the placement moved every later
figure:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3 (run 95)
     - Run 96
   * - Placement
     - -0.052 ns
     - -0.129 ns (survivor unit 5, ``coef_b_q`` to ``p_high_q``)
   * - Mean ``clk`` latency after the tree
     - 5.851 ns
     - 4.807 ns
   * - After the tree's repair and area recovery
     - +0.082 ns
     - +0.110 ns, after a setup repair that added 36,782 µm² of larger cells
   * - Global routes
     - -0.222 ns, 213 slew pins
     - +0.023 ns, 319 slew pins
   * - Detailed routing
     - -0.124 ns, 212 slew pins, 1.380 mm²
     - +0.086 ns, 293 slew pins, 1.417 mm²

The ECO's rounds went from +0.086 to +0.079 ns, and the layout ended at -0.607 ns with two pins over
the slew limit (1.15 and 1.23 ns). The worst path ran from ``u_search/ynew_q`` into the survivor
units through ``load_slew94561``, a ``buf_4`` of the second round's slew repair, whose output net
``net84992`` drives a ``buf_6`` 126 µm away. The router took that net 1,088 µm round: west to
x = 1,856 µm, 250 µm south, east to x = 2,153 µm and back north, round the wires kept near the
``buf_6``. The net alone carried 0.266 pF and 0.9 ns.

Run 97 ran the ECO again on run 96's routed database with the two clock skews of release 1.3
taken out of the settings. It ended at the same -0.607 ns, so the skews were not the cause. They
belong to release 1.3's draw, and this one needs none.

Runs 98 and 99: routing a detour again
--------------------------------------

Run 98 took up, on run 97's database, the wires of every signal net whose route reaches within
20 µm of ``net84992``'s pins (732 nets) and routed them again with the fillers out. The net took
128 µm, the router left no violation, and the layout read +0.145 ns with no pin over a limit.
Release 1.3's run 88 had failed at the same kind of repair with 166 nets round a pin in the
search's control logic, where no track was free.

The ECO now does this itself (``7868f42``): after each round's routing, every net that it changed
and that is routed over 3 times its pins' spanning length, and 200 µm beyond it, is routed again
with the nets near its pins. Run 99 ran that ECO on run 96's routed database:

.. list-table::
   :header-rows: 1

   * - Round
     - Slew pins before
     - Setup before (ns)
     - Nets routed again
     - Detoured nets routed with their neighbours
   * - 1
     - 293
     - +0.086
     - 1,061
     - 3 (1,140 µm over pins 337 µm apart, 476 over 97, 1,007 over 218), with 3,304 nets
   * - 2
     - 24
     - +0.015
     - 122
     - none
   * - after
     - 0
     - +0.108
     -
     -

Hold ended at +0.118 ns, with 918 hold buffers (0.29% of the cell area), and the cells at
1.418 mm² with the spares. Of the 144 nets that carry the 293 slew pins after detailed routing,
45 are routed over 3 times their spanning length and 137 over 1.5 times it plus 50 µm. The flow's
detailed routing stage itself was not changed.

Run 100: the release layout
---------------------------

Run 100 brought run 96's build to ``cfd6069``. With the new settings every stage ran again, and up
to detailed routing each gave run 96's database again (the routed DEF is byte-identical). The
first pass of its ECO stopped on a fault of the new spanning-length procedure, which read a pin
list as a point; mended before ``7868f42`` landed, the ECO and finishing stages gave run 99's ECO
database byte for byte. The sign-off command's slack and electrical checks on it passed, with setup
+0.260 ns at ``func120`` and hold +0.1268 ns.

Run 101: the recorded sign-off
------------------------------

Run 101 is the whole sign-off of ``signoff/ppe.toml`` with ``--record`` on run 100's layout, at
``cfd6069`` with 10 cores, in 77 minutes (DRC alone 70). It ended in ``SIGNOFF PASS``, 30 checks
passed and four not applicable (frozen, rebuilt, levels, record); ``f74a660`` commits its
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        setup/func120/ss_100C_1v60: 0.26018 ns, u_search/g_su[4].u_su/coef_b_q[15] to p_low_q[15]
                      setup/func/ss_100C_1v60: 0.91258 ns, hw_req to u_hwy/request
                      setup/shift/ss_100C_1v60: 16.531 ns, g_pc[4].u_pc/u_macro/dout0[1] to g_pc[4].u_pc/rdata[1]
                      hold/func120/ff_n40C_1v95: 0.1268 ns, s_axi_wdata[19] to u_axi/h_wdata[19]
   PASS  ir           drop/VPWR: 0.54994 % (9.9 mV); drop/VGND: 0.53478 % (9.63 mV)
   PASS  power        total: 235.4 mW on the run test=workload +period_ns=8.333, mode func120
   PASS  goals        logic_energy_nj 4.7345e+05 (at most 5.3487e+05); routed_cell_area_um2 1.4183e+06 (at most 1.4217e+06)
   PASS  mutants      survivors 94, 97 and 102 of the control draw
   SIGNOFF PASS ppe: 30 passed; not applicable: frozen, rebuilt, levels, record

The flow's setup at ``func120`` was +0.108 ns on the same layout, so sign-off read this layout
0.152 ns better; on release 1.3's it read up to 0.03 ns worse. The three surviving mutants are the
mapper's step counter (proved equivalent, finding F2), mutant 97 (weakness W2) and the search's
window shift reset (F2).

The project's checks on the same layout (``make measure``, ``clock-report``, ``check-routed``,
``spare-report``, ``equivalence``, ``scan-test``, the four-state check) passed. ``make
check-targets`` failed on the repeaters (40,046 against 35,000) and the slew pins after detailed
routing (293 against 100 and against 216), which ``signoff/pending`` lists, and on the repeaters'
rise over release 1.1 (40,046 against 40,158), which is met and was still listed. Hold buffers are
937 cells, 0.302% of the cell area. The ``clk`` tree's insertion delay at ss is 4.699 to 5.400 ns
(mean 5.080 ns) and at ff 1.538 to 1.737 ns.

Run 102: the release run
------------------------

Run 102 is ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` in a clean clone of ``f74a660``,
5,882 s, with continuous integration sharing the machine for 41 of its minutes. The ECO and
final DEFs are byte-identical to run 100's, and the sign-off command gave ``SIGNOFF PASS`` with run
101's figures (lock not applicable in the clone). Every project check passed but ``make
check-targets``, which failed on the rows that ``f74a660``'s ``signoff/pending`` still held as
release 1.3 left them: the repeaters and the slew pins after detailed routing, missed and listed,
the repeaters' rise over release 1.1, met but listed, and the slew pins' rise, missed and not yet
listed. ``a3424b8`` brings the list up to date.

``.ci/run`` in a clean clone of ``a3424b8``, with the system's search path and an empty home
folder, passed every step in 2,471 s beside run 102.
