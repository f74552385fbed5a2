Betimes-PPE release 1.3.1
=========================

Release 1.3.1 mends two faults of release 1.3's reset logic and the scan shift constraints of two
inputs. It has release 1.3's function otherwise, on the same die, macros, pin sides, power grid, 8
scan chains and 114 spare clusters, and the ID register still reads 0x5050_4502. The RTL change
alters the synthesized netlist, so the block is laid out anew with the 120 MHz constraints and
signed off in ``func120``, ``func`` and ``shift``, as release 1.3 was.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3.1
   * - Commit
     - ``f74a660``
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (30 checks) in the whole run with ``--record``, run 101. The ``clk`` tree,
       the repeaters and the slew pins after detailed routing miss their targets and stay pending,
       so release 1.3.1 is not signed off on those three
   * - Build
     - ``make signoff`` from a clean checkout of the commit, then ``make handoff``
   * - ``make signoff``
     - 5,882 s (98 minutes) with 6 layout threads and 10 sign-off cores, run 102: the layout's
       DEF is byte-identical to run 101's, ``SIGNOFF PASS`` (30 checks, the same figures; lock
       not applicable in a clone without the locked copy, passed in run 101), and every project
       check passed but ``make check-targets``. That failed on the pending repeaters and slew
       pins, on the slew pins' rise over release 1.1, which ``signoff/pending`` lists from
       ``a3424b8`` on, and on the repeaters' rise row, met and taken out there
   * - ``make handoff``
     - 382 s with 4 threads on the recorded layout (the release run is below): 31 views, each read back; the manifest names commit ``f74a660`` with nothing changed in the checkout

Release 1.3 (``dfcdd1f``) is rebuilt at its own commit, with its two clock skews in the ECO.
Release 1.2.1's edit list and patches are kept in ``eco/release_1_2_1/`` and run at ``18d43cf``.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The host port sees the core's hold from the edge at which the core's synchroniser first
       gives ``rst_n`` low, one edge before the reset controller enters HOLD (``a9ee757``)
     - After a one-edge ``rst_n`` pulse at an ``axi_clk`` edge, an access offered in the next
       ``axi_clk`` cycle was started at the edge before the hold and met it at its handshake. A
       write to a line's window answered SLVERR and was lost, a core register read answered
       SLVERR, and STATUS read 0x0000_0002. The access now waits until the reset is over.
   * - The host domain keeps the last sample of the core's hold while its own reset acts
       (``a9ee757``)
     - A core reset whose hold ended between the two ``axi_clk`` edges before the synchronised
       host reset acted was lost, and CORE_RESET stayed clear after both resets, so software
       kept K and the line enables that the core had cleared. CORE_RESET is now set for every
       core reset during the host reset after which ``din_ready`` rises at or after the third
       ``axi_clk`` edge after ``axi_rst_n`` falls.
   * - The shift constraints time ``scan_in[0]`` and ``axi_rst_n`` against ``axi_clk``
       (``7e9d650``)
     - Chain 0 begins with the ``axi_clk`` flops and ``axi_rst_n`` enters the ``axi_clk``
       synchroniser, as the functional constraints already had it. The hand-off
       ``sdc/ppe_shift.sdc`` carries the change.
   * - The testbench's core_reset and host_reset runs test both faults (``f511d0c``)
     - The first offers a write, a core register read and a read of STATUS in the first
       ``axi_clk`` cycle after a one-edge pulse at an ``axi_clk`` edge. The second sweeps a host
       reset over the end of core resets of 2, 7 and 8 edges. Both failed on release 1.3's RTL.
   * - The ECO routes again, with the wires within 20 µm of its pins, each net that it changed
       and the router led over 3 times its pins' spanning length (``7868f42``)
     - On this layout the second round's slew repair put a net of 126 µm in the search array
       that the router took 1,088 µm round, and setup fell to -0.607 ns. Routed again with its
       neighbours it took 128 µm.
   * - The ECO's clock skews are taken out of the settings (``7868f42``)
     - They belong to release 1.3's placement. This layout closes without them.

Two figures that your integration depends on moved with the new layout. The west pins span y =
1,447.4 to 1,520.8 µm (release 1.3: from 1,455.5 µm), and the ``clk`` insertion delay of the timing
models at ss is 4.291 to 4.959 ns (release 1.3: 5.434 to 6.154 ns). *Betimes-PPE integration
notes* give every figure from release 1.3.1's hand-off views.

The interface now states the reset behaviour exactly: the edge from which the core holds the host
port, which accesses a core reset catches, the window within which a core reset that ends as a
host reset begins leaves CORE_RESET clear, and the bounds of 16 cycles around both resets (see
*Betimes-PPE interface*, section Resets).

Targets
-------

Figures are the sign-off command's from run 101, the whole run with ``--record`` on the release
layout, unless marked. The flow's figures come from the project's own scripts on the same layout
(``make stage-report``, ``make clock-report`` and ``make check-targets``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Release 1.3.1
     - State
   * - Setup slack at ss, ``func120``
     - >= 0 ns
     - +0.012 ns
     - +0.260 ns
     - met
   * - Setup slack at ss, ``func`` and ``shift``
     - >= 0 ns
     - +0.416 ns, +16.442 ns
     - +0.913 ns, +16.531 ns
     - met
   * - Hold slack, every corner and mode
     - >= 0 ns
     - +0.112 ns at ff_n40C_1v95
     - +0.127 ns at ff_n40C_1v95
     - met
   * - Hold buffers, share of cell area (project count)
     - < 2%
     - 0.577%, 1,705 cells
     - 0.302%, 937 cells
     - met
   * - Static IR drop per rail
     - <= 3%
     - 0.53% (9.46 mV) at 228.0 mW
     - 0.55% (9.9 mV) on ``VPWR``, 0.53% (9.63 mV) on ``VGND``, at 235.4 mW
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
     - 451,370 nJ (150.0 mW)
     - 473,447 nJ (157.4 mW)
     - met
   * - Routed cell area without taps and fill, spares apart
     - <= 1.407 mm² (1,421,692 µm² with the spares)
     - 1.3668 mm², and 0.0147 mm² of spares
     - 1.4036 mm², and 0.0147 mm² of spares (1,418,330 µm² with them)
     - met
   * - ECO rounds; setup in any round against the routed figure (flow)
     - <= 2; >= routed - 0.1 ns
     - 2; -0.124, +0.021, +0.045 ns
     - 2; +0.086, +0.015, +0.108 ns
     - met
   * - ``clk`` tree at ss (flow)
     - <= 14 levels, mean insertion delay <= 4.3 ns
     - 14 to 18 levels, mean 6.256 ns
     - 11 to 15 levels, mean 5.080 ns
     - missed, pending
   * - Repeaters besides clock trees, hold buffers and spares (flow)
     - <= 35,000, and <= 40,158
     - 41,236
     - 40,046
     - 35,000 missed, pending
   * - Slew pins over the limit after detailed routing (flow)
     - <= 100, and <= 216
     - 212
     - 293
     - both missed, pending

The layout has 82,921 synthesized cells and 130,434 placed cells. The sign-off command read setup
at ``func120`` 0.152 ns better than the flow's +0.108 ns on the same layout.

What is open
------------

The ``clk`` tree misses its target with 11 to 15 levels and a mean insertion delay of 5.080 ns at
ss. It is shallower than release 1.3's (14 to 18 levels, 6.256 ns) on a new draw of the same
placement flow, which confirms that its depth follows the placement. The causes and the four
attempts of release 1.3 stand (see *Betimes-PPE release 1.3*, section What is open), and no new
attempt was made.

The repeaters (40,046) and the pins over the slew limit after detailed routing (293) stay pending
for release 1.2's causes. The slew pins also miss the rise of 10% over release 1.1 that release
1.3 met. On this placement the router leads more of the long nets round congestion: 137 of the
144 nets that carry the 293 pins run over 1.5 times their pins' spanning length and 50 µm beyond
it. The ECO's new step routes such nets again with their neighbours, and the same step in the
detailed routing stage is the next attempt. It was not tried for this release.

The ECO's clock skew step stays in the flow with no register named. Release 1.3's two skews run at
its own commit.

Three mutants of the control draw survive in run 101: 94 (the mapper's step counter, proved
equivalent) and 102 (the search's window shift reset), both finding F2 in *Betimes-PPE design
review*, and 97 (weakness W2). The testbench's own check of responses
accepts SLVERR from any core register access within 80 cycles of a core reset, so only the new
trials check the responses of accesses right after a short pulse. A read of STATUS that the host
port starts at the same edge as the core's hold can show CORE_HOLD set, as the interface now
says; no run reads STATUS at that phase.

The layout tool's session that writes the hand-off views times setup in ``func`` at +0.551 ns, on
an output of the highway, where the flat read-back of the written views gives +0.937 ns and the
sign-off command +0.913 ns. The two sessions agreed within 2 ps on release 1.3. The cause was not
found; the delivered constraints are those that the read-back and sign-off agree on.
