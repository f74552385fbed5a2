Betimes-PPE release 1.2.1
=========================

Release 1.2.1 is a metal-only revision of release 1.2. An index-3 word is the sequencer's
end-of-call marker and is dropped without the overrun flag, and the ID register reads 0x5050_4502
(see *Betimes-PPE interface*, section Release 1.2.1). The change is made on release 1.2's routed
database by connecting spare cells; no cell is added, removed, moved or resized.

Release 1.2.1 is not signed off. Its layout netlist is proved equal to the patched RTL and meets
setup and hold, but 16 pins on five of its new wires are over the 0.5 ns slew limit, and no whole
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
     - Spare
     - Pins and nets
   * - Overrun pulse: no flag for index 3
     - ``spare_04_05_a21o_0``
     - A1 and A2 on buffered copies of the FIFO head's index bits 31 and 30 (``u_din/_0008_``,
       ``net18247``), B1 on ``u_din/_1181_``, the or3 that fed B1 of the pulse's a21oi
       ``u_din/_4607_``; its output becomes that B1
   * - ID bit 0 from 1 to 0
     - ``spare_07_09_o21a_0``
     - (``u_axi/_141_`` or ``u_axi/_065_``) and the old D of ``u_axi/read_data[0]``, into its D
   * - ID bit 1 from 0 to 1
     - ``spare_07_09_inv_0``, ``spare_07_09_o21ai_0``
     - not((``u_axi/_141_`` or ``u_axi/_065_``) and not old D), into the D of
       ``u_axi/read_data[1]``
   * - Room for the new wires
     - none
     - ``net64390`` and ``net74670``, the nets on the tracks beside ``u_din/_1181_``'s column,
       routed again

``u_axi/_141_`` is low when the read data register loads a local register's value, and
``u_axi/_065_`` is low when the local index is 0, so both are low exactly when the ID is loaded.
Before release 1.2 was frozen, the mix was mapped onto its placed database
(``make spare-report`` with ``--near`` on the three registers): every cell type that the change
needs stood in the nearest cluster, 101 to 112 µm away.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Spares used
     - 4 of 1,596 (2,166 less the 570 tie cells): one in the cluster beside the input unit,
       three in the cluster beside the host port; every other region keeps all of its own
   * - Nets touched and routed again
     - 17 (limit 100); the router left no violation on them or on the whole layout
   * - ECO script run time
     - 87 s with 4 threads, 13 s of it for the scratch routing
   * - Setup, ss, functional mode (flow)
     - +0.045 ns, as release 1.2's flow figure
   * - Hold, ff (flow)
     - +0.128 ns (release 1.2: +0.130 ns)
   * - Setup and hold, sign-off, partial run
     - +0.0477 ns and +0.1364 ns, 0.0001 ns below release 1.2's sign-off figures
   * - Layout netlist against the patched RTL
     - proved equal (``make eco1-equivalence``, 23 s); sign-off's ``equiv`` and ``rtl`` passed
   * - Antenna violations
     - 0

Timing of the changed registers (``scripts/eco_paths.tcl``, functional mode):

.. list-table::
   :header-rows: 1

   * - Register data pin
     - Setup at ss, release 1.2 / 1.2.1
     - Hold at ff, release 1.2 / 1.2.1
   * - ``u_din/overrun_set``
     - +0.997 / +0.996 ns
     - +0.662 / +0.678 ns
   * - ``u_axi/read_data[0]``
     - +3.582 / +2.877 ns
     - +0.435 / +0.544 ns
   * - ``u_axi/read_data[1]``
     - +3.621 / +3.019 ns
     - +0.496 / +0.556 ns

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
     - 0.374
   * - met1 (68/20)
     - 19.964
   * - via (68/44)
     - 1.373
   * - met2 (69/20)
     - 37.183
   * - via2 (69/44)
     - 2.840
   * - met3 (70/20)
     - 207.144
   * - via3 (70/44)
     - 3.680
   * - met4 (71/20)
     - 285.812

met5 and via4 do not change. The mcon cuts belong to the router's pin access, not to the cells'
own drawing, but mcon is a mask of its own, so release 1.2.1 changes nine masks including it.

What is open
------------

- Electrical: the flow's own check and sign-off's ``electrical`` find 16 pins over the 0.5 ns slew
  limit at ss, on five nets whose weak drivers now reach a cluster about 100 µm away: the or3_1
  ``u_din/_1181_`` (0.86 ns), the nand3_1 ``u_axi/_065_`` (0.80 ns), the buf_2 ``u_din/_0008_``
  (0.76 ns), and the old D of ``u_axi/read_data[1]`` from an o2bb2ai_1 (0.74 ns). The ID change
  can take ``u_axi/_182_`` instead, an or2_4 that is the complement of the ID load, with bit 1
  gated at the B2 input of its o2bb2ai driver; the overrun change needs a buffered copy of
  ``u_din/_1181_`` or the or3 rebuilt from its inputs on spares.
- No whole ``signoff run`` of ``signoff/ppe_eco1.toml`` and no release run of this commit have
  been made. A partial run (``--only frozen,equiv,rtl,structure,slack,electrical,bench,goals``)
  passed ``frozen`` (9 of 9), ``equiv``, ``rtl``, ``structure``, ``slack`` and ``bench`` (16 runs),
  failed ``electrical`` as above, and could not judge the goals that need power and area.
- The patched testbench has not been run on the netlists in ``gatesim``, and the base testbench
  has not been run on release 1.2.1's netlist.
