Betimes-PPE release 1.1
=======================

Release 1.1 recovers power and area on release 1.0's outline. Most registers that hold their value
for most cycles now take a gated clock in place of an enable multiplexer, the scan enable has a
planned tree, the scan chains keep each clock gate's registers together, each constant input has
its own tie cell, and the ECO sizes drivers before it buffers. The function, the ports, the
outline and the floorplan are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Commit
     - ``0c151e3``
   * - Sign-off verdict
     - ``SIGNOFF FAIL``: 28 checks passed, ``record`` failed on one figure not yet in
       ``runs/signoff.csv``, and the routed-area goal is open; every project check passed. Not
       signed off
   * - Build
     - ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` from a clean checkout of the commit,
       then ``make handoff``
   * - ``make signoff``
     - 4,492 s (75 minutes) with 6 layout threads and 10 sign-off cores
   * - ``make handoff``
     - 637 s with 4 threads: the 29 views, each read back. Its manifest marks the commit dirty,
       because the run that recorded the block interval had rewritten ``runs/signoff.csv`` in the
       checkout (committed as ``5b73965``)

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
     - +0.245 ns, +17.287 ns
   * - Hold slack, every corner, both modes
     - >= 0 ns
     - +0.115 ns
     - +0.132 ns, at ff_n40C_1v95
   * - Hold buffers, share of cell area (project's measurement)
     - < 2%
     - 0.81%
     - 0.19% (569 cells)
   * - Slew, capacitance and fanout
     - Liberty and SDC limits
     - no pin over
     - no pin over
   * - Static IR drop per rail (estimate)
     - <= 3%
     - 0.68% at 348.9 mW
     - 0.48% on ``VPWR`` (8.7 mV), 0.47% on ``VGND`` (8.4 mV), at 214.4 mW
   * - Highway latency; interval between block completions
     - <= 4 cycles; <= 2,400 cycles
     - 4; 834
     - 4; 834
   * - Power of everything but the SRAMs, at the workload
     - <= 160 mW, or 534,874 nJ
     - 194.9 mW, 651,700 nJ
     - 136.4 mW, 456,110 nJ, met
   * - Repeaters besides clock trees and hold buffers (project's measurement)
     - <= 35,000
     - 49,553
     - 42,518, missed
   * - Routed cell area, without taps and fill
     - <= 1.35 mm²
     - 1.466 mm²
     - 1.352 mm², missed by 0.2%
   * - Slew pins over the limit after detailed routing (flow's measurement)
     - <= 100
     - 847
     - 621, missed
   * - ECO rounds; setup in any round (flow's measurement)
     - <= 2; >= routed - 0.1 ns
     - 5; -1.639 ns against +0.228 ns
     - 2; +0.230 ns against +0.197 ns, met

The die, the outline and the floorplan are release 1.0's. Synthesis gives 79,701 cells (23,379
flops, 257 clock gates, 0.858 mm²) and the routed layout 125,676 cells. The ``clk`` tree has 9 to
14 levels, 4.264 to 4.989 ns of insertion delay at ss and 1.413 to 1.609 ns at ff; registers
that exchange data see -0.268 to +0.291 ns of skew at ss, and sign-off's clock skew figure is
0.483 ns.

Sign-off
--------

The whole run passed design, size, structure, equivalence, the RTL match, the testbench's 15
items, gate-level runs, coverage (lines 99.18%, branches 98.85%), mutants (survivor 102 left,
undecided by the equivalence checker), crossings, clocks, slack at every corner, electrical
limits, antenna, routing, the grid, power, IR drop, DRC, LVS, the planted faults and 20 of the
21 recorded figures. ``record`` failed because the goal ``block_interval_cycles`` is new and its
figure was not in ``runs/signoff.csv``; commit ``5b73965`` records it from the same layout. The
goal ``routed_cell_area_um2`` failed at 1.352 mm² and is listed as pending. The project's own
checks in ``make signoff`` passed: the layout measurements, the clock report, the routed-layout
check, the equivalence of the routed netlist, the scan shift through all eight chains and the
four-state check.

A run of the bench, the goals and the record on the same layout at commit ``5b73965`` then
passed ``record`` on the five figures that it measured (the bench's and the block interval). No
whole run was made at that commit, so the verdict above stands for release 1.1.

Open items
----------

Three of the five new targets are missed and stand in ``signoff/pending`` with their best
figures and causes, after the attempts of ``runs/r08_recovery.rst``: the routed cell area
(1.352 mm²; three runs reached 1.336 to 1.339 mm² before their shared tie nets were found to
break the slew limit at sign-off), the repeaters (42,518) and the slew pins after detailed routing
(621). Because of these, and of the ``record`` failure, release 1.1 is not signed off; release 1.0
remains the signed-off release.

Points that no check fails on: the survivor windows, shifted in 66% of cycles, are the largest
group of flops (about 51 mW); the flow's timer gives constant nets no slew, so its own slew count
can miss a net that sign-off sees (the tie nets are mended, other constant nets were not
audited); the two longest single-cycle paths (the scheduler's line clear to the highway's index,
and PS1's read data to the host) got no floorplan or RTL answer; the resets and memory controls
kept their trees from synthesis and repair; mutant 102 is answered by reasoning alone.
