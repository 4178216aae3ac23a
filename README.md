# Anguilla-DAS

Anguilla-DAS is a distributed acoustic sensing event processor for perimeter
fences, built as one flat IHP SG13G2 chip (level `anguilla`, top module
`anguilla_chip`). It takes one 16-bit phase sample per cycle of its 87.5 MHz
core clock from an optical demodulator, forms 2,048 channels of 4.7 m, splits
each channel's strain into four bands, tests band energies against a learned
background, groups flagged channels into tracks, and sends the high-passed
strain of every channel and the track events on a 16-bit port at half the
core clock. It has eight SRAMs and 68 pads.

<img src="doc/figures/routed.png" width="320" alt="Routed layout of anguilla_chip">

The picture shows the routed chip of run R8 before metal fill: the pad
ring, the four 2048x64 SRAMs in the north and middle rows, and the run
lists, track table and event queue in the south strip.
`doc/figures/placed.png` shows R8's placed cells coloured by unit, with
the SPI slave and registers at the north end of the east column.

## Status

The chip is **signed off** at its targets, with the layout of run R8.
`make signoff` built it from a clean checkout of commit ee4387c (RTL of
441f4d4; synthesis, placement with the floorplan's regions, scan, clock
tree, routing, fill, seal ring and GDS in about ten minutes, then the full
sign-off run and the own checks, 82 minutes in all), and every check
passed. The release run (`signoff run signoff/anguilla.toml --release`)
on that layout, with the figures recorded in `runs/signoff.csv` (commit
bde3421), ended **SIGNOFF PASS**: 30 checks passed, none open, and
there is no `signoff/pending`. The figures below come from R8; the record
of each run is in `runs/`. R7, the same flow without the placement
regions, was signed off the same way. CI runs the RTL checks and the flow
through global placement on every landing.

Still open, outside the sign-off command's checks:

- The pad-to-pad tap latency is measured by timing analysis on the routed
  database with extracted parasitics, not by a gate-level simulation with
  back-annotated delays.
- The flow's own stage timing cuts the scan-data pins in func
  (`flow/scan_timing.tcl`), while sign-off times them under the bounds in
  `constraints/func.sdc`.
- The hand-off Liberty models leave out exceptions with `-through` or
  `-to`, which makes them conservative, and the SPEF comes from the kit's
  nominal extraction rules.
- The outline is held by goals in `signoff/anguilla.toml`, not yet by the
  locked limits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Tap words per 1,000 cycles of `din_valid` | at least 250 | 250 | bench, workload run |
| Tap latency | 8 cycles, at most 9 | 8 on every channel | bench, workload run |
| Tap latency pad to pad | at most 102.85 ns | 101.33 ns slow, 95.04 ns fast | R8, `make tap-latency` (timing, not simulation) |
| Setup slack, slow corner | at least 0 | func +1.177 ns, shift +5.481 ns | R8, sign-off |
| Hold slack, slow and fast | at least 0 | +0.200 ns, +0.042 ns (both into SRAM inputs) | R8, sign-off |
| Bus stage slack | at least 1.143 ns | 2.126 ns sample input, 3.595 ns configuration (worst) | R8, `make bus-slack` |
| Clock insertion and skew | 3.5 ns and 0.6 ns | 2.589 ns and 0.359 ns (slow) | R8, `make clock-tree-check` |
| Static IR drop | 3% per rail | 0.45% | R8, sign-off |
| DRC and LVS | clean | 0 markers, LVS clean | R8, sign-off |
| Cells | about 31,000, ceiling 62,000 | 24,036 after synthesis | R5 to R8, `make counts` |
| Placed worst slack, slow corner | at least -0.57 ns | func +0.035 ns, shift +7.084 ns | R8 |
| Utilization | 52% | 52.9% routed | R8 |
| Core and die | square core | 2253.1 x 2256.7 um core, 2937.1 um die | R8 |
| Line and branch coverage | 90% | 99.8% and 99.3% | `make function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `make function` |
| Power, workload run | none given | 55.2 mW at the typical corner (23.9 mW in pads) | R8, sign-off |

## RTL freeze

The RTL is frozen at commit 441f4d4. Synthesis gives 24,036 cells with
404,932 um2 of standard cells (about 473,000 um2 once every flop has its
scan size), and the macros take 2,166,490 um2. At 52% utilization this
fixes a square core of 2253 um a side (2253.12 x 2256.66 um on the site and
row grid) and a die of 2937.06 um, with the core ring, I/O cells, bond pads
and seal ring offset outside the core. The outline is set in
`flow/config.mk` and held by goals in `signoff/anguilla.toml`. Every later
RTL change needs a reason from a report, a review or a failing test.

## Documents

- `doc/specification.rst`: the design specification, with clocks, pads,
  units, memories, floorplan, bus plan and budgets.
- `doc/interface.rst`: pins, registers and the bit-true processing.
- `doc/integration.rst`: notes for the board and the host firmware.
- `doc/bus_plan.rst`: the long buses, their stations and routed slack.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the test plan, coverage, surviving mutants and
  known gaps.
- `doc/model.rst`: the reference model and the study of its number formats.
- `runs/`: the table of implementation runs and a record of each.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence
  tools, their versions and the step each one runs.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the model
tests, the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state reset simulation, synthesis, the flow through global
placement, equivalence of the placed netlist with the RTL, the early
sign-off run on the placed DEF, the floorplan and scan check and the scan
shift simulation. It took 8 minutes from a clean checkout on a shared machine.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator and the
tools listed in `tools/README.rst`. Build results go to `build/`, which is
never committed.

| Target | What it does |
|---|---|
| `make synth`, `make counts` | synthesis and the cell count by unit |
| `make place` | floorplan, pad ring, grid, scan and placement |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off of the placed DEF |
| `make function` | sign-off checks of RTL and testbench |
| `make picture`, `make routed-picture` | the layout pictures |
| `make route` | clock tree, routing, fill, seal ring and GDS |
| `make signoff` | the chip from a clean checkout to GDS, the full sign-off run and the own checks (about 80 minutes); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make bus-slack`, `make tap-latency`, `make clock-tree-check` | own checks on the routed chip |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF abstract, netlists with and without supplies, SPEF, SDC of both modes, a Liberty model at each corner and the pad list |
| `make model-test` | reference model tests and the format study |
