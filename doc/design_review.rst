Betimes-PPE design review
=========================

The plan was reviewed before design work against the requirements alone. The first review worked
concrete cases through ordinary operation, then limits, errors and mode changes, then budgets, and
took a further pass on resets once each clock domain had a reset of its own. It was done by reading
the plan and the kit's views, and no flow or simulation was run for it. A second review of the plan
found six more cases (S1 to S6). Every fix below is in *Betimes-PPE specification*, and no
requirement was eased.

Each finding names the test or run that shows its fix. The testbench runs are workload, axi,
din_overrun, highway, lines, core_reset, host_reset, busy_writes, config_errors, full_scale and
host_grant. The
model self-test compares the reference model with a plain reference. The state column says how far each check has got, on the RTL testbench runs, the model
self-test and the layout runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - After the 12th add-compare-select the winner's window still holds its step-11 survivor, so a
       commit of the window's newest 12 samples sends y(-1) again, loses y(11), and takes y(0) to
       y(10) from the wrong survivor.
     - serious
     - Block start loads y_new with y(-1) and the window with y(-2) to y(-48) through a fifth,
       broadcast input. Block end commits y_new of the winner and then the newest 11 samples of
       its predecessor's window.
     - model self-test (blocks where the predecessor differs), workload, full_scale
     - passes: model self-test, RTL runs
   * - R2
     - A disabled or undrained line fills its two input slots, its next word blocks the shared
       FIFO, and every other line starves within about 3 ms.
     - serious
     - ``din_ready`` depends on the FIFO alone. A word that its line cannot take is dropped and
       sets the line's overrun flag.
     - din_overrun
     - passes: RTL run
   * - R3
     - A newly enabled line reads PS2 and history that nothing initialised (all ones in a gate
       simulation, or the previous call's history), so its output depends on the start state.
     - serious
     - The enable runs the line's initialisation, which clears its slots, flags, pointer and full
       bits and writes zero to its history, PS1 and PS2 words before the line becomes active.
     - lines, core_reset, each also from an all-ones and a random start state
     - passes: RTL runs, gate-level runs from random and all-ones starts
   * - R4
     - Highway requests before a line's first block play stale samples with ``hw_valid`` high and
       free the buffer, so block 0 is never played.
     - serious
     - A full bit per line and buffer. A request to an empty buffer answers 0 with ``hw_valid`` low,
       keeps the pointer and sets the underrun flag. A block starts only into an empty buffer.
     - highway
     - passes: RTL run
   * - R5
     - With 128 levels and K = 84, data bits 72 to 83 are lost in every block, and an empty mask
       divides by zero.
     - serious
     - K at most 72 and N below M^12, checked by the mapper together with M of at least 4. A
       failure discards the block and sets the configuration-error flag.
     - config_errors, model self-test
     - passes: model self-test, RTL run
   * - R6
     - The highway path as first planned takes five cycles port to port (43.6 ns against
       37.04 ns).
     - serious
     - The request flop's pointer lookup drives the output buffers' address and chip select
       directly. The data is captured beside the macro at E3 and launched at E4, so the path is
       34.3 ns port to port.
     - highway (``FIGURE highway_latency``), placement timing report (E1 to E2 path)
     - passes: latency 4 on the RTL; E1 to E2 slack +1.12 ns at placement
   * - R7
     - With the other states starting at 2^36 - 1, a metric wraps past zero and a worse path
       wins.
     - serious
     - The other states start at 2^35, above any block metric, and metric additions saturate at
       2^36 - 1.
     - model self-test (full-scale cases, metrics above 2^32), full_scale
     - passes: model self-test, RTL run
   * - R8
     - During a core reset the AXI port takes a mask write that the reset logic loses, or stalls
       the bus.
     - serious
     - The ready signals are low while either domain is in reset. An access caught by the core
       reset answers SLVERR.
     - core_reset, axi
     - passes: RTL runs
   * - R9
     - A reset asserted through clear pins reaches the request, address and data flops of a held
       SRAM write at different times, so the write lands at a partly cleared address.
     - serious
     - Each reset passes a synchroniser in its own domain, so assertion follows a clock edge (see
       S4 for the final form).
     - placement timing report (reset paths), core_reset, host_reset
     - passes: RTL runs; resets synchronous, early sign-off constrained
   * - R10
     - A core reset between the words of a block joins the held word 2 with the next block's
       words, and the line stays misframed with no flag.
     - serious
     - Bits 31:30 of each word give its index. A block starts only on index 0, and a word out of
       sequence is dropped and sets the overrun flag.
     - core_reset, din_overrun
     - passes: RTL runs
   * - R11
     - After a core reset alone the memories keep torn history while the flops are cleared, or
       every line stops while the host still reads it as enabled.
     - serious
     - A core reset clears every enable, the host reads the enables back, and a sticky core-reset
       flag raises the interrupt. Each re-enable initialises its line.
     - core_reset
     - passes: RTL run
   * - M1
     - The west column and the corner macros cannot face the logic without a 90° rotation.
     - minor
     - Their pins open into channels that lead straight to the logic, about 80 nets a mouth.
     - global route of the flow (overflow), floorplan check
     - passes: floorplan check, no router DRC
   * - M2
     - A serial load of 47 window samples does not fit the 40 cycles planned for the load.
     - minor
     - The load budget is 60 cycles, and the search stage about 1,120 of its 1,200.
     - workload (``FIGURE block_cycles``)
     - passes: 834 cycles on the RTL
   * - S1
     - Re-enabling a line during a call mixes the old call into the new one, because the
       initialisation ran beside a block in flight and kept the input slots and output full bits.
     - serious
     - The initialisation waits until the line has no block in flight and clears its input slots,
       expected index and both output full bits.
     - lines
     - passes: RTL run
   * - S2
     - A saturated branch costs little, becomes the cheapest path and commits a level that the far
       end decodes wrongly.
     - serious
     - A branch whose y or z saturates costs 2^36 - 1, and a winner at that metric sets the
       saturation flag.
     - model self-test, full_scale
     - passes: model self-test, RTL run
   * - S3
     - With level 0 in the mask, +0 and -0 fall into two classes and two digits send the same
       level.
     - serious
     - Mask bit 0 is a configuration error, and the order of the points is fixed.
     - config_errors, model self-test
     - passes: model self-test, RTL run
   * - S4
     - Reset assertion through clear pins is untimed, so it can still tear an SRAM write.
     - serious
     - Every flop resets synchronously from its domain's synchroniser, and the macros' chip
       selects are forced off in reset.
     - placement timing report, core_reset, host_reset
     - passes: RTL runs; early sign-off constrained
   * - S5
     - The host domain learns of a short core reset too late or never, so it keeps taking
       accesses that the core loses.
     - serious
     - The core raises a hold, waits until the host domain is quiet and then resets for at least
       four cycles. A low on ``rst_n`` over one rising edge is enough.
     - core_reset
     - passes: RTL run, reset unit test
   * - S6
     - A host write held for a busy line outlives a host-only reset and is performed long after
       it.
     - serious
     - The four-phase handshake cancels a write that is not yet performed when the request falls,
       and the host domain waits for the acknowledge to fall after its reset.
     - host_reset, busy_writes
     - passes: RTL runs

The model self-test passes on all its 180 cases, and every testbench run passes on the RTL under
the sign-off command, and on the synthesized and routed netlists from three random starts and from
all ones in the whole sign-off run recorded in ``runs/``.

Review of the closure direction
-------------------------------

After the first full pass, the direction of the closure work (outline, floorplan, repeaters and
slew, clock tree, setup by class, open findings) was reviewed the same way, by reading the
requirements, the plan and the records of the routed design. Five serious faults (C1 to C5) were
found and fixed in the direction before the work began. The closure work itself then found the
faults F1 to F6 by its runs and tests. The runs are recorded in ``runs/``, and host_grant is the
eleventh testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - Flush macros, the routing grid's mark for their top edges and 55% cannot all hold: sized
       from 55% and rounded to rows, the south row's tops sit about 1.5 µm off the mark, and
       moving the outline to the mark gives 53.5% or 57.6%.
     - serious
     - The mark wins. Each north and south macro stands less than one routing cell from its core
       edge, inside its keep-out, and the floorplan check holds every macro to that rule.
     - floorplan report (55.02%), CI floorplan check
     - passes: floorplan check
   * - C2
     - A looser design slew limit would loosen the SRAM inputs too, since sign-off holds their
       address and mask pins to the SDC's limit; a 1.5 ns limit passes a 1.2 ns address slew.
     - serious
     - The limit stays 0.5 ns. Repeaters were taken down at their causes: the detours of the
       west-to-east buses and of the K file, and the constant test-control trees that no repair
       saw.
     - electrical check of the whole sign-off run
     - passes: whole sign-off runs 16 and 17
   * - C3
     - An added read stage breaks the host-reset handshake: with the return three stages long, a
       read withdrawn by a one-cycle host reset answers the next access with the old word.
     - serious
     - The host read return loads from a one-hot select registered at the grant, with no stage
       that the state machine sees.
     - host_grant
     - passes: RTL run
   * - C4
     - The die bound can be crossed by later RTL growth: re-deriving the outline from a netlist
       1% larger moves it to the next row count, 8,401,167 µm².
     - serious
     - The outline is fixed once, 7,380 sites by 891 rows, from the frozen synthesis. Later
       netlists report their own starting utilisation on it.
     - die-area goal of the whole sign-off run
     - passes: whole sign-off runs 16 and 17
   * - C5
     - Underrun masked by the active bit still fires at every call start, since a new line's
       buffers stay empty until its first block while the highway asks every 125 µs.
     - serious
     - Each line's underrun flag is armed when its first block becomes playable while the line is
       active, and disarmed by its disable, its initialisation and a core reset.
     - highway, axi
     - passes: RTL runs
   * - F1
     - A mutant of the input unit's slot-free logic (only line 34, slot 1) survived, since no run
       freed and refilled that slot alone.
     - minor
     - The din_overrun run has every line in turn refill both freed slots before any other line
       frees one.
     - din_overrun, mutants
     - passes: RTL run, kills the mutant
   * - F2
     - Two mutants of the control draw survived: the mapper's step counter with bit 1 inverted,
       and the search's window shift reset to 1.
     - none
     - Both are equivalent. The step counter is read only while the divider runs, and the one
       branch that starts the divider also clears the counter. The extra shifts happen while the
       search is idle and every window is loaded again before it is read.
     - mutants, ``tests/mutants/prove.sh``
     - step counter: proved equivalent by the equivalence checker, from reset at the mapper's
       ports with every input free; window shift: the checker found no proof in 600 s or
       900 s, so it stays reasoned, no test
   * - F3
     - An AXI access offered in the first cycle after a one-edge host reset was taken in the cycle
       that the synchronised reset clears, and never answered.
     - serious
     - The AXI ready and valid outputs fall with the synchronised reset itself.
     - host_grant
     - passes: RTL run
   * - F4
     - The buffer tree of ``scan_en`` is constant in both modes, so the timer gave it no slew and
       no repair saw the weak repeaters left on it; sign-off found 87 pins over 0.5 ns.
     - serious
     - The flow counts and repairs slew and load with the test controls' case analysis lifted.
     - electrical check, runs 14 and 15
     - passes: sign-off's electrical check
   * - F5
     - Two mutants of the new RTL survived the first whole run of the release layout: a block
       that arms every active line for underrun, and BVALID kept through the first cycle of a
       host reset.
     - minor
     - The highway run fills each of the 64 lines in turn and expects only that line's flag, and
       the host_reset run checks the AXI handshakes from the edge at which the reset acts, with
       responses pending.
     - highway, host_reset, highway and AXI unit tests
     - passes: RTL runs, kills both mutants
   * - F6
     - The AXI byte-offset address bits are unread, which the structure check failed.
     - minor
     - They are allowed in the sign-off configuration with their reason: accesses are whole
       words and the write strobes select the bytes.
     - structure check of the whole sign-off run
     - passes: whole sign-off runs 16 and 17

Review of the release 1.1 plan
------------------------------

Before the power and area recovery of release 1.1 began, its plan was reviewed once in the same
way, by reading the requirements, the plan, release 1.0's records and its flow. Five serious faults
(D1 to D5) were found and fixed in the plan. The runs are recorded in
``runs/r08_recovery.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D1
     - A tighter placement is judged at placement or global route by its repeaters and overflow,
       before its cost in clock tree depth and hold buffers shows.
     - serious
     - Every decisive run goes through the ECO and records clock levels, insertion delay at ss
       and ff, the hold-buffer share and the slew pins; a change that deepens the tree by more
       than one level or takes hold buffers over 1.5% of cell area is read before the next run.
     - run records, hold share in ``make signoff``
     - passes: runs 29 to 37 record them; the 1.75% of runs 29 and 30
       was read before run 33 (hops of the scan chains between gated branches) and fell to
       0.19%; the tree went from 9 to 13 to 9 to 14 levels
   * - D2
     - Lighter wire estimates move the misses to the ECO: fewer buffers go in early, and the
       slew pins after detailed routing grow.
     - serious
     - Estimated and extracted wires are compared net by net, the margins are derived from the
       tail of the gap (specification, section Repair margins), and the estimate's layers are
       left as they are.
     - slew pins after detailed routing and ECO rounds in each run record
     - passes from release 1.3.2: 90 slew pins after detailed routing against 100 (runs 111 and 115),
       after the global-route stage sizes the drivers of the nets that its new routes leave over
       the margin; 293 in release 1.3.1, 197 in run 48 and 621 in run 36
   * - D3
     - A reset removal guarded by checks that never reach the registers: the four-state check
       runs a few hundred cycles with no block in the datapath.
     - serious
     - A register loses its reset only with a four-state run of the synthesized netlist that
       carries a whole block through every stage and a core reset in the middle of a block.
     - that run, seen to fail once with a needed reset taken away
     - not applicable: no register lost its reset in release 1.1, so the
       run was not built
   * - D4
     - Power on a backlogged workload rewards a slower engine: an added stage stretches the run
       and lowers the mean power with no energy saved.
     - serious
     - The workload's energy (power times the run's length) is a goal of the sign-off
       configuration, with the block interval beside it.
     - goals ``logic_energy_nj`` and ``block_interval_cycles``
     - passes: 456,110 nJ against 534,874 nJ at 834 cycles, run 36
   * - D5
     - A breakdown by group from the project's own power run repeats sign-off's power check,
       gives another total and lengthens CI.
     - serious
     - Sign-off's own per-instance power is grouped by a short script after ``make signoff``,
       outside CI (``make power-report``).
     - the breakdown's total against sign-off's figure of the same run
     - passes: 348.906 mW on release 1.0 (run 18) and 214.443 mW on run 36,
       each equal to sign-off's figure

Review of the release 1.1 sign-off plan
---------------------------------------

Before the work that finishes release 1.1 began, its plan was reviewed once by reading the
requirements, the plan, the recovery's run records and the flow, hunting failures against the
budgets and the sign-off verdict. Five serious faults (E1 to E5) were found and fixed in the plan.
The runs are recorded in ``runs/r09_release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - Release 1.1 could be called signed off with three of its targets missed: ``make signoff``
       held none of repeaters, slew pins after detailed routing or the ECO's rounds and dip, run
       37 passed every project check at 42,518 repeaters and 621 slew pins, and the flow allowed
       five ECO rounds.
     - serious
     - ``make signoff`` runs ``make check-targets``, which holds each of these targets from the
       layout that the run built; a target left in ``signoff/pending`` fails it all the same.
     - the release run, and the failing inputs of ``make test-check-targets``
     - open: ``make check-targets`` runs in ``make signoff`` and each of its checks fails on the
       bad inputs of ``make test-check-targets``; on release 1.3.2's layout it passes the ECO's
       rounds and the slew pins after routing (90) and fails the repeaters (40,083), so release
       1.3.2 is not signed off on them (release 1.1: 39,371 repeaters and 197 slew pins)
   * - E2
     - Downsizing would take the nets under case analysis first: the timer gives the scan enable
       tree no slew, so every cell on it passes a downsizing check, while sign-off found 87 slew
       pins up to 1.13 ns on that tree in run 14.
     - serious
     - Area recovery leaves the test controls' trees, tie cells, clock gates and clock trees
       alone, and its repair of limits runs with the test controls lifted; the trees are also held
       out of every timing repair.
     - sign-off's electrical check on the release run
     - passes: sign-off's electrical check, 19 of 19 items, on the recorded run (run 49) and
       the release run (run 50)
   * - E3
     - Neither place first offered for area recovery bounds what it spends: after the clock tree
       the setup margin is 0.0 ns and run 16 lost 0.16 ns from there to global routing, and on
       the routed layout every resize reroutes its nets and took the ECO to five rounds.
     - serious
     - The specification places the recovery on the global routes, after that stage's first
       repair, with a setup margin of 0.1 ns and the 20% slew margin (section Repair and margins).
     - the ECO's rounds and dip and the slew pins after detailed routing in the run records
     - passes: the ECO of run 48 runs two rounds, -0.022 to +0.059 to +0.060 ns, never under
       the routed figure, with 197 slew pins after detailed routing
   * - E4
     - A buffer removal judged at global route looks like a gain that the end of the flow takes
       back: run 21 did, and carried to the end (run 31) gave 1,337 slew pins, hold buffers at
       2.31% and an ECO stopped at -1.433 ns.
     - serious
     - Each removal is decided on its routed layout through the ECO, by all five targets and by
       hold at ff in both modes.
     - the run records
     - passes: runs 41 to 47 carry each change through the ECO, and runs 43 to 46 record its
       rounds, slew pins, repeaters and hold at ff in both modes (+0.129 ns after the ECO in
       run 48)
   * - E5
     - The first release run would fail ``record`` again: 7,500 fewer repeaters move the cell area
       by more than the 2% that ``record`` allows against ``runs/signoff.csv``.
     - serious
     - A whole run with ``--record`` on the closed layout, a commit of ``runs/signoff.csv`` alone,
       then the release run from a clean checkout of that commit.
     - the release run's ``record`` check
     - passes: run 49 recorded the figures with SIGNOFF PASS, ``runs/signoff.csv`` was
       committed alone as ``831921c``, and run 50 is ``make signoff`` of that commit

Review of the release 1.2 and ECO plan
--------------------------------------

Before the work on release 1.2, which adds spare cells, and release 1.2.1, a metal-only change of
function made on them, its plan was reviewed once by reading the requirements, the plan, the
interface, the RTL where the overrun flag and the ID are made, the testbench, the flow and the
sign-off command's notes on ECOs. Five serious faults (F1 to F5) were found and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - Every spare set ``dont_touch`` after global placement: a ``dont_touch`` flip-flop stops
       the clock tree builder, the placement's tie repair meets thousands of spare pins, and the
       ECO cannot connect a pin of a ``dont_touch`` instance.
     - serious
     - Spare gates ``dont_touch``, spare flip-flops free with their clock pins tied and skipped by
       prefix in the flow's own passes; spares set out after the tie repair; the ECO clears
       ``dont_touch`` on each spare that it uses, as its edit list says.
     - release 1.2's layout through the clock tree, and the ECO's log
     - passes: release 1.2's layout built its clock trees with the 114 spare flip-flops free and
       their clocks tied, and its whole sign-off passed (run 57); the ECO's log clears
       ``dont_touch`` on each of the 11 spares it uses and holds the spares' tie nets again
   * - F2
     - An incremental reroute of the edited nets also moves neighbours and the clock trunks, which
       breaks the 100-net bound and can take the 0.05 ns margin; the base ECO's routing repairs
       antennas with new diodes and places fill again, which breaks ``base_layers``.
     - serious
     - The edited nets are routed alone in a scratch session from the DEF with every other net
       held as special wiring, and their wiring is spliced into the patched DEF; no antenna repair,
       and any diode needed is a spare of the mix.
     - the ECO configuration's ``frozen`` check and its ``nets_rerouted`` figure, and its slack
       against release 1.2's
     - passes: the ECO routes its 28 nets alone (one neighbour that it names among them) with
       every other net held; the whole sign-off run of its configuration (run 71) passed
       ``frozen`` (9 of 9, 28 nets routed again) with setup and hold 0.0006 and 0.0003 ns below
       release 1.2's
   * - F3
     - The floorplan check fails on any flip-flop outside a scan chain, so spare flip-flops fail
       both release commits; the repeater count takes every buffer or inverter that synthesis did
       not make, so the spare inverters and buffers exceed the 2% that release 1.2 may add.
     - serious
     - One instance prefix (``spare_``) for every spare, left out of the repeaters, the area
       classes, the hold share and the floorplan check's scan rule, and reported as a class of its
       own; the changed scan rule is seen to fail once on a functional flip-flop outside a chain.
     - ``.ci/run`` on both release commits (``make test-floorplan``), and the release runs'
       target checks
     - passes: ``make test-floorplan`` in ``.ci/run`` passes a spare flip-flop in no chain and
       fails a functional one; release 1.2 counts 38,449 repeaters with its 2,166 spares apart
   * - F4
     - The base testbench's one index-3 word follows a word that already sets the overrun flag,
       and its initialisation trial accepts either outcome, so on release 1.2.1's netlist it can
       fail only at the ID; a testbench patch written by the RTL patch's author tests the author's
       reading; the interface changes in three more statements than the plan named.
     - serious
     - The testbench and model patches are written first, from the interface's section Release
       1.2.1, by someone who writes no part of the RTL patch; the base testbench's blind spot at
       index 3 is recorded as weakness W1 below; that section restates the framing table, the row
       for a line that is not active, OVERRUN_LO and OVERRUN_HI, and the order rule for a word and
       its line's disable.
     - the patched testbench on release 1.2's netlist (fails at the new checks) and on release
       1.2.1's RTL and netlists (passes)
     - passes: the patched testbench fails on release 1.2's layout netlist at the ID, the
       ``end_marker`` cases and the ``lines`` run's index-3 trial alone, and passes on release
       1.2.1's RTL (``bench``, 12 runs) and on both of its netlists (``gatesim``, run 71); the
       base testbench fails on release 1.2.1's layout netlist at the ID alone (run 73)
   * - F5
     - ``make signoff`` at the ECO's commit would rebuild and sign off release 1.2 alone, so the
       scan shift, the four-state run, the layout equivalence and the target checks never run on
       the ECO's netlist; ``make eco`` already names the base flow's timing ECO; nothing compares
       the rebuilt start with release 1.2; both configurations write into one record file.
     - serious
     - At the ECO's commit ``make signoff`` rebuilds and signs off release 1.2, checks its
       database against a digest that release 1.2's records hold, runs the ECO, signs it off under
       its own configuration and runs the project's scripts on its build; the ECO's stages are
       ``eco1-*``; its faults are planted in its own build; its record rows go under its own name.
     - the release run of release 1.2.1 and the digest check's failing input
     - passes: ``make signoff`` in a clean clone of ``18d43cf`` (run 72) rebuilt release 1.2 equal
       to its digest, signed both releases off and ran the project's scripts on both builds; ``make
       test-base-digest`` fails on each of its changed inputs

Weaknesses found on the way:

- W1. The base testbench cannot see the end-of-call marker. In the ``din_overrun`` run the one
  index-3 word follows an index-1 word on a line that waits for index 0, which already sets the
  overrun flag, and the check only asks that the flag be set. In the ``lines`` run an index-3 word
  is sent during an initialisation, where the testbench takes the flag as either value, and the
  flag is cleared before the next word is judged. On release 1.2.1 the unpatched testbench can
  therefore fail only at the ID.
- W2. Mutant 97 of the sign-off command's control draw survives, on release 1.2's sources (a
  run of the mutants check alone, 726 s) and on release 1.2.1's patched copies (the ECO's whole
  sign-off run). It inverts ``store_valid`` in the mapper's write enable of bank 1, row 11 alone
  (``rtl/ppe_map.sv``, ``store_write``). It is not named in release 1.1's or 1.2's notes, which
  name 94 and 102 alone, and no record says whether it survived there. The mutant writes row 11 of
  bank 1, the block's last row, one edge after the mapper's ``done`` instead of on it, and while
  that row is selected it rewrites it with the value that it already holds. The scheduler swaps
  the banks no earlier than three edges after ``done``, at the end of its step
  (``rtl/ppe_sched.sv``, ``STEP_END``), and the search reads only the bank that the mapper does not
  write, so the difference should not reach the block's ports. That is reasoned, not proved. The
  equivalence checker refutes the mutant at the mapper alone in 16 s, because the read bank is a
  free input there (``rd_levels`` differs in frame 1,179 from reset, where ``rd_bank`` is 1 and
  ``rd_sym`` is 11). At the block's top, with both clocks running, both resets held for 16 cycles
  and ``scan_en`` at 0, the proof is undecided at its budget of 1,800 s. Both proofs are rows of
  ``tests/mutants/mutants.tsv`` (``m97.map`` and ``m97``), run by ``tests/mutants/prove.sh`` on
  release 1.2.1's RTL. The
  mapper's unit test (``tests/unit/datapath``, ``tb_map``) checks that the last row is stored by
  the edge that raises ``done``, so it kills the mutant: 6 of its 10 cases fail, and all 10 pass
  on the original RTL. The top testbench does not kill it, and the sign-off run counts only that
  testbench, so the mutant stays a survivor there.

Review of the release 1.3 plan
------------------------------

Before the work on release 1.3, a 120 MHz grade of the block laid out once and signed off at both
grades, its plan was reviewed once by reading the requirements, the plan, the interface, the
specification's sections on the pipeline, the highway, clocks and sizes, the integration notes,
the locked limits, both sign-off configurations, the constraints, the release 1.1 and 1.2 run
records, release 1.2.1's patches, the highway module, the SRAM wrapper and its view, and the
locked testbench's run control. Four serious faults (G1 to G4) were found and fixed in the plan.
The runs are recorded in ``runs/`` as runs 74 to 93.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - G1
     - The locked testbench and model were release 1.2's (ID 0x5050_4501, and an index-3 word sets
       the overrun flag). Patched in the project they differ from the lock, and the lock check
       fails on every landing. Left as they were, every testbench run reads the ID at its start and
       fails on the folded-in RTL.
     - serious
     - The lock holds release 1.2.1's patched testbench and model, byte for byte as its patches
       make them, and they come into the project with the RTL patch. The end-of-call run joins the
       design's runs, and the interface's main text takes in the index-3 rule and the new ID. A
       clean clone of an earlier release has no locked copy beside it, so its rebuild is
       unaffected.
     - ``signoff run --only lock,design,bench`` on the folded-in RTL, and the patched testbench on
       the RTL and both netlists
     - passes: lock, design and bench on the folded-in and retimed RTL (run 79), and the
       sign-off's ``gatesim`` runs the patched testbench on the synthesized and the routed netlist
       (run 93, 24 of 24 items)
   * - G2
     - Release 1.1 left the highway SRAM address class (``addr0`` and ``csb0`` of OB0 and OB1)
       +0.179 ns of setup at 9.259 ns. At 8.333 ns the path has 7.94 ns and misses by about
       0.75 ns. The plan budgeted only the port's share for the request and left the lookup cycle
       without a budget, and the other SRAM inputs and release 1.1's worst sign-off path (the
       prefilter engine's PS1 request to that macro's address) fall the same way.
     - serious
     - Every edge of the highway is budgeted at 8.333 ns (2.65 ns in, 7.94 ns to the macro pins,
       the read's half cycle, the move to the sample register, 2.65 ns out). The four cycles may
       be balanced again while the answer stays on the fourth edge, and hold at ff is asked for on
       the prefilter engine's writes into OB0 and OB1. The specification restates the budget.
     - the stage report's class table at the first 120 MHz placement and after routing (runs 74
       to 77), and the highway latency run
     - passes: the highway SRAM address class went from -0.973 ns (run 74) to inside the worst
       -0.052 ns at placement (run 77) and +1.436 ns after the ECO (run 92), sign-off setup at
       ``func120`` is +0.0116 ns and hold +0.112 ns (run 93), and the latency is 4 cycles
   * - G3
     - The configuration held release 1.1's goals of 834 cycles between block completions and
       1,364,692 µm² of routed cells with spares, and every release so far measured exactly 834
       cycles. The plan allowed 926 cycles and 1.407 mm² and also said that the 108 MHz part keeps
       every target, which a retimed design at 900 cycles makes false.
     - serious
     - The plan names release 1.1's three budgets and says why a faster grade sets them again:
       926 cycles is release 1.2's 7.72 µs per block at 120 MHz (8.57 µs at 108 MHz, 2.6 times
       inside 2,400), 5% of area pays for pipeline registers and stronger cells, and the energy
       bound stays as it was over the longer workload. The mission's targets hold at both grades.
     - the goals of ``signoff/ppe.toml``: block interval 926 cycles, routed cell area
       1,421,692 µm² with spares (1.407 mm² without)
     - passes: 834 cycles, 1,381,460 µm² with spares and 451,370 nJ at 120 MHz, all six goals
       passed (run 93)
   * - G4
     - The locked limits bound clocks and ports in ``func`` and ``shift`` only, so the ``func120``
       entries would have stood in the project's own configuration, where a period of 8.5 ns or an
       ``hw_*`` budget of 5.0 ns still gives ``SIGNOFF PASS`` and a clean lock check.
     - serious
     - The locked limits hold ``func120`` entries: ``clk`` 8.333 ns and ``axi_clk`` 16.666 ns
       with 50 and 280 ps of uncertainty, ``din_*`` 3.78 ns, ``hw_*`` 5.40 ns, ``s_axi_*`` and
       ``irq`` 7.47 ns, and the catch-all driver and load. The functional-mode budget of the scan
       ports stays the project's own, as it is for ``func``.
     - the locked limits as copied into ``signoff/ppe.limits.toml``, and the sign-off run's
       ``sdc`` check in ``func120``, ``func`` and ``shift``
     - passes: the ``sdc`` check, 30 of 30 items in ``func120``, ``func`` and ``shift``, and the
       lock check (run 93)

Checked and found consistent
----------------------------

The first review also recomputed these and found them consistent with the plan: the block rate
(one block per 2,531 cycles needed, stages of at most 1,200), exactly four predecessors per state
at 8, 12 and 16 states, the memory maps, the half-cycle SRAM read, the area and utilisation, the
port budgets, scan-flop hold at the fast corner, the cell-list stack rule, the reset release order
and the test-mode controls.
