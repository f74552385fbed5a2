Betimes-PPE release 1.2.1
=========================

Release 1.2.1 is a metal-only revision of release 1.2. An index-3 word is the sequencer's
end-of-call marker and is dropped without the overrun flag, and the ID register reads 0x5050_4502
(see *Betimes-PPE interface*, section Release 1.2.1). The change is made on release 1.2's routed
database by connecting spare cells; no cell is added, removed, moved or resized.

Release 1.2.1 is not signed off. Its layout netlist is proved equal to the patched RTL and meets
setup and hold, but 9 pins on three of its new wires are over the 0.5 ns slew limit, and no whole
sign-off run of its configuration has been made (see What is open).

How it is built
---------------

The frozen design's RTL and scripts are release 1.2's, so ``make`` rebuilds release 1.2's database
first and ``make check-base-digest`` holds it to the digest in ``runs/release_1_2.sha256``. The
change is kept in ``eco/release_1_2_1/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the RTL change, applied to copies by ``make eco1-source``
   * - ``bench.patch``
     - the testbench and reference model change, written from the interface's section Release
       1.2.1 before the RTL patch, with the new ``end_marker`` run
   * - ``edits.tcl``
     - the edit list on release 1.2's routed layout, each step with its reason

``make eco1-synth`` synthesizes the patched RTL as the equivalence reference, ``make eco1-layout``
runs ``flow/spare_eco.tcl`` on release 1.2's routed database, and ``make eco1-signoff`` signs the
result off under ``signoff/ppe_eco1.toml`` and runs the project's own scripts on its build.
``make signoff`` runs all of it after release 1.2's own sign-off.

The ECO script runs the edit list in an interpreter that knows only ``use_spare``, ``create_net``,
``disconnect``, ``connect`` and ``reroute``. It writes the patched DEF, routes the touched nets in
a scratch session from that DEF with every other net held as special wiring, splices their wiring
back, and compares the result with the base: only the touched nets may change.

The edit list
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Spares
     - Pins and nets
   * - Overrun pulse: no flag for index 3
     - ``spare_04_05_nor2_0``, ``spare_04_05_nor2_1``, ``spare_04_05_a21oi_0``,
       ``spare_04_05_nand2_0``
     - B1 of the pulse's a21oi ``u_din/_4607_`` takes (first | second) | (marker | third), where
       first, second and third are the terms of the or3 ``u_din/_3544_`` that fed it, taken from
       buffered copies (``net22010``, ``net53572``, ``net71535``), and the marker is the NOR of
       the complements of index bits 31 and 30 (``net19869``, ``net19872``); the or3 keeps its
       other load
   * - ID bit 0 from 1 to 0
     - ``spare_07_09_a21o_0``, as an AND with B1 tied
     - the old D of ``u_axi/read_data[0]`` and ``u_axi/_182_``, into its D
   * - ID bit 1 from 0 to 1
     - ``spare_07_09_o21a_0``, as an AND with A2 tied
     - the old B2 of the o2bb2ai ``u_axi/_337_`` that makes bit 1's D, and ``u_axi/_182_``, into
       that B2
   * - Room for the new wires
     - none
     - ``net64390`` and ``net74670``, the nets on the tracks beside the pulse's B1 pin, routed
       again

``u_axi/_182_``, the output of the or2_4 ``u_axi/_375_``, is ``u_axi/_141_ | u_axi/_065_``:
``_141_`` is low when the read data register loads a local register's value and ``_065_`` when
the local index is 0, so ``_182_`` is low exactly when the ID is loaded. Bit 1's D is
(A1_N & A2_N) | (not B1 & not B2) with B1 = ``_141_``, so B2 & ``_182_`` adds the ID load to the
local term alone. Before release 1.2 was frozen, the mix was mapped onto its placed database
(``scripts/spare_report.py --near`` on the three registers): every cell type that the change needs
stood in the nearest cluster, 101 to 112 µm away.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Spares used
     - 6 of 1,596 (2,166 less the 570 tie cells): four in the cluster beside the input unit,
       two in the cluster beside the host port; every other cluster keeps all of its own
   * - Nets touched and routed again
     - 21 (limit 100); the router left no violation on them or on the whole layout
   * - ECO script run time
     - 86 s with 4 threads, 12 s of it for the scratch routing
   * - Setup, ss, functional mode (flow)
     - +0.045 ns, as release 1.2's flow figure
   * - Hold, ff (flow)
     - +0.128 ns (release 1.2: +0.130 ns)
   * - Setup and hold, sign-off, partial run on the previous edit list (run 63)
     - +0.0477 ns and +0.1364 ns, 0.0001 ns below release 1.2's sign-off figures
   * - Layout netlist against the patched RTL
     - proved equal (``make eco1-equivalence``, 24 s); sign-off's ``equiv`` and ``rtl`` passed on
       the previous edit list
   * - Antenna violations
     - 0

Timing of the changed registers (``scripts/eco_paths.tcl``, functional mode):

.. list-table::
   :header-rows: 1

   * - Register data pin
     - Setup at ss, release 1.2 / 1.2.1
     - Hold at ff, release 1.2 / 1.2.1
   * - ``u_din/overrun_set``
     - +0.997 / +0.994 ns
     - +0.662 / +0.674 ns
   * - ``u_axi/read_data[0]``
     - +3.582 / +2.946 ns
     - +0.435 / +0.572 ns
   * - ``u_axi/read_data[1]``
     - +3.621 / +2.674 ns
     - +0.496 / +0.616 ns

Masks that change
-----------------

``make eco1-gds-compare`` compares release 1.2's and release 1.2.1's GDS layer by layer, by XOR of
the flattened top cells. No front-end layer and no li1 differs. The changed layers are the routing
layers, their vias, and the mcon cuts that the router puts on cell pins for its first via:

.. list-table::
   :header-rows: 1

   * - Layer
     - Area of change (µm²)
   * - mcon (67/44)
     - 0.821
   * - met1 (68/20)
     - 36.730
   * - via (68/44)
     - 2.385
   * - met2 (69/20)
     - 54.774
   * - via2 (69/44)
     - 4.640
   * - met3 (70/20)
     - 208.339
   * - via3 (70/44)
     - 3.280
   * - met4 (71/20)
     - 288.434

met5 and via4 do not change. The mcon cuts belong to the router's pin access, not to the cells'
own drawing, but mcon is a mask of its own, so release 1.2.1 changes nine masks including it.

What is open
------------

- Electrical: the flow's own check finds 9 pins over the 0.5 ns slew limit at ss, on three nets
  whose weak drivers now also reach a cluster about 100 µm away: the a221oi_2 that makes bit 1's
  old B2 (``net46444``, 0.71 ns), the buf_2 of the or3's third term (``net71535``, 0.67 ns) and the
  inv_2 of its second (``net53572``, 0.57 ns). No stronger copy of the first two exists; the third
  has a buf_4 complement (``net18243``) that an AND of complements could take. Each of the three
  needs its source driven harder, which a metal-only change can do only from cells already
  placed, so it stays open. The edit list before this one had 16 such pins on five nets.
- No whole ``signoff run`` of ``signoff/ppe_eco1.toml`` and no release run of this commit have
  been made. A partial run on the previous edit list (``--only frozen,equiv,rtl,structure,slack,
  electrical,bench,goals``) passed ``frozen`` (9 of 9), ``equiv``, ``rtl``, ``structure``,
  ``slack`` and ``bench`` (16 runs), failed ``electrical`` on its 16 pins, and could not judge the
  goals that need power and area. The present edit list was checked by the ECO's own log and
  ``make eco1-equivalence`` alone.
- The patched testbench has not been run on the netlists in ``gatesim``, and the base testbench
  has not been run on release 1.2.1's netlist.
