Release 1.2.1: the metal-only change
====================================

Each run below applies an edit list to release 1.2's routed database (run 56's layout) with
``make eco1-layout`` at 4 threads. The edit list in ``eco/release_1_2_1/edits.tcl`` is the last one.

.. list-table::
   :header-rows: 1

   * - Run
     - Overrun change
     - Router
     - Setup at ss, flow (ns)
     - Result
   * - 59
     - a21o at the pulse register's D, on the a21oi's output
     - clean
     - -1.948
     - the a21oi_1 ``u_din/_4607_`` drove 200 µm to the spare and back (1.93 ns of slew)
   * - 60
     - a21o on B1 of that a21oi, index bits straight from the FIFO head's flops
     - 1 short
     - not timed
     - the edited net and ``u_din/_1181_`` met on one met2 column above ``u_din/remap68368``
   * - 61
     - a21o before C of the or3 ``u_din/_3544_``
     - clean
     - +0.045
     - not equal to the patched RTL: ``u_din/_1181_`` also feeds ``u_din/remap68368``
   * - 62
     - a21o on B1, index bits from buffered copies, the two nets beside the column routed again
     - clean
     - +0.045
     - equal to the patched RTL; 16 slew pins over the limit
   * - 64
     - B1's OR built again on spares from the or3's inputs; the ID gated from ``u_axi/_182_``
     - clean
     - +0.045
     - equal to the patched RTL; 16 slew pins, worst 0.69 ns
   * - 65
     - as run 64 with buffered copies beside cluster 04_05 for the or3's inputs and the index bits
     - clean
     - +0.045
     - equal to the patched RTL; 9 slew pins on three nets, worst 0.71 ns

Run 59 showed that the a21oi that makes the pulse has about 0.6 ns of setup to spare and cannot
drive a wire to a cluster, so the index must enter on an input that arrives early. In run 60 the
scratch router, with every other net held, left the new net and the or3's output crossing on the
one free met2 track beside the pins; the edit list now names the two neighbours on the tracks
beside it, which are routed again with their pins unchanged (``reroute``). The first RTL patch put
the index-3 case ahead of the framing rules and so also changed a line whose expected index held
3, a state that reset never leaves but the equivalence check starts from; the patch now masks the
flag alone, which is what the edit builds, and ``make eco1-equivalence`` proved run 62's netlist
equal to it in 23 s.

Run 62 in figures: 4 spares used, 17 nets touched and routed again, no router violation, no
antenna violation, 87 s of script time (13 s routing), setup +0.045 ns and hold +0.128 ns in the
flow. Its GDS differs from release 1.2's in met1 to met4, via to via3 and mcon alone (558.0 and
0.37 µm² of change).

Run 63 is a partial sign-off of ``signoff/ppe_eco1.toml`` on run 62 (``--only frozen, equiv, rtl,
structure, slack, electrical, bench, goals``, 14 minutes): ``frozen`` 9 of 9, ``equiv``, ``rtl``,
``structure``, ``slack`` (setup +0.0477 ns, hold +0.1364 ns) and ``bench`` (16 runs) passed.
``electrical`` failed::

   fail slew/func/ss_100C_1v60: 16 pins over; worst spare_04_05_a21o_0/B1 0.8369 ns (at most 0.5),
   u_din/remap68368/A1 0.8368 ns (at most 0.5)

The pins lie on five nets whose weak drivers now reach a cluster about 100 µm away: the or3_1
``u_din/_1181_``, the nand3_1 ``u_axi/_065_``, the buf_2 ``u_din/_0008_`` and the o2bb2ai_1 that
drives ``u_axi/read_data[1]``. The goals on power and area could not be judged without the power
and placement checks. No whole run was made.

Runs 64 and 65 went after those pins after run 63. Taken to a cluster about 100 µm away, the or3_1
and the nand3_1 could not hold the slew limit, so the overrun change builds the or3's OR again on
four spares beside the pulse register, from buffered copies of its inputs and of the index bits'
complements (``u_din/_3544_`` keeps its other load), and the ID change gates bit 0's D and bit 1's
B2 input with the or2_4 ``u_axi/_182_``, which is low exactly when the ID is loaded. Run 65 is the
edit list in ``eco/release_1_2_1/edits.tcl``: 6 spares, 21 nets, no router violation, 86 s, setup
+0.045 ns and hold +0.128 ns, proved equal to the patched RTL in 24 s, and its GDS differs from
release 1.2's in met1 to met4, via to via3 (598.6 µm²) and mcon (0.82 µm²). Nine pins on three nets
stay over the slew limit: the a221oi_2 that makes bit 1's old B2 (0.71 ns), the buf_2 of the or3's
third input (0.67 ns) and the inv_2 of its second (0.57 ns). No sign-off run was made on run 65.
