Betimes-PPE integration notes
=============================

Betimes-PPE is hardened as one flat block, ``ppe``, of 3,400 × 2,430 µm on sky130 with thirteen
SRAM macros. It takes data words from the datapump sequencer on its west edge, answers the codec
highway's sample requests on its east edge, and is configured over AXI4-Lite on its north edge.
Its ports and registers are specified in *Betimes-PPE interface*, and its sizes and floorplan in
*Betimes-PPE specification*.

All figures that rest on the SRAM macros (timing through them, area and power) are estimates,
because the macros have typical-only models. The block's timing derates them by 10%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk``
     - 108 MHz (9.259 ns)
     - core clock
   * - ``axi_clk``
     - 54 MHz (18.518 ns)
     - ``clk`` divided by two in the clock controller, synchronous to it
   * - both, scan shift
     - 25 MHz
     - ``func`` and ``shift`` are the two modes

You deliver ``axi_clk`` so that each of its rising edges coincides at the block's pins with a
rising edge of ``clk``. Paths between the two clocks are timed as ordinary synchronous paths, with
no synchroniser and no exception, so the phase of ``axi_clk`` at the boundary is part of the
block's timing. Inside the block the ``axi_clk`` tree is balanced to the ``clk`` tree at the
registers that exchange data. Setup uncertainty is 280 ps and hold uncertainty 50 ps on both
clocks. Both clock pins are on the north edge.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the host domain, both active low and
synchronised inside the block in their own domain. Both clocks must run during either reset. A low
on ``rst_n`` over one rising edge of ``clk`` is enough, because the core holds its reset for at
least four cycles once the host domain is quiet. Either reset may be applied alone. After a core
reset the software rewrites each line's K register and enables its lines again. The coefficient and
mask memories keep their contents. ``test_mode`` takes both resets straight from their pins and is
0 in functional mode.

Port budgets
------------

Budgets count from the mean clock arrival at the port's registers, for inputs and outputs alike.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Clock
     - Input and output delay
     - Drive and load
   * - West
     - ``din_valid``, ``din_ready``, ``din_data[31:0]``, ``din_tag[5:0]``
     - ``clk``
     - 4.2 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
   * - East
     - ``hw_req``, ``hw_slot[5:0]``, ``hw_sample[15:0]``, ``hw_valid``
     - ``clk``
     - 6.0 ns
     - ``sky130_fd_sc_hd__buf_4``, 20 fF
   * - North
     - ``s_axi_*`` and ``irq``
     - ``axi_clk``
     - 8.3 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both, scan shift
     - 16 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF

The highway's 6.0 ns covers the wire to the serializer by the codec pads across the die. Inside the
block this leaves 2.98 ns at each highway port, and a request at the port produces its sample at
the port within four cycles of ``clk``.

Floorplan edges
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbouring macros
   * - West
     - data input
     - between IB and CM
   * - East
     - codec highway
     - in the channel between OB0 and OB1
   * - North
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, AXI4-Lite and ``irq``
     - between PC0 and PC1
   * - South
     - scan
     - between PC4 and PC5

Macros sit flush with the block's edges, so the parent should route no signal across the block
near its edges outside the pin regions. Signals in the block use met1 to met4, and met5 carries
power only.

Power
-----

The block's grid uses met4 straps over the logic and met5 straps over the whole block, and it is fed
at the west and east ends of its met5 straps. The static IR-drop limit of 3% is shared between the
block and the parent, since their drops add. The block aims at under 2%, which leaves about 1% for
the parent's grid to the block's straps. The SRAM power in that analysis is 6 mW for each of the
13 macros, an estimate.

Hand-off
--------

The hand-off views of the block are its GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
by mode, all built by the project's Makefile.
