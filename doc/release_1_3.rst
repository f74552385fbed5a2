Betimes-PPE release 1.3
=======================

Release 1.3 is the 120 MHz grade of Betimes-PPE. It has the function of release 1.2.1 (an index-3
word ends a call, and the ID register reads 0x5050_4502) and keeps its die, macros, pin sides,
power grid, 8 scan chains and 114 spare clusters. The RTL is retimed for a ``clk`` period of
8.333 ns, and one new layout is built with the 120 MHz constraints (``clk`` at 8.333 ns,
``axi_clk`` at 16.666 ns). Sign-off judges that layout in three modes: ``func120`` (120 MHz),
``func`` (108 MHz) and ``shift``, so you can use it at either grade. The periods and port budgets
of both grades are given in *Betimes-PPE specification*, section Grades.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - Commit
     - ``dfcdd1f``
   * - Sign-off verdict
     - ``SIGNOFF PASS`` (30 checks) in the whole run with ``--record``, run 93. The ``clk`` tree, the
       repeaters and the slew pins after detailed routing miss their targets and stay pending, so
       release 1.3 is not signed off on those three
   * - Build
     - ``make signoff`` from a clean checkout of the commit, then ``make handoff``
   * - ``make signoff``
     - 4,365 s (73 minutes) with 6 layout threads and 10 sign-off cores, run 94: the layout's
       DEF is byte-identical to run 93's, ``SIGNOFF PASS`` (30 checks; lock not applicable in a
       clone without the locked copy, passed in run 93), and every project check passed but
       ``make check-targets`` on the repeaters and the slew pins after detailed routing, which
       ``signoff/pending`` lists
   * - ``make handoff``
     - 293 s with 4 threads on the release checkout: 31 views, each read back; the manifest names
       commit ``dfcdd1f`` with nothing changed in the checkout

Release 1.2.1 is rebuilt at its own commit, ``18d43cf``, where ``make signoff`` builds release 1.2
and then the metal-only change. Releases 1.0 (``f02aa1b``), 1.1 (``831921c``) and 1.2
(``c4222ef``) stay buildable as well: check out the commit in a clean folder and run ``make
signoff`` there.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Release 1.2.1's RTL change, its testbench with the end-of-call run and its reference model
       are taken into the main line (``c5f8636``), and the interface describes them in its main
       text
     - Release 1.3 has release 1.2.1's function, built as RTL rather than as a metal-only change.
   * - The highway registers its pointer lookup at E2, and the read data of OB0 and OB1 go from
       the macro pins straight into the sample register at E4, through wrappers without capture
       flops (``971e42e``). The answer still comes exactly 4 cycles after the request
     - At the first 120 MHz placement (run 74) setup missed by 1.457 ns, and every class of path
       but the survivor units failed on the 64-way lookup into the SRAM address, the write data
       select and the underrun line.
   * - The survivor unit compares the high metric bits in two registered halves, and lane P's
       operand select has a copy of ``cand`` of its own (``971e42e``)
     - A single compare missed by 1.377 ns from ``min_high_q`` (run 76). With both changes placed
       setup at ss went from -1.457 to -0.052 ns (runs 74 to 77), and synthesis gives 82,751 cells
       (23,669 flops, 255 clock gates, 874,640 µm²).
   * - One functional SDC, ``constraints/ppe_func.sdc``, serves both grades, and ``PPE_GRADE``
       (120 by default, or 108) selects the periods and port budgets. ``signoff/ppe.toml`` runs
       ``func120``, ``func`` and ``shift`` in that order
     - One layout serves both grades, and each interface keeps its share of the period outside the
       block. Power and IR drop are analysed in the first mode, at 120 MHz.
   * - New goals: at most 926 cycles between block completions, a routed cell area of at most
       1.407 mm² without taps, fill and spares (1,421,692 µm² with them), and at most 534,874 nJ
       outside the SRAMs, analysed at 120 MHz
     - The faster grade trades cycles and area for the shorter period. 926 cycles at 120 MHz take
       release 1.2's 7.72 µs per block, and the area allows 5% over release 1.2's 1.3402 mm² for
       the pipeline registers and stronger cells.
   * - The ECO goes on repairing setup until the worst slack reaches 0.08 ns. It stopped at zero
       before, with 0.05 ns as the repair's aim
     - Sign-off's extraction reads the routed paths up to 0.03 ns worse than the flow's.
   * - After its repair rounds the ECO skews two clocks on the routed database. A ``clkbuf_1``
       delays the clock of ``u_host/state[2]`` by 0.19 ns, and ``u_pfe/pc_req[2]`` takes its
       clock from its leaf buffer's input, one stage earlier
     - Both paths cross the die, and the repair cannot shorten them further. The host state
       register's data path from the search lost 0.78 ns to the tree, and ``pc_req[2]`` launches
       into PC2.
   * - The routed stages read the constraints again after extraction, and then the parasitics
       once more (``4a37cb5``)
     - The port delays count from the mean clock arrival at the port registers, which the SDC
       finds on the wires that the timer holds. Read before extraction they counted from other
       registers than sign-off's, and the east highway inputs read 0.18 ns better than in the
       hand-off views.
   * - Release 1.2.1's ECO build leaves the main line: its digest check, its patched copies and
       ``signoff/ppe_eco1.toml``. The spare-cell ECO script and its edit-rule tests stay (``make
       spare-eco SPARE_ECO_EDITS=...``, ``make test-edit-rules``)
     - That build starts from release 1.2's routed database, which the main line no longer
       builds. Release 1.2.1 is rebuilt at its own commit.
   * - ``make handoff`` writes the functional constraints of both grades (``sdc/ppe_func120.sdc``
       and ``sdc/ppe_func.sdc``) beside ``sdc/ppe_shift.sdc``, each read again after the final
       parasitics. The read-back times the test top and the flat netlist at both grades' periods,
       and ``readback/clocks.txt`` gives each grade's margin against the models' minimum periods,
       with its own test (``make test-handoff``, in CI)
     - An integrator of either grade needs its own constraints, with port budgets that count from
       the same registers as sign-off's.

Layout closure
--------------

The flow's figures here are from runs 86 to 92 (see *Release 1.3: the 120 MHz grade* in the run
records). Setup at ss was -0.124 ns after detailed routing. The ECO repairs in two rounds with the
0.08 ns margin and then skews the two clocks above.

An earlier layout of the same RTL left two pins over the slew limit on one net of 80 µm, which the
router took 1,469 µm round a pin that it could not reach. Routing that net again alone, moving its
buffer, and ripping up its neighbours all failed on the same congestion. With the 0.08 ns margin the
ECO's second round did without that detour.

Targets
-------

Figures are the sign-off command's from run 93, the whole run with ``--record`` on the
release layout, unless marked, the highway latency and the block interval among them. The flow's figures come from the
project's own scripts on the same layout (``make stage-report``, ``make clock-report`` and ``make
check-targets``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2.1 (108 MHz layout)
     - Release 1.3
     - State
   * - Setup slack at ss, ``func120``
     - >= 0 ns
     - not timed
     - +0.012 ns
     - met
   * - Setup slack at ss, ``func`` and ``shift``
     - >= 0 ns
     - +0.047 ns, +16.720 ns
     - +0.416 ns, +16.442 ns
     - met
   * - Hold slack, every corner and mode
     - >= 0 ns
     - +0.136 ns at ff
     - +0.112 ns at ff_n40C_1v95
     - met
   * - Hold buffers, share of cell area (project count, run 94)
     - < 2%
     - 0.17%, 534 cells
     - 0.577%, 1,705 cells
     - met
   * - Static IR drop per rail
     - <= 3%
     - passed
     - 0.53% (9.46 mV) at 228.0 mW
     - met
   * - Highway latency, port to port
     - exactly 4 cycles
     - 4
     - 4
     - met
   * - Interval between block completions
     - <= 926 cycles (release 1.2.1: 834)
     - 834
     - 834
     - met
   * - Energy outside the SRAMs over the workload
     - <= 534,874 nJ, analysed at 120 MHz in release 1.3
     - 458,502 nJ (137.2 mW)
     - 451,370 nJ (150.0 mW)
     - met
   * - Routed cell area without taps and fill, spares apart
     - <= 1.407 mm² (release 1.2.1: 1.35 mm²)
     - 1.3402 mm², and 0.0147 mm² of spares
     - 1.3668 mm², and 0.0147 mm² of spares
     - met
   * - ECO rounds; setup in any round against the routed figure (flow)
     - <= 2; >= routed - 0.1 ns
     - 2; -0.185, +0.047, +0.045 ns
     - 2; -0.124, +0.021, +0.045 ns
     - met
   * - ``clk`` tree at ss (flow)
     - <= 14 levels, mean insertion delay <= 4.3 ns
     - not a target
     - 14 to 18 levels, mean 6.256 ns
     - missed, pending
   * - Repeaters besides clock trees, hold buffers and spares (flow)
     - <= 35,000, and <= 40,158
     - 38,449
     - 41,236
     - missed, pending
   * - Slew pins over the limit after detailed routing (flow)
     - <= 100, and <= 216
     - 160
     - 212
     - missed, pending

What is open
------------

The ``clk`` tree misses its target. At 120 MHz it has 14 to 18 levels and a mean insertion delay
of 6.256 ns at ss (run 92), against the specification's plan of about 4.0 ns in
10 to 14 levels. The tree builder's depth is a draw of the placement: it pads every branch to the
depth behind gated branches whose registers are spread wide, and ``u_ring_g_gate`` in the search
drives 768 flops over 0.89 × 1.34 mm (run 80). Four attempts shortened the tree, but broke the
layout's closure or hardly moved the mean:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Mean insertion delay at ss
     - Result
   * - Clock gates cloned for each cluster of their registers (run 81)
     - 4.661 ns
     - the ECO dipped to -0.352 ns
   * - No hold repair in the clock tree stage (run 81)
     - 4.510 ns
     - the ECO dipped to -0.473 ns
   * - A trial of sink cluster sizes, the least mean kept (runs 81 and 83)
     - 4.342 to 4.551 ns
     - 403 slew pins after detailed routing (run 81), and on the 120 MHz placement the repair on
       the global routes stopped at -0.812 ns (run 83)
   * - The search's ring gate split into four in the RTL (runs 82 to 84)
     - 5.771 ns after the tree, against 5.851 ns without the split
     - taken back in ``210bd06``

Run 81 was made on release 1.2's floorplan, in a study at 108 and 120 MHz, and runs 82 to 84 on
the 120 MHz placement.

The repeaters and the pins over the slew limit after detailed routing stay pending, as in release
1.2 (38,449 and 160 there). Their causes are release 1.2's, and at 120 MHz the repair buffers more
long nets.

Mutant 97 of the sign-off command's control draw still survives its mutant check, which counts only
the top testbench (see *Betimes-PPE design review*, W2). The mapper's unit test kills it, with 6 of
its 10 cases failing. The equivalence checker refutes it at the mapper alone in 16 s and is
undecided at the block's top at its 1,800 s budget.

Continuous integration
----------------------

``.ci/run`` passed every step in a clean clone of ``210bd06`` with an empty home folder and the
system's search path, in 2,022 s. At the release commit, ``dfcdd1f``, it took 1,621 s in the same kind of clone.
