Betimes-PPE release 1.0
=======================

Release 1.0 hands Betimes-PPE, the 64-line V.92 upstream precoder and prefilter engine, to chip
integration as one flat sky130 block with 12 search states and thirteen SRAM macros. It is built
from one commit and judged by one whole sign-off run of that commit, the release run.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
   * - Commit
     - ``f02aa1b``
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (30 checks passed; lock, frozen, rebuilt and levels do not apply), and every project check passed: the block is signed off
   * - Build
     - ``make signoff`` from a clean checkout of the commit, then ``make handoff``
   * - ``make signoff``
     - 5,201 s (87 minutes) with 8 layout threads and 10 sign-off cores
   * - ``make handoff``
     - 232 s with 4 threads

Contents
--------

The release contains the RTL and its testbench, the constraints of both modes, the synthesis,
layout and ECO scripts, the sign-off configuration, the run records and these documents. From the
release run's layout ``make handoff`` builds the views for integration: the GDS, the abstract LEF,
Liberty timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the routed netlist with
and without supplies, SPEF at maximum, nominal and minimum RC, the SDC of each mode, the approved
cell list with its script and the check of the routed netlist against it, and a manifest of their
commits, commands and hashes. *Betimes-PPE integration notes* describe how you use them.

Targets
-------

Slack, IR drop, the highway latency and the block interval are the sign-off command's figures from
the release run. The hold-buffer share and the off-list count are the project's own measurement of
the same routed layout, which ``make signoff`` runs after the sign-off command.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release run
   * - Setup slack, both modes, ss_100C_1v60
     - >= 0 ns
     - +0.161 ns functional, +16.704 ns scan shift
   * - Hold slack, both modes, every corner
     - >= 0 ns
     - +0.115 ns, at ff_n40C_1v95 in both modes
   * - Hold buffers, share of cell area
     - < 2%
     - 0.81% (2,666 cells)
   * - Cells off the approved list, routed netlist
     - 0
     - 0
   * - Static IR drop per rail (estimate)
     - <= 3%
     - 0.68% on ``VPWR`` (12.2 mV), 0.66% on ``VGND`` (11.8 mV), at 349 mW
   * - Highway latency, port to port
     - <= 4 cycles
     - 4
   * - Interval between block completions
     - <= 2,400 cycles
     - 834

Every target is met. Every figure that rests on the SRAM macros is an estimate, because the macros
have typical-only models. That covers the slack of paths through the macros, the power and the IR
drop.

Sign-off
--------

The sign-off command passed all 30 checks that apply, among them design, structure, equivalence,
the RTL match, the testbench, gate-level runs, coverage, mutants, crossings, clocks, slack at every
corner, electrical limits, antenna, routing, the grid, power, IR drop, DRC, LVS, the goals, the
planted faults and the record of the main figures. The checks lock, frozen, rebuilt and levels did
not apply. The project's own checks in ``make signoff`` all passed: the layout measurements, the
clock report, the routed-layout check, the equivalence of the routed netlist, the scan shift
through all eight chains and the four-state check after reset.

An earlier run of the same layout, ``make signoff`` at commit ``8d6d085`` (81 minutes), passed
every check but ``record``, because ``runs/signoff.csv`` still held the figures of the layout
before the floorplan change. Commit ``f02aa1b`` records this layout's figures with the sign-off
command's ``--record`` and adds two tests that kill the mutants which that run left. Both runs
built a bit-identical layout (the same ``final.def``), so every layout figure in this note and in
*Betimes-PPE integration notes* holds for the release.

Open items
----------

The sign-off command's pending list is empty at the release commit, and no check failed. The
block is signed off.

The points that no check fails on are recorded in ``runs/``: setup falls to -1.6 ns inside the
ECO's intermediate rounds before the last round closes it, the clock tree's deepest path moved by
up to two levels between small netlist changes, two equivalent mutants are answered by reasoning
only, and 40% of the routed cells are repeaters.
