# Betimes-PPE

Betimes-PPE is the upstream transmit path of a 64-line V.92 modem, hardened as one flat block on
sky130 (`sky130_fd_sc_hd`, restricted to a yield-approved subset) at 108 MHz. For each line and
12-symbol block it maps data bits to four candidate levels per symbol, runs a 12-state Viterbi
search for the candidate sequence of least transmit power through the line's precoder and
48-tap prefilter, filters the committed symbols into 16-bit linear samples, and answers the codec
highway's sample requests. The host configures each call over AXI4-Lite. The block holds about
80,000 synthesized cells and 13 SRAM macros.

![Routed layout](doc/layout.png)

The picture is release 1.2's routed layout; `doc/layout_spares.png` marks its 114 spare clusters and
`doc/eco_zoom.png` shows the wires that release 1.2.1 adds.

Release 1.2 is commit `c4222ef`: release 1.1's RTL laid out with 114 clusters of spare cells for
metal-only changes. Its whole sign-off run with `--record` (run 57) and `make signoff` from a clean
checkout (run 58) ended in `SIGNOFF PASS`; `make check-targets` within it fails on the two targets
that release 1.1 also missed, the repeaters and the pins over the slew limit after detailed
routing, which stand in `signoff/pending`, so release 1.2 is not signed off on those two (see
*Betimes-PPE release 1.2* in `doc/`). Release 1.2.1 is commit `18d43cf`: the metal-only change on
release 1.2's routed database that makes index 3 the end-of-call marker and the ID 0x5050_4502, made
by connecting 11 of its spare cells and routing 28 nets. Its whole sign-off run with `--record`
(run 71) ended in `SIGNOFF PASS` under its own configuration, `signoff/ppe_eco1.toml`; `make signoff` from a clean checkout of that commit (run 72,
194 minutes) rebuilt release 1.2 equal to its digest, signed both releases off (`SIGNOFF PASS` each)
and passed every project check but release 1.2's two pending targets, which release 1.2.1 inherits
(see *Betimes-PPE release 1.2.1*). Releases 1.1 (`831921c`) and 1.0 (`f02aa1b`) stay buildable: run
`make signoff` in a clean checkout of the commit. Release 1.0 was signed off, and release 1.1 was
not signed off on the same two targets as release 1.2.
Every figure that rests on the SRAM macros (timing through them, their power, the IR drop) is an
estimate, because the macros have typical-only models.

## Targets

Release 1.0 figures come from its release run at commit `f02aa1b` (record `runs/r07_release.rst`),
release 1.1 figures from the release run at commit `831921c` (record `runs/r09_release.rst`,
run 50), release 1.2 figures from the recorded run 57 at commit `d199035`, whose layout the release
run 58 of `c4222ef` rebuilt (record `runs/r10_spares.rst`), and release 1.2.1 figures from its recorded run 71 at
the layout of commit `d365d0f`, recorded as `18d43cf` (record `runs/r11_eco.rst`). Slack, power, IR drop, area and the bench figures are the sign-off command's; repeaters,
hold buffers, slew pins after routing and the ECO's rounds are the flow's own measurement
(`make stage-report`, `make power-report`), and `make check-targets` holds the repeaters, the slew
pins and the ECO's rounds to their limits.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.2.1 | State |
|---|---|---|---|---|---|---|
| Setup slack, ss_100C_1v60, functional mode | >= 0 ns | +0.161 ns | +0.102 ns | +0.048 ns | +0.047 ns | met |
| Setup slack, ss_100C_1v60, shift mode | >= 0 ns | +16.704 ns | +16.638 ns | +16.717 ns | +16.720 ns | met |
| Hold slack, every corner, both modes | >= 0 ns | +0.115 ns at ff_n40C_1v95 | +0.136 ns at ff_n40C_1v95 | +0.136 ns at ff_n40C_1v95 | +0.136 ns at ff_n40C_1v95 | met |
| Hold buffers, share of cell area | < 2% | 0.81%, 2,666 cells | 0.22%, 629 cells | 0.17%, 534 cells | as 1.2 | met |
| Cells off the approved list, routed netlist | 0 | 0 | 0 | 0 | 0 | met |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over | no pin over | no pin over | no pin over | met |
| Static IR drop per rail | <= 3% | 0.68% at 348.9 mW | 0.48% (8.7 mV) at 213.8 mW | 0.48% (8.7 mV) at 215.2 mW | passed (`ir`) | met |
| Highway latency, port to port | <= 4 cycles | 4 | 4 | 4 | 4 | met |
| Interval between block completions | <= 2,400 cycles, and 834 from release 1.1 | 834 | 834 | 834 | 834 | met |
| Die area (outline at RTL freeze) | <= 8,400,000 µm² | 8,380,580 µm² | 8,380,580 µm² | 8,380,580 µm² | same outline | met |
| Power of everything but the SRAMs, at the workload | <= 160 mW, or 534,874 nJ over the workload | 194.9 mW, 651,700 nJ | 135.8 mW, 453,949 nJ | 137.2 mW, 458,493 nJ | 137.2 mW, 458,502 nJ | met |
| Repeaters besides clock trees, hold buffers and spares | <= 35,000; from 1.2 at most 2% over 1.1 | 49,553 | 39,371 | 38,449 | as 1.2 | 35,000 missed, pending |
| Routed cell area, without taps, fill and spares | <= 1.35 mm² | 1.466 mm² | 1.3375 mm² | 1.3402 mm² (+0.0147 spares) | as 1.2 | met |
| Slew pins over the limit after detailed routing | <= 100; from 1.2 at most 10% over 1.1 | 847 | 197 | 160 | as 1.2 | 100 missed, pending |
| ECO rounds; setup in any round against the routed figure | <= 2; >= routed - 0.1 ns | 5; -1.639 against +0.228 ns | 2; -0.022, +0.059, +0.060 ns | 2; -0.185, +0.047, +0.045 ns | as 1.2 | met |
| Metal-only change: cells added, removed, moved or resized; nets routed again | 0; <= 100 | | | | 0; 28 | met |
| Metal-only change: setup and hold against release 1.2 | >= 0 and no more than 0.05 ns below | | | | -0.0006 and -0.0003 ns | met |
| Masks that change in the metal-only change | routing layers and their vias | | | | met1 to met4, via to via3, and mcon | see the release note |

Release 1.0's power is restated here as its own run measured it (sign-off's figure of 348.9 mW
less its 153.9 mW of SRAMs). That run counted each SRAM twice, at its view's own clock-pin power
and at the 6 mW that the configuration adds; release 1.1 counts the 6 mW alone, 78.0 mW for the
13 macros (see *Betimes-PPE specification*, section Sizes and margins). The energy bound and the
block interval are goals of the sign-off configuration, so that a slower engine cannot pass as a
saving.

Release 1.2 lowered both open figures, to 38,449 repeaters and 160 slew pins, with one round of
repair on the global routes where release 1.1 had two (`runs/r10_spares.rst`). Two release 1.1
targets are missed and stand in `signoff/pending` with their best figures and causes; `runs/r08_recovery.rst` and `runs/r09_release.rst` record the attempts. Timing-driven
placement adds some 43,500 repeaters, and the clock tree's first setup repair, which sizes and
buffers the whole design for slack and area, comes back to about 42,000 whatever placement left.
Taking out, after that repair, the buffers and inverter pairs that stand alone between one driver
and one load on paths with 0.3 ns of slack, with the scan enable's planned tree held out of timing
repair, took the repeaters from 42,518 to 39,371; the repair of limits puts back about 4,900 of
those taken out on long nets. Routing again only the nets that a global-route repair changed, in
two rounds, took the slew pins after detailed routing from 621 to 197; most of the rest are nets
of 0.6 to 1.9 mm into the survivor units that the router leads round congestion after each
repair. The ECO mends them in two rounds without a dip. Area recovery on the global routes
narrowed 2,752 cells (7,875 µm²), and the routed cell area, 1.3375 mm², meets its goal.

## Size

`N_STATES` is 12. The first synthesis gave 97,504 cells at 16 states and 79,960 at 12, so 12 is the
value nearest 86,000 cells as placed (see *Betimes-PPE specification*, section Size and the number
of states). At the release 1.1 commit synthesis gives 79,701 cells (23,379 flops, 257 clock gates,
0.858 mm²). The routed layout holds 122,906 cells (1.3375 mm², without taps and fill).
The design is therefore about 80,000 cells as synthesized and about 123,000 as routed at 12
states, and it is neither padded nor cut.

| Cells by class, run 49 (`make power-report`) | Cells | Area (µm²) |
|---|---|---|
| Repeaters: other long nets | 13,056 | 107,964 |
| Repeaters: local nets | 13,432 | 63,784 |
| Repeaters: setup repair | 5,387 | 27,717 |
| Repeaters: survivor exchange | 2,913 | 21,994 |
| Repeaters: scan enable | 1,596 | 25,715 |
| Repeaters: broadcast into survivor units | 1,635 | 12,796 |
| Repeaters: memory inputs, data ports, resets, test mode | 1,352 | 11,905 |
| Repeaters besides clock trees and hold buffers | 39,371 | 271,873 |
| Clock trees | 2,423 | 39,992 |
| Hold buffers | 629 | 2,915 |

The clock trees take 40.2 mW of the 135.8 mW outside the SRAMs (39.8 mW in run 36), and the
repeaters 16.7 mW.

## Floorplan and clock

The die is 3,419.64 × 2,450.72 µm with a core of 7,380 sites by 891 rows (3,394.80 × 2,423.52 µm,
1.40 : 1), fixed once from the frozen synthesis at 55% starting utilisation. The input unit, the
mapper, the scheduler and the host share a guide beside the west opening, the AXI unit stands in
the north notch, the prefilter engine and the highway in the east opening, and the twelve survivor
units in an array of four columns and three rows between them. Each clock gate is moved to the
middle of its registers before legalisation, the scan enable reaches its 23,600 pins through a
planned tree of 1,147 large buffers, held out of timing repair, and the scan chains keep each clock gate's registers together.
`doc/placement.png` shows the placement by unit beside its global-route congestion
(`scripts/placement_map.py`).

| Clock, release 1.1 run | Levels | Insertion delay, ss_100C_1v60 | Insertion delay, ff_n40C_1v95 | Skew between registers |
|---|---|---|---|---|
| `clk`, 23,304 sinks | 12 to 17 (release 1.0: 9 to 13) | 4.639 to 5.191 ns, mean 4.966 ns | 1.531 to 1.697 ns | -0.269 to +0.303 ns at ss |
| `axi_clk`, 101 sinks, delayed to `clk` | 26 | 4.985 to 4.996 ns | 1.610 to 1.615 ns | |

The sign-off command's clock figure is 0.427 ns of skew (run 36: 0.483 ns; release 1.0: 0.342 ns). Release 1.0's
README gave its ff insertion delay as 0.670 to 0.992 ns, read with the shift scenes unextracted;
on extracted wires it was 1.297 to 1.398 ns.

The levels count the cells from the clock port, clock gates included, and the delays are
insertion delays at the register clock pins on extracted wires (`make stage-report`,
`make clock-report`). The skew is that of the registers joined by each endpoint's worst path,
capture less launch, apart from the clock gates' own enable checks. The specification expects
about 4.0 ns in 10 to 14 levels at ss; release 1.1's tree is three levels and about 0.4 ns deeper
than run 36's on a placement built the same way, for a cause inside the tree builder that was not
found (see `runs/r09_release.rst`, run 48).

## What you need

- The sign-off command `signoff` (1.6d or later), which judges every check; the project writes
  none of its checks.
- The synthesis, layout, simulation and equivalence tools, and how each step uses them: see
  [tools/README.rst](tools/README.rst).
- OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with docutils (and Pillow
  for the placement picture), and the
  sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `signoff run signoff/ppe.toml --only lock,design,bench,mutants,coverage` | the test command: the RTL testbench's eleven runs, mutants and coverage under the sign-off command |
| `make synth` | synthesis at full size, with cell counts by unit |
| `make final` | floorplan, placement, clock tree, routing, ECO and GDS in `build/layout/` |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, cell list) in `build/handoff/`, each read back, with a manifest |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make stage-report` | slack by class of path, cells by unit, repeaters, hold buffers and the clock tree of each saved layout stage, in `build/layout/stage_report.txt` |
| `make power-report` | after `make signoff`: sign-off's power by group, the enable flops, the cell area by class, the repeaters' causes and the ECO's detours, in `build/measure/power_report/` |
| `make check-targets` | after `make final`, and within `make signoff`: the release targets that the sign-off command does not measure, with their limits in `scripts/check_targets.py`. The repeaters besides clock trees and hold buffers are counted in `final.def` as `make power-report` counts them, and the pins over the slew limit after detailed routing are read from `detail_route_limits.rpt`, which must agree with the stage's log. The ECO's rounds of repair and its setup before and after each come from the `eco_rounds.rpt` that the ECO writes. A missed target fails even when `signoff/pending` lists it, and the message says so; a met target that it still lists fails too |
| `make spare-report` | the spare clusters of `final.def` (or `SPARE_REPORT_DEF`), their cells and area, the farthest logic cell from a cluster (at most 200 µm), and the spares used and left by unit, in `build/measure/spare_report.txt` |
| `make eco1-layout` | release 1.2.1's patched copies, the synthesis of the patched RTL and the metal-only change on release 1.2's routed database, in `build/eco1/`; `make eco1-signoff` adds its sign-off and the project's scripts on its build, `make eco1-gds-compare` the GDS layer comparison |
| `make repeater-sample` | takes out one repeater at a time from a sample on two-pin nets of a saved stage (`REPEATER_SAMPLE_STAGE=place` or `cts`), times the design without it and restores it, in `build/layout/repeater_sample_STAGE.txt` |
| `tests/mutants/prove.sh` | equivalence proofs of the surviving mutants (one proved, one undecided, so it exits 1) |
| `.ci/run` | what continuous integration runs |

`build/` is scratch; a stage runs again only when its inputs' content changes. The layout repeats
exactly at a given thread count (6 by default). In release 1.2's run `make signoff` took
82 minutes (4,896 s) from a clean checkout, and `make handoff` then built and read back the
hand-off views in 284 s (release 1.1: 65 minutes and 175 s). At release 1.2.1's commit `make signoff` goes on to
release 1.2.1 and took 194 minutes (run 72). `.ci/run` took 27 minutes (1,630 s) for release
1.1's first tree and 18 minutes (1,089 s) on release 1.1's last records. In a clean clone with an
empty home folder and the system's search path it failed on release 1.2's commit `c4222ef` at
once, where pip refused to install into the distribution's Python (PEP 668), and, with the
pyenv Python on the path, at `make test-floorplan` after 17 minutes: the test's added spare
cells took names that release 1.2's own spares already hold (ODB-0421), which `e58faf1` fixed.
Release 1.2.1's commit `18d43cf` failed the same install step; `f5d8e36`, which adds only the
fallback to `--break-system-packages` to it, passed every step in 42 minutes (2,549 s) while a
release run shared the machine.

## Documents

The documents are in `doc/`, in reStructuredText: *Betimes-PPE specification* (the plan, with
formats, algorithm, memories, clocking, sizes and floorplan), *Betimes-PPE interface* (ports,
registers and ordering rules), *Betimes-PPE design review* (findings and the tests that cover
them), *Betimes-PPE integration notes* (placement, supplies, clocks, port budgets and the hand-off
views), *Betimes-PPE release 1.0*, *1.1*, *1.2* and *1.2.1* (the release notes). The runs that decided something are recorded in
`runs/`.
