Run 3: first routed layout and partial sign-off
===============================================

The first layout through detailed route, ECO and GDS ran on the 12-state netlist with the reset
registered beside each unit (flow at commit ``ba0e26c``, 8 threads, about 9 minutes from floorplan
to GDS). Routing was clean: no router violation, no antenna violation and no unrouted net.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ss (ns)
     - TNS (ns)
     - Hold ff (ns)
     - Cells, no taps
   * - Placement (ideal clocks)
     - +0.143
     - 0
     -
     -
   * - Clock tree
     - -1.163
     - -213
     - +0.150
     -
   * - Global route
     - -2.019
     - -797
     - +0.119
     -
   * - Detailed route
     - -1.851
     - -779
     - +0.135
     - 121,610
   * - ECO
     - -1.865
     - -838
     - +0.135
     - 122,804 (1.352 mm²), hold buffers 0.93%

A partial sign-off (slack, electrical, clocks, placement, routing, antenna, grid and macros) failed
two checks:

.. code-block:: text

   FAIL slack: setup/func/ss_100C_1v60 -1.756 ns
   FAIL electrical 10/19: 742 slew pins at ss (worst 2.77 ns), 7 capacitance pins,
        33 ports without a buffer

The setup miss came from ``rst_n``. Synthesis had folded the test-mode reset select
``test_mode ? ~rst_n : state`` into an ``a222oi`` gate with a consensus term, whose raw arc no
case analysis on ``test_mode`` blocks, so ``rst_n`` was timed into about 1,300 endpoints. The RTL
now instantiates a library mux behind the wrapper ``ppe_test_mux``, which synthesis keeps (commit
``82265c0``). With that arc disabled in a trial, the flow met setup and hold at global route.

The slew misses were nets that the router detoured in the survivor array (a net 109 µm across
routed with 1,129 µm of wire), where the array's rows had overflowed the global routes at a
placement density of 0.60. The ports lacked buffers because the placement stage buffered none.
Both went to the next run.

The clock tree first ran timing-driven, at 15 to 19 levels and about 6.3 ns of insertion, and took
9,760 hold buffers (3.27% of cell area). Built without timing it had 10 to 13 levels and about
4.2 ns, and hold buffers fell under 1%. The ``axi_clk`` tree is delayed to the ``clk`` tree's mean
latency, which removed a 3 ns skew across every crossing between the two clocks.
