# Anguilla-DAS

Anguilla-DAS is a distributed acoustic sensing event processor for perimeter
fences, built as one flat IHP SG13G2 chip (level `anguilla`, top module
`anguilla_chip`). It takes one 16-bit phase sample per cycle of its 87.5 MHz
core clock from an optical demodulator, forms 2,048 channels of 4.7 m, splits
each channel's strain into four bands, tests band energies against a learned
background, groups flagged channels into tracks, and sends the high-passed
strain of every channel and the track events on a 16-bit port at half the
core clock. It has eight SRAMs and 68 pads.

<img src="doc/figures/placed.png" width="320" alt="Placed layout of anguilla_chip">

The picture shows the placed chip: the pad ring, the four 2048x64 SRAMs in the
north and middle rows, and the run lists, track table and event queue in the
south strip.

## Status

The chip is **not signed off**. The RTL, testbench, constraints and the flow
through global placement run in CI. Clock tree, routing, GDS and the full
sign-off run are in progress, and every open item stands in
`signoff/pending`. The figures below come from commit 441f4d4 (run R5 in
`runs/`, the CI run of that commit).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Tap words per 1,000 cycles of `din_valid` | at least 250 | 250 | bench, workload run |
| Tap latency | 8 cycles, at most 9 | 8 on every channel | bench, workload run |
| Tap latency pad to pad | at most 102.85 ns | not yet measured | needs the routed netlist |
| Cells | about 31,000, ceiling 62,000 | 24,036 after synthesis | R5, `make counts` |
| Placed worst slack, slow corner | at least -0.57 ns | func -0.081 ns, shift +7.249 ns | R5 |
| Utilization | 52% | 52.6% | R5, floorplan check |
| Core and die | square core | 2253.1 x 2256.7 um core, 2937.1 um die | R5 |
| Line and branch coverage | 90% | 99.8% and 99.3% | `make function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `make function` |
| Clock insertion and skew | 3.5 ns and 0.6 ns | not yet measured | needs the clock tree |
| Static IR drop | 3% per rail | not yet measured | needs the routed chip |

## Documents

- `doc/specification.rst`: the design specification, with clocks, pads,
  units, memories, floorplan, bus plan and budgets.
- `doc/interface.rst`: pins, registers and the bit-true processing.
- `doc/integration.rst`: notes for the board and the host firmware.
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
| `make eqcheck` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off of the placed DEF |
| `make function` | sign-off checks of RTL and testbench |
| `make picture` | the placed layout picture |
| `make model-test` | reference model tests and the format study |
