# Anguilla-DAS

Anguilla-DAS is a distributed acoustic sensing event processor for perimeter
fences, built as one flat IHP SG13G2 chip (level `anguilla`, top module
`anguilla_chip`). It takes one 16-bit phase sample per cycle of its 87.5 MHz
core clock from an optical demodulator, forms 2,048 channels of 4.7 m, splits
each channel's strain into four bands, tests band energies against a learned
background, groups flagged channels into tracks, and sends the high-passed
strain of every channel and the track events on a 16-bit port at half the
core clock. It has eight SRAMs and 68 pads.

<img src="doc/figures/routed.png" width="320" alt="Routed layout of anguilla_chip"> <img src="doc/figures/placed.png" width="320" alt="Placed cells of anguilla_chip by unit">

The left picture shows the routed chip of the release layout before metal
fill: the pad ring, the four 2048x64 SRAMs in the north and middle rows,
and the run lists, track table and event queue in the south strip. The
right picture shows its placed cells coloured by unit (`make picture`):

| Colour | Unit |
|---|---|
| orange | strain |
| yellow | band filter |
| green | detector |
| blue | grouping |
| violet | event queue |
| magenta | output stage |
| red | tap stations A and B |
| cyan | SPI slave and registers |
| white | input capture and clock cells |
| grey | scan, clock tree and repair cells outside the units; SRAMs and pads |

## Release 1.0

Release 1.0 is this commit. `make signoff` on a clean checkout of commit
893ea2a, in a folder where the locked limits are present, built the
chip from synthesis to GDS in about eight minutes and ran the full
sign-off run with `--release` and every own check, 90 minutes in
all (run R12). The verdict was **SIGNOFF PASS** with the lock compared and
30 checks passed, none open, and there is no `signoff/pending`. The
figures it compared were recorded from the same layout in run R11
(`runs/signoff.csv`, commit 893ea2a). The commits after 893ea2a change
only documents and records. The record of each run is in `runs/`.

Closed for this release: the outline as a locked goal on the die area, one
model of the board clock (edge and duty cycle) in the constraints, the
sign-off configuration and the clock tree check, one set of constraints
for the flow and sign-off, the ECO stage after routing, every own check in
`make signoff`, the routed bus plan, the tap latency cross-check by
simulation with delays, the checked hand-off views and pad list, and the
integration notes.

Still open:

- The hand-off Liberty models leave out exceptions with `-through` or
  `-to`, so their arcs are tighter than the chip. The corner SPEFs scale
  the kit's nominal extraction by 1.12 and 0.88 in capacitance, as sign-off
  does, with nominal resistance.
- The sample window is counted from the board's clock edge ahead of the
  drivers, so the setup check of the sample input is about 0.9 ns more
  severe at slow than the window at the pins needs, and the functional
  hold check about 0.3 ns lenient at fast (the scan shift window is
  stricter on the same paths). See the specification, section 1.4.
- The tap simulation with delays covers the first two pulses at a 50% duty
  cycle without derates, with the scan inputs' timing checks taken out.
- Scan shift is constrained with the tester's clock at 50%; the 45% to 55%
  model applies to the functional clock only. Shift at 45% and 55% was
  timed once by hand on R10's layout (commit 470ed60) and passed.
- The ECO times both corners in one session, which reads setup lower than
  per-corner timing; it can remove more hold delay than needed, never less
  hold than the margin.
- Power and static IR drop are estimates: power at the typical corner from
  a workload run without cell delays (no glitch power), IR drop static with
  the pads' own current left out.
- The sign-off command's derated clock skew is 0.933 ns on the release
  layout (0.633 ns in R8), against the tree's own 0.546 ns; the sign-off
  clocks check passed, and the difference was not broken down further.
- Four bands meet DR-7 only with shifts 1 and 2, a choice for the
  architects.

## Targets

Every figure below is from the release layout (R11 and R12 rebuild R10's
layout exactly), with the run and the commit that made it.

| Target | Limit | Measured | Run, commit, source |
|---|---|---|---|
| Tap words per 1,000 cycles of `din_valid` | at least 250 | 250 | R12, 893ea2a, bench workload run |
| Tap latency | 8 cycles, at most 9 | 8 on every channel | R12, 893ea2a, bench workload run |
| Tap latency pad to pad | at most 102.85 ns | 100.219 ns slow, 94.406 ns fast | R12, 893ea2a, `make tap-latency` (timing, the figure of record) |
| Tap latency, cross-check | at most 102.85 ns | 99.359 ns slow, 94.216 ns fast | R12, 893ea2a, `make tap-sim` (simulation with delays, no derates) |
| Setup slack, slow corner | at least 0 | func +1.143 ns, shift +6.522 ns | R12, 893ea2a, sign-off |
| Hold slack | at least 0 | +0.267 ns slow, +0.092 ns fast | R12, 893ea2a, sign-off |
| Bus stage slack | at least 1.143 ns | 1.477 ns sample input (worst), 3.228 ns configuration | R12, 893ea2a, `make bus-slack`, `make bus-plan` |
| Host port at 45% to 55% duty | setup and hold at least 0 beyond 10 ns and 2 ns | 5.789 ns setup, 1.021 ns hold (slow) | R12, 893ea2a, `make duty-cycle`, `make port-margins` |
| Clock insertion | at most 3.5 ns | 2.565 ns slow, 1.588 ns typical, 1.055 ns fast | R12, 893ea2a, `make clock-tree-check` |
| Clock skew, the tree's own | at most 0.6 ns | 0.546 ns slow, 0.299 ns typical, 0.187 ns fast | R12, 893ea2a, `make clock-tree-check` |
| Clock skew, sign-off's derated figure | reported | 0.933 ns | R12, 893ea2a, sign-off `clock_skew_ns` |
| Static IR drop (estimate) | 3% per rail | 0.44% (worst rail, 5.3 mV) | R12, 893ea2a, sign-off |
| DRC and LVS | clean | 0 markers, LVS clean | R12, 893ea2a, sign-off |
| Die area | at most 8,626,330 um2 | 8,626,320 um2 (2937.06 um side) | R12, 893ea2a, sign-off goal |
| Core | square at 52% | 2253.1 x 2256.7 um, 52.9% routed | R12, 893ea2a, `floorplan-check` |
| Cells | about 31,000, ceiling 62,000 | 24,036 after synthesis (`make counts`), 24,006 by sign-off's count | R12, 893ea2a, sign-off `size` |
| Line and branch coverage | 90% | 99.8% and 99.3% | R12, 893ea2a, sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95%) | R12, 893ea2a, sign-off |
| Power, workload run (estimate) | none given | 55.04 mW (23.92 mW in pads, 11.08 mW in SRAMs) | R12, 893ea2a, sign-off, typical corner |

The tree's own skew is the latest minus the earliest insertion delay over
the 4,640 clock pins on `clk`, each from the board's edge at the clock
pad's pad pin, with extracted parasitics, the board's `sg13g2_buf_8` edge
and no derate; this is the quantity the 0.6 ns target bounds. The
sign-off command's `clock_skew_ns` is the latest late arrival minus the
earliest early arrival with the 5% derates of the constraints, which alone
spread a 2.7 ns insertion by about 0.27 ns, and it is taken with the
constraints as written, which give the falling edge its duty-cycle
latency (specification, section 1.3).

A stricter copy of the kit's antenna deck, which also counts a driver that
only a higher metal joins, found 0 markers on the GDS of R10 (commit 470ed60), which is the
release layout (70 minutes, run by hand).

## RTL freeze

The RTL is frozen at commit 441f4d4. Synthesis gives 24,036 cells with
404,932 um2 of standard cells (about 473,000 um2 once every flop has its
scan size), and the macros take 2,166,490 um2. At 52% utilization this
fixes a square core of 2253 um a side (2253.12 x 2256.66 um on the site and
row grid) and a die of 2937.06 um, with the core ring, I/O cells, bond pads
and seal ring offset outside the core. The outline is set in
`flow/config.mk` and held by the locked die-area goal and by the core and
die goals in `signoff/anguilla.toml`. Every later RTL change needs a reason
from a report, a review or a failing test.

## Documents

- `doc/specification.rst`: the design specification, with clocks, the
  board clock, pads, units, memories, floorplan, bus plan and budgets.
- `doc/interface.rst`: pins, registers and the bit-true processing.
- `doc/integration.rst`: notes for the board, the host firmware and chip
  integration, with the hand-off views.
- `doc/bus_plan.rst`: the long buses, their stations, routed layers and
  slack.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the test plan, own checks, coverage, surviving
  mutants and known gaps.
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
shift simulation. It took 6 minutes from a clean checkout on a shared
machine.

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
| `make route` | clock tree, routing, the ECO stage, fill, seal ring and GDS |
| `make signoff` | the chip from a clean checkout to GDS, the full sign-off run, every own check on the routed chip and the hand-off views (about 90 minutes); `SIGNOFF_FLAGS=--release` makes it the release run |
| `make floorplan-check`, `make bus-slack`, `make bus-plan`, `make tap-latency`, `make duty-cycle`, `make port-margins`, `make clock-tree-check`, `make tap-sim`, `make scan-sim` | own checks on the routed chip (`FLOORPLAN_DEF` and `SCAN_DEF` name the routed DEF) |
| `make handoff` | hand-off views in `build/handoff/`, each read back: GDS, LEF abstract, netlists with and without supplies, SPEF of each corner, SDC of both modes, a Liberty model at each corner and the checked pad list |
| `make model-test` | reference model tests and the format study |
