.. ============================================================================
.. README.rst  Table of implementation runs
.. ============================================================================

===================
Anguilla-DAS runs
===================

Every run of the flow that decided something is listed below, failed ones
too, with the commit it ran on. Slack is at the slow corner with 5% derates
and uncertainty, hold at the fast corner. Placement runs have ideal clocks,
so their hold is not judged and their output-port paths miss the forwarded
clock's latency. A record of each run follows in this folder.

.. table:: Runs

   ====  ===========  ==========  ===================  =================  =========  ========  =========  ===========  ======================
   Run   Commit       Stage       WNS func/shift (ns)  TNS func (ns)      Hold (ns)  Overflow  DRC count  Area (mm2)   Record
   ====  ===========  ==========  ===================  =================  =========  ========  =========  ===========  ======================
   R1    9776322 (1)  synthesis   -1.39 / -            -                  -          -         -          0.399 cells  001-trial-synthesis
   R2    9776322 (1)  placement   -0.050 / -2.427      -0.088             -          -         -          8.60 die     002-first-placement
   R3    efe622f      crossings   -                    -                  -          -         -          -            003-reset-bypass
   R4    710077f      placement   -0.085 / +7.623      -0.085             -          -         -          8.60 die     004-placement
   R5    441f4d4      placement   -0.081 / +7.249      -0.157             -          -         -          8.63 die     005-ci-placement
   R6    2e850b7      sign-off    +1.165 / +5.832      0.000              +0.056     639 (2)   0          8.63 die     006-first-full-signoff
   R7    586d94d      sign-off    +1.163 / +5.816      0.000              +0.055     639 (2)   0          8.63 die     007-signoff-from-clean-checkout
   R8    ee4387c      sign-off    +1.177 / +5.481      0.000              +0.042     1         0          8.63 die     008-placement-regions
   R9    029deab      route, ECO  +0.951 / +4.442 (3)  0.000              +0.092     7         0          8.63 die     009-clock-model-and-eco (4)
   R10   470ed60      route, ECO  +1.128 / +4.442 (3)  0.000              +0.092     7         0          8.63 die     010-eco-hold-trim
   R11   8f5052a      build       +1.143 / -           0.000              +0.092     7         0          8.63 die     011-release-build-and-record
   R12   893ea2a      sign-off    +1.143 / +6.522      0.000              +0.092     7         0          8.63 die     012-release-1.0
   R13   a6af847 (5)  route       +1.184 / +4.374 (3)  0.000              +0.099     -         0          8.63 die     013-clock-gating-first-layout
   R14   453fc60      route       +1.110 / +4.378 (3)  0.000              +0.077     -         0          8.63 die     014-gated-branch-balance
   R15   4628b4e      sign-off    +1.181 / -           0.000              +0.090     -         0          8.63 die     015-first-release-attempt (6)
   R16   f5e1bd5      route       +1.264 / -           0.000              +0.101     -         0          8.63 die     016-release-layout
   R17   f5e1bd5      sign-off    +1.264 / +6.182      0.000              +0.101     -         0          8.63 die     017-release-1.1
   R18   3326c67      build       +1.264 / -           0.000              +0.101     -         0          8.63 die     018-base-rebuild
   R19   b512b3e (7)  placement   +0.091 / +7.364      0.000              -          6         -          9.44 die     019-lf-floorplan
   R20   2a4bf9d (7)  sign-off    +1.205 / +6.114      0.000              +0.080     -         1          9.44 die     020-lf-first-full-pass
   R21   8f18b6d      sign-off    +1.264 / +6.182      0.000              +0.101     -         0          8.63 die     021-base-release-rerun
   R22   8f18b6d (7)  sign-off    +1.205 / +6.114      0.000              +0.080     -         0          9.44 die     022-lf-full-run
   R23   f77bebe      sign-off    +1.145 / +6.151      0.000              +0.083     -         0          9.44 die     023-lf-spares-record (8)
   R24   dec186e      sign-off    +1.145 / +6.151      0.000              +0.083     -         0          9.44 die     024-release-attempt (9)
   R25   f278073      sign-off    +1.210 / +6.274      0.000              +0.093     -         0          9.44 die     025-release-2.0 (10)
   R26   4e0049c      ECO         +1.265 / +6.182      0.000              +0.101     -         0          8.63 die     026-eco-development (11)
   R26   4e0049c      ECO         +1.210 / +6.278      0.000              +0.093     -         0          9.44 die     026-eco-development (12)
   R27   67e5a27      sign-off    +1.265 / +6.182      0.000              +0.101     -         0          8.63 die     027-release-2.1 (13)
   R27   67e5a27      sign-off    +1.210 / +6.278      0.000              +0.093     -         0          9.44 die     027-release-2.1 (13)
   R28   67e5a27      timing      -                    -                  -          -         -          8.63 die     028-eco-skew-trace (14)
   R29   7594f9d      sign-off    +0.075 / +6.440      0.000              +0.070     -         -          8.63 die     029-grade-closure (15)
   R30   7f01a2c      sign-off    +0.081 / +6.434      0.000              +0.081     -         0          8.63 die     030-grade-record (16)
   R31   589d3db      sign-off    +0.075 / +6.440      0.000              +0.070     -         0          8.63 die     031-release-3.0 (17)
   R32   8a249f5      sign-off    +1.046 / +6.141      0.000              +0.093     -         0          8.63 die     032-spi-repair-layouts (18)
   R32   8a249f5      sign-off    +1.046 / +6.149      0.000              +0.092     -         0          8.63 die     032-spi-repair-layouts (18)
   R33   ec97272      sign-off    +1.062 / +5.939      0.000              +0.073     -         0          9.44 die     033-derivative-and-grade (19)
   R33   ec97272      sign-off    +1.063 / +5.935      0.000              +0.073     -         0          9.44 die     033-derivative-and-grade (19)
   R33   ec97272      sign-off    +0.119 / +6.430      0.000              +0.087     -         0          8.63 die     033-derivative-and-grade (19)
   R34   e1ecec7      sign-off    +0.094 / +6.433      0.000              +0.083     -         0          8.63 die     034-grade-clock-schedule (20)
   ====  ===========  ==========  ===================  =================  =========  ========  =========  ===========  ======================

(1) The RTL of the run, before the reset bypass and SPI changes that
followed it.

(2) Tracks over capacity on 439 global-route edges at the last global
route; detailed routing then finished with no violation.

(3) The flow's own timing of the routed database with sign-off's
parasitics, one corner a session, not a sign-off run.

(4) A full sign-off run on R9's layout from the project folder ended
SIGNOFF PASS (30 checks): setup +1.143 ns func and +6.522 ns shift at
slow, hold +0.092 ns at fast, compared with R8's record.

(5) The working tree of a6af847 with the first 1.1 RTL (25 clock gates),
which was not committed as such.

(6) Stopped after the power check with the rtl check in error and the
mutant check failed; setup and hold are those recorded from its layout.

(7) The derivative Anguilla-DAS LF (level ``anguilla_lf``); R19 is
candidate A of two floorplans.

(8) The derivative with spare cells. The gate-level simulation failed from
one random start before the bench's reset, a fault of the bench mended in
eeb0324; the record was written. The tree's own skew at the slow corner
was 0.888 ns, over the 0.6 ns target, with spares in the bank channel.

(9) Release run of both parts: SIGNOFF PASS at both, the base part
byte-identical to release 1.1; the derivative's row. Make failed on the
derivative's tree skew (0.888 ns at slow).

(10) Release 2.0: both parts SIGNOFF PASS with the release bars from one
clean checkout, every own check passed; the derivative's row (the base
part's figures equal R17's).

Runs R13 to R16 are release 1.1's power recovery. Release 1.0 is commit
d283f98, whose figures came from R11 and R12.

``runs/signoff.csv`` holds the main figures of R32's layouts (rows
``anguilla`` and ``anguilla_eco``) and of R33's (rows ``anguilla_lf``,
``anguilla_lf_eco`` and ``anguilla_100``) as the sign-off command wrote
them; its ``record`` check compares every later run with them. Up to
release 3.0 it held R16's, R23's, R26's and R30's, and for release 1.0
R11's (R11 and R12 rebuild R10's layout exactly).

(11) The base part's ECO level ``anguilla_eco``: the connectivity and route
steps on the released layout, checks passed over a full run and a run of
the checks that had failed on a stale GDS and a misread frozen table.

(12) The derivative's ECO level ``anguilla_lf_eco``, as (11).

(13) Release 2.1: both ECO levels' rows (``anguilla_eco``, then
``anguilla_lf_eco``), SIGNOFF PASS with the release bars from one clean
checkout together with both released parts, which equal release 2.0.

(14) Rebuild of release 2.1's four levels from 67e5a27 and timing-only
sign-off runs of ``anguilla`` and ``anguilla_eco``: the ECO levels' DEF and
GDS digests, and the tree skew rise traced to the rerouted ``test_mode``
branch's coupling.

(15) The grade's ten development layouts; the row gives the last one's
sign-off run of its timing and placement checks.

(16) The grade's first full sign-off run and record rows: timing, DRC, LVS,
IR drop and power passed; bench, gate-level runs, coverage and mutants
failed on the locked testbench at 10 ns, placement and a port check on
faults that the last trial of R29 mends.

(17) Release 3.0: the grade's row. The four levels of release 2.1 rebuilt
equal to their release digests, with their R27 figures.

(18) The SPI slave's framing repair: the base part's row, then its ECO
level's, both SIGNOFF PASS. The derivative failed its slew limit and the
grade its sample window at the pins, so their layouts were replaced in
R33.

(19) The derivative's, its ECO level's and the grade's rows, with the
mended timing ECO.

(20) The grade's row, with its SRAM clock schedule placed again on the
global routes and judged and mended on the routed tree; nine development
builds of the grade before it, the ECO's skew judgement failing on a
0.3 ns limit, and a rebuild of ``anguilla`` and ``anguilla_lf`` through the
timing ECO at e1ecec7 (databases byte-identical to R32's and R33's) are
described in the record.
