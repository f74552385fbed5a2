Run 2: first floorplan, placement, clock tree and global route
==============================================================

The first layout ran on the 16-state netlist of run 1, at 8 threads (``make global-route``, flow
at commit ``acc4908``). It decided two RTL and constraint changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Utilisation
   * - Placement
     - +0.114
     - 0
     - not timed
     - 121,554 placed, with 41,961 repeaters added
     - 61.8%
   * - Clock tree
     - +0.055
     - 0
     - +0.149
     - about 147,000 with taps
     -
   * - Global route
     - -0.136
     - -0.3
     - met
     -
     -

Placement met setup at ss_100C_1v60 with parasitics from placement. The worst classes were the
survivor units' add-compare-select (+0.114 ns), the SRAM read (+0.397 ns) and the highway's request
to the output buffers' address (+1.122 ns).

At global route the worst path ran from the core reset controller's state flop to every flop and
SRAM chip select across the die (-1.3 ns before repair, -0.136 ns after). The RTL now registers the
core reset beside each unit and memory (commit ``5c29a0a``).

The early sign-off run on the placed DEF found one unbounded crossing: ``scan_in[0]``, false-pathed
in functional mode with its input delay on ``clk``, reached the ``axi_clk`` flops at the head of
scan chain 0. The functional constraints now time the scan ports, chain 0's input against
``axi_clk`` (commit ``951a8af``).

Timing-driven placement added about 42,000 buffers and inverters (35% of the placed cells). That
growth is followed up in the next runs.
