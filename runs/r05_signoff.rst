Run 10: whole sign-off of the routed layout
===========================================

The layout was rebuilt from the RTL at commit ``ae4f98d`` (``make final``, 8 threads: synthesis
81,065 cells, then floorplan to GDS), and the sign-off command ran every check on it in both modes
(``signoff run signoff/ppe.toml -j 6 --record``, started from commit ``ae4f98d``; the
configuration's ``[[allow]]`` entry for the AXI byte-offset bits was added during the run, in
commit ``d5a965e``).

Flow figures of the same layout, from its own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ss (ns)
     - TNS (ns)
     - Hold ff (ns)
     - Slew pins at ss
     - Cells, area
   * - Placement (ideal clocks)
     - -2.600
     -
     -
     -
     -
   * - Detailed route
     - -2.060
     - -49.0
     - +0.126
     - 506
     - 129,869, 1.405 mm²
   * - ECO and final
     - -1.630
     - -27.0
     - +0.121
     - 110
     - 132,348, 1.441 mm², hold buffers 0.70%

Sign-off results (excerpt of the run's lines):

.. code-block:: text

   PASS  lock, design, size, equiv, antenna, crossings, bench 14/14, grid 7/7, placement 4/4,
         coverage 3/3, parasitics, rtl 7/7, corners 12/12, exceptions, constrained 19/19,
         clocks 16/16, sdc 21/21, power 4/4, gatesim 20/20, lvs 11/11, macros 11/11, ir 2/2,
         routing 6/6
   FAIL  structure 5/6: unread_input s_axi_araddr[1:0], s_axi_awaddr[1:0] (listed under
         [[allow]] since, as the byte offset inside a word)
   FAIL  electrical 11/19: slew/func/ss_100C_1v60 684 pins over, worst u_search/rebuffer1345/A
         2.549 ns (at most 0.5); capacitance/func/ss_100C_1v60 1 pin, load_slew91647/X 236.8 fF
         (at most 198.7)
   OPEN  slack 35/36: setup/func/ss_100C_1v60 -1.516 ns, u_host/state[0] to u_host/h_rdata[19];
         53 of 53,890 endpoints miss, by 18.24 ns in all
   ir:   VPWR worst drop 11.9 mV (0.66%), VGND 11.8 mV (0.65%), fed at the 180 strap ends of each
         net
   PASS  mutants 2/2, drc 3/3, goals 2/2, faults 3/3 (off-list cell, broken scan chain,
         inverted output driver)
   figures: bench_block_cycles=834 bench_highway_latency=4 power_mw=346.25 setup_slack_ns=-1.5156
            hold_slack_ns=0.12188 synth_cells=81052
   SIGNOFF FAIL ppe (not signed off): 27 passed; failed: structure, electrical; open: slack;
            not applicable: frozen, rebuilt, levels, record

The run took 61 minutes and wrote ``runs/signoff.csv`` (``--record``). Power, 346 mW with 6 mW for
each SRAM, and the IR drop rest on the SRAMs' typical-only models and are estimates. Hold is met at
every corner in both modes, and gate-level runs of all ten testbench runs pass on
the synthesized and the routed netlists from three random starts and from all ones. The rtl check
proved all but 1,064 of 70,728 compare points and covered those by 20,000 random cycles.

The open items are the same as in runs 4 to 9: the nets detoured through the survivor array's
middle rows give the slew misses, and the long wires on the paths into the host port and the
array give the setup miss.
