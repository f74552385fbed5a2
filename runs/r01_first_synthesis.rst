Run 1: first synthesis at 16 states
===================================

The first synthesis of the whole RTL ran with the approved cell list at ss_100C_1v60 (``make
synth`` at commit ``240cc2c``, 8 threads, about 25 s). It decided the number of states.

.. list-table::
   :header-rows: 1

   * - N_STATES
     - Cells
     - Flops
     - Survivor unit, mean
   * - 16
     - 97,007 (97,504 at ``b569f23``)
     - 27,985
     - 4,131 cells, 1,191 flops
   * - 12
     - 79,960 (at ``b569f23``)
     - 23,281
     - about 4,070 cells

A survivor unit came to about 4,100 cells against the plan's 3,500, most of it the 752-flop
window and the two multiply-accumulate lanes. At 16 states the design stays far above 86,000 cells
as placed, so ``N_STATES`` was set to 12. The synthesis estimate met 9.259 ns by 0.03 ns; OpenSTA
on the netlist with ideal clocks and no wires gave +0.96 ns on ``clk``, with the survivor units'
multiplier partial products as the worst paths.

The synthesized netlist was proved equal to the RTL by the equivalence checker in 23 s.
