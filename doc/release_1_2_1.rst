Betimes-PPE release 1.2.1
=========================

Release 1.2.1 is a metal-only revision of release 1.2. An index-3 word is the sequencer's
end-of-call marker and is dropped without the overrun flag, and the ID register reads 0x5050_4502
(see *Betimes-PPE interface*, sections Data input and Host-domain registers; the
interface describes release 1.2.1's behaviour from release 1.3 on). The change is made on release 1.2's routed
database by connecting spare cells; no cell is added, removed, moved or resized.

Release 1.2.1 is commit ``18d43cf``: the edit list of run 70 with ``runs/signoff.csv`` committed
alone on top. Its whole sign-off run with ``--record`` (run 71) ended in ``SIGNOFF PASS`` with 31
checks passed; the release run from a clean checkout of that commit is run 72 (see Release run).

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
``disconnect``, ``connect``, ``reroute`` and ``route_first``. It writes the patched DEF, routes the
touched nets in a scratch session from that DEF with every other net held as special wiring,
splices their wiring back, and compares the result with the base: only the touched nets may
change. Nets named with ``route_first`` are routed in a scratch session of their own before the
others, which then find them held. ``make test-edit-rules`` (in ``.ci/run``) checks that the script
refuses edit lists that break its rules, 17 cases on release 1.2's layout.

The edit list
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Spares
     - Pins and nets
   * - Overrun pulse: no flag for index 3
     - cluster 04_05: ``inv_0``, ``inv_1``, ``nor2_0``, ``o21a_0``, ``nand2_0``, ``buf_0``
     - B1 of the pulse's a21oi ``u_din/_4607_`` takes, through the buffer, the NAND of
       not (first | second) and (not bit 31 | not bit 30) & not third, where first, second and third
       are the terms of the or3 ``u_din/_3544_`` that fed it: first from ``net22010`` and second
       from ``net13442`` (buf_2 copies near the cluster), the index bits' complements from
       ``net19869`` and ``net19872`` (buf_6); the third term's only copy, ``net71535`` from a buf_2
       180 µm away, enters an inverter, and a second inverter gives it back to the or3's C, so
       that the or3 keeps its other load ``u_din/remap68368`` unchanged in function
   * - ID bit 0 from 1 to 0
     - cluster 07_09: ``a21o_0``, as an AND with B1 tied
     - the old D of ``u_axi/read_data[0]`` and ``u_axi/_182_``, into its D
   * - ID bit 1 from 0 to 1
     - cluster 07_09: ``inv_0``, ``nand2_0``, ``inv_1``, ``nand2_1``
     - each A input of the o2bb2ai ``u_axi/_337_`` that makes bit 1's D becomes A_N | not
       ``u_axi/_182_``, a NAND of ``_182_`` and the inverted input; A1_N from the inv_6
       ``rebuffer8556``, A2_N from ``net21951``, a buf_4 copy of it
   * - Order and room of the new wires
     - none
     - ``net71535`` routed first (``route_first``); ``net64390``, on the met2 track beside the
       pulse's B1 pin, routed again (``reroute``)

``u_axi/_182_``, the output of the or2_4 ``u_axi/_375_``, is ``u_axi/_141_ | u_axi/_065_``:
``_141_`` is low when the read data register loads a local register's value and ``_065_`` when
the local index is 0, so ``_182_`` is low exactly when the ID is loaded. Bit 1's D is
(A1_N & A2_N) | (not B1 & not B2), so raising both A inputs while the ID is loaded adds the ID
load and nothing else. Every input that a spare takes comes from a copy whose driver keeps the
0.5 ns slew limit with the added wire; the first edit lists took the nearest copies, and weak
gates then drove 100 to 280 µm (runs 63 to 67 in the run records). Before release 1.2 was frozen,
the mix was mapped onto its placed database (``scripts/spare_report.py --near`` on the three
registers): every cell type that the change needs stood in the nearest cluster, 101 to 112 µm
away.

Results
-------

Sign-off figures are run 71's (``signoff run signoff/ppe_eco1.toml --record -j 10 -D
release_setup_ns=0.047851 -D release_hold_ns=0.136451``, 73 minutes, ``SIGNOFF PASS``, 31 checks
passed, ``rebuilt``, ``levels`` and ``record`` not applicable); flow figures are the ECO script's
log of run 70.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Spares used
     - 11 of 1,596 (2,166 less the 570 tie cells): six in cluster 04_05 beside the input unit,
       five in cluster 07_09 beside the host port; every other cluster keeps all of its own
   * - Cells added, removed, resized or moved
     - 0 each (``frozen``, 9 of 9 items: base layers, placement, clock tree, ports, pins, pin
       order, outline, via4 and met5 unchanged)
   * - Nets routed again (``frozen`` figure ``nets_rerouted``)
     - 28 (limit 100); the router left no violation on them or on the whole layout
   * - ECO script run time
     - 124 s with 4 threads, two scratch routing passes of 15 s each
   * - Setup at ss, functional mode
     - +0.04723 ns, 0.00062 ns below release 1.2's +0.04785 ns (limit 0.05 ns below)
   * - Hold at ff
     - +0.13617 ns, 0.00028 ns below release 1.2's +0.13645 ns
   * - Slew, capacitance and fanout
     - no pin over at any corner in either mode (worst slew 0.421 ns, an SRAM address pin); the
       worst pin of a touched net, 0.44 ns at ss, in the flow's timing
   * - Layout netlist against the patched RTL
     - ``equiv`` (23,379 registers and 60 outputs) and ``rtl`` passed; ``make eco1-equivalence``
       proved it in 19 s
   * - Patched testbench
     - ``bench``: 12 runs on the patched RTL, ``end_marker`` among them; ``gatesim``: every run on
       the patched RTL's synthesis and on the ECO's layout netlist, from three random starts and
       from all ones; on release 1.2's layout netlist it fails at the ID in every run and at the
       index-3 checks of ``end_marker`` and ``lines`` alone, and the base testbench fails on
       release 1.2.1's layout netlist at the ID alone (run 73 in the run records)
   * - Power, energy, interval, area
     - 215.2 mW (137.2 mW outside the SRAMs), 458,502 nJ over the workload (limit 534,874), 834
       cycles, routed cell area 1,354,890 µm² (goal 1,364,692)
   * - Antenna violations
     - 0 (``antenna`` passed)

Timing of the changed registers (``scripts/eco_paths.tcl``, functional mode, run 70's layout):

.. list-table::
   :header-rows: 1

   * - Register data pin
     - Setup at ss, release 1.2 / 1.2.1
     - Hold at ff, release 1.2 / 1.2.1
   * - ``u_din/overrun_set``
     - +0.997 / +0.996 ns
     - +0.662 / +0.674 ns
   * - ``u_din/ib_req`` (keeps the or3's function)
     - +0.637 / +0.636 ns
     - +0.551 / +0.554 ns
   * - ``u_axi/read_data[0]``
     - +3.582 / +2.909 ns
     - +0.435 / +0.589 ns
   * - ``u_axi/read_data[1]``
     - +3.621 / +2.978 ns
     - +0.496 / +0.496 ns

Masks that change
-----------------

``make eco1-gds-compare`` compares release 1.2's and release 1.2.1's GDS layer by layer, by XOR of
the flattened top cells (637 s). No front-end layer and no li1 differs. The changed layers are the
routing layers, their vias, and the mcon cuts that the router puts on cell pins for its first via:

.. list-table::
   :header-rows: 1

   * - Layer
     - Area of change (µm²)
   * - mcon (67/44)
     - 1.078
   * - met1 (68/20)
     - 56.248
   * - via (68/44)
     - 2.948
   * - met2 (69/20)
     - 61.528
   * - via2 (69/44)
     - 4.280
   * - met3 (70/20)
     - 236.945
   * - via3 (70/44)
     - 3.320
   * - met4 (71/20)
     - 420.915

met5 and via4 do not change. The mcon cuts belong to the router's pin access, not to the cells'
own drawing, but mcon is a mask of its own, so release 1.2.1 changes eight masks, mcon among them.

Release run
-----------

Run 72 is ``make signoff LAYOUT_THREADS=6 SIGNOFF_CORES=10`` in a clean clone of ``18d43cf``. It
rebuilt release 1.2's database, which ``make check-base-digest`` found equal to
``runs/release_1_2.sha256``; signed it off under ``signoff/ppe.toml`` (``SIGNOFF PASS``, 30 checks;
``lock`` not applicable in a clone); ran the project's scripts on it, all passing but ``make
check-targets`` on release 1.2's two pending rows (38,449 repeaters, 160 slew pins after detailed
routing); then patched the copies, synthesized them, ran the ECO and signed release 1.2.1 off under
``signoff/ppe_eco1.toml`` (``SIGNOFF PASS``, 31 checks; ``lock`` not applicable in a clone). On the
ECO's build ``make eco1-check-targets`` fails on the repeater row alone, which the ECO inherits from
release 1.2 and does not change. The other scripts on the ECO's build passed: the cell list,
the measurements, the layout netlist's equivalence with the patched RTL (21 s), the scan shift
through all 8 chains, the four-state run and the GDS layer comparison, whose list of changed
layers equals the one above. The rebuilt ECO's DEF and netlist are byte-equal to run 70's. The
run took 194 minutes; ``make signoff`` ends ``failed: check-targets eco1-signoff`` on those
pending rows alone, as release 1.2's own release run did.

What is open
------------

- Mutant 97 of the control draw survives, on release 1.2's sources as on these; it is reasoned
  equivalent at the block's ports, not proved, and no test kills it (design review, W2).
- Release 1.2's two pending targets, the repeaters and the slew pins after detailed routing,
  belong to the base layout, which this release keeps.
