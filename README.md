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
figure (timing through the macros, their area and power) is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, `clk` and `axi_clk`, ss_100C_1v60 | >= 0 ns | PENDING | PENDING |
| Hold slack, ff_n40C_1v95 | >= 0 ns | PENDING | PENDING |
| Hold buffers, share of cell area | < 2% | PENDING | PENDING |
| Cells off the approved list, routed netlist | 0 | PENDING | PENDING |
| Static IR drop per rail | <= 3% | PENDING | PENDING |
| Highway latency, port to port | <= 4 cycles | 4 | testbench run `workload`, commit `5e18a13` |
| Interval between block completions | <= 2,400 cycles | 834 | testbench run `workload`, commit `5e18a13` |

## Size

`N_STATES` is 12. The first synthesis gave 97,504 cells at 16 states and 79,960 at 12, so 12 is the
value nearest 86,000 cells as placed (see *Betimes-PPE specification*, section Size and the number
of states). PENDING: cells by unit at the final layout.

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
| `signoff run signoff/ppe.toml --only lock,design,bench` | the test command: the RTL testbench's ten runs under the sign-off command |
| `make synth` | synthesis at full size, with cell counts by unit |
| `make final` | floorplan, placement, clock tree, routing, ECO and GDS in `build/layout/` |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `.ci/run` | what continuous integration runs |

`build/` is scratch; a stage runs again only when its inputs' content changes.

## Documents

The documents are in `doc/`, in reStructuredText: *Betimes-PPE specification* (the plan, with
formats, algorithm, memories, clocking, sizes and floorplan), *Betimes-PPE interface* (ports,
registers and ordering rules), *Betimes-PPE design review* (findings and the tests that cover
them) and *Betimes-PPE integration notes*. The runs that decided something are recorded in
`runs/`.
