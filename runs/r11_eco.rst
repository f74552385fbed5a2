Release 1.2.1: the metal-only change
====================================

Each run below applies an edit list to release 1.2's routed database (run 56's layout) with
``make eco1-layout`` at 4 threads. The edit list in ``eco/release_1_2_1/edits.tcl`` is the last one
(run 70). Runs 66 to 70 were made on a rebuilt release 1.2 database, equal to
``runs/release_1_2.sha256`` (``make check-base-digest``).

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
   * - 66
     - as run 65, the third term through the cluster's buffer, the second from an inv_4 copy; ID bit 1
       on both A inputs of its o2bb2ai
     - clean
     - +0.045
     - 2 slew pins, on the buf_2 of the third term (248 µm of wire, 0.57 ns)
   * - 67
     - the third term through two inverters at the cluster's west end, the marker and the term
       joined in an o21a
     - clean
     - +0.045
     - 2 slew pins on the same net (231 µm, 0.55 ns)
   * - 68
     - probe: run 67's first step alone
     - clean
     - not compared
     - the third term's net routes in 210 µm and meets the limit
   * - 69
     - run 67 with that net routed first (``route_first``)
     - clean
     - +0.045
     - no slew pin; worst 0.47 ns (the inv_4 copy of the second term) and 0.46 ns (the NAND's
       175 µm wire to the pulse's a21oi)
   * - 70
     - run 69 with the second term from a buf_2 copy and the cluster's buffer after the NAND
     - clean
     - +0.045
     - no slew pin, worst 0.44 ns; equal to the patched RTL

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

Runs 66 to 70 took the remaining slew pins off. A weak gate's wire to the cluster had to go, so
each input of a spare now comes from a copy of its signal whose driver keeps the 0.5 ns limit with
the added wire. ID bit 1 no longer gates B2 of ``u_axi/_337_``, whose a221oi_2 cannot drive the
100 µm to cluster 07_09: each A input of that o2bb2ai becomes A_N | not ``_182_``, a NAND of
``_182_`` and the inverted A input, fed from the inv_6 ``rebuffer8556`` (whose wire from the host
already passes the cluster) and from ``net21951``, a buf_4 copy of A2_N. The or3's second term
comes from ``net13442``, a buf_2 copy of the data input's reset 58 µm from cluster 04_05. The third
term has no other copy (a one-off random simulation of the netlist, 16,384 states with the
registers free, found no net equal to it or between it and the or3's output), so its buf_2 must
reach the cluster 180 µm away: routed with the other touched nets, which cross the same ground,
its net detoured to 231 to 248 µm (0.55 to 0.57 ns); routed alone it took 210 µm and met the limit
(run 68). The ECO script therefore routes the nets that the edit list names with ``route_first``
in a scratch session of their own, splices them in and holds them while the rest are routed (run
69). Run 70 adds the cluster's buffer between the NAND and the pulse's a21oi and takes the second
term from the buf_2 copy, which leaves 0.06 ns or more on every pin of the touched nets.

Run 70 in figures: 11 spares used (two inverters, a NOR, the o21a, a NAND and the buffer of
cluster 04_05; the a21o, two inverters and two NANDs of cluster 07_09),
28 nets touched and routed again, no router violation, no antenna violation, 124 s of script time
(two scratch routing passes of 15 s each), setup +0.045 ns and hold +0.128 ns in the flow, no
slew, load or fanout pin over its limit, proved equal to the patched RTL (``make
eco1-equivalence``, 19 s). A second neighbour that runs 62 to 65 released, ``net74670``, came back
on its old wires in run 70, which the splice check refuses for a touched net; it is held now.

Run 71 is the whole sign-off of ``signoff/ppe_eco1.toml`` on run 70's layout, with ``--record``
(``signoff run signoff/ppe_eco1.toml --record -j 10 --out build/eco1/signoff -D
release_setup_ns=0.047851 -D release_hold_ns=0.136451``, 73 minutes; the release figures are the
rows of ``ppe`` in ``runs/signoff.csv``)::

   PASS  frozen       9 of 9 items passed (nets_rerouted 28, no cell added, removed, resized or moved)
   PASS  electrical   19 of 19 items passed (worst slew 0.4211 ns, an SRAM address pin)
   PASS  slack        36 of 36 items passed
   PASS  gatesim      every run on the synthesis and on the layout netlist, end_marker among them
   PASS  mutants      2 of 2 items passed (survivors 94, 97 and 102 of the control draw)
   PASS  drc          3 of 3 items passed, 4043 s
   PASS  goals        9 of 9 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS ppe_eco1: 31 passed; not applicable: rebuilt, levels, record

Figures: setup +0.04723 ns (change -0.000621 ns), hold +0.13617 ns (change -0.000281 ns), 215.16 mW,
137.15 mW outside the SRAMs, 458,502 nJ, 834 cycles, cell area 1,354,890 µm². The rows of
``ppe_eco1`` in ``runs/signoff.csv`` were committed alone as ``18d43cf``, release 1.2.1's commit.
A run of the mutants check alone on release 1.2's sources (``signoff run signoff/ppe.toml --only
mutants -j 4``, 726 s) left the same three survivors, so mutant 97 is not the patch's doing
(design review, W2).

Run 73 shows once each that the testbenches tell the two releases apart at gate level. Each takes
the sign-off command's own gate-level build command (``gatesim/final/build.log.cmd`` of run 71),
with the flattened netlist, the cell models and the testbench and model folders swapped, builds
it and runs each of the bench's runs from seed 1:

- The patched testbench on release 1.2's layout netlist (the flattened netlist of the base
  sign-off in run 72): all 12 runs fail, every one at the ID (reads 0x5050_4501, expected
  0x5050_4502), ``end_marker`` also at its index-3 cases (OVERRUN_LO bit, IRQ_STATUS bit 0 and
  ``irq`` set where the marker must leave them clear), and ``lines`` also at the index-3 word sent
  during line 5's initialisation (8 trials). No other check fails.
- The base testbench on release 1.2.1's layout netlist (run 71's): all 11 runs fail at the ID
  alone (reads 0x5050_4502, expected 0x5050_4501), as weakness W1 of the design review says it
  must; it has no ``end_marker`` run.

Run 72 is the release run of ``18d43cf``: ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` in a
clean clone, 194 minutes (a CI dry run shared the machine for its first 42). Release 1.2's database
came out equal to ``runs/release_1_2.sha256``; ``SIGNOFF PASS ppe`` (30 checks); measure, clock
report, routed check, spare report, layout equivalence (24 s), scan shift of 8 chains and the
four-state run passed, ``check-targets`` failed on the repeaters (38,449) and the slew pins after
detailed routing (160), both pending; then ``SIGNOFF PASS ppe_eco1`` (31 checks), and on the ECO's
build the cell list, measurements, equivalence (21 s), scan shift, four-state run and GDS
comparison passed and ``eco1-check-targets`` failed on the inherited repeater row alone. The ECO's
DEF, netlist and GDS layer list equal run 70's. ``make signoff`` ended ``failed: check-targets
eco1-signoff``.
