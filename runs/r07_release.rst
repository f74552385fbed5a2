Runs 16 and 17: make signoff from a clean checkout
==================================================

Both runs are ``make signoff`` from a clean checkout, at 8 layout threads: synthesis, every layout
stage to GDS, the whole sign-off run and the project's own checks. The RTL carries the three
changes after the freeze: the host read return, underrun arming and the AXI handshake at a host
reset.

Run 16 (commit ``8d6d085``, 8 sign-off cores) took 4,847 s and ended in ``SIGNOFF FAIL`` with 29
checks passed. Only ``record`` failed: ``runs/signoff.csv`` still held the figures of run 10, from
the old outline and its setup miss.

.. code-block:: text

   FAIL  record       15 of 18 items passed
         fail core_area_um2: 8.2274e+06, recorded as 8.465e+06 (within 1.69e+05)
         fail die_area_um2: 8.3806e+06, recorded as 8.6276e+06 (within 1.73e+05)
         fail setup_slack_ns: 0.1609, recorded as -1.5156 (within 0.185)
   figures: synth_cells=80011 die_area_um2=8.3806e+06 power_mw=348.91 setup_slack_ns=0.1609
            hold_slack_ns=0.11497 ir_drop_pct=0.678 clock_skew_ns=0.342

The figures were renewed by ``signoff run --only placement,slack,goals,size --record`` on that
layout and committed as ``f02aa1b``, together with two tests that kill the mutants which run 16
left (a block arming another line for underrun, and BVALID kept through the first cycle of a host
reset). Run 17 is ``make signoff`` at ``f02aa1b``, 10 sign-off cores.

Run 17 built a layout bit-identical to run 16's (the same ``final.def``) and ended in ``SIGNOFF
PASS``: 30 checks passed, and lock, frozen, rebuilt and levels did not apply. The record check
passed on all 18 items. The mutants check left only survivors 94 and 102, both equivalent. The
project's own checks passed. It took 5,201 s (87 minutes), and ``make handoff`` then built and read
back the 29 views in 232 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3232 s
   PASS  faults       3 of 3 items passed, 944 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ppe: 30 passed; not applicable: lock, frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Stage, run 16
     - Setup WNS, ss
     - Hold WNS, ff
     - Other
   * - placement (ideal clocks)
     - -1.111 ns
     -
     - 191,560 cells with taps, 61.6%
   * - clock tree
     - +0.390 ns
     - +0.149 ns
     - ``clk`` 9 to 13 levels, 3.5 to 3.8 ns estimated; 1,128 hold buffers
   * - global route
     - +0.230 ns
     - +0.111 ns
     - 6,512 tracks over the adjusted capacity
   * - detailed route
     - +0.228 ns
     - +0.080 ns
     - 847 slew pins, 0 router violations
   * - ECO, five rounds
     - +0.077 ns
     - +0.095 ns
     - no slew, load or fanout pin over its limit; 136,607 cells
   * - sign-off
     - +0.161 ns
     - +0.115 ns
     - every check but ``record`` passed

Clock tree of run 16 from the project's clock report on extracted wires (``make clock-report``):

.. code-block:: text

   clock     scene        pins    min ns   mean ns    max ns    spread   skew ns
   clk       func_slow   23302     3.955     4.133     4.323     0.368     2.420
   clk       func_fast   23302     0.670     0.794     0.992     0.321     0.867
   axi_clk   func_slow     101     3.947     3.954     3.960     0.013     0.044
   axi_clk   func_fast     101     1.120     1.123     1.125     0.004     0.017

The skew column is OpenSTA's largest skew between any launch and capture pins, with the clock
gates' own checks among them; sign-off's clock check reads 0.342 ns between registers. Which pins
give the 2.420 ns was not analysed. On the three netlists of this work the tree had 10 to 14 levels
(frozen RTL, run 15), 10 to 15 (with the host and underrun changes) and 9 to 13 (with the AXI
change as well). Its deepest path thus moved by up to two levels between small netlist changes,
one more than the aim, though none came near the 15 to 20 levels that a misplaced clock gate gave.

Weaknesses found and not fixed. The ECO's rounds repair slew at the cost of setup, which falls to
-1.1, -1.3 and -1.6 ns at the start of rounds 2 to 4 before the last round's setup repair brings it
to +0.077 ns; a different netlist could end the fifth round negative. Survivors 94 and 102 of the
control draw are equivalent and answered by reasoning, not by a test. The repeaters are 40% of the
routed cells, most of them inside and between the survivor units.
