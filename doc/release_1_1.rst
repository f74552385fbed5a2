Betimes-PPE release 1.1
=======================

Release 1.1 recovers power and area on release 1.0's outline. Most registers that hold their value
for most cycles now take a gated clock in place of an enable multiplexer, the scan enable has a
planned tree held out of timing repair, the scan chains keep each clock gate's registers together,
each constant input has its own tie cell, the repeaters that neither a limit nor a path needs are
taken out after the clock tree, area is recovered on the global routes, and the ECO sizes drivers
before it buffers. The function, the ports, the outline and the floorplan are those of release
1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Commit
     - ``831921c``
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (30 checks; lock and record included). ``make check-targets`` fails on
       two of release 1.1's targets, the repeaters and the slew pins after detailed routing, so
       release 1.1 is not signed off on those two
   * - Build
     - ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` from a clean checkout of the commit,
       then ``make handoff``
   * - ``make signoff``
     - 3,909 s (65 minutes) with 6 layout threads and 10 sign-off cores
   * - ``make handoff``
     - 175 s with 4 threads on the release checkout: the 29 views, each read back; the manifest
       names commit ``831921c`` with nothing changed in the checkout

Release 1.0 stays buildable: check out commit ``f02aa1b`` in a clean folder and run
``make signoff`` there, with 8 layout threads, as its release note says.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - 231 clock gates added behind ``ppe_clkgate``, 257 in all, with the test enable on
       ``scan_en`` (specification, section Clock gating)
     - Flops and clock trees took 161 of the 195 mW outside the SRAMs, and 5,337 flops held their
       value through an enable that was high in under 10% of the workload's cycles.
   * - SRAM power counted at the specification's 6 mW per macro alone
     - The view's own clock-pin power was counted as well as the 6 mW that sign-off adds.
   * - Scan enable tree planned by place, 521 large buffers
     - Repair under a fanout limit built 3,354 small ones.
   * - Scan chains stitched by clock net
     - Hops between gated branches of the clock tree took 4,985 of 5,565 hold buffers on the
       first gated layout.
   * - One tie cell for each constant input
     - A buffered tie net carries no arrival in the flow's timer, and sign-off found 18 pins over
       the slew limit on one.
   * - Driver sizing before buffering in the ECO, and its setup repair a few cells at a time
     - Sizing took release 1.0's 847 routed slew pins to 110 without a buffer, and fewer nets
       are routed again.
   * - Goals on the workload's energy, the block interval and the routed cell area in the
       sign-off configuration
     - The release 1.1 targets; the energy bound with the block interval beside it keeps a
       slower engine from passing as a saving.
   * - Stage report, power report and a register-to-register skew in the clock report
     - Each run's record gives slack by class of path, cells by unit, clock levels and the
       power by group.
   * - Buffers and inverter pairs between one driver and one load taken out after the clock
       tree's setup repair where their paths keep 0.3 ns; later setup repairs on failing paths
       alone (specification, section Repair and margins)
     - Timing-driven placement and the clock tree's setup repair left 42,518 repeaters, most on
       paths that no limit or slack needed; 39,371 remain.
   * - Area recovery on the global routes, with a 0.1 ns setup margin and the 20% slew margin
     - It narrows 2,752 cells and saves 7,875 µm²; with the repeaters removed the routed cell
       area is 1.3375 mm² against 1.352.
   * - Global-route repair routes only the changed nets again, in two rounds, on estimates from
       the slow corner's extraction rules
     - A fresh route of every net led repaired nets round new congestion: 621 slew pins after
       detailed routing, now 197.
   * - Scan enable tree of 24-pin ``buf_12`` leaves under narrower upper levels, without
       synthesis's buffer on the port, held out of timing repair (specification, section Test)
     - The clock tree's setup repair had sized the leaves down and added 2,300 buffers below
       them; the top levels spanned a quarter of the die.
   * - ECO capped at two rounds; ``make check-targets`` in ``make signoff``
     - The targets on repeaters, slew pins and the ECO's rounds are held by the release run.

Targets
-------

Figures are the sign-off command's from the release run unless the row says otherwise. Release
1.0's figures are from its own release run; its power is restated without the SRAMs, which it
counted twice.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
   * - Setup slack, ss_100C_1v60, functional and shift
     - >= 0 ns
     - +0.161 ns, +16.704 ns
     - +0.102 ns, +16.638 ns
   * - Hold slack, every corner, both modes
     - >= 0 ns
     - +0.115 ns
     - +0.136 ns, at ff_n40C_1v95
   * - Hold buffers, share of cell area (project's measurement)
     - < 2%
     - 0.81%
     - 0.22% (629 cells)
   * - Slew, capacitance and fanout
     - Liberty and SDC limits
     - no pin over
     - no pin over
   * - Static IR drop per rail (estimate)
     - <= 3%
     - 0.68% at 348.9 mW
     - 0.48% on ``VPWR`` (8.7 mV), 0.47% on ``VGND`` (8.5 mV), at 213.8 mW
   * - Highway latency; interval between block completions
     - <= 4 cycles; <= 2,400 cycles
     - 4; 834
     - 4; 834
   * - Power of everything but the SRAMs, at the workload
     - <= 160 mW, or 534,874 nJ
     - 194.9 mW, 651,700 nJ
     - 135.8 mW, 453,949 nJ, met
   * - Repeaters besides clock trees and hold buffers (project's measurement)
     - <= 35,000
     - 49,553
     - 39,371, missed
   * - Routed cell area, without taps and fill
     - <= 1.35 mm²
     - 1.466 mm²
     - 1.3375 mm², met
   * - Slew pins over the limit after detailed routing (flow's measurement)
     - <= 100
     - 847
     - 197, missed
   * - ECO rounds; setup in any round (flow's measurement)
     - <= 2; >= routed - 0.1 ns
     - 5; -1.639 ns against +0.228 ns
     - 2; -0.022, +0.059, +0.060 ns, met

The die, the outline and the floorplan are release 1.0's. Synthesis gives 79,701 cells (23,379
flops, 257 clock gates, 0.858 mm²) and the routed layout 122,906 cells. The ``clk`` tree has 12 to
17 levels, 4.639 to 5.191 ns of insertion delay at ss and 1.531 to 1.697 ns at ff, three levels
deeper than release 1.1's first layout (run 36) for a cause inside the tree builder that was not
found; sign-off's clock skew figure is 0.427 ns and the port skew of ``clk`` 0.174 ns.

Sign-off
--------

The whole run passed every check of the sign-off command: design, size, structure, equivalence,
the RTL match, the testbench's 15 items, gate-level runs, coverage (lines 99.18%, branches
98.85%), mutants (survivor 102 left, undecided by the equivalence checker), crossings, clocks,
slack at every corner, electrical limits, antenna, routing, the grid, power, IR drop, DRC, LVS, the
planted faults, the goals and the 22 recorded figures. ``lock`` is not applicable in a checkout
that has no locked copy beside it; the recorded run 49 passed it. Of the project's own checks in
``make signoff`` the layout measurements, the clock report, the routed-layout check, the
equivalence of the routed netlist, the scan shift through all eight chains and the four-state
check passed, and ``make check-targets`` failed on the repeaters and the slew pins after
detailed routing, so ``make signoff`` exits with an error. The layout is byte for byte run 48's.

Open items
----------

Two of the five new targets are missed and stand in ``signoff/pending`` with their best figures
and causes, after the attempts of ``runs/r08_recovery.rst`` and ``runs/r09_release.rst``: the
repeaters (39,371 against 35,000) and the slew pins after detailed routing (197 against 100).
``make check-targets`` fails on both, and release 1.1 is not signed off on them. The routed cell
area, missed in run 37, is met.

Points that no check fails on: the survivor windows, shifted in 66% of cycles, are the largest
group of flops; the flow's timer gives constant nets no slew, so its own slew count can miss a net
that sign-off sees (the tie nets and the test controls' trees are mended, other constant nets were
not audited); the two longest single-cycle paths (the scheduler's line clear to the highway's
index, and PS1's read data to the host) got no floorplan or RTL answer; the resets and memory
controls kept their trees from synthesis and repair; mutant 102 is undecided by the equivalence
checker; the deeper clock tree's cause was not found.
