Runs 18 to 37: power and area recovery
======================================

These runs take release 1.0 (commit ``f02aa1b``) to release 1.1 on the same outline. Run 18
measures release 1.0. Runs 19 to 28 try placement and repair settings on release 1.0's netlist,
and runs 29 to 37 lay out the clock-gated netlist. Layout figures are the flow's own, from
``make stage-report`` or the stage logs; power is the sign-off command's. Slack is at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) in functional mode. Repeaters are buffers and
inverters that the layout added, besides clock trees and hold buffers; the routed area is the
standard-cell area without taps and fill.

Run 18: where release 1.0's power and area go
---------------------------------------------

``make power-report`` grouped the per-instance power, the workload activity and the cells of
release 1.0's whole sign-off run. Its power groups add up to sign-off's 348.906 mW, and its area
classes to sign-off's 1,465,544 µm².

.. list-table::
   :header-rows: 1

   * - Group, release 1.0 at the workload
     - Cells
     - mW
   * - SRAM macros, the views' own power
     - 13
     - 75.95
   * - SRAM macros, 6 mW each added by sign-off
     - 13
     - 78.00
   * - Flops (survivor units 61.4, prefilter engine 14.7, mapper 12.0)
     - 23,377
     - 106.00
   * - Clock trees
     - 2,217
     - 55.32
   * - Repeaters besides clock trees and hold buffers
     - 49,553
     - 20.36
   * - Synthesized logic, logic made by repair, hold buffers, clock gates
     -
     - 13.28
   * - Everything but the SRAMs
     -
     - 194.95

Flops and clock trees made 161 mW of the 195 mW outside the SRAMs. Of the flops, 7,742 held their
value through an enable, and 5,337 of them had their enable high in under 10% of the workload's
cycles (the mapper's candidate store 0.05%, the host's K file 0.01%, the survivor units' metrics
and minima 1 to 3%). Each SRAM was counted twice: its view's own clock-pin power and the 6 mW
that the configuration adds.

Of the 1.466 mm² of cells, the synthesized flops took 36.6%, the synthesized logic 22.3%, the
scan swap 10.0% and repeaters 24.2%: long nets 7.5%, local nets 5.1% (14,033 repeaters that
timing-driven placement put on two-pin nets of about 65 µm, where no limit applied), setup repair
4.3%, survivor exchange 2.0% and the scan enable tree 1.4% (3,354 cells). The nets that the ECO
repaired had been led round crowded places by the global router: their routed wire was 2.33 times
the estimate at the median and 5.4 at the 99th percentile, but only 1.04 and 1.18 times their
route guide.

Runs 19 to 28: placement and repair settings on release 1.0's netlist
----------------------------------------------------------------------

Each run took release 1.0's netlist and floorplan through global routing at 4 threads, and was
judged there on repeaters, area, overflow and slack. Repeaters here count every buffer and
inverter off the clock nets and not a hold buffer, the synthesized ones (about 5,700) included.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against release 1.0
     - Buffers and inverters
     - Area (mm²)
     - Setup (ns)
     - Outcome
   * - release 1.0
     - none
     - 53,858
     - 1.454
     - +0.230
     -
   * - 19
     - unit guides and placement at density 0.60
     -
     -
     -
     - global route overflowed, 158% in the survivor array, and 1,257 nets across 1,295 tracks
       at the east edge
   * - 20
     - as 19, and no repair inside timing-driven placement
     -
     -
     -
     - global route overflowed, 175% in the survivor array
   * - 21
     - no repair inside timing-driven placement
     - 48,351
     - 1.473
     - -0.530
     - the clock tree's setup repair added 25,121 buffers and resized 62,986 cells
   * - 22
     - as 21, guides at 0.50 to 0.52 with 60 µm between survivor units
     - 46,895
     - 1.446
     - -1.163
     -
   * - 23
     - as 21 and 22, the clock tree's setup repair on few cells at a time
     -
     -
     - -1.339
     - the repair changed nothing; stopped
   * - 24
     - as 21, slack given up for area
     -
     -
     -
     - the clock tree's repair added 26,001 buffers; stopped
   * - 25
     - as 24, area priced at 0.5% per 1% of period
     -
     -
     -
     - 36,346 buffers; stopped
   * - 26
     - no buffering in the clock tree's setup repair
     -
     -
     -
     - 11,817 buffers all the same; stopped
   * - 27
     - planned scan enable tree
     - 51,229
     - 1.429
     - -0.471
     - the tree has 521 buffers where repair built 3,354
   * - 28
     - as 27, drivers sized before every repair of slew and load
     - 53,436
     - 1.457
     - +0.323
     - sizing before routing added area and saved no buffers

The clock tree's setup repair sizes all cells together before routing, most of them on paths that
already met, and no setting of it cut the repeaters by much. Turning off the repair inside
timing-driven placement moved its buffers to the clock tree and the global routes, with worse
slack. A denser placement did not route. Two changes kept a clear gain: the planned scan enable
tree, and driver sizing on the routed layout, where it took release 1.0's 847 slew pins to 110
without a buffer. On run 27's routed layout the ECO, with that sizing and a setup repair of a few
cells at a time, rerouted 1,563, 320, 52, 35 and 19 nets in its five rounds, against 1,563 and
11,531 in the first two rounds without them, but still dipped to -1.712 ns in its third round and
ended at -0.074 ns.

Runs 29 to 37: the clock-gated netlist
--------------------------------------

The clock-gated RTL adds 231 clock gates (257 in all) and takes 2,610 registers off enable flops.
Synthesis gives 79,701 cells and 858,482 µm², against 80,011 and 918,268 µm² at release 1.0.
Runs 29 to 37 ran the flow at 6 threads (run 29 at 8).

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Slew pins after routing
     - ECO rounds, lowest setup
     - Setup, hold (ns)
     - Hold buffers
     - Area (mm²)
   * - 29
     - global-route margins 30%
     - 542
     - 5, -0.539
     - +0.044, +0.115
     - 5,652, 1.75%
     - 1.458
   * - 30
     - margins 20%
     - 688
     - 5, -0.437
     - +0.037, +0.093
     - 5,565, 1.75%
     - 1.442
   * - 31
     - as 30, no repair inside timing-driven placement
     - 1,337
     - stopped in round 3 at -1.433
     -
     - 7,210, 2.31%
     - 1.423 (routed)
   * - 32
     - run 30's routed layout, ECO without margin
     - 688
     - 2, -0.380
     - +0.055, +0.110
     - 5,565, 1.75%
     - 1.439
   * - 33
     - scan chains stitched by clock net, ECO with 10% margin
     - 605
     - 5, -0.660
     - +0.060, +0.123
     - 504, 0.16%
     - 1.339
   * - 34
     - as 33, ECO without margin
     - 605
     - 2, +0.240
     - +0.240, +0.123
     - 504, 0.16%
     - 1.336
   * - 35
     - run 34's routed layout, ECO sizing to 0.45 ns and buffering without margin
     - 605
     - 3, -0.013
     - +0.186, +0.123
     - 504, 0.16%
     - 1.337
   * - 36
     - as 35, a tie cell for each constant input
     - 621
     - 2, +0.230
     - +0.230, +0.130
     - 569, 0.19%
     - 1.352
   * - 38
     - as 36, the scan enable tree planned after timing-driven placement
     - 719
     - 5, -0.993; ended at -0.385
     - -0.385, +0.110
     - 749, 0.25%
     - 1.351
   * - 37
     - ``make signoff`` from a clean checkout of run 36's commit
     - 621
     - 2, +0.230
     - +0.245, +0.132 (sign-off)
     - 569, 0.19%
     - 1.352

Run 29 raised the global-route margins to 30%, to cover the worst routed-to-guide ratio of
release 1.0's repaired nets. The repair then put 8,954 buffers on the global routes, against
5,563 at 20% in run 30, and detailed routing still left 542 slew pins against 688, so the margins
went back to 20%.

Runs 29 and 30 doubled the hold buffers, to 1.75% of the cell area, and deepened the ``clk`` tree
from a mean of 4.13 to 4.96 ns at ss, with 10 to 13 levels. Reading run 30's hold buffers by the
pin they drive gave the cause: 4,985 of its 5,565 sat on scan inputs. The chains were stitched by
place alone, so a hop often went from a register behind one gate to one behind another, or to a
free one, across up to 0.5 ns of insertion delay. Run 33 stitches the flops of each clock net
together, and the hold buffers fell to 233 at the clock tree and 504 after routing. It also took
the global-route repair from 5,563 buffers to 1,110.

Run 32 reran run 30's ECO with no slew or load margin. The sizing mends most nets, the ECO then
buffers only those still over a limit, and fewer nets are routed again, so fewer new misses
appear.

Run 34 closed in two ECO rounds without falling below its routed setup, but sign-off's own
extraction found 23 pins over the slew limit, up to 0.57 ns, where the flow's had found none.
Run 35 sized to 0.45 ns and still left 18 such pins, all on one net: a tie-low net that
synthesis shared among 17 mapper flops and repair had buffered across 270 µm. A constant net has no
arrival, so the flow's timer gives it no slew and never counted it. Run 36 gives each constant
input its own tie cell before timing-driven placement (180 ties), and sign-off's electrical check
then passed on every item.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   FAIL  goals        fail routed_cell_area_um2: 1.3522e+06 (at most 1.35e+06)
   figures: power_mw=214.44 setup_slack_ns=0.24531 hold_slack_ns=0.13166
            logic_power_mw=136.44 logic_energy_nj=4.5611e+05

Run 36's figures were recorded with ``--record``. Its power by group (``make power-report``): the
clock trees 39.8 mW (55.3 in release 1.0), the flops of the twelve survivor units 51.6 mW (61.4),
the prefilter engine's flops 7.2 mW (14.7), the mapper's 1.1 mW (12.0), the 257 clock gates
1.0 mW, repeaters 17.3 mW and synthesized logic 11.3 mW, 136.4 mW in all without the SRAMs.
The survivor windows, shifted in 66% of cycles, stay the largest single group.

The clock tree of run 36 has 9 to 14 levels (9 to 13 in release 1.0), with insertion delays of
4.264 to 4.989 ns at ss and 1.413 to 1.609 ns at ff. By class of path after the ECO, the worst
setup slack is +0.230 ns among 17,038 register-to-register endpoints outside the survivor units,
+0.256 ns among 27,246 within them and +0.300 ns at the 257 clock-gate enables; no class fails
setup or hold.

Cells by unit in run 36, from synthesis (``build/synth/cell_counts.txt``) to the ECO (``make
stage-report``), standard cells without taps, fill and decap:

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesis
     - Placement
     - Clock tree
     - Global route
     - Detailed route
     - ECO
   * - Input unit and its memories
     - 3,072
     - 4,715
     - 4,231
     - 4,241
     - 4,241
     - 4,241
   * - Mapper
     - 4,380
     - 5,242
     - 5,001
     - 5,003
     - 5,003
     - 5,003
   * - Scheduler
     - 4,294
     - 6,067
     - 5,451
     - 5,457
     - 5,457
     - 5,457
   * - Host and AXI unit
     - 3,924
     - 5,764
     - 5,119
     - 5,128
     - 5,128
     - 5,128
   * - Twelve survivor units
     - 49,850
     - 63,115
     - 59,926
     - 59,947
     - 59,947
     - 59,947
   * - Search control
     - 4,265
     - 6,311
     - 6,121
     - 6,177
     - 6,177
     - 6,177
   * - Prefilter engine
     - 4,541
     - 5,228
     - 5,091
     - 5,091
     - 5,091
     - 5,091
   * - Highway and output memories
     - 2,944
     - 4,009
     - 3,648
     - 3,648
     - 3,648
     - 3,648
   * - Memory wrappers of PC0 to PC5 and PS0 to PS2
     - 1,052
     - 3,329
     - 3,019
     - 3,041
     - 3,041
     - 3,041
   * - Top level (repeaters, resets)
     - 1,379
     - 22,589
     - 26,002
     - 27,645
     - 27,755
     - 27,943
   * - All
     - 79,701
     - 126,369
     - 123,609
     - 125,378
     - 125,488
     - 125,676

Run 38 tried to take the scan enable's 3,298 repeaters of run 36 down to the planned tree's 521,
the largest single cause of the 0.002 mm² by which run 36 misses the area target. The scan
enable was held from repair during timing-driven placement and its tree planned on the final
places. The area stayed at 1.351 mm², and the ECO ended 0.385 ns short of setup, so the change
was not kept.

Run 37: release 1.1
-------------------

Run 37 is ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` from a clean checkout of commit
``0c151e3``. It built a layout bit-identical to run 36's (the same ``final.def``) and took 4,492 s.
The sign-off command ended in ``SIGNOFF FAIL``: 28 checks passed, the routed-area goal stayed
open, and ``record`` failed on the one figure that ``runs/signoff.csv`` did not yet hold, the new
goal ``block_interval_cycles``. Every project check passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3323 s
   PASS  faults       3 of 3 items passed, 256 s
   FAIL  record       20 of 21 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): block_interval_cycles
   figures: power_mw=214.44 setup_slack_ns=0.24531 hold_slack_ns=0.13166 cell_area_um2=1.3522e+06
            logic_power_mw=136.44 logic_energy_nj=4.5611e+05 block_interval_cycles=834
   SIGNOFF FAIL ppe (not signed off): 28 passed; failed: record; open: goals;
                not applicable: lock, frozen, rebuilt, levels

The figure was recorded from the same layout by a run of the bench and the goals with
``--record`` (commit ``5b73965``), and a run of the bench, the goals and the record then passed
``record`` on its five figures. No whole run was made at that commit. The IR drop is 0.48% on
``VPWR`` (8.7 mV) and 0.47% on ``VGND`` at 214.4 mW; coverage is 99.18% of lines and 98.85% of
branches; the mutants check left survivor 102. The clock report gives -0.268 to +0.291 ns of skew
at ss between registers that exchange data, over the worst paths of 18,371 endpoints.


What was not run or not checked
-------------------------------

Runs 19 to 28 stopped at global routing unless the table says otherwise, so their clock tree and
hold figures are not comparable with the later runs. Run 31 was stopped in its ECO. No run tried a
register without a reset, so the four-state run of the synthesized netlist that such a change
needs was not built.
