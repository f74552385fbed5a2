Release 1.3.2: slew pins after detailed routing
===============================================

Release 1.3.2 takes the pins over the slew limit after detailed routing from 293 to 90, under the
target of 100, on release 1.3.1's RTL and placement. Setup figures are at ss_100C_1v60 in
``func120`` from the flow's stage reports unless they are marked as sign-off's. Every run here was
made on a new machine of the same kind, at 6 layout threads.

Run 103: release 1.3.1 built again
----------------------------------

Run 103 is ``make final`` at ``8952ba8`` (release 1.3.1's flow, with document changes on top), to
see that this machine repeats release 1.3.1. It gave release 1.3.1's figures at every stage:
-0.129 ns at placement, 4.807 ns mean ``clk`` latency after the tree, +0.023 ns and 319 slew pins on
the global routes, +0.086 ns and 293 slew pins after detailed routing, and the ECO's +0.086,
+0.015 and +0.108 ns. The whole build took about 14 minutes.

Where the slew pins are
-----------------------

A scratch script read run 103's 144 nets that carry the 293 pins. 137 of them run over 1.5 times
their pins' spanning length and 50 µm beyond it, and 45 over 3 times, in the detailed routes and
in the global route guides alike (135 and 42), so the detours are made by the global router. Most
are two-pin nets of repeaters along x: ``net84408``, from a ``buf_4`` to a ``buf_1`` 65 µm east at
the same height, runs 357 µm south and back, 794 µm in all.

The stage's congestion report after its repair lists 18,736 tracks over the adjusted capacity on
16,100 gcell edges (3,471 on 3,308 before it). Of the overflow in 200 µm tiles, 9,971 tracks are
along x and 1,099 along y, and the x overflow lies over the survivor array (x = 1,600 to
2,200 µm, y = 800 to 1,600 µm), in the two middle columns of survivor units. The array's rows
carry the buses between units and the nets that cross it from west to east, and met1 and met3 are
the only horizontal routing layers.

Runs 104 to 108: taller and sparser survivor guides
----------------------------------------------------

The placement stage's survivor guides were made to take a height-to-width ratio
(``survivor_guide_aspect``), so that the rows hold more horizontal tracks, and the guide density
was lowered, so that the units hold fewer cells for each track. Each setting is a new placement.
Runs 104 to 108 ran ``make final`` in scratch clones with each setting:

.. list-table::
   :header-rows: 1

   * - Run
     - Height/width, density
     - Guide (µm)
     - Overflow after repair (tracks)
     - Slew pins, global routes / detailed
     - Setup after detailed routing, after the ECO (ns)
     - Repeaters
     - Mean ``clk`` latency after the tree (ns)
   * - 103
     - 1.0, 0.42
     - 360.8 × 360.8
     - 18,736
     - 319 / 293
     - +0.086, +0.108
     - 40,046
     - 4.807
   * - 104
     - 1.3, 0.42
     - 316.5 × 411.4
     - 10,971
     - 245 / 241
     - -0.037, +0.080
     - 38,917
     - 4.800
   * - 105
     - 1.0, 0.36
     - 389.8 × 389.8
     - 14,435
     - 246 / 160
     - -0.004, +0.089
     - 43,101
     - 4.699
   * - 106
     - 1.3, 0.38
     - 332.7 × 432.5
     - 6,850
     - 73 / 76
     - -0.168, -0.087
     - 38,892
     - 4.644
   * - 107
     - 1.2, 0.38
     - 346.3 × 415.6
     - 19,572
     - 565 / 167
     - -0.225, -0.049
     - not measured
     - 4.537
   * - 108
     - 1.3, 0.40
     - 324.3 × 421.6
     - 9,252
     - 200 / 187
     - -0.403, +0.062 with 3 slew pins left
     - not measured
     - 4.771

Every setting cut the slew pins, but each placement is a new draw and the figures do not follow the
settings in order. Run 106 met the slew target with 76 pins, and its ECO ended at -0.087 ns on the
path from ``u_rst/state[0]`` into the address of ``u_ps1``, the memory in the south-east corner,
through nine buffers and two inverters: the taller array leaves about 100 µm between itself and the
memories north and south, against 210 µm. Run 107 missed setup the same way, and run 108 left three
pins over the limit. Run 105 closed with 160 pins but 43,101 repeaters, over the 40,158 that the
repeaters' rise target allows. None of the five was taken. A scratch run of ``make clock-report`` in
run 106's clone was given 2 threads, so the stages saw another thread count and started again; it
was stopped, and run 106's figures are from its own logs before that.

Run 109: sizing drivers on the global routes
--------------------------------------------

The global-route stage repairs limits and timing on the routes that it has, and then routes the
nets that the repair changed. Those nets are led round the array's rows, and 324 pins were over
the limit on the new routes (319 after the antenna repair). The ECO mends such nets first by giving
each driver the next larger drive of its family, which adds no cell and no net: on run 103's
routed layout that sizing alone took the 293 pins to 28.

The stage now does the same after its repair (``c0289cd``): each driver of a net over 0.40 ns on
the new routes (the repair's 20% margin under the 0.5 ns limit) is sized up, for up to three
rounds, with the test-control trees held; the resized drivers are legalised and their nets routed
again. Run 109 is ``make final`` with that change and release 1.3.1's placement settings:

* 734 drivers sized up (622, 102 and 10 in three rounds), 2,813 µm² more cell area, no new cell.
* Global routes: 81 pins over the limit after the sizing and 77 after the antenna repair, against
  319; setup +0.092 ns against +0.023 ns; 13,428 tracks over the adjusted capacity against 18,736.
* Detailed routing: 90 slew pins against 293, setup +0.148 ns against +0.086 ns, hold +0.118 ns.
* ECO: +0.148, +0.143 and +0.141 ns, two rounds, no pin over a limit; hold +0.117 ns.
* 40,072 repeaters (run 103: 40,046), 1,420,176 µm² of cells with the spares (goal 1,421,692 µm²).

Its ``place.def`` is byte-identical to run 103's, and the clock tree stage and the stage's repair
gave run 103's figures, so release 1.3.2 keeps release 1.3.1's placement and clock tree.

Run 110 joined the sizing to run 104's taller guides: 31 slew pins on the global routes and 57 after
detailed routing, setup +0.008 ns there and +0.082 ns after one ECO round, 38,927 repeaters and
1.364 mm². It meets the slew target with more room but changes the placement, the clock tree and the
hand-off views, and still misses the repeaters' 35,000; it was not taken.

Run 111: the first layout of the sizing
---------------------------------------

Run 111 is ``make final`` in the working build at ``c0289cd``, the commit of the sizing. Every
stage ran again, since the settings changed, and ``final.def`` is byte-identical to run 109's. The
project's checks on it, at ``22433c0``: ``make measure``, ``clock-report``, ``check-routed``,
``spare-report``, ``equivalence``, ``scan-test``, ``stage-report`` and the four-state check passed.
``make check-targets`` passed the ECO's rounds and both slew rows (90 against 100 and 216) and
failed on the repeaters (40,072 against 35,000), which ``signoff/pending`` lists. The ``clk`` tree
has 11 to 15 levels and a mean insertion delay of 5.084 ns at ss (4.700 to 5.394 ns), 937 hold
buffers take 0.302% of the cell area, and no pin is over a limit in the flow.

Run 112: a pin over the slew limit in sign-off
----------------------------------------------

Run 112 was the whole sign-off with ``--record`` on run 111's layout at ``76ebcfb``. Its
``electrical`` check failed on one pin in all three modes at ss: ``u_search/g_su[6].u_su/_3306_/A``
at 0.5016 ns against 0.5. The flow read it at 0.4958 ns. Its net, ``net21073``, runs 1,063 µm from
a ``buf_16``, the largest buffer, to two loads 315 and 488 µm away, so the ECO's sizing could not
mend it, and its buffering, with no margin, took it as met. The run was stopped after that check
(its ``runs/signoff.csv`` row was never written), and with it, by a too wide process match, the
sign-off step of a CI run that was going on at ``22433c0``, which then failed; that CI failure is
not the commit's. In the flow, 2 pins were over 0.495 ns and 6 over 0.475 ns.

The builds of runs 95 to 110, kept on this machine, then filled its disk: runs 113 and 114 stopped
when their ECO wrote its first parasitics, and were run again once the old builds were removed.

Runs 113 and 114: a margin for the ECO's buffering
--------------------------------------------------

The ECO's buffering was given a margin in scratch clones of ``fde1cde`` (run 111's flow):

.. list-table::
   :header-rows: 1

   * - Run
     - Buffering margin
     - ECO rounds, setup (ns)
     - Pins over 0.485 ns after the ECO (flow)
   * - 113
     - 2%
     - 2; +0.148, +0.134, +0.134
     - not read
   * - 114
     - 5%
     - 1; +0.148, +0.142
     - 0 (1 over 0.475 ns)

Sign-off's ``parasitics``, ``electrical`` and ``slack`` checks alone (``--only``) passed on run
114's layout, with setup +0.2468 ns at ``func120`` and hold +0.1265 ns. ``b61f93c`` sets the
margin to 5%.

Run 115: the release layout
---------------------------

Run 115 is ``make final`` in the working build at ``b61f93c``. Every stage ran again, detailed
routing gave run 111's database, and ``final.def`` is byte-identical to run 114's. The project's
checks on it (at ``0beb9af`` and ``f58b119``, which change records and documents only):
``make measure``, ``clock-report``, ``check-routed``, ``spare-report``, ``equivalence`` and
``scan-test`` passed; ``make check-targets`` passed the ECO's rounds (1 round, +0.148 and
+0.142 ns) and both slew rows (90) and failed on the repeaters, 40,083 against 35,000, which
``signoff/pending`` lists. The ``clk`` tree has 11 to 15 levels and a mean insertion delay of
5.086 ns at ss (4.700 to 5.372 ns). 937 hold buffers take 0.302% of the cell area, and the cells
take 1,420,090 µm² with the spares.

Run 116: the recorded sign-off
------------------------------

Run 116 is ``make final`` and ``make kit`` in a clean clone of ``0beb9af`` beside the working copy,
so that the sign-off command compares the lock, then the whole sign-off of ``signoff/ppe.toml``
with ``--record`` and 10 cores, in 57 minutes (DRC ended last, at 3,116 s). The clone's ``final.def`` is
byte-identical to run 115's. It ended in ``SIGNOFF PASS``, 30 checks passed and four not
applicable (frozen, rebuilt, levels, record); ``496594f`` commits its ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        setup/func120/ss_100C_1v60: 0.2468 ns, u_search/g_su[4].u_su/coef_b_q[15] to p_low_q[15]
                      setup/func/ss_100C_1v60: 0.91238 ns, hw_req to u_hwy/request
                      setup/shift/ss_100C_1v60: 16.457 ns, g_pc[4].u_pc/u_macro/dout0[1] to g_pc[4].u_pc/rdata[1]
                      hold/func120/ff_n40C_1v95: 0.12648 ns, s_axi_wdata[19] to u_axi/h_wdata[19]
   PASS  electrical   28 of 28 items
   PASS  ir           drop/VPWR: 0.55117 % (9.92 mV); drop/VGND: 0.536 % (9.65 mV)
   PASS  power        total: 235.7 mW on the run test=workload +period_ns=8.333, mode func120
   PASS  goals        logic_energy_nj 4.7442e+05 (at most 5.3487e+05); routed_cell_area_um2 1.4201e+06 (at most 1.4217e+06)
   PASS  mutants      control draw 17 of 20 caught, 2 proved equivalent; survivors 94, 97 and 102
   SIGNOFF PASS ppe: 30 passed; not applicable: frozen, rebuilt, levels, record

The flow's setup at ``func120`` was +0.142 ns on the same layout, so sign-off read it 0.105 ns
better. ``make power-report`` on this run puts 47.4 mW in the clock trees, 73.7 mW in the flops,
20.1 mW in the 40,083 repeaters and 0.2 mW in the 937 hold buffers, of 157.7 mW outside the SRAMs.

``make handoff`` at ``987d6ad`` on run 115's layout wrote 31 views in 294 s, each read back, with a
manifest that names the commit and no changed file. The views session read setup in ``func`` at
+0.564 ns where the flat read-back gives +0.933 ns, as on release 1.3.1. ``.ci/run`` passed in a
clean clone of ``987d6ad`` with an empty home folder and the system's search path in 1,395 s,
while run 116 shared the machine.

Run 117: the release run
------------------------

Run 117 is ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` in a clean clone of ``496594f``,
release 1.3.2's commit, beside the working copy, in 4,064 s (68 minutes). Its ``final.def`` is
byte-identical to run 116's (the GDS differs in its header bytes). The sign-off command ended in
``SIGNOFF PASS`` with 31 checks: the lock passed, and the record compared this run's 22 figures
with ``runs/signoff.csv`` and found them equal. ``make measure``, ``clock-report``,
``check-routed``, ``spare-report``, ``equivalence``, ``scan-test`` (8 chains of 2,958 and 2,959
flops) and the four-state check passed; ``make check-targets`` failed on the repeaters alone
(40,083 against 35,000, pending), so ``make signoff`` exited 2.
