# Anguilla-DAS

Anguilla-DAS is a distributed acoustic sensing event processor for perimeter
fences, built as one flat IHP SG13G2 chip (level `anguilla`, top module
`anguilla_chip`). It takes one 16-bit phase sample per cycle of its 87.5 MHz
core clock from an optical demodulator, forms 2,048 channels of 4.7 m, splits
each channel's strain into four bands, tests band energies against a learned
background, groups flagged channels into tracks, and sends the high-passed
strain of every channel and the track events on a 16-bit port at half the
core clock. It has eight SRAMs and 68 pads.

The derivative Anguilla-DAS LF (level `anguilla_lf`, top `anguilla_lf_chip`)
is built from the same RTL and flow. Its filter sections hold 24 bits so that
all four bands reach a 25 Hz corner at a 10 kHz pulse rate, and it has two
more SRAMs for the fraction parts, its own outline and spare cells. It departs
from the hand-off sheet in memory count and outline by design (specification,
section 10). Since release 2.1 every clock gate of both parts takes `scan_en`
on its test enable in place of `test_mode`, by a metal-only ECO of each part's
release 2.0 layout (levels `anguilla_eco` and `anguilla_lf_eco`). Release 3.0
adds a 100 MHz speed grade of the base part (level `anguilla_100`).

<img src="doc/figures/routed.png" width="320" alt="Routed layout of anguilla_chip">

The picture shows the routed base part before metal fill: the pad ring, the
four 2048x64 SRAMs in the north and middle rows, and the run lists, track
table and event queue in the south strip.

## Targets and results

The table below gives each level's targets and its figures from run R27, the
release run of 2.1 at commit 67e5a27, unless a cell names another run. R27
rebuilt the released parts byte-identical to release 2.0 and so to R25's and,
for the base part, R17's layouts. The ECO levels' tap figures are their R26
rows in `runs/signoff.csv`. Setup is timed at slow, hold at fast. Earlier
releases, their runs and figures are in `doc/releases.rst`.

| Target | Limit | `anguilla` | `anguilla_lf` | `anguilla_eco` | `anguilla_lf_eco` | `anguilla_100` |
|---|---|---|---|---|---|---|
| Tap words per 1,000 cycles, tap latency | at least 250, at most 9 cycles | 250, 8 (R17) | 250, 8 (R25) | 250, 8 (R26) | 250, 8 (R26) | open |
| Setup slack, `func` / `shift` | at least 0 | +1.264 / +6.182 ns | +1.210 / +6.274 ns | +1.265 / +6.182 ns | +1.210 / +6.278 ns | open |
| Hold slack, both modes | at least 0 | +0.101 ns | +0.093 ns | +0.101 ns | +0.093 ns | open |
| Tap latency pad to pad, slow / fast | nine periods, 102.85 ns (90.0 ns at `anguilla_100`) | 100.483 / 94.511 ns | 100.430 / 94.526 ns | 100.484 / 94.511 ns | 100.430 / 94.526 ns | open |
| Tap latency by simulation with delays | as above | 99.613 ns slow, 94.320 ns fast (R17) | 99.037 to 99.528 ns slow (R25) | 90.51 to 99.61 ns | 90.52 to 99.53 ns | open |
| Bus stage slack, worst stage | at least 1.143 ns (1.0 ns at `anguilla_100`) | 1.542 ns | 1.254 ns | 1.542 ns | 1.254 ns | open |
| Host port at 45% to 55% duty, setup / hold | at least 0 | 5.470 / 1.293 ns (R17) | 5.390 / 1.316 ns (R25) | passed | passed | open |
| Clock insertion / tree's own skew, slow | at most 3.5 / 0.6 ns | 2.761 / 0.538 ns | 2.487 / 0.510 ns | 2.784 / 0.561 ns | 2.493 / 0.517 ns | open |
| Static IR drop, VDD (estimate) | at most 3% | 0.37% | 0.46% | 0.37% | 0.46% | open |
| DRC, LVS with seal ring and fill | clean | clean | clean | clean | clean | open |
| Die area | at most 8,626,330 um2 (base part), 9,444,200 um2 (LF) | 8,626,321 um2 (R17) | 9,444,189 um2 (R25) | 8,626,321 um2 | 9,444,189 um2 | open |
| Line / branch coverage | 90% | 99.8% / 99.3% (R17) | 99.8% / 99.3% (R25) | 99.8% / 99.3% | 99.8% / 99.3% | open |
| Mutants caught, all / control | 85% / 70% (26 of 30 / 14 of 20) | 27 of 30 / 19 of 20 (R17) | 27 of 30 / 19 of 20 (R25) | 26 of 30 / 19 of 20 | 27 of 30 / 19 of 20 | open |
| Capture check, clock gate enable faults | detected or listed | 0 of 54, reported | 0 of 60, reported | 30 of 54, 24 listed | 33 of 60, 27 listed | open |
| Cells added, removed, moved or resized / nets rerouted | 0 / recorded (ECO levels) | - | - | 0 / 9 | 0 / 23 | - |
| Power on the workload (estimate) | at most 50.37 mW at `anguilla` and `anguilla_eco`, recorded at the others | 49.16 mW | 52.88 mW | 49.16 mW | 52.88 mW | open |

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the model tests,
then each part as a chain of its released level and its ECO level, the two
chains side by side. Every level runs the sign-off command's lock, design,
bench, coverage and mutant checks, the four-state reset simulation, `make
waiting-writes`, `make test-exit-reset`, the flow through global placement
with equivalence, the early sign-off run, the floorplan and scan checks and
the scan shift simulation. An ECO level adds the connectivity step, proves
its start different from the patched RTL and runs the test enable trace and
the capture check. `make ci LEVEL=anguilla_lf` runs one level. The four levels
took 15.5 minutes from a clean checkout (commit 67e5a27), beside a release run.

`make signoff` builds every level from a clean checkout to GDS and runs the
full sign-off run, every own check on the routed chip and the hand-off views
(`SIGNOFF_FLAGS=--release` for the release run). It uses the same two chains,
so at most two sign-off runs overlap, each on 7 cores (`SIGNOFF_CORES`). The
release run of 2.1 took 121 minutes and up to 36 GB of the machine's 47.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, and the
implementation tools that `tools/README.rst` lists with their versions and
steps. Build results go to `build/`, which is never committed. The targets
are listed below.

| Target | What it does |
|---|---|
| `LEVEL=anguilla`, `anguilla_lf`, `anguilla_eco` or `anguilla_lf_eco` | the level that a target builds or checks (default `anguilla`); `make ci` and `make signoff` take all four unless it is given |
| `make synth`, `counts`, `place`, `route` | synthesis and the cell count by unit; floorplan, pad ring, grid, scan and placement; clock tree, routing, the ECO stage, fill, seal ring and GDS |
| `make function`, `early`, `equivalence` | sign-off checks of RTL and testbench; early sign-off of the placed DEF; equivalence of the placed netlist with the RTL |
| `make equivalence-release`, `mutant-proof` | the base part's synthesized netlist against the RTL of release 1.1 (f5e1bd5), clock gates as enables, where a netlist with one gate held shut must be found different; the netlist carrying a gate's test-enable mutant against the RTL, `test_mode` free |
| `make waiting-writes`, `model-test` | the `backgap` case on the RTL and on four band filter copies whose waiting memory writes are lost or misplaced, where each copy must fail; the reference model tests and the format study |
| `make floorplan-check`, `bus-slack`, `bus-plan`, `tap-latency`, `duty-cycle`, `port-margins`, `clock-tree-check`, `tap-sim`, `scan-sim` | own checks on the routed chip (`FLOORPLAN_DEF` and `SCAN_DEF` name the routed DEF) |
| `make picture`, `routed-picture`, `spare-table` | the layout pictures; the table of the derivative's spare cells from the routed DEF (`LEVEL=anguilla_lf`, `SPARE_RUN_NAME` names the run) |
| `make handoff` | hand-off views in `build/handoff/` (`build/handoff_lf/` for the derivative), each read back: GDS, LEF abstract, netlists with and without supplies, SPEF of each corner, SDC of both modes, a Liberty model at each corner and the checked pad list |
| `make eco-start-check`, `eco-connect`, `eco-route`, `eco-table` (ECO levels) | the start against release 2.0's digests, the connectivity step, the route of the changed nets and the net comparison with its table and picture (`ECO_RUN_NAME` names the run) |
| `make sce-trace`, `capture-check`, `scan-en-arrival`, `equivalence-start`, `test-exit-reset` | the test enable trace, the capture check of clock gate enable faults, the tester's `scan_en` window, the start against the patched RTL, and the bench after leaving test mode |

## Closed and open

Release 2.1 is commit 67e5a27, with the figures of run R27
(`runs/027-release-2.1.rst`) above. All four levels ended **SIGNOFF PASS**
with the release bars and none open. These items are closed at both parts:

- GR-7: every clock gate's enable is observed in scan capture, and every
  stuck-shut enable is detected. The stuck-open enables left (24 at the base
  part, 27 at the derivative) belong to gates whose registers load only under
  the gate's own enable, which no test can see. Each is listed with that
  enable in `tests/cases/capture_undetectable.txt`.
- The derivative's record rows are renewed from its released layout (R26).
- Leaving test mode is specified (interface specification, section 7.4), and
  the `testexit` step checks the first SPI transfer and an access in the
  first cycle after the reset at every level.
- The release run of all levels is one make (`doc/releases.rst`, section 2.1).

These items are open:

- The mutant survivor at `anguilla_eco` (`scan_en` pad stuck at 1) is
  invisible in every functional run and has no better test (verification,
  section 6). The bar is met with 26 of 30.
- The connectivity step connects no spare buffer. No branch broke a limit,
  so none was needed, and the derivative's step stops if one would be.
- The tester's `scan_en` window combines the extremes of different pins and
  assumes the shift protocol of the integration notes, section 6.
- The items of release 2.0 that the ECO does not touch: power and IR
  estimates, the package's bond wires and paddle, and the release 1.1 items
  (`doc/releases.rst`, sections 3.6 and 4.6).
- Release 3.0, the speed grade `anguilla_100`, has no figures yet.

## Documents

The design specification (`doc/specification.rst`), interface specification
(`doc/interface.rst`), integration notes (`doc/integration.rst`), release
notes (`doc/releases.rst`), bus plan (`doc/bus_plan.rst`) with the generated
bus, spare and ECO net tables of each level, design review
(`doc/design_review.rst`), verification plan (`doc/verification.rst`) and
the reference model's study (`doc/model.rst`) are in `doc/`. `runs/` holds
the table of implementation runs and a record of each.
