# Betimes-PPE

Betimes-PPE is the upstream transmit path of a 64-line V.92 modem, hardened as one flat block on
sky130 (`sky130_fd_sc_hd`, restricted to a yield-approved subset). For each line and 12-symbol
block it maps data bits to four candidate levels per symbol, runs a 12-state Viterbi search for the
candidate sequence of least transmit power through the line's precoder and 48-tap prefilter,
filters the committed symbols into 16-bit linear samples, and answers the codec highway's sample
requests. The host configures each call over AXI4-Lite. The block holds about 83,000 synthesized
cells and 13 SRAM macros.

The block comes in two grades of the core clock with the same function and ports: 120 MHz (`clk`
at 8.333 ns, `axi_clk` at 16.666 ns) and the requirements' 108 MHz (9.259 and 18.518 ns). One
layout, built with the 120 MHz constraints, serves both. One functional SDC,
`constraints/ppe_func.sdc`, holds both grades' periods and port budgets, and `PPE_GRADE` (120 by
default, or 108) selects them. Sign-off times the layout in three modes: `func120`, `func` and
`shift` (scan shift at 25 MHz).

![Routed layout](doc/layout.png)

The picture is release 1.3.2's routed layout (`make layout-picture LAYOUT_PICTURE_DEF=build/layout/final.def
LAYOUT_ROUTED=1`); `doc/placement.png` shows its placement by unit beside its global-route
congestion (`make placement-picture`), `doc/layout_spares.png` marks release 1.2's 114 spare
clusters, which later releases keep, and `doc/eco_zoom.png` shows the wires that release 1.2.1 adds.

Release 1.3.2 is the current release, commit `496594f`. It is release 1.3.1's RTL, placement
and clock tree with two changes to the routing stages: the global-route stage sizes up the drivers
of the nets that its new routes leave over the slew limit, and the ECO keeps 5% of the slew limit
in hand when it buffers (runs 103 to 115). The pins over the slew limit after detailed routing fall
from 293 to 90, which meets their target. The whole sign-off run with `--record`, run 116, in a
clean clone of `0beb9af`, ended in `SIGNOFF PASS` (30 checks) in 57 minutes, and every project
check passed on the same layout but `make check-targets` on the repeaters. `make signoff` from a
clean checkout of the commit (run 117, 68 minutes) rebuilt the same layout byte for byte, ended in
`SIGNOFF PASS` (31 checks, the record compared and equal, the lock passed) and passed every
project check but `make check-targets`, which fails on the pending repeaters alone.
`make handoff` wrote 31 views with a clean manifest in 294 s, and `.ci/run` passed in a clean clone
of `987d6ad`, the release's flow, in 1,395 s. Two targets are missed and stay pending: the clock
tree's depth and insertion delay, and the repeaters. Release 1.3.2 is therefore not signed off on those
two (see *Betimes-PPE release 1.3.2*).

Release 1.3.1 (`f74a660`) mends two faults of release 1.3's reset
logic: an AXI access offered in the first `axi_clk` cycle after a one-edge `rst_n` pulse now waits
for the core reset to end instead of answering SLVERR, and a core reset that ends as a host reset
begins now sets CORE_RESET. Its shift constraints time `scan_in[0]` and `axi_rst_n` against
`axi_clk`. The function is otherwise release 1.3's, on the same die, macros, pin sides, power grid,
8 scan chains and 114 spare clusters, laid out anew with the 120 MHz constraints. The ECO now
routes again, with their neighbours, the nets that the router leads far round (runs 95 to 100).
The whole sign-off run with `--record`, run 101, ended in `SIGNOFF PASS` (30 checks), and every
project check passed on its layout but `make check-targets` on the pending rows. `make signoff`
from a clean checkout of the commit (run 102, 98 minutes) rebuilt the same layout byte for byte,
ended in `SIGNOFF PASS` with the same figures and passed every project check but `make
check-targets`, and `make handoff` on the recorded layout wrote 31 views with a clean manifest in
382 s. `.ci/run` passed
in a clean clone of `a3424b8`, whose later commits change documents and records only.
Release 1.3.1 was not signed off on three targets: the clock tree, the repeaters and the slew pins
after detailed routing (see *Betimes-PPE release 1.3.1*).

Release 1.3 (`dfcdd1f`) is the first 120 MHz layout, with the RTL retimed for 8.333 ns, an ECO that
skews two clocks and the same function but the two reset faults (run 93, `SIGNOFF PASS`; run 94
rebuilt it from a clean checkout). It is rebuilt at its own commit, which names the two registers
whose clocks its ECO skews; the ECO's clock step stays in the flow with none named.

Release 1.2.1 (`18d43cf`) is a metal-only change on release 1.2's routed database that makes
index 3 the end-of-call marker and the ID 0x5050_4502, made by connecting 11 spare cells and
routing 28 nets. It was signed off under its own configuration (run 71, `SIGNOFF PASS`), and
`make signoff` in a clean checkout of its commit rebuilds release 1.2 and then the change (run 72,
194 minutes). Its edit list and its RTL and testbench patches are kept in `eco/release_1_2_1/`,
and run at that commit alone. Release 1.2 (`c4222ef`) is release 1.1's RTL laid out with 114 clusters of spare
cells (runs 57 and 58, `SIGNOFF PASS`). Releases 1.1 (`831921c`) and 1.0 (`f02aa1b`) stay
buildable as well: run `make signoff` in a clean checkout of the commit. Release 1.0 was signed off.
Releases 1.1, 1.2 and 1.2.1 were not signed off on two targets, the repeaters and the slew pins
after detailed routing.

Every figure that rests on the SRAM macros (timing through them, their power, the IR drop) is an
estimate, because the macros have typical-only models.

## Targets

Release 1.0 figures come from its release run, run 17 at commit `f02aa1b`, release 1.1 figures
from its release run, run 50 at commit `831921c`, release 1.2 figures from the recorded run 57 at
commit `d199035`, whose layout the release run 58 of `c4222ef` rebuilt, release 1.2.1 figures from
its recorded run 71 at the layout of commit `d365d0f`, recorded as `18d43cf`, release 1.3
figures from its recorded run 93, release 1.3.1 figures from its recorded run 101 at commit
`cfd6069`, recorded as `f74a660`, and release 1.3.2 figures from its recorded run 116 in a clean
clone of `0beb9af`, recorded as `496594f`. Slack, power,
IR drop, area and the bench figures are the sign-off command's; repeaters, hold buffers, slew pins
after routing, the ECO's rounds and the clock tree are the flow's own measurement
(`make stage-report`, `make power-report`, `make clock-report`), and `make check-targets` holds the
repeaters, the slew pins and the ECO's rounds to their limits. Releases 1.0 to 1.2.1 were built for
108 MHz and timed in `func` and `shift` alone. The records of these runs are in `runs/`.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.2.1 | Release 1.3 | Release 1.3.1 | Release 1.3.2 | State of release 1.3.2 |
|---|---|---|---|---|---|---|---|---|---|
| Setup slack, ss_100C_1v60, 120 MHz functional mode (`func120`) | >= 0 ns | | | | | +0.012 ns | +0.260 ns | +0.247 ns | met |
| Setup slack, ss_100C_1v60, 108 MHz functional mode (`func`) | >= 0 ns | +0.161 ns | +0.102 ns | +0.048 ns | +0.047 ns | +0.416 ns | +0.913 ns | +0.912 ns | met |
| Setup slack, ss_100C_1v60, shift mode | >= 0 ns | +16.704 ns | +16.638 ns | +16.717 ns | +16.720 ns | +16.442 ns | +16.531 ns | +16.457 ns | met |
| Hold slack, every corner, every mode | >= 0 ns | +0.115 ns at ff_n40C_1v95 | +0.136 ns at ff_n40C_1v95 | +0.136 ns at ff_n40C_1v95 | +0.136 ns at ff_n40C_1v95 | +0.112 ns at ff_n40C_1v95 | +0.127 ns at ff_n40C_1v95 | +0.126 ns at ff_n40C_1v95 | met |
| Hold buffers, share of cell area | < 2% | 0.81%, 2,666 cells | 0.22%, 629 cells | 0.17%, 534 cells | as 1.2 | 0.577%, 1,705 cells (run 94) | 0.302%, 937 cells | 0.302%, 937 cells | met |
| Cells off the approved list, routed netlist | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | met |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over | no pin over | no pin over | no pin over | no pin over | no pin over | no pin over | met |
| Static IR drop per rail | <= 3% | 0.68% at 348.9 mW | 0.48% (8.7 mV) at 213.8 mW | 0.48% (8.7 mV) at 215.2 mW | passed (`ir`) | 0.53% (9.46 mV) at 228.0 mW | 0.55% (9.9 mV) at 235.4 mW | 0.55% (9.92 mV) at 235.7 mW | met |
| Highway latency, port to port | <= 4 cycles | 4 | 4 | 4 | 4 | 4 | 4 | 4 | met |
| Interval between block completions | <= 2,400 cycles; 834 from release 1.1, 926 from release 1.3 | 834 | 834 | 834 | 834 | 834 | 834 | 834 | met |
| Die area (outline at RTL freeze) | <= 8,400,000 µm² | 8,380,580 µm² | 8,380,580 µm² | 8,380,580 µm² | same outline | same outline | same outline | same outline | met |
| Power of everything but the SRAMs, at the workload | <= 160 mW, or 534,874 nJ over the workload; from release 1.3 analysed at 120 MHz | 194.9 mW, 651,700 nJ | 135.8 mW, 453,949 nJ | 137.2 mW, 458,493 nJ | 137.2 mW, 458,502 nJ | 150.0 mW, 451,370 nJ | 157.4 mW, 473,447 nJ | 157.7 mW, 474,418 nJ | met |
| Routed cell area, without taps, fill and spares | <= 1.35 mm²; 1.407 mm² from release 1.3 | 1.466 mm² | 1.3375 mm² | 1.3402 mm² (+0.0147 spares) | as 1.2 | 1.3668 mm² (+0.0147 spares) | 1.4036 mm² (+0.0147 spares) | 1.4054 mm² (+0.0147 spares) | met |
| ECO rounds; setup in any round against the routed figure | <= 2; >= routed - 0.1 ns | 5; -1.639 against +0.228 ns | 2; -0.022, +0.059, +0.060 ns | 2; -0.185, +0.047, +0.045 ns | as 1.2 | 2; -0.124, +0.021, +0.045 ns | 2; +0.086, +0.015, +0.108 ns | 1; +0.148, +0.142 ns | met |
| `clk` tree, from release 1.3 | <= 14 levels, mean insertion delay at ss <= 4.3 ns | | | | | 14 to 18 levels, mean 6.256 ns | 11 to 15 levels, mean 5.080 ns | 11 to 15 levels, mean 5.086 ns | missed, pending |
| Repeaters besides clock trees, hold buffers and spares | <= 35,000; from 1.2 at most 2% over 1.1 | 49,553 | 39,371 | 38,449 | as 1.2 | 41,236 | 40,046 | 40,083 | 35,000 missed, pending |
| Slew pins over the limit after detailed routing | <= 100; from 1.2 at most 10% over 1.1 | 847 | 197 | 160 | as 1.2 | 212 | 293 | 90 | met |
| Metal-only change: cells added, removed, moved or resized; nets routed again | 0; <= 100 | | | | 0; 28 | |  |  |  |
| Metal-only change: setup and hold against release 1.2 | >= 0 and no more than 0.05 ns below | | | | -0.0006 and -0.0003 ns | |  |  |  |
| Masks that change in the metal-only change | routing layers and their vias | | | | met1 to met4, via to via3, and mcon | |  |  |  |

Release 1.0's power is restated here as its own run measured it (sign-off's figure of 348.9 mW
less its 153.9 mW of SRAMs). That run counted each SRAM twice, at its view's own clock-pin power
and at the 6 mW that the configuration adds; release 1.1 counts the 6 mW alone, 78.0 mW for the
13 macros (see *Betimes-PPE specification*, section Sizes and margins). The energy bound and the
block interval are goals of the sign-off configuration, so that a slower engine cannot pass as a
saving. Release 1.3 sets three goals again for the faster grade: a block may take 926 cycles,
which is release 1.2's 7.72 µs per block at 120 MHz, the routed cell area may grow by 5% to
1.407 mm² (1,421,692 µm² with the spares), and the energy stays within 534,874 nJ, analysed at
120 MHz.

Release 1.2 lowered both open figures of release 1.1, to 38,449 repeaters and 160 slew pins, with
one round of repair on the global routes where release 1.1 had two (runs 51 to 58). Both stand in
`signoff/pending` with their best figures and causes; runs 18 to 50 in the run records hold the
attempts. Timing-driven placement adds some 43,500 repeaters, and the clock tree's first setup
repair, which sizes and buffers the whole design for slack and area, comes back to about 42,000
whatever placement left. Taking out, after that repair, the buffers and inverter pairs that stand
alone between one driver and one load on paths with 0.3 ns of slack, with the scan enable's planned
tree held out of timing repair, took the repeaters from 42,518 to 39,371; the repair of limits puts
back about 4,900 of those taken out on long nets. Routing again only the nets that a global-route
repair changed, in two rounds, took the slew pins after detailed routing from 621 to 197; most of
the rest are nets of 0.6 to 1.9 mm into the survivor units that the router leads round congestion
after each repair. At 120 MHz the repair buffers more long nets, and both targets stayed pending in
release 1.3.1. From release 1.3.2 the global-route stage gives the drivers of the nets that its new
routes leave over the slew limit a larger drive, which took the slew pins to 90 and meets their
target; the repeaters stay pending (see *Betimes-PPE release 1.3.2*, section What is open).

## Size

`N_STATES` is 12. The first synthesis gave 97,504 cells at 16 states and 79,960 at 12, so 12 is the
value nearest 86,000 cells as placed (see *Betimes-PPE specification*, section Size and the number
of states). At the release 1.1 commit synthesis gives 79,701 cells (23,379 flops, 257 clock gates,
0.858 mm²). Release 1.3's RTL, retimed for 120 MHz, gives 82,751 cells (23,669 flops, 255 clock
gates, 874,640 µm²; run 77), and release 1.3.1's, with the mended reset logic, 82,921 cells with the
same flops and clock gates (run 96). Release 1.1's routed layout holds 122,906 cells (1.3375 mm², without
taps and fill). The design is therefore about 80,000 to 83,000 cells as synthesized and about
123,000 as routed at 12 states, and it is neither padded nor cut.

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
repeaters 16.7 mW. In release 1.3.1 at 120 MHz they take 47.4 mW of 157.4 mW, and 937 hold buffers
0.2 mW (run 101, `make power-report`); in release 1.3.2, 47.4 mW of 157.7 mW, with 0.2 mW in its
937 hold buffers and 20.1 mW in its 40,083 repeaters (run 116).

## Floorplan and clock

The die is 3,419.64 × 2,450.72 µm with a core of 7,380 sites by 891 rows (3,394.80 × 2,423.52 µm,
1.40 : 1), fixed once from the frozen synthesis at 55% starting utilisation. The input unit, the
mapper, the scheduler and the host share a guide beside the west opening, the AXI unit stands in
the north notch, the prefilter engine and the highway in the east opening, and the twelve survivor
units in an array of four columns and three rows between them. Each clock gate is moved to the
middle of its registers before legalisation, the scan enable reaches its 23,600 pins through a
planned tree of 1,147 large buffers, held out of timing repair, and the scan chains keep each clock
gate's registers together. `doc/placement.png` shows the placement by unit beside its global-route
congestion (`make placement-picture`).

| Clock and release | Levels | Insertion delay, ss_100C_1v60 | Insertion delay, ff_n40C_1v95 | Skew between registers |
|---|---|---|---|---|
| `clk`, release 1.1, 23,304 sinks | 12 to 17 (release 1.0: 9 to 13) | 4.639 to 5.191 ns, mean 4.966 ns | 1.531 to 1.697 ns | -0.269 to +0.303 ns at ss |
| `axi_clk`, release 1.1, 101 sinks, delayed to `clk` | 26 | 4.985 to 4.996 ns | 1.610 to 1.615 ns | |
| `clk`, release 1.3 | 14 to 18 | mean 6.256 ns | 1.889 to 2.092 ns | -0.478 to +0.512 ns at ss |
| `clk`, release 1.3.1, 23,594 sinks | 11 to 15 | 4.699 to 5.400 ns, mean 5.080 ns | 1.538 to 1.737 ns | -0.514 to +0.407 ns at ss |
| `clk`, release 1.3.2, 23,594 sinks | 11 to 15 | 4.700 to 5.372 ns, mean 5.086 ns | 1.538 to 1.728 ns | -0.492 to +0.393 ns at ss |

Release 1.1's sign-off clock figure is 0.427 ns of skew (run 36: 0.483 ns; release 1.0:
0.342 ns). Release 1.0's README gave its ff insertion delay as 0.670 to 0.992 ns, read with the
shift scenes unextracted; on extracted wires it was 1.297 to 1.398 ns.

The levels count the cells from the clock port, clock gates included, and the delays are
insertion delays at the register clock pins on extracted wires (`make stage-report`,
`make clock-report`). The skew is that of the registers joined by each endpoint's worst path,
capture less launch, apart from the clock gates' own enable checks. The specification expects
about 4.0 ns in 10 to 14 levels at ss, and the target from release 1.3 is at most 14 levels and a
mean of 4.3 ns. Release 1.1's tree was three levels and about 0.4 ns deeper than run 36's on a placement
built the same way. Run 80 found no change of the flow behind it: the depth is a draw of the
placement, because the tree builder pads every branch to the depth behind the gated branches whose
registers are spread wide, such as the search's g link ring gate (768 flops over 0.89 × 1.34 mm).
At 120 MHz release 1.3's tree had 14 to 18 levels and a mean of 6.256 ns at ss (run 92), and
release 1.3.1's, on a new placement of the same floorplan, has 11 to 15 levels and a mean of
5.080 ns (run 101). Release 1.3.2 keeps that placement and tree: 11 to 15 levels and a mean of
5.086 ns on its routed layout (run 115). Five trial placements with taller and sparser survivor
guides gave 4.537 to 4.800 ns after the tree (runs 104 to 108). The target stays pending (see
*Betimes-PPE release 1.3.2*, section What is open).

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
| `signoff run signoff/ppe.toml --only lock,design,bench,mutants,coverage` | the test command: the RTL testbench's twelve runs, mutants and coverage under the sign-off command |
| `make synth` | synthesis at full size, with cell counts by unit |
| `make final` | floorplan, placement, clock tree, routing, ECO and GDS in `build/layout/`, with the 120 MHz constraints |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, the SDC of `func120`, `func` and `shift`, cell list) in `build/handoff/`, each read back at both grades, with a manifest |
| `make test-handoff` | the test of the hand-off clock script, on a small model of its own: insertion delays, minimum periods and each grade's margin |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make stage-report` | slack by class of path, cells by unit, repeaters, hold buffers and the clock tree of each saved layout stage, in `build/layout/stage_report.txt` |
| `make power-report` | after `make signoff`: sign-off's power by group, the enable flops, the cell area by class, the repeaters' causes and the ECO's detours, in `build/measure/power_report/` |
| `make check-targets` | after `make final`, and within `make signoff`: the release targets that the sign-off command does not measure, with their limits in `scripts/check_targets.py`. The repeaters besides clock trees and hold buffers are counted in `final.def` as `make power-report` counts them, and the pins over the slew limit after detailed routing are read from `detail_route_limits.rpt`, which must agree with the stage's log. The ECO's rounds of repair and its setup before and after each come from the `eco_rounds.rpt` that the ECO writes. A missed target fails even when `signoff/pending` lists it, and the message says so; a met target that it still lists fails too |
| `make spare-report` | the spare clusters of `final.def` (or `SPARE_REPORT_DEF`), their cells and area, the farthest logic cell from a cluster (at most 200 µm), and the spares used and left by unit, in `build/measure/spare_report.txt` |
| `make spare-eco SPARE_ECO_EDITS=eco/NAME/edits.tcl` | a metal-only change by the edit list on this release's routed database: the spares connected, the touched nets routed alone, the database, netlist, parasitics and GDS in `build/spare_eco/layout/` |
| `make test-edit-rules` | after `make final`: edit lists that break a rule of the spare-cell ECO are refused on this release's layout; `make test-def-splice` and `make test-gds-layer-diff` test the ECO's wiring splice and the GDS layer comparison |
| `make placement-picture` | redraws `doc/placement.png` from `place.def` and the global-route congestion; `make spares-picture` redraws `doc/layout_spares.png`, and `make eco1-picture PICTURE_BUILD=...` draws `doc/eco_zoom.png` from a build of release 1.2.1 |
| `make repeater-sample` | takes out one repeater at a time from a sample on two-pin nets of a saved stage (`REPEATER_SAMPLE_STAGE=place` or `cts`), times the design without it and restores it, in `build/layout/repeater_sample_STAGE.txt` |
| `tests/mutants/prove.sh` | equivalence proofs of the surviving mutants (one proved, one undecided, so it exits 1) |
| `.ci/run` | what continuous integration runs |

`build/` is scratch; a stage runs again only when its inputs' content changes. The layout repeats
exactly at a given thread count (6 by default). In release 1.2's run `make signoff` took
82 minutes (4,896 s) from a clean checkout, and `make handoff` then built and read back the
hand-off views in 284 s (release 1.1: 65 minutes and 175 s). At release 1.2.1's commit `make signoff`
goes on to release 1.2.1 and took 194 minutes (run 72). `.ci/run` took 27 minutes (1,630 s) for
release 1.1's first tree and 18 minutes (1,089 s) on release 1.1's last records. In a clean clone
with an empty home folder and the system's search path it failed on release 1.2's commit `c4222ef`
at once, where pip refused to install into the distribution's Python (PEP 668), and, with the
pyenv Python on the path, at `make test-floorplan` after 17 minutes: the test's added spare cells
took names that release 1.2's own spares already hold (ODB-0421), which `e58faf1` fixed. Release
1.2.1's commit `18d43cf` failed the same install step; `f5d8e36`, which adds only the fallback to
`--break-system-packages` to it, passed every step in 42 minutes (2,549 s) while a release run
shared the machine. On release 1.3's line, `210bd06` passed every step in the same kind of clean
clone in 34 minutes (2,022 s), and the release commit `dfcdd1f` took 1,621 s. For release 1.3.1
`make signoff` took 98 minutes (5,882 s, run 102), and `.ci/run` passed at `a3424b8` in 2,471 s
while that run shared the machine. For release 1.3.2 `make signoff` took 68 minutes (4,064 s, run
117), and `.ci/run` passed at `987d6ad`, the release's flow, in 1,395 s while the recorded run 116
shared the machine.

## Documents

The documents are in `doc/`, in reStructuredText: *Betimes-PPE specification* (the plan, with
formats, algorithm, memories, clocking, grades, sizes and floorplan), *Betimes-PPE interface*
(ports, registers and ordering rules), *Betimes-PPE design review* (findings and the tests that
cover them), *Betimes-PPE integration notes* (placement, supplies, clocks, port budgets and the
hand-off views), *Betimes-PPE release 1.0*, *1.1*, *1.2*, *1.2.1*, *1.3*, *1.3.1* and *1.3.2* (the
release notes).
The runs that decided something are recorded in `runs/`. `eco/release_1_2_1/` keeps release
1.2.1's edit list and its RTL and testbench patches, which run at commit `18d43cf` alone.
