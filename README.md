# Betimes-PPE

Betimes-PPE is the upstream transmit path of a 64-line V.92 modem, hardened as one flat block on
sky130 (`sky130_fd_sc_hd`, restricted to a yield-approved subset) at 108 MHz. For each line and
12-symbol block it maps data bits to four candidate levels per symbol, runs a 12-state Viterbi
search for the candidate sequence of least transmit power through the line's precoder and
48-tap prefilter, filters the committed symbols into 16-bit linear samples, and answers the codec
highway's sample requests. The host configures each call over AXI4-Lite. The block holds about
80,000 synthesized cells and 13 SRAM macros.

![Routed layout](doc/layout.png)

The design is **not signed off**. Only a `SIGNOFF PASS` from the sign-off command at every level
counts as signed off; the open items stand in `signoff/pending`.

## Targets

Figures from the layout rest on SRAM macros that have typical-only models, so every SRAM-based
figure (timing through the macros, their area and power) is an estimate. Layout figures come from
the whole sign-off run on the layout built at commit `ae4f98d` (`make final`, 8 threads; record
`runs/r05_signoff.rst`), or from the flow's own extraction and the project's measurements on that
layout where the row says flow; the testbench figures come from the RTL runs under the sign-off
command in the same run.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup slack, ss_100C_1v60, functional mode | >= 0 ns | -1.516 ns, 53 endpoints (flow: -1.630 ns) | open |
| Setup slack, ss_100C_1v60, shift mode | >= 0 ns | met (flow: +14.706 ns) | met |
| Hold slack, every corner, both modes | >= 0 ns | met (flow: +0.121 ns at ff) | met |
| Hold buffers, share of cell area | < 2% | 0.70%, 2,206 cells (project's measurement) | met |
| Cells off the approved list, routed netlist | 0 | 0 (project's check) | met |
| Slew and capacitance | Liberty and SDC limits | 684 slew pins and 1 capacitance pin over at ss | open |
| Static IR drop per rail | <= 3% | 0.66% on VPWR, 0.65% on VGND at 346 mW (estimate) | met |
| Highway latency, port to port | <= 4 cycles | 4 | met |
| Interval between block completions | <= 2,400 cycles | 834 | met |

The setup miss and the slew misses share one cause: the router detours nets between the west and
east edges through the middle rows of the survivor array, where both openings between the macros
lie, and the ECO's reroutes go the same way (record `runs/r04_closure.rst`).

## Size

`N_STATES` is 12. The first synthesis gave 97,504 cells at 16 states and 79,960 at 12, so 12 is the
value nearest 86,000 cells as placed (see *Betimes-PPE specification*, section Size and the number
of states). At commit `ae4f98d` synthesis gives 81,065 cells (23,301 flops); the routed layout
holds 132,348 cells (1.441 mm²), of which 51,238 are buffers and inverters that placement, the
clock tree and repair added.

| Unit | Cells, routed | Added repeaters |
|---|---|---|
| Search array (`u_search`, 12 survivor units of 4,909 to 5,127 cells) | 69,688 | 14,465 |
| Scheduler (`u_sched`) | 5,832 | 1,652 |
| Host port, core side (`u_host`) | 6,073 | 1,954 |
| Prefilter engine (`u_pfe`) | 5,567 | 943 |
| Mapper (`u_map`) | 5,472 | 1,059 |
| Input (`u_din`) | 3,702 | 812 |
| Highway (`u_hwy`) | 2,981 | 468 |
| AXI slave (`u_axi`), resets | 420 | 117 |
| Memory wrappers (13) | 4,749 | 3,301 |
| Top level (port and tree buffers) | 27,751 | 26,467 |

Placement at ss_100C_1v60 with ideal clocks and parasitics from placement (same build):

| Path class | Slack |
|---|---|
| Whole design | -2.600 ns |
| Survivor array, register to register | -0.449 ns |
| SRAM read | +0.403 ns |
| Highway request to output-buffer address | -2.600 ns |
| Highway in, out | +1.754 ns, +1.607 ns |
| AXI | +3.271 ns |
| Input, output ports | +0.834 ns, +0.972 ns |

The die is 3,466.56 × 2,488.80 µm (8,627,575 µm²) with a core of 3,442.64 × 2,458.88 µm
(1.400 : 1), which the floorplan derives from 53.5% starting utilisation of macros and synthesized
cells; utilisation with taps and the routed cells is 60.5%.

## State

The whole sign-off run ended in `SIGNOFF FAIL` (27 checks passed): slack is open (listed), electrical fails on the
listed slew and capacitance misses, and structure failed on the AXI byte-offset address bits,
which the configuration now allows with its reason. Every other check passed, among them
equivalence, the RTL match, gate-level runs from random and all-ones starts, coverage, mutants,
crossings, clocks, antenna, routing, IR drop, DRC and LVS (the record gives each line). The
project's own checks pass: the scan flush through all eight chains, the four-state check after
reset, the hold-buffer share and the cell-list check of the routed netlist.

The RTL is frozen at commit `5e18a13`; a later RTL change needs a reason from a report, a review or
a failing test. The outline of the frozen synthesis is a die of 3,466.56 × 2,488.80 µm
(8,627,575 µm²) with a core of 3,442.64 × 2,458.88 µm.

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

`build/` is scratch; a stage runs again only when its inputs' content changes. Here `make final`
took about 25 minutes from the RTL and the whole sign-off run 61 minutes at 6 cores; those are the
two main steps of `make signoff`, which was not itself run end to end. `.ci/run` took 36 to 38
minutes in a clean clone.

## Documents

The documents are in `doc/`, in reStructuredText: *Betimes-PPE specification* (the plan, with
formats, algorithm, memories, clocking, sizes and floorplan), *Betimes-PPE interface* (ports,
registers and ordering rules), *Betimes-PPE design review* (findings and the tests that cover
them), *Betimes-PPE integration notes* (placement, supplies, clocks, port budgets and the hand-off
views) and *Betimes-PPE release 1.0* (the release note). The runs that decided something are recorded in
`runs/`.
