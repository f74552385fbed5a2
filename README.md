# Betimes-PPE

Betimes-PPE is the upstream transmit path of a 64-line V.92 modem, hardened as one flat block on
sky130 (`sky130_fd_sc_hd`, restricted to a yield-approved subset) at 108 MHz. For each line and
12-symbol block it maps data bits to four candidate levels per symbol, runs a 12-state Viterbi
search for the candidate sequence of least transmit power through the line's precoder and
48-tap prefilter, filters the committed symbols into 16-bit linear samples, and answers the codec
highway's sample requests. The host configures each call over AXI4-Lite. The block holds about
80,000 synthesized cells and 13 SRAM macros.

![Routed layout](doc/layout.png)

The block passes the sign-off command at commit `f02aa1b`: `make signoff` from a clean checkout, at
8 layout threads and 10 sign-off cores, rebuilt every stage to GDS and ended in `SIGNOFF PASS`, and
the project's own checks passed. The run took 87 minutes. Release 1.0 is that commit (see *Betimes-PPE
release 1.0* in `doc/`). Every figure that rests on the SRAM macros (timing through them, their
area, the block's power and IR drop) is an estimate, because the macros have typical-only models.

## Targets

Figures from the release run, the whole sign-off of the layout that `make signoff` built at
commit `f02aa1b` (record `runs/r07_release.rst`). The flow's own figures on the same layout are in
parentheses.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup slack, ss_100C_1v60, functional mode | >= 0 ns | +0.161 ns (flow: +0.077 ns), estimate | met |
| Setup slack, ss_100C_1v60, shift mode | >= 0 ns | +16.704 ns | met |
| Hold slack, every corner, both modes | >= 0 ns | +0.115 ns at ff_n40C_1v95 (flow: +0.095 ns) | met |
| Hold buffers, share of cell area | < 2% | 0.81%, 2,666 cells (project's measurement) | met |
| Cells off the approved list, routed netlist | 0 | 0 (project's check) | met |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over, every corner and mode | met |
| Static IR drop per rail | <= 3% | 0.68% (12.2 mV) at 348.9 mW, estimate | met |
| Highway latency, port to port | <= 4 cycles | 4 | met |
| Interval between block completions | <= 2,400 cycles | 834 | met |
| Die area (outline at RTL freeze) | <= 8,400,000 µm² | 8,380,580 µm², 55.0% starting utilisation | met |

## Size

`N_STATES` is 12. The first synthesis gave 97,504 cells at 16 states and 79,960 at 12, so 12 is the
value nearest 86,000 cells as placed (see *Betimes-PPE specification*, section Size and the number
of states). At the release commit synthesis gives 80,011 cells (23,377 flops, 0.918 mm²). The
routed layout holds 136,607 cells (1.466 mm², without taps and fill), of which 54,396 are
buffers and inverters that placement, the clock tree, hold repair and the ECO added
(`make repeater-report`). The design is therefore about 80,000 cells as synthesized and about
137,000 as routed at 12 states, and it is neither padded nor cut.

| Repeaters by the net they drive (release run) | Cells |
|---|---|
| Inside the survivor units | 13,442 |
| Survivor unit outputs to other units | 5,962 |
| Memory wrappers: coefficient broadcast and read data | 5,230 |
| Search control | 4,394 |
| Scan enable tree | 3,354 |
| Mapper, scheduler, highway, prefilter engine, host, input unit, AXI unit | 13,606 |
| Top-level registers (resets and memory controls) | 3,130 |
| Hold buffers | 2,666 |
| Clock trees | 2,217 |
| Ports, resets and test mode | 395 |
| All | 54,396 of 136,373 cells (39.9%) |

## Floorplan and clock

The die is 3,419.64 × 2,450.72 µm with a core of 7,380 sites by 891 rows (3,394.80 × 2,423.52 µm,
1.40 : 1), fixed once from the frozen synthesis at 55% starting utilisation. The input unit, the
mapper, the scheduler and the host share a guide beside the west opening, the AXI unit stands in
the north notch, the prefilter engine and the highway in the east opening, and the twelve survivor
units in an array of four columns and three rows between them. Each clock gate is moved to the
middle of its registers before legalisation. `doc/placement.png` shows the release run's placement
by unit beside its global-route congestion (`scripts/placement_map.py`).

| Clock, release run | Levels | Insertion delay, ss_100C_1v60 | Insertion delay, ff_n40C_1v95 | Skew (sign-off) |
|---|---|---|---|---|
| `clk`, 23,302 sinks | 9 to 13 | 3.955 to 4.323 ns, mean 4.133 ns | 0.670 to 0.992 ns | 0.342 ns between registers |
| `axi_clk`, 101 sinks, delayed to `clk` | 2 | 3.947 to 3.960 ns | 1.120 to 1.125 ns | |

The levels are the tree builder's report; the delays come from the project's clock report
(`make clock-report`) on extracted wires, and the skew from the sign-off command's clock figures.
The specification expects about 4.0 ns in 10 to 14 levels at ss.

## State

Every check of the sign-off command passed in the release run (the record gives each line), among
them slack and electrical in both modes at every corner, equivalence, the RTL match, gate-level
runs, coverage, mutants, crossings, clocks, antenna, routing, power, IR drop, DRC and LVS. The
project's own checks passed: the scan flush through all eight chains, the four-state check after
reset, the hold-buffer share, the cell-list check of the routed netlist and the layout netlist's
equivalence. `signoff/pending` is empty.

Open points that no check fails on are listed in `runs/r07_release.rst`: the ECO's intermediate
rounds swing setup down to -1.6 ns before their last round closes it, the clock tree's deepest
path moved by up to two levels between small netlist changes where one was the aim, two equivalent
mutants are answered by reasoning only, and the layout's 54,396 repeaters are 40% of its cells.

The RTL was frozen at commit `5e18a13`. Three changes followed, each with its reason: the host read
return (the setup report of the earlier whole sign-off run), underrun arming (a finding of the
closure review) and the AXI handshake at a host reset (the host_grant run).

## What you need

- The sign-off command `signoff` (1.6d or later), which judges every check; the project writes
  none of its checks.
- The synthesis, layout, simulation and equivalence tools, and how each step uses them: see
  [tools/README.rst](tools/README.rst).
- OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with docutils, and the
  sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `signoff run signoff/ppe.toml --only lock,design,bench,mutants,coverage` | the test command: the RTL testbench's eleven runs, mutants and coverage under the sign-off command |
| `make synth` | synthesis at full size, with cell counts by unit |
| `make final` | floorplan, placement, clock tree, routing, ECO and GDS in `build/layout/` |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, cell list) in `build/handoff/`, each read back, with a manifest |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `.ci/run` | what continuous integration runs |

`build/` is scratch; a stage runs again only when its inputs' content changes. In the release run
`make signoff` took 87 minutes (5,201 s) from a clean checkout, about 10 of them for synthesis and
layout; `make handoff` then built and read back the 29 views in 232 s. `.ci/run` took about 21 minutes in a clean clone.

## Documents

The documents are in `doc/`, in reStructuredText: *Betimes-PPE specification* (the plan, with
formats, algorithm, memories, clocking, sizes and floorplan), *Betimes-PPE interface* (ports,
registers and ordering rules), *Betimes-PPE design review* (findings and the tests that cover
them), *Betimes-PPE integration notes* (placement, supplies, clocks, port budgets and the hand-off
views) and *Betimes-PPE release 1.0* (the release note). The runs that decided something are recorded in
`runs/`.
