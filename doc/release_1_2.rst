Betimes-PPE release 1.2
=======================

Release 1.2 is release 1.1's RTL, outline and floorplan laid out with spare cells, so that a later
change of function can be made in the metal layers alone. It holds 114 clusters of 19 approved
cells on a 250 µm grid, 2,166 cells and 14,692 µm² in all (see *Betimes-PPE specification*,
section Spare cells). The function and the ports are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Commit
     - ``c4222ef``
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (30 checks; lock and record included) in the release run, run 58.
       ``make check-targets`` fails on the two targets that release 1.1 missed as well, the
       repeaters and the slew pins after detailed routing, so release 1.2 is not signed off on
       those two
   * - Build
     - ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` from a clean checkout of the commit,
       then ``make handoff``
   * - ``make signoff``
     - 4,896 s (82 minutes) with 6 layout threads and 10 sign-off cores; every project check passed
       but ``make check-targets``, and the rebuilt database equals the digest in
       ``runs/release_1_2.sha256``
   * - ``make handoff``
     - 284 s with 4 threads on the release checkout: the 29 views, each read back; the manifest
       names commit ``c4222ef`` with nothing changed in the checkout

Releases 1.0 (``f02aa1b``) and 1.1 (``831921c``) stay buildable: check out the commit in a clean
folder and run ``make signoff`` there.

``doc/layout_spares.png`` marks the 114 clusters on the die (``make spares-picture``).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Spare clusters at fixed sites after the placement's tie repair, gates and ties
       ``dont_touch``, flip-flops free with tied clocks, all named ``spare_``
     - A functional change after the base masks needs cells to connect. Fixed sites keep every
       later step from moving them, and the tie repair would otherwise split their tie nets.
   * - The flow's buffer removal, area recovery and driver sizing skip the ``spare_`` prefix; the
       buffer removal is now called the removal of surplus buffers
     - The passes would take out or narrow spares, and the old name was easily confused with
       the spare cells.
   * - The project's counts leave spares out of the repeaters, the area classes and the hold
       share, report them apart, and the floorplan check passes a spare flip-flop in no chain
     - Release 1.2 may add at most 2% to the repeaters, and the spares would have been counted
       as such.
   * - The global-route stage and the routed stages read the SDC again once the scenes stand
     - Read before the scenes alone, the constraints timed the ports against other clock
       arrivals than the later reads (3 ps of hold at the fast corner, and a setup drop of
       1.2 ns in the global-route stage of run 53).
   * - Drivers sized before the repair of limits that follows area recovery
     - Recovery narrows drivers, and giving them back a larger drive first, as the ECO does,
       left 27 of 76 nets for buffering.
   * - One round of repair on the global routes
     - A second round raised the slew pins after detailed routing from 160 to 391 on this
       placement, and the ECO then dipped.
   * - The routed cell-area goal raised by the spares' 14,692 µm², to 1,364,692 µm²
     - The spares are counted apart from the logic's 1.35 mm².
   * - Targets on the rise of the repeaters (2%) and the slew pins after routing (10%) over
       release 1.1
     - Release 1.2 may not raise them more than that.

Targets
-------

Figures are the sign-off command's from run 57, the whole run with ``--record`` on the release
layout, unless marked; the release run, run 58, rebuilt the same layout from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.2
     - State
   * - Setup slack, ss, functional and shift modes
     - >= 0 ns
     - +0.102 ns, +16.638 ns
     - +0.048 ns, +16.717 ns
     - met
   * - Hold slack, every corner and mode
     - >= 0 ns
     - +0.136 ns at ff
     - +0.136 ns at ff
     - met
   * - Hold buffers, share of cell area (flow)
     - < 2%
     - 0.22%, 629 cells
     - 0.17%, 534 cells
     - met
   * - Static IR drop per rail
     - <= 3%
     - 0.48%
     - 0.48% (8.7 mV) at 215.2 mW
     - met
   * - Energy outside the SRAMs over the workload, block interval
     - <= 534,874 nJ at <= 834 cycles
     - 453,949 nJ, 834
     - 458,493 nJ (137.2 mW), 834
     - met
   * - Routed cell area without taps and fill, spares apart
     - <= 1.35 mm²
     - 1.3375 mm²
     - 1.3402 mm², and 0.0147 mm² of spares
     - met
   * - ECO rounds; setup in any round against the routed figure (flow)
     - <= 2; >= routed - 0.1 ns
     - 2; -0.022, +0.059, +0.060 ns
     - 2; -0.185, +0.047, +0.045 ns
     - met
   * - Repeaters besides clock trees, hold buffers and spares (flow)
     - <= 35,000, and <= 40,158
     - 39,371
     - 38,449
     - 35,000 missed, pending; rise met
   * - Slew pins over the limit after detailed routing (flow)
     - <= 100, and <= 216
     - 197
     - 160
     - 100 missed, pending; rise met

The clock trees take 41.9 mW of the 137.2 mW outside the SRAMs. Sign-off reads 0.460 ns of clock
skew and 0.153 ns at the port registers. The spares' inputs are tied, so they do not switch; the
1.4 mW more than release 1.1 outside the SRAMs come with the new placement and routing.

What was not done
-----------------

The repeater and slew-pin targets stay open at their release 1.1 causes (``signoff/pending``). The
integration notes' figures that rest on hand-off views were not all read again from release 1.2's
views (see *Betimes-PPE integration notes*).
