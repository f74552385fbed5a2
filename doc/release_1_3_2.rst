Betimes-PPE release 1.3.2
=========================

Release 1.3.2 is release 1.3.1's RTL, placement and clock tree with two changes to the routing
stages: the global-route stage sizes up the drivers of the nets that its new routes leave over the
slew limit, and the ECO keeps 5% of the slew limit in hand when it buffers. The pins over the slew
limit after detailed routing fall from 293 to 90, under the target of 100. The function, die,
macros, pins, power grid, 8 scan chains and 114 spare clusters are release 1.3.1's, and the ID
register still reads 0x5050_4502. The block is signed off in ``func120``, ``func`` and ``shift``,
as release 1.3.1 was.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3.2
   * - Commit
     - ``496594f``
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (30 checks) in the whole run with ``--record``, run 116, in a clean clone
       of ``0beb9af`` (57 minutes with 10 cores; the lock was compared and passed). The ``clk``
       tree and the repeaters miss their targets and stay pending, so release 1.3.2 is not signed
       off on those two
   * - Build
     - ``make signoff`` from a clean checkout of the commit, then ``make handoff``
   * - Release run
     - ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` in a clean clone of ``496594f``, run
       117, 4,064 s (68 minutes): the layout's DEF is byte-identical to run 116's, ``SIGNOFF
       PASS`` (31 checks: the record compared equal with ``runs/signoff.csv``, the lock passed),
       and every project check passed but ``make check-targets``, which failed on the pending
       repeaters alone
   * - ``make handoff``
     - 294 s with 4 threads at ``987d6ad``, which has the release commit's flow, on run 115's
       layout, byte-identical to run 116's: 31 views, each read back; the manifest names that
       commit with nothing changed in the checkout

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - After its repair, the global-route stage gives each driver of a net over 0.40 ns on the new
       routes the next larger drive of its family, for up to three rounds, and routes the resized
       drivers' nets again (``c0289cd``)
     - The nets that the repair changed are routed round the survivor array's rows, whose global
       routes overflow mostly along x, and 137 of the 144 nets that carried release 1.3.1's 293
       slew pins after detailed routing ran over 1.5 times their pins' spanning length. 734
       drivers sized up took them to 90, with no new cell, and setup after detailed routing from
       +0.086 to +0.148 ns.
   * - The ECO buffers the nets over 0.475 ns, 5% inside the 0.5 ns limit (``b61f93c``)
     - With no margin, the first layout of the change left a ``buf_16``, which has no larger size,
       driving a 1,063 µm net to 0.4958 ns in the flow, and sign-off read 0.5016 ns there. With
       5% the ECO closes in one round.

Placement and the clock tree are release 1.3.1's: the placement stage's DEF is byte-identical,
and the clock tree stage gives the same figures. The pins, the die and the power grid come from
the floorplan, which did not change. The ``clk`` insertion delay of the timing models and the
port slacks move with the routing (see *Betimes-PPE integration notes*).

Targets
-------

Figures are the sign-off command's from run 116, the whole run with ``--record`` on the release
layout, unless marked. The flow's figures come from the project's own scripts on the same layout
(``make stage-report``, ``make clock-report`` and ``make check-targets``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3.1
     - Release 1.3.2
     - State
   * - Setup slack at ss, ``func120``
     - >= 0 ns
     - +0.260 ns
     - +0.247 ns
     - met
   * - Setup slack at ss, ``func`` and ``shift``
     - >= 0 ns
     - +0.913 ns, +16.531 ns
     - +0.912 ns, +16.457 ns
     - met
   * - Hold slack, every corner and mode
     - >= 0 ns
     - +0.127 ns at ff_n40C_1v95
     - +0.126 ns at ff_n40C_1v95
     - met
   * - Hold buffers, share of cell area (project count)
     - < 2%
     - 0.302%, 937 cells
     - 0.302%, 937 cells
     - met
   * - Static IR drop per rail
     - <= 3%
     - 0.55% (9.9 mV) on ``VPWR``, 0.53% (9.63 mV) on ``VGND``, at 235.4 mW
     - 0.55% (9.92 mV) on ``VPWR``, 0.54% (9.65 mV) on ``VGND``, at 235.7 mW
     - met
   * - Highway latency, port to port
     - exactly 4 cycles
     - 4
     - 4
     - met
   * - Interval between block completions
     - <= 926 cycles
     - 834
     - 834
     - met
   * - Energy outside the SRAMs over the workload, at 120 MHz
     - <= 534,874 nJ
     - 473,447 nJ (157.4 mW)
     - 474,418 nJ (157.7 mW)
     - met
   * - Routed cell area without taps and fill, spares apart
     - <= 1.407 mm² (1,421,692 µm² with the spares)
     - 1.4036 mm², and 0.0147 mm² of spares
     - 1.4054 mm², and 0.0147 mm² of spares (1,420,090 µm² with them)
     - met
   * - ECO rounds; setup in any round against the routed figure (flow)
     - <= 2; >= routed - 0.1 ns
     - 2; +0.086, +0.015, +0.108 ns
     - 1; +0.148, +0.142 ns
     - met
   * - ``clk`` tree at ss (flow)
     - <= 14 levels, mean insertion delay <= 4.3 ns
     - 11 to 15 levels, mean 5.080 ns
     - 11 to 15 levels, mean 5.086 ns
     - missed, pending
   * - Repeaters besides clock trees, hold buffers and spares (flow)
     - <= 35,000, and <= 40,158
     - 40,046
     - 40,083
     - 35,000 missed, pending
   * - Slew pins over the limit after detailed routing (flow)
     - <= 100, and <= 216
     - 293
     - 90
     - met

The layout has 82,921 synthesized cells and 130,430 placed cells. The sign-off command read setup
at ``func120`` 0.105 ns better than the flow's +0.142 ns on the same layout. No pin is over a slew,
capacitance or fanout limit in sign-off.

What is open
------------

The repeaters (40,083 against 35,000) stay pending for release 1.2's causes. Taller and sparser
survivor guides were tried on five new placements (runs 104 to 108): they relieved the array's
overflow and gave down to 38,892 repeaters, but each was a new draw of the placement, two missed
setup on the paths into the corner memories after the ECO and one left three pins over the slew
limit. The taller guides with the driver sizing (run 110) closed with 38,927 repeaters and 57 slew
pins, still over 35,000, and would have changed the placement, the clock tree and the hand-off
views, so none was taken.

The ``clk`` tree misses its target with 11 to 15 levels and a mean insertion delay of 5.086 ns at
ss, as on release 1.3.1's placement, which this release keeps. The trial placements gave 4.537 to
4.800 ns after the tree, all over 4.3 ns.

The ECO's clock skew step stays in the flow with no register named. Release 1.3's two skews run at
its own commit.

Three mutants of the control draw survive in run 116, as in run 101: 94 (the mapper's step counter,
proved equivalent) and 102 (the search's window shift reset), both finding F2 in *Betimes-PPE design
review*, and 97 (weakness W2). The open items of release 1.3.1's note that
concern the RTL and the testbench stand unchanged: the testbench accepts SLVERR from any core
register access within 80 cycles of a core reset, and a read of STATUS that the host port starts at
the same edge as the core's hold can show CORE_HOLD set.

The layout tool's session that writes the hand-off views times setup in ``func`` at +0.564 ns,
where the flat read-back of the written views gives +0.933 ns and the sign-off command +0.912 ns,
as on release 1.3.1 (+0.551, +0.937 and +0.913 ns). The cause was not found; the delivered
constraints are those that the read-back and sign-off agree on.
