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
section 10). Every clock gate of both parts takes `scan_en` on its test
enable in place of `test_mode` by a metal-only ECO of each part's layout
(levels `anguilla_eco` and `anguilla_lf_eco`), and a 100 MHz speed grade of
the base part is level `anguilla_100`. The SPI slave's framing repair (every
transfer framed from its own chip select, no SCK edge taken while
deselected) lays all five levels out anew after release 3.0.

<img src="doc/figures/routed.png" width="320" alt="Routed layout of anguilla_chip">

The picture shows the routed base part before metal fill: the pad ring, the
four 2048x64 SRAMs in the north and middle rows, and the run lists, track
table and event queue in the south strip.

## Targets and results

The table below gives each level's targets and its figures. Every level was
laid out anew with the SPI slave's framing repair: the base part and its
ECO level in run R32 (commit 8a249f5), the derivative and its ECO level in
run R33 (commit ec97272), after the timing ECO was mended for the
derivative's slew and the grade's sample window, and the grade in run R34
(commit e1ecec7), whose SRAM clock schedule is placed again on the global
routes and judged and mended on the routed tree. The base part's ECO stage
gives a byte-identical database at ec97272 and at e1ecec7, and the
derivative's at e1ecec7 equals R33's, so R32's and R33's levels stand for
e1ecec7; its flow changes act at the grade alone. The grade `anguilla_100`
runs at a 10 ns clock, with the limits in ns of its own where the table
gives two. Setup is timed at slow, hold at fast.
Earlier releases, their runs and figures are in `doc/releases.rst`.

| Target | Limit | `anguilla` | `anguilla_lf` | `anguilla_eco` | `anguilla_lf_eco` | `anguilla_100` |
|---|---|---|---|---|---|---|
| Tap words per 1,000 cycles, tap latency | at least 250, at most 9 cycles | 250, 8 | 250, 8 | 250, 8 | 250, 8 | 250, 8 |
| Setup slack, `func` / `shift` | at least 0 | +1.046 / +6.141 ns | +1.062 / +5.939 ns | +1.046 / +6.149 ns | +1.063 / +5.935 ns | +0.094 / +6.433 ns |
| Hold slack, both modes | at least 0 | +0.093 ns | +0.073 ns | +0.092 ns | +0.073 ns | +0.083 ns |
| Tap latency pad to pad, slow / fast | nine periods, 102.85 ns (90.0 ns at `anguilla_100`) | 100.358 / 94.480 ns | 101.113 / 94.723 ns | 100.368 / 94.482 ns | 101.113 / 94.723 ns | 89.001 / 83.072 ns |
| Tap latency by simulation with delays | as above | 90.54 to 99.48 ns | 90.54 to 100.11 ns | 90.55 to 99.48 ns | 90.54 to 100.11 ns | 79.03 to 88.11 ns |
| Bus stage slack, worst stage | at least 1.143 ns (1.0 ns at `anguilla_100`) | 1.803 ns | 1.556 ns | 1.803 ns | 1.559 ns | 1.473 ns |
| Host port at 45% to 55% duty, setup / hold | at least 0 | 5.789 / 1.091 ns | 5.072 / 1.016 ns | 5.779 / 1.100 ns | 5.075 / 1.013 ns | 3.135 / 0.726 ns |
| Sample window at the pins, hold at slow / fast | at least 0 | 1.078 / 1.028 ns | 1.174 / 1.059 ns | 1.078 / 1.028 ns | 1.174 / 1.059 ns | 0.113 / 0.574 ns |
| Clock insertion / tree's own skew, slow | at most 3.5 / 0.6 ns | 2.793 / 0.489 ns | 2.706 / 0.479 ns | 2.793 / 0.490 ns | 2.709 / 0.482 ns | 2.585 / 0.532 ns (0.320, 0.211 ns typical, fast) |
| Static IR drop, VDD (estimate) | at most 3% | 0.37% | 0.47% | 0.37% | 0.47% | 0.42% |
| DRC, LVS with seal ring and fill | clean | clean | clean | clean | clean | clean |
| Die area | at most 8,626,330 um2 (base part), 9,444,200 um2 (LF) | 8,626,321 um2 | 9,444,189 um2 | 8,626,321 um2 | 9,444,189 um2 | 8,626,321 um2 |
| Line / branch coverage | 90% | 99.8% / 99.1% | 99.8% / 99.1% | 99.8% / 99.1% | 99.8% / 99.1% | **open**: two locked bench runs fail at 10 ns |
| Mutants caught, all / control | 85% / 70% (26 of 30 / 14 of 20) | 27 of 30 / 19 of 20 | 27 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 27 of 30 / 19 of 20 | **open**, as coverage |
| Capture check, clock gate enable faults | detected or listed | 0 of 54, reported | 0 of 60, reported | 30 of 54, 24 listed | 33 of 60, 27 listed | 30 of 54, 24 listed |
| Cells added, removed, moved or resized / nets rerouted | 0 / recorded (ECO levels) | - | - | 0 / 19 | 0 / 14 | - |
| Power on the workload (estimate) | at most 50.37 mW at `anguilla` and `anguilla_eco`, recorded at the others | 48.98 mW | 52.93 mW | 48.99 mW | 52.93 mW | 56.14 mW (recorded) |

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the model tests,
then three chains side by side: each part as a chain of its released level
and its ECO level, and the grade. Every level runs the sign-off command's
lock, design, bench, coverage and mutant checks, the four-state reset
simulation, `make waiting-writes`, `make test-exit-reset`, the flow through
global placement with equivalence, the early sign-off run, the floorplan and
scan checks, the scan shift simulation and `make spi-framing`. An ECO level adds the
connectivity step, proves its start different from the patched RTL and runs
the test enable trace and the capture check, which the grade runs too. `make
ci LEVEL=anguilla_lf` runs one level. The five levels took 25.5 minutes from
a clean checkout (commit e1ecec7) beside a sign-off run, and 11.9 minutes
(5bb060c, before `make spi-framing`) on an idle machine.

`make signoff` builds every level from a clean checkout to GDS and runs the
full sign-off run, every own check on the routed chip and the hand-off views
(`SIGNOFF_FLAGS=--release` for the release run). It uses the same three
chains, and a sign-off run takes up to 18 GB, so at most two run at once
(`SIGNOFF_SLOTS`), each on 7 cores (`SIGNOFF_CORES`), while a third waits.
`CHAINS` on the command line picks chains, as in R33
(`CHAINS="anguilla_lf:anguilla_lf_eco anguilla_100"`). The release run of
3.0 took 138 minutes and up to 40.5 GB of the machine's 47, with a CI run
beside it; R32 took 172 minutes beside a CI run and R33, and R34 (the grade
alone, `CHAINS="anguilla_100"`) 94 minutes beside a CI run.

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
| `make equivalence-release`, `mutant-proof` | the base part's synthesized netlist against the RTL of release 1.1 (f5e1bd5) with the repaired SPI slave, clock gates as enables, where a netlist with one gate held shut must be found different; the netlist carrying a gate's test-enable mutant against the RTL, `test_mode` free |
| `make waiting-writes`, `model-test` | the `backgap` case on the RTL and on four band filter copies whose waiting memory writes are lost or misplaced, where each copy must fail; the reference model tests and the format study |
| `make floorplan-check`, `bus-slack`, `bus-plan`, `tap-latency`, `duty-cycle`, `port-margins`, `clock-tree-check`, `tap-sim`, `scan-sim` | own checks on the routed chip (`FLOORPLAN_DEF` and `SCAN_DEF` name the routed DEF) |
| `make picture`, `routed-picture`, `spare-table` | the layout pictures; the table of the derivative's spare cells from the routed DEF (`LEVEL=anguilla_lf`, `SPARE_RUN_NAME` names the run) |
| `make handoff` | hand-off views in `build/handoff/` (`build/handoff_lf/` for the derivative), each read back: GDS, LEF abstract, netlists with and without supplies, SPEF of each corner, SDC of both modes, a Liberty model at each corner and the checked pad list |
| `make eco-connect`, `eco-route`, `eco-table` (ECO levels) | the connectivity step, the route of the changed nets and the net comparison with its table and picture (`ECO_RUN_NAME` names the run) |
| `make sce-trace`, `capture-check`, `scan-en-arrival`, `equivalence-start`, `test-exit-reset`, `spi-framing` | the test enable trace, the capture check of clock gate enable faults, the tester's `scan_en` window, the start against the patched RTL, the bench after leaving test mode, and the chip select checks on the RTL and on two slave copies with half of the framing repair undone |
| `make capture-timing-proof`, `mutant-scan-en`, `scan-en-lockstep` | the proofs of the grade's capture register exceptions; the `scan_en` stuck-at-1 survivor at register level and in lockstep |
| `make release-digest-check`, `eco-start-check` | a level's built files, and an ECO level's start, against the digests of releases 2.0 and 2.1; they pass at commit 589d3db (release 3.0), whose layouts they describe, and no longer run in `make signoff` |

## Closed and open

The last release is 3.0, commit 589d3db (`doc/releases.rst`). Its layouts
are replaced by those of runs R32, R33 and R34, which carry the SPI slave's
framing repair; their figures are above and their records in `runs/`. In
them `anguilla` and `anguilla_eco` (R32), and `anguilla_lf` and
`anguilla_lf_eco` (R33), ended **SIGNOFF PASS** with every own check
passed. The grade `anguilla_100` is **not signed off**: it ended SIGNOFF
OPEN on the four items that its locked testbench leaves open (R34), and
every own check passed, the tree check among them.

Closed since release 3.0:

- The SPI slave frames every transfer from its own chip select, so a
  select without SCK edges no longer loses or misroutes the next write,
  and it takes no SCK edge while deselected, so another device's clock
  writes no register. The bench's `spi_reset` run checks both, and
  `make spi-framing` shows it failing on slave copies with either half of
  the repair undone. After test mode the first transfer is now framed
  without a chip reset, though the registers keep the scan test's values
  (interface specification, section 7.4).
- The `rtl` check's `[[retimed]]` entry lists only the band filter's stage
  valid flags (and, at the derivative's levels, the fraction port's bank
  enable register), and the check proves the rest of the band filter at
  every level.
- The interface specification states the stretched `out_clk` phase, the
  alarm at a soft reset, the first chip select 20 ns after `rst_n`, and the
  points it left open.
- The timing ECO moves a hold buffer beside an SRAM pin whose slew it would
  break, and keeps the grade's sample window at the pins (0.113 ns of
  hold at slow, R34).
- The grade's clock tree meets its 0.6 ns own skew again (0.532 ns at
  slow, R34; 0.732 ns in R32 and R33). Its SRAM clock schedule is placed
  again on the global routes, with late leaves pulled in and the read
  registers' leaves lifted to the window's top, and the timing ECO judges
  it on the extracted tree and mends it there (design specification,
  section 12.3).

Open:

- The grade's bench, gate-level runs, coverage and mutants (`tb/pending`):
  two runs of the locked testbench (`registers`, `softreset`) fail at
  10 ns because its locked scripts count the fixed-rate SPI transfers in
  87.5 MHz cycles. Both pass at 11.428 ns, and no change of the chip can
  shorten an SPI transfer (verification, section 7).
- The `scan_en` stuck-at-1 survivor at `anguilla_eco` and the grade is
  different from the fault-free netlist at register level and showed no
  output difference in lockstep over nine scripts, but it is neither proved
  equivalent nor killed (verification, section 6).
- The bench's `testexit` and `resets` runs start a transfer sooner after
  `rst_n` than the 20 ns that the interface specification now asks, and the
  RTL simulation has no recovery time, so no run judges a chip select that
  comes too soon.
- The timing ECO judges the grade's skew over the rising-edge registers and
  the SRAM clock pins; `out_clk_q`, which the tree check counts from the
  pad's later falling edge, is judged by the tree check alone.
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
