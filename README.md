# Betimes-PPE

Betimes-PPE is the upstream transmit path of a 64-line V.92 modem, hardened as one flat block on
sky130 (`sky130_fd_sc_hd`, restricted to a yield-approved subset) at 108 MHz. For each line and
12-symbol block it maps data bits to four candidate levels per symbol, runs a 12-state Viterbi
search for the candidate sequence of least transmit power through the line's precoder and
48-tap prefilter, filters the committed symbols into 16-bit linear samples, and answers the codec
highway's sample requests. The host configures each call over AXI4-Lite. The block holds about
80,000 synthesized cells and 13 SRAM macros.

![Routed layout](doc/layout.png)

Release 1.1 is commit `0c151e3`: `make signoff` from a clean checkout ended in `SIGNOFF FAIL` in 75 minutes (4,492 s, at 6 layout threads and 10
sign-off cores). 28 checks passed; `record` failed on one figure that `runs/signoff.csv` did not
yet hold (the new goal `block_interval_cycles`, recorded since at commit `5b73965`), and the goal
on the routed cell area stayed open in `signoff/pending`. Every project check passed. Release 1.1
is therefore not signed off: it misses three of its five new targets, and a whole run with the
figure recorded was not made (see *Betimes-PPE release 1.1* in `doc/`). Release 1.0, commit `f02aa1b`, was signed off with `SIGNOFF PASS` (see *Betimes-PPE
release 1.0* in `doc/`) and stays buildable: run `make signoff` in a clean checkout of that commit.
Every figure that rests on the SRAM macros (timing through them, their power, the IR drop) is an
estimate, because the macros have typical-only models.

## Targets

Release 1.0 figures come from its release run at commit `f02aa1b` (record `runs/r07_release.rst`),
release 1.1 figures from the release run at commit `0c151e3` (record `runs/r08_recovery.rst`,
run 37). Slack, power, IR drop, area and the bench figures are the sign-off command's; repeaters,
hold buffers, slew pins after routing and the ECO's rounds are the flow's own measurement
(`make stage-report`, `make power-report`), and `make check-targets` holds the repeaters, the slew
pins and the ECO's rounds to their limits.

| Target | Limit | Release 1.0 | Release 1.1 | State |
|---|---|---|---|---|
| Setup slack, ss_100C_1v60, functional mode | >= 0 ns | +0.161 ns | +0.245 ns | met |
| Setup slack, ss_100C_1v60, shift mode | >= 0 ns | +16.704 ns | +17.287 ns | met |
| Hold slack, every corner, both modes | >= 0 ns | +0.115 ns at ff_n40C_1v95 | +0.132 ns at ff_n40C_1v95 | met |
| Hold buffers, share of cell area | < 2% | 0.81%, 2,666 cells | 0.19%, 569 cells | met |
| Cells off the approved list, routed netlist | 0 | 0 | 0 | met |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over | no pin over | met |
| Static IR drop per rail | <= 3% | 0.68% at 348.9 mW | 0.48% (8.7 mV) at 214.4 mW | met |
| Highway latency, port to port | <= 4 cycles | 4 | 4 | met |
| Interval between block completions | <= 2,400 cycles, and 834 for release 1.1 | 834 | 834 | met |
| Die area (outline at RTL freeze) | <= 8,400,000 µm² | 8,380,580 µm² | 8,380,580 µm² | met |
| Power of everything but the SRAMs, at the workload | <= 160 mW, or 534,874 nJ over the workload | 194.9 mW, 651,700 nJ | 136.4 mW, 456,110 nJ | met |
| Repeaters besides clock trees and hold buffers | <= 35,000 | 49,553 | 42,518 | missed, pending |
| Routed cell area, without taps and fill | <= 1.35 mm² | 1.466 mm² | 1.352 mm² | missed by 0.2%, pending |
| Slew pins over the limit after detailed routing | <= 100 | 847 | 621 | missed, pending |
| ECO rounds; setup in any round against the routed figure | <= 2; >= routed - 0.1 ns | 5; -1.639 against +0.228 ns | 2; setup +0.230 ns against +0.197 ns | met |

Release 1.0's power is restated here as its own run measured it (sign-off's figure of 348.9 mW
less its 153.9 mW of SRAMs). That run counted each SRAM twice, at its view's own clock-pin power
and at the 6 mW that the configuration adds; release 1.1 counts the 6 mW alone, 78.0 mW for the
13 macros (see *Betimes-PPE specification*, section Sizes and margins). The energy bound and the
block interval are goals of the sign-off configuration, so that a slower engine cannot pass as a
saving.

Three release 1.1 targets are missed and stand in `signoff/pending` with their best figures and
causes; `runs/r08_recovery.rst` records the attempts. The routed cell area came to 1.336 to
1.339 mm² in three runs whose tie nets then broke the slew limit at sign-off; with a tie cell for
each constant input it is 1.352 mm², of which the scan enable's repeaters, which placement still
adds below the planned tree, take 0.020 mm². The repeaters fell from 49,553 to 42,518 and the slew
pins after routing from 847 to 621; denser guides, no repair inside timing-driven placement, four
settings of the clock tree's setup repair and wider global-route margins did not bring them
further.

## Size

`N_STATES` is 12. The first synthesis gave 97,504 cells at 16 states and 79,960 at 12, so 12 is the
value nearest 86,000 cells as placed (see *Betimes-PPE specification*, section Size and the number
of states). At the release 1.1 commit synthesis gives 79,701 cells (23,379 flops, 257 clock gates,
0.858 mm²). The routed layout holds 125,676 cells (1.352 mm², without taps and fill).
The design is therefore about 80,000 cells as synthesized and about 126,000 as routed at 12
states, and it is neither padded nor cut.

| Cells by class, release 1.1 run (`make power-report`) | Cells | Area (µm²) |
|---|---|---|
| Repeaters: other long nets | 11,377 | 97,193 |
| Repeaters: local nets | 14,467 | 70,429 |
| Repeaters: setup repair | 7,168 | 42,163 |
| Repeaters: survivor exchange | 2,977 | 23,760 |
| Repeaters: scan enable | 3,298 | 19,872 |
| Repeaters: broadcast into survivor units | 1,516 | 12,413 |
| Repeaters: memory inputs, data ports, resets, test mode | 1,715 | 14,847 |
| Repeaters besides clock trees and hold buffers | 42,518 | 280,677 |
| Clock trees | 2,351 | 39,179 |
| Hold buffers | 586 | 2,679 |

## Floorplan and clock

The die is 3,419.64 × 2,450.72 µm with a core of 7,380 sites by 891 rows (3,394.80 × 2,423.52 µm,
1.40 : 1), fixed once from the frozen synthesis at 55% starting utilisation. The input unit, the
mapper, the scheduler and the host share a guide beside the west opening, the AXI unit stands in
the north notch, the prefilter engine and the highway in the east opening, and the twelve survivor
units in an array of four columns and three rows between them. Each clock gate is moved to the
middle of its registers before legalisation, the scan enable reaches its 23,400 pins through a
planned tree of 521 large buffers, and the scan chains keep each clock gate's registers together.
`doc/placement.png` shows the placement by unit beside its global-route congestion
(`scripts/placement_map.py`).

| Clock, release 1.1 run | Levels | Insertion delay, ss_100C_1v60 | Insertion delay, ff_n40C_1v95 | Skew between registers |
|---|---|---|---|---|
| `clk`, 23,304 sinks | 9 to 14 (release 1.0: 9 to 13) | 4.264 to 4.989 ns, mean 4.734 ns | 1.413 to 1.609 ns | -0.268 to +0.291 ns at ss |
| `axi_clk`, 101 sinks, delayed to `clk` | 24 | 4.643 to 4.652 ns | 1.506 to 1.509 ns | |

The sign-off command's clock figure is 0.483 ns of skew (release 1.0: 0.342 ns). Release 1.0's
README gave its ff insertion delay as 0.670 to 0.992 ns, read with the shift scenes unextracted;
on extracted wires it was 1.297 to 1.398 ns.

The levels count the cells from the clock port, clock gates included, and the delays are
insertion delays at the register clock pins on extracted wires (`make stage-report`,
`make clock-report`). The skew is that of the registers joined by each endpoint's worst path,
capture less launch, apart from the clock gates' own enable checks. The specification expects
about 4.0 ns in 10 to 14 levels at ss.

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
| `tests/mutants/prove.sh` | equivalence proofs of the surviving mutants (one proved, one undecided, so it exits 1) |
| `.ci/run` | what continuous integration runs |

`build/` is scratch; a stage runs again only when its inputs' content changes. The layout repeats
exactly at a given thread count (6 by default). In release 1.1's run `make signoff` took
75 minutes (4,492 s) from a clean checkout, about 20 of them for synthesis and layout, and
`make handoff` then built and read back the hand-off views in 637 s. `.ci/run` took 24 minutes
(1,464 s) in a clean clone of commit `364afb8`.

## Documents

The documents are in `doc/`, in reStructuredText: *Betimes-PPE specification* (the plan, with
formats, algorithm, memories, clocking, sizes and floorplan), *Betimes-PPE interface* (ports,
registers and ordering rules), *Betimes-PPE design review* (findings and the tests that cover
them), *Betimes-PPE integration notes* (placement, supplies, clocks, port budgets and the hand-off
views), *Betimes-PPE release 1.0* and *Betimes-PPE release 1.1* (the release notes). The runs that decided something are recorded in
`runs/`.
