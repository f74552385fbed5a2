Betimes-PPE release 1.0
=======================

Release 1.0 hands Betimes-PPE, the 64-line V.92 upstream precoder and prefilter engine, to chip
integration as one flat sky130 block with 12 search states and thirteen SRAM macros. It is built
from one commit and judged by one whole sign-off run of that commit, the release run. A place
marked *release run* is filled in from that run.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
   * - Commit
     - *release run*
   * - Sign-off verdict
     - *release run*
   * - Build
     - ``make signoff`` from a clean checkout of the commit, then ``make handoff``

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

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release run
   * - Setup slack, both modes, ss_100C_1v60
     - >= 0 ns
     - *release run*
   * - Hold slack, both modes, every corner
     - >= 0 ns
     - *release run*
   * - Hold buffers, share of cell area
     - < 2%
     - *release run*
   * - Cells off the approved list, routed netlist
     - 0
     - *release run*
   * - Static IR drop per rail (estimate)
     - <= 3%
     - *release run*
   * - Highway latency, port to port
     - <= 4 cycles
     - *release run*
   * - Interval between block completions
     - <= 2,400 cycles
     - *release run*

Open items
----------

The open items are those of the sign-off command's pending list at the release commit. The last
whole sign-off run before the release (run record *Run 10: whole sign-off of the routed layout*)
left the items below, so the release is not signed off unless the release run closes them.

.. list-table::
   :header-rows: 1

   * - Item
     - Whole sign-off run (Run 10)
     - Release run
   * - Setup slack, functional mode, ss_100C_1v60
     - -1.516 ns on 53 of 53,890 endpoints (TNS -18.2 ns)
     - *release run*
   * - Slew over the 0.5 ns limit, ss_100C_1v60
     - 684 pins, worst 2.55 ns
     - *release run*
   * - Capacitance over the Liberty limit, ss_100C_1v60
     - 1 pin, 236.8 fF against 198.7 fF
     - *release run*
   * - Starting utilisation of the floorplan
     - 53.5% against 55%
     - *release run*

All three timing items share one cause: the router detours nets between the west and east edges
through the middle rows of the survivor array. In the timing models the setup miss shows as a
minimum period of ``clk`` above 9.259 ns at ss_100C_1v60.

Every figure that rests on the SRAM macros (timing through them, power and IR drop) is an
estimate, because the macros have typical-only models.
