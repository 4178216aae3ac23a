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

The table below gives each level's targets and its figures. The four
levels of release 2.1 take theirs from run R27, the release run of 2.1 at
commit 67e5a27, unless a cell names another run. R27 rebuilt the released
parts byte-identical to release 2.0 and so to R25's and, for the base part,
R17's layouts, and the release run of 3.0 (R31, commit 589d3db) rebuilt all
four byte-identical to release 2.1. The ECO levels' tap figures are their R26
rows in `runs/signoff.csv`. The grade `anguilla_100` takes its figures from
R31, at a 10 ns clock and with the limits in ns of its own where the table
gives two. Setup is timed at slow, hold at fast. Earlier releases, their runs
and figures are in `doc/releases.rst`.

| Target | Limit | `anguilla` | `anguilla_lf` | `anguilla_eco` | `anguilla_lf_eco` | `anguilla_100` |
|---|---|---|---|---|---|---|
| Tap words per 1,000 cycles, tap latency | at least 250, at most 9 cycles | 250, 8 (R17) | 250, 8 (R25) | 250, 8 (R26) | 250, 8 (R26) | 250, 8 (R31) |
| Setup slack, `func` / `shift` | at least 0 | +1.264 / +6.182 ns | +1.210 / +6.274 ns | +1.265 / +6.182 ns | +1.210 / +6.278 ns | +0.075 / +6.440 ns |
| Hold slack, both modes | at least 0 | +0.101 ns | +0.093 ns | +0.101 ns | +0.093 ns | +0.070 ns |
| Tap latency pad to pad, slow / fast | nine periods, 102.85 ns (90.0 ns at `anguilla_100`) | 100.483 / 94.511 ns | 100.430 / 94.526 ns | 100.484 / 94.511 ns | 100.430 / 94.526 ns | 89.091 / 83.115 ns |
| Tap latency by simulation with delays | as above | 99.613 ns slow, 94.320 ns fast (R17) | 99.037 to 99.528 ns slow (R25) | 90.51 to 99.61 ns | 90.52 to 99.53 ns | 79.04 to 88.20 ns |
| Bus stage slack, worst stage | at least 1.143 ns (1.0 ns at `anguilla_100`) | 1.542 ns | 1.254 ns | 1.542 ns | 1.254 ns | 1.502 ns |
| Host port at 45% to 55% duty, setup / hold | at least 0 | 5.470 / 1.293 ns (R17) | 5.390 / 1.316 ns (R25) | passed | passed | 2.785 / 1.039 ns |
| Clock insertion / tree's own skew, slow | at most 3.5 / 0.6 ns | 2.761 / 0.538 ns | 2.487 / 0.510 ns | 2.784 / 0.561 ns | 2.493 / 0.517 ns | 2.523 / 0.570 ns (0.380, 0.262 ns typical, fast) |
| Static IR drop, VDD (estimate) | at most 3% | 0.37% | 0.46% | 0.37% | 0.46% | 0.43% |
| DRC, LVS with seal ring and fill | clean | clean | clean | clean | clean | clean |
| Die area | at most 8,626,330 um2 (base part), 9,444,200 um2 (LF) | 8,626,321 um2 (R17) | 9,444,189 um2 (R25) | 8,626,321 um2 | 9,444,189 um2 | 8,626,321 um2 |
| Line / branch coverage | 90% | 99.8% / 99.3% (R17) | 99.8% / 99.3% (R25) | 99.8% / 99.3% | 99.8% / 99.3% | **open**: two locked bench runs fail at 10 ns |
| Mutants caught, all / control | 85% / 70% (26 of 30 / 14 of 20) | 27 of 30 / 19 of 20 (R17) | 27 of 30 / 19 of 20 (R25) | 26 of 30 / 19 of 20 | 27 of 30 / 19 of 20 | **open**, as coverage |
| Capture check, clock gate enable faults | detected or listed | 0 of 54, reported | 0 of 60, reported | 30 of 54, 24 listed | 33 of 60, 27 listed | 30 of 54, 24 listed |
| Cells added, removed, moved or resized / nets rerouted | 0 / recorded (ECO levels) | - | - | 0 / 9 | 0 / 23 | - |
| Power on the workload (estimate) | at most 50.37 mW at `anguilla` and `anguilla_eco`, recorded at the others | 49.16 mW | 52.88 mW | 49.16 mW | 52.88 mW | 55.96 mW (recorded) |

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the model tests,
then three chains side by side: each part as a chain of its released level
and its ECO level, and the grade. Every level runs the sign-off command's
lock, design, bench, coverage and mutant checks, the four-state reset
simulation, `make waiting-writes`, `make test-exit-reset`, the flow through
global placement with equivalence, the early sign-off run, the floorplan and
scan checks and the scan shift simulation. An ECO level adds the
connectivity step, proves its start different from the patched RTL and runs
the test enable trace and the capture check, which the grade runs too. `make
ci LEVEL=anguilla_lf` runs one level. The five levels took 11.9 minutes from
a clean checkout (commit 5bb060c) on an idle machine, and 17.7 minutes
(cdbd4d4) beside a release run.

`make signoff` builds every level from a clean checkout to GDS and runs the
full sign-off run, every own check on the routed chip and the hand-off views
(`SIGNOFF_FLAGS=--release` for the release run). It uses the same three
chains, and a sign-off run takes up to 18 GB, so at most two run at once
(`SIGNOFF_SLOTS`), each on 7 cores (`SIGNOFF_CORES`), while a third waits.
The release run of 3.0 took 138 minutes and up to 40.5 GB of the machine's 47,
with a CI run beside it.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, and the
implementation tools that `tools/README.rst` lists with their versions and
steps. Build results go to `build/`, which is never committed. The targets
are listed below.

| Target | What it does |
|---|---|
| `LEVEL=anguilla`, `anguilla_lf`, `anguilla_eco`, `anguilla_lf_eco` or `anguilla_100` | the level that a target builds or checks (default `anguilla`); `make ci` and `make signoff` take all five unless it is given |
| `make synth`, `counts`, `place`, `route` | synthesis and the cell count by unit; floorplan, pad ring, grid, scan and placement; clock tree, routing, the ECO stage, fill, seal ring and GDS |
| `make function`, `early`, `equivalence` | sign-off checks of RTL and testbench; early sign-off of the placed DEF; equivalence of the placed netlist with the RTL |
| `make equivalence-release`, `mutant-proof` | the base part's synthesized netlist against the RTL of release 1.1 (f5e1bd5), clock gates as enables, where a netlist with one gate held shut must be found different; the netlist carrying a gate's test-enable mutant against the RTL, `test_mode` free |
| `make waiting-writes`, `model-test` | the `backgap` case on the RTL and on four band filter copies whose waiting memory writes are lost or misplaced, where each copy must fail; the reference model tests and the format study |
| `make floorplan-check`, `bus-slack`, `bus-plan`, `tap-latency`, `duty-cycle`, `port-margins`, `clock-tree-check`, `tap-sim`, `scan-sim` | own checks on the routed chip (`FLOORPLAN_DEF` and `SCAN_DEF` name the routed DEF) |
| `make picture`, `routed-picture`, `spare-table` | the layout pictures; the table of the derivative's spare cells from the routed DEF (`LEVEL=anguilla_lf`, `SPARE_RUN_NAME` names the run) |
| `make handoff` | hand-off views in `build/handoff/` (`build/handoff_lf/` for the derivative), each read back: GDS, LEF abstract, netlists with and without supplies, SPEF of each corner, SDC of both modes, a Liberty model at each corner and the checked pad list |
| `make eco-start-check`, `eco-connect`, `eco-route`, `eco-table` (ECO levels) | the start against release 2.0's digests, the connectivity step, the route of the changed nets and the net comparison with its table and picture (`ECO_RUN_NAME` names the run) |
| `make sce-trace`, `capture-check`, `scan-en-arrival`, `equivalence-start`, `test-exit-reset` | the test enable trace, the capture check of clock gate enable faults, the tester's `scan_en` window, the start against the patched RTL, and the bench after leaving test mode |
| `make release-digest-check`, `capture-timing-proof`, `mutant-scan-en`, `scan-en-lockstep` | a released level's built files against its release's digests; the proofs of the grade's capture register exceptions; the `scan_en` stuck-at-1 survivor at register level and in lockstep |

## Closed and open

Release 3.0 is commit 589d3db, with the grade's figures of run R31
(`runs/031-release-3.0.rst`) above. In R31 the four levels of release 2.1
ended **SIGNOFF PASS** with the release bars and none open, and
their netlists, DEFs and GDS equal their release digests. The grade
`anguilla_100` is **not signed off**: it ended SIGNOFF FAIL on its locked
testbench and its record.

Closed in 3.0:

- The grade's timing at 10 ns: the 2048x64 reads (SR-1) close on read
  registers beside the SRAM outputs and scheduled SRAM clocks within the
  0.6 ns skew (0.570 ns at slow), the sample stage (SR-2) has 1.502 ns
  against 1.0 ns with each mode timing the capture registers' selected
  input, proved by `make capture-timing-proof`, and the tap latency, host
  port at 45% and 55% duty, tree, IR drop, DRC and LVS pass. No RTL change
  was needed.
- The ECO's tree skew rise is traced to coupling of the rerouted
  `test_mode` branch onto one clock net (R28, specification, section 1.3).
- The released levels are shown unchanged in every `make signoff`
  (`make release-digest-check`, with 2.1's ECO digests recorded).
- The README is short, and the release history lives in `doc/releases.rst`.

Open:

- The grade's bench, gate-level runs, coverage and mutants (`tb/pending`):
  two runs of the locked testbench (`registers`, `softreset`) fail at
  10 ns because its locked scripts count the fixed-rate SPI transfers in
  87.5 MHz cycles. Both pass at 11.428 ns, and no change of the chip can
  shorten an SPI transfer (verification, section 7). The grade's record
  rows were committed after R31's clone (R30's rows).
- The `scan_en` stuck-at-1 survivor at `anguilla_eco` and the grade is
  different from the fault-free netlist at register level and showed no
  output difference in lockstep over nine scripts, but it is neither proved
  equivalent nor killed (verification, section 6).
- The connectivity step connects no spare buffer; the tester's `scan_en`
  window combines the extremes of different pins; power and IR drop are
  estimates; the package's bond wires and paddle are unchecked; the
  release 1.1 items stand (`doc/releases.rst`, sections 3.6 and 4.6).

## Documents

The design specification (`doc/specification.rst`), interface specification
(`doc/interface.rst`), integration notes (`doc/integration.rst`), release
notes (`doc/releases.rst`), bus plan (`doc/bus_plan.rst`) with the generated
bus, spare and ECO net tables of each level, design review
(`doc/design_review.rst`), verification plan (`doc/verification.rst`) and
the reference model's study (`doc/model.rst`) are in `doc/`. `runs/` holds
the table of implementation runs and a record of each.
