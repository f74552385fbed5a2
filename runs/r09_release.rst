Runs 39 to 50: repeaters, area recovery and release 1.1
=======================================================

These runs take the layout of run 36 (release 1.1's netlist and floorplan) to fewer repeaters and
less area, and make the release runs of the result. Runs 39 to 47 start from run 36's floorplan,
at 4 to 6 threads, and stop where the table says; runs 48 to 50 are the flow as committed at 6
threads. Figures are the flow's own (``make stage-report``, the stage logs, whose cell counts come
from ``report_cells``, and ``make check-targets``) unless they are marked as sign-off's. Repeaters
in the stage logs are every buffer and inverter that synthesis did not name, clock trees and hold
buffers included; the repeater target and ``make check-targets`` count them without those two.

Run 39: where the repeaters come from
-------------------------------------

The placement stage now logs its cells after each command. On run 36's netlist:

.. code-block:: text

   cells: placement for wire length      79701 cells    1004741 um2,      0 repeaters         0 um2
   cells: scan enable tree               80222 cells    1012977 um2,    521 repeaters      8235 um2
   cells: tie cells                      80400 cells    1013645 um2,    521 repeaters      8235 um2
   cells: timing-driven placement       124288 cells    1277917 um2,  44498 repeaters    261207 um2
   cells: port buffers                  124466 cells    1278585 um2,  44676 repeaters    261875 um2
   cells: repair of limits              126367 cells    1291261 um2,  46577 repeaters    274049 um2

Timing-driven placement adds 43,977 repeaters and 264,000 µm² in one command. It buffers and sizes
in two passes while the cells still spread, at overflows of about 0.3 and 0.18, and keeps both
(its option ``-keep_resize_below_overflow``, 1 by default): the first pass added 109,809 µm², the
second 8,492. The repair of limits after it added 1,901 buffers, so the placement's buffers had
already met the limits at the cells' final places.

Keeping only the second pass (``-keep_resize_below_overflow 0.2``) left 7,500 fewer repeaters at
placement, but the clock tree's setup repair made up for them: 42,172 after the clock tree against
43,370, and 44,258 on the global routes against 45,082. Keeping neither pass, as runs 21 and 31
did, left the clock tree's repair 1.268 ns to close; it resized 61,803 cells and
added 18,621 buffers, and the global routes then missed setup by 0.631 ns on the path from the
scheduler's ``line_clear_id`` to the highway.

The clock tree's first setup repair sizes every cell and rebuffers every net for slack and area
together (the tool's note: "most of these are on paths that met"). On run 36 it took out 17,217
buffers and put in 10,933, so that whatever placement left, the stage came back to about 43,000.
A lower price of area against period (``-area_per_period 0.3``) changed neither the placement nor
the clock tree (43,323 repeaters), and giving the slack beyond the target for area
(``-spend_slack 1``) saved 8,000 µm² at the clock tree but no repeaters (42,960). Taking out the
placement's buffers between one driver and one load with 0.2 ns of slack (8,061) before the repair
of limits was undone the same way: 42,646 after the clock tree.

Run 40: whether a limit or a path needs them
---------------------------------------------

``make repeater-sample`` takes out, one at a time, every 104th (placement) or 70th (clock tree)
repeater of run 36 that stands between two-pin nets, times the design without it and restores it.

.. list-table::
   :header-rows: 1

   * - Stage, sample
     - Removed
     - Slew over without it
     - Load over
     - Setup below 0
     - Hold below 0
     - Median setup change
   * - Placement, local buffers
     - 79
     - 10
     - 0
     - 0
     - 0
     - +0.135 ns
   * - Placement, all
     - 180
     - 50
     - 6
     - 1
     - 0
     - +0.110 ns
   * - Clock tree, local buffers
     - 88
     - 38
     - 0
     - 0
     - 0
     - +0.064 ns
   * - Clock tree, all
     - 174
     - 99
     - 18
     - 1
     - 0
     - +0.033 ns

No path needs them: a removal almost always gains setup, and the lowest hold slack after any
removal at the clock tree, with propagated clocks, is 0.199 ns. About 87% of the local buffers at
placement break no limit either; the rest sit behind weak gates (``o21ai_1``, ``o221ai_1``) whose
next drive mends the slew at about the same area. At the clock tree, after its setup repair had
sized 13,960 cells down, 38 of 88 local buffers were needed for slew. Long chains and the nets
behind SRAM outputs need theirs.

Runs 41 to 47: what was carried through the ECO
-----------------------------------------------

Each change was carried from the clock tree or placement to the routed layout and through the ECO,
and judged there. Repeaters are ``make check-targets``' figure on the ECO's layout; area is the
ECO's cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Change, each on the one before unless the row says otherwise
     - Slew pins after routing
     - ECO rounds, setup (ns)
     - Repeaters
     - Area (mm²)
   * - 36
     - release 1.1 as recorded
     - 621
     - 2, +0.197 → +0.230
     - 42,518
     - 1.352
   * - 41
     - setup repair of failing paths alone on the global routes
     - 670
     - 2, -0.024 → -0.380 → +0.071
     -
     - 1.330 (routed)
   * - 42
     - the global-route repair's nets routed again alone, estimates from the extraction rules,
       area recovery
     - 270 to 307
     -
     -
     - 1.327 (routed)
   * - 43
     - buffers and inverter pairs between one driver and one load taken out after the clock
       tree's setup repair; scan enable tree with 24-pin leaves held out of repair
     - 3,891
     - 2, +0.028 → +0.036 → +0.036
     - 38,591
     - 1.336
   * - 44
     - as 43 without the extraction rules
     - 3,893
     - 2, -0.103 → -0.030 → +0.063
     - 38,385
     -
   * - 45
     - as 43, scan enable tree with 16-pin ``buf_8`` leaves, upper levels of 8 and 4, the
       synthesis buffer off the port, the tree open to the repair of limits
     - 197
     - 2, -0.106 → +0.049 → +0.046
     - 40,167
     - 1.343
   * - 46
     - as 45 with 24-pin ``buf_12`` leaves
     - 197
     - 2, -0.022 → +0.059 → +0.060
     - 39,371
     - 1.338
   * - 47
     - as 45, removal limited to joined nets under 150 µm
     - 269 (global routes)
     - stopped at global routing
     - 43,681 (global routes, all repeaters)
     - 1.348 (global routes)

Run 41 repaired setup on the global routes for the failing paths alone (``-few_cells``). The full
repair had resized 18,000 cells there, most on paths that met, for 166 failing endpoints and
24,000 µm²; the area came to 1.330 mm² after routing. But 670 pins were over the slew limit after
detailed routing, and the ECO's first round took setup to -0.380 ns, 0.356 ns below the routed
figure.

Run 42 found where those pins came from. On the final global routes the estimate already showed
most of them over the limit, at 0.6 to 0.8 ns on nets of 1.2 to 1.9 mm into the survivor units,
driven by ``inv_12`` and ``buf_12``, although the stage's repair had left no violation: the stage
routed every net afresh after its repair, and the new routes led hundreds of the repaired nets
round new congestion. Routing again only the nets that a repair changed took the pins after
detailed routing from 708 to 307, and a second round of repair on those routes to 270; a third
round went back up (348, 180, 255 at the ends of the three rounds). Reading the slow corner's
extraction rules for the estimates brought setup on the global routes within 5 ps of the detailed
route's (+0.025 against +0.020 ns), where it had been 0.116 ns better. The tool's own power
recovery (``repair_timing -recover_power``) changed nothing while the worst path was under its
margin ("the repair is taken back"), so area recovery is the project's own script; it narrowed
3,538 cells and saved 8,520 µm² in its first form.

Run 43 took out, after the clock tree's setup repair, 5,937 buffers and 2,150 inverter pairs that
stood between one driver and one load with 0.3 ns of slack. Setup fell to -3.065 ns, since many of
the joined nets then broke the slew limit; the repair of limits put back 4,758 buffers and the
repair of failing paths brought the stage to +0.201 ns, with 37,008 repeaters against 43,370. The
scan enable tree, held out of every repair, then broke the slew limit at 3,300 pins on the global
routes: the buffers at the top of the tree drove 16 loads each across a quarter of the die, at up
to 2.9 ns. The ECO mended all of them in two rounds without a dip, by sizing.

Run 45 rebuilt the tree with narrower upper levels and found one more fault. Synthesis had put a
``buf_12`` on ``scan_en`` that drove 203 pins across the die, the clock gates' test enables and the
macros' select gates (4.1 pF, 10.96 ns of slew with the tree held); the tree now takes it out and
reaches those pins itself. Held from the repair of limits too, 80 leaves whose flops
timing-driven placement had pulled apart broke the limit; the tree is now held from timing repair
alone. Run 46's ``buf_12`` leaves of 24 pins gave the fewest repeaters. Run 47 spared the buffers
of long nets and kept 2,500 more repeaters on the global routes: the repair of limits buffers a
long net more sparingly than the setup repair had.

Run 48: the committed flow
--------------------------

Run 48 is ``make final LAYOUT_THREADS=6`` of the committed flow on run 36's netlist. Its
``eco.def`` is byte for byte run 46's. The stage logs give:

.. code-block:: text

   cells: timing-driven placement       124359 cells    1292436 um2,  44574 repeaters    274474 um2
   cells: setup repair                  122362 cells    1324605 um2,  41887 repeaters    301052 um2
   cts: 6062 spare buffers taken out
   cts: 2163 spare inverter pairs taken out
   cells: repair of limits after removal  116866 cells    1292488 um2,  36403 repeaters    268963 um2
   recover_area: 2752 cells narrowed, 7875 um2 recovered
   global_route: round 1, 261 slew and 0 load violations, setup WNS -0.012 ns, hold WNS 0.148 ns
   global_route: round 2, 164 slew and 0 load violations, setup WNS -0.008 ns, hold WNS 0.148 ns
   detail_route: 197 slew, 0 load and 0 fanout violations
   eco: round 1, 197 slew and 0 load violations, setup WNS -0.022 ns, hold WNS 0.134 ns
   eco: round 2, 2 slew and 0 load violations, setup WNS 0.059 ns, hold WNS 0.136 ns

The clock tree's setup repair ended at -0.967 ns after the removal, since the repair of failing
paths could not close the highway's SRAM address paths that the removal had slowed; the first
setup repair on the global routes closed them. Recovery's own log shows its cost: the repair of
limits after it took setup to -0.598 ns, and the repair of failing paths brought it back to
+0.048 ns before the hold repair.

By class of path after the ECO (``make stage-report``), with endpoint counts:

.. code-block:: text

   class                     setup ns endpoints  failing     hold ns endpoints  failing
   clock-gate enable            0.461       257        0       0.427       257        0
   highway SRAM address         0.179        20        0       0.406        20        0
   other SRAM input             0.177       590        0       0.304       590        0
   from SRAM output             1.302       414        0       4.895       414        0
   within survivor unit         0.060     27143        0       0.136     28298        0
   between survivor units       0.261      2047        0       0.172       943        0
   axi_clk registers            0.429      1167        0       0.138       443        0
   input port                   0.397       326        0       0.129       272        0
   output port                  0.193        26        0       0.248        26        0
   other reg to reg             0.120     16793        0       0.138     17515        0
   shift mode: setup WNS 16.673 ns at shift_slow, hold WNS 0.129 ns at shift_fast

   clock      sinks  min lv  max lv   scene         min ns   mean ns    max ns
   clk        23304      12      17   func_slow      4.639     4.966     5.191
   clk        23304      12      17   func_fast      1.531     1.619     1.697
   axi_clk      101      26      26   func_slow      4.985     4.991     4.996
   axi_clk      101      26      26   func_fast      1.610     1.612     1.615

The ``clk`` tree has 12 to 17 levels, three more than run 36's 9 to 14 at both ends, and 0.37 ns
more insertion delay at ss (mean 4.966 against 4.734 ns after the ECO; 4.365 to 4.678 ns as built,
against 3.934 to 4.321). Its builder's own skew fell from 388 to 313 ps, with 2,387 buffers against
2,321. The tree is built the same way from the same clock gate places; the deeper tree follows
from the placement alone, and its cause inside the builder was not found. Its cost was read: the
hold buffers stay at 0.22% of cell area (629 cells), and the clock trees' power is in the release
run's power report.

Cells by unit, standard cells without taps, fill and decap, after the ECO against run 36:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 36
     - Run 48
     - Repeaters in run 48
   * - Twelve survivor units
     - 59,947
     - 59,314
     - 11,951
   * - Search control
     - 6,177
     - 5,996
     - 2,087
   * - Scheduler
     - 5,457
     - 5,294
     - 1,418
   * - Host and AXI unit
     - 5,128
     - 4,887
     - 1,216
   * - Mapper
     - 5,003
     - 4,908
     - 745
   * - Prefilter engine
     - 5,091
     - 4,979
     - 918
   * - Input unit and its memories
     - 4,241
     - 4,094
     - 1,226
   * - Highway and output memories
     - 3,648
     - 3,585
     - 744
   * - Memory wrappers of PC0 to PC5 and PS0 to PS2
     - 3,041
     - 2,469
     - 1,378
   * - Top level (repeaters, resets)
     - 27,943
     - 27,380
     - 26,438
   * - All
     - 125,676
     - 122,906
     - 45,084 (all buffers and inverters, clock trees and hold buffers included)

Run 49: the whole sign-off run, recorded
----------------------------------------

Run 49 is ``signoff run signoff/ppe.toml --record -j 10`` on run 48's layout, at commit
``faa531b``, whose ``signoff/pending`` no longer lists the routed-area goal. It took 3,391 s and
passed every check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 876 s
   PASS  slack        36 of 36 items passed, 883 s
   PASS  power        4 of 4 items passed, 1047 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 3104 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: power_mw=213.79 setup_slack_ns=0.10178 hold_slack_ns=0.13569 cell_area_um2=1.3375e+06
            logic_power_mw=135.79 logic_energy_nj=4.5395e+05 block_interval_cycles=834
   SIGNOFF PASS ppe: 30 passed; not applicable: frozen, rebuilt, levels, record

The cell area moved by 1.1% against run 37's record and the setup slack by 59%, so ``runs/signoff.csv``
was committed alone afterwards (``831921c``). Setup at sign-off is +0.102 ns, on the path from the
prefilter engine's PS1 request to that macro's address, against the flow's +0.060 ns; hold is
+0.136 ns at ff. The IR drop is 0.48% on ``VPWR`` (8.7 mV) and 0.47% on ``VGND`` at 213.8 mW.
The port skew of ``clk`` is 0.174 ns at ss against a bound of 0.5 ns.

Run 50: release 1.1
-------------------

Run 50 is ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` from a clean clone of commit
``831921c``. It took 3,909 s and built a ``final.def`` byte for byte run 48's. The sign-off
command gave ``SIGNOFF PASS``, its ``record`` check comparing the run with run 49's figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2790 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 264 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ppe: 30 passed; not applicable: lock, frozen, rebuilt, levels

``make check-targets`` then failed on two targets, and with it ``make signoff``:

.. code-block:: text

   check_targets: FAIL release_repeaters: 39371 repeaters against at most 35000, missed; listed in signoff/pending, so the target stays open
   check_targets: FAIL release_slew_after_routing: 197 pins over the slew limit against at most 100, missed; listed in signoff/pending, so the target stays open
   check_targets: release_eco_rounds: 2 rounds of repair against at most 2, setup -0.022 -> +0.059 -> +0.060 ns against at least -0.122 ns, met
   make signoff: failed: check-targets

Every other project check passed: the hold share (0.218%), the cell list, the routed-layout
check, the layout netlist's equivalence (15 s), the scan shift through all eight chains and the
four-state run. The clock report gives -0.269 to +0.303 ns of skew at ss between registers that
exchange data, over the worst paths of 18,371 endpoints. ``make handoff`` on the same checkout then
built and read back the 29 hand-off views in 175 s, with a manifest that names the commit and no
changed file.

What was not run or not checked
-------------------------------

Runs 41 to 47 ran at 4 to 6 threads, and their figures can differ from a run at another count by
the placer's and repairs' threading. Runs 41 and 42 stopped at detailed routing or global routing
as the table says, run 47 at global routing. The deeper clock tree of run 48 was measured but its
cause inside the tree builder was not found. Settings of timing-driven placement other than its
kept passes were not tried, nor a lower slack for the buffers taken out after the clock tree.
