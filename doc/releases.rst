.. ============================================================================
.. releases.rst  Releases of Anguilla-DAS, their runs and figures
.. ============================================================================

=======================
Anguilla-DAS releases
=======================

Two parts are built from the same RTL and flow: the base part (level
``anguilla``) and the derivative Anguilla-DAS LF (level ``anguilla_lf``).
Each has a metal-only ECO level since release 2.1 (``anguilla_eco`` and
``anguilla_lf_eco``), and release 3.0 adds a 100 MHz grade of the base part
(``anguilla_100``). A release is a commit whose levels were built on a
clean clone beside the locked limits and signed off with the release bars.
The current release's targets and figures are in the README, and this
document keeps every release's run, figures and open items.

1. Release history
==================

The releases are listed below with the runs that recorded their figures and
signed them off.

.. table:: Releases

   =======  =======  ======================================================  ======================
   Release  Commit   Parts                                                   Record and release run
   =======  =======  ======================================================  ======================
   1.0      d283f98  base part                                               R11, R12
   1.1      f5e1bd5  base part with clock gating                             R16, R17
   2.0      f278073  base part as 1.1, Anguilla-DAS LF with spare cells      R23 (record), R25
   2.1      67e5a27  both parts as 2.0, and their ECO levels with the clock  R26 (record), R27
                     gate test enable on ``scan_en``
   3.0      589d3db  the four levels as 2.1, and the 100 MHz grade           R30 (record), R31
                     ``anguilla_100``, not signed off
   =======  =======  ======================================================  ======================

Release 2.0 released both parts from one checkout, the derivative for the
first time and the base part byte-identical to release 1.1. The three
commits that followed 2.0 (99f5f98, 6ad558d and 956f2cb) add run records,
the pictures and generated tables of R25 and documents. The two that
followed 2.1 (d1b1447 and dc1ce13) add the run record, generated tables,
pictures and documents of R27. None of these changes the RTL, the ECO
patch, the constraints, the benches or the flow.

2. Release 2.1
==============

Release 2.1 (commit 67e5a27) is a metal-only change of both released parts.
Every clock gate takes ``scan_en`` on its test enable in place of
``test_mode``, so that scan capture observes the gates' enables. Each part
has an ECO level for it that starts from the part's release 2.0 layout.

2.1 Release run
---------------

On a clean clone of commit 67e5a27 beside the locked limits, with an empty
home folder, one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN_NAME=R27`` ran the four levels (run R27,
``runs/027-release-2.1.rst``) and ended with exit code 0 after 121 minutes.
Make ran each part as a chain, its released level and then its ECO level,
with the two chains side by side and each sign-off run on 7 cores. The
machine used up to 36 GB of its 47. Every level ran the whole sign-off run
with the release bars, the lock and the record compared, every own check
and the hand-off views. Each ECO level first checked its start against
release 2.0's digests (section 3.3), so the released parts' netlists,
routed DEFs and GDS are those of 2.0. The verdicts are given below.

.. table:: Verdicts of the release run of 2.1, R27

   ===================  ============  ====================  ============  =========
   Level                Verdict       Checks                Sign-off run  Level run
   ===================  ============  ====================  ============  =========
   ``anguilla``         SIGNOFF PASS  30 passed, none open  41 min        53 min
   ``anguilla_eco``     SIGNOFF PASS  31 passed, none open  39 min        46 min
   ``anguilla_lf``      SIGNOFF PASS  30 passed, none open  52 min        64 min
   ``anguilla_lf_eco``  SIGNOFF PASS  31 passed, none open  49 min        58 min
   ===================  ============  ====================  ============  =========

The host port, duty cycle, sample window and port margins passed their own
checks at both ECO levels, as did the scan shift of every chain and the
four-state run on each ECO netlist.

2.2 Metal-only ECO
------------------

The ECO is a patch in ``eco/`` that make applies to a copy of the released
RTL, and two scripted steps on the released routed database. The
connectivity step (``flow/eco_connect.tcl``) moves the test enables, and
the changed nets are routed with every other net held fixed
(``flow/eco_route.tcl``, ``flow/eco_splice.tcl``). The flow's final report,
GDS merge, seal ring and fill follow (design specification, section 11). No
cell is added, removed, moved or resized, and the frozen comparison with
the released layout passed at both levels.

.. figure:: figures/eco_eco.png
   :width: 320px
   :alt: Nets changed by the ECO of anguilla

   Nets changed by the ECO of the base part, run R27

.. figure:: figures/eco_lf_eco.png
   :width: 320px
   :alt: Nets changed by the ECO of anguilla_lf

   Nets changed by the ECO of the derivative, run R27

The pictures draw what is left of the ``test_mode`` nets in red, the
``scan_en`` branches in green and the clock gates as white squares, over
the outlines of the SRAMs and pads. ``doc/eco_nets_eco.rst`` and
``doc/eco_nets_lf_eco.rst`` list every pin moved and net rerouted.

2.3 Before and after
--------------------

The figures of each released part and of its ECO level in the same run are
compared below.

.. table:: Released parts and their ECO levels, R27

   =====================  ============  ================  ===============  ===================
   Figure                 ``anguilla``  ``anguilla_eco``  ``anguilla_lf``  ``anguilla_lf_eco``
   =====================  ============  ================  ===============  ===================
   Capture detection      0 of 54       30 of 54          0 of 60          33 of 60
   Nets rerouted          -             9                 -                23
   Setup, ``func``, slow  +1.264 ns     +1.265 ns         +1.210 ns        +1.210 ns
   Hold, fast             +0.101 ns     +0.101 ns         +0.093 ns        +0.093 ns
   Tree skew, slow        0.538 ns      0.561 ns          0.510 ns         0.517 ns
   IR drop, VDD           0.37%         0.37%             0.46%            0.46%
   Power                  49.16 mW      49.16 mW          52.88 mW         52.88 mW
   =====================  ============  ================  ===============  ===================

2.4 Views for packaging
-----------------------

For 2.1 parts, packaging and test take the hand-off views of the ECO levels
from ``build/handoff_eco/`` and ``build/handoff_lf_eco/`` (GDS, LEF,
Liberty, netlists, SPEF, SDC and pad list, each read back in R27). They are
named after the part's top as in 2.0, and the GDS top cells, pins and pad
list are those of 2.0. Scan patterns must come from the 2.1 netlists,
because 2.0 patterns are not valid on 2.1 parts. The tester changes
``scan_en`` between 27.2 and 37.4 ns after the rising edge of ``clk``
(integration notes, section 10).

3. Release 2.0
==============

3.1 Release run
---------------

Release 2.0 is commit f278073. On a clean clone of that commit beside the
locked limits, with an empty home folder, ``make LEVEL=anguilla_lf signoff
SIGNOFF_FLAGS=--release`` and ``make LEVEL=anguilla signoff
SIGNOFF_FLAGS=--release`` ran side by side in their own folders (run R25).
Each built its part from synthesis to GDS, ran the whole sign-off run with
the lock and the record compared, every own check on the routed chip and
the hand-off views, and ended with exit code 0, in 65 and 53 minutes. Run
record R25 (``runs/025-release-2.0.rst``) holds each part's check lines and
times and its five worst setup and hold paths. The verdicts are given
below.

.. table:: Verdicts of the release run of 2.0, R25

   ===============  ============  ====================  ============  ==========
   Part             Verdict       Checks                Sign-off run  Whole part
   ===============  ============  ====================  ============  ==========
   ``anguilla``     SIGNOFF PASS  30 passed, none open  42 min        53 min
   ``anguilla_lf``  SIGNOFF PASS  30 passed, none open  54 min        65 min
   ===============  ============  ====================  ============  ==========

The first release run (R24, commit dec186e) signed off both parts but
failed the derivative's own clock tree check (0.888 ns of skew at slow,
with spare cells in the bank channel). Run record R24 gives the cause and
the placement trials.

3.2 Base part
-------------

The base part's synthesized netlist and routed DEF are byte-identical to
release 1.1's (sha256 92f79c86...5b461 and 31617e4e...cd68d in R24 and R25,
as in R17 and R21), so its figures stay those of release 1.1 (section 4.3).
R25 measured the same setup, hold, power, IR drop, skew and own-check
figures, and ``make equivalence-release`` proved its netlist equal to
release 1.1's RTL again.

The shared RTL and scripts leave the base part as released. The
derivative's structures stand in generate and flow branches that the base
part's settings switch off, and the spare stage runs at the derivative
alone. The base part gained its own ``backgap`` case (verification, section
5.1) and the ``clockstop`` step, which pass on its RTL and netlists. Its
closed and open items are those of release 1.1 (section 4.6), with the base
part's waiting writes now exercised.

3.3 Mask digests
----------------

The masks of release 2.0 are recorded as sha256 digests of each part's
synthesized netlist, routed DEF and GDS, from a clean build of commit
956f2cb (release commit f278073 with records only). The GDS digest covers
each structure's elements in sorted order with the stream's write dates
read as zeros. This is needed because the tiled fill inserts its squares in
the order in which its worker processes finish, and the stream carries the
time of writing. The files ``eco/release_2.0_anguilla.sha256`` and
``eco/release_2.0_anguilla_lf.sha256`` hold the digests listed below, and
``make eco-start-check`` at each ECO level compares the rebuilt start with
them (``scripts/check_digests.py``) and stops on a difference.

.. table:: Mask digests of release 2.0 (sha256)

   ===============  ======================================  ====================================================================
   Part             File                                    sha256
   ===============  ======================================  ====================================================================
   ``anguilla``     ``build/synth/anguilla_synth.v``        ``92f79c869234d38cb7223e3a21be0f40c81c81a9dc3c51ded909ead53db5b461``
   ``anguilla``     ``build/anguilla/final.def``            ``31617e4e3f3358b8b6e9e705bd4672ffb632ee35d401955b95a09fbe77ccd68d``
   ``anguilla``     ``build/anguilla/anguilla.gds``         ``537220aece502cafa52024a10e0cb986e49ca83e67db18057923bd00886d0a72``
   ``anguilla_lf``  ``build/synth_lf/anguilla_lf_synth.v``  ``076e2b61c637961b5f3040f75d76999ef3bf635fe83cda444a167525a6a08fbe``
   ``anguilla_lf``  ``build/anguilla_lf/final.def``         ``2cfe1955fa18f543c19c8672b6b129cc8b6e5d4645e3a0ad0d5f70140d7f992d``
   ``anguilla_lf``  ``build/anguilla_lf/anguilla_lf.gds``   ``d6e9dfd5161eccd2d95834fb5595f70fa6c02eabc871b63dbff7908f6c6f72a6``
   ===============  ======================================  ====================================================================

3.4 Anguilla-DAS LF
-------------------

The derivative's RTL is that of its freeze (b512b3e) and its outline that
of 459f602 (section 3.7). Release 2.0 adds spare cells to its layout and
signs it off at every target of its limits and plan.

.. figure:: figures/routed_lf.png
   :width: 320px
   :alt: Routed layout of anguilla_lf_chip

   Routed layout of Anguilla-DAS LF

.. figure:: figures/placed_lf.png
   :width: 320px
   :alt: Placed cells of anguilla_lf_chip by unit

   Placed cells of Anguilla-DAS LF by unit

The fraction banks stand at the north end of the east column with their
bank-end registers (pink) in the channel between them, and the SPI slave
and registers (cyan) in the middle of the column. The hollow white squares
are the spare clusters. The colours of the other units are those of the
base part (section 4.3). The targets and the figures of R25 are listed
below.

.. table:: Targets of Anguilla-DAS LF, run R25 at commit f278073

   ====================================  =====================  ==================================  ==========================
   Target                                Limit                  Measured                            Source
   ====================================  =====================  ==================================  ==========================
   Tap words per 1,000 cycles            at least 250           250                                 bench workload run
   Tap latency                           8 cycles               8 on every channel                  bench workload run
   Tap latency pad to pad                at most 102.85 ns      100.430 ns slow, 94.526 ns fast     ``make tap-latency``
   Tap latency, cross-check              at most 102.85 ns      99.037 to 99.528 ns slow            ``make tap-sim``
                                                                                                    (simulation with delays)
   Setup slack, slow corner              at least 0             func +1.210 ns, shift +6.274 ns     sign-off
   Hold slack, fast corner               at least 0             func +0.096 ns, shift +0.093 ns     sign-off
   Bus stage slack                       at least 1.143 ns      1.254 ns sample input (worst),      ``make bus-slack``,
                                                                fraction bus 5.418 and 5.769 ns     ``make bus-plan``
   Host port at 45% to 55% duty          setup and hold at      5.390 ns setup, 1.316 ns hold       ``make duty-cycle``,
                                         least 0                (slow)                              ``make port-margins``
   Clock insertion                       at most 3.5 ns         2.487 ns slow, 1.580 ns typical,    ``make clock-tree-check``
                                                                1.061 ns fast
   Clock skew, the tree's own            at most 0.6 ns         0.510 ns slow, 0.316 ns typical,    ``make clock-tree-check``
                                                                0.203 ns fast
   Clock skew, sign-off's figure         reported               1.157 ns                            sign-off ``clock_skew_ns``
   Static IR drop (estimate)             3% per rail            0.46% (5.6 mV)                      sign-off
   Top signal layer                      Metal5                 Metal5                              flow settings, sign-off
                                                                                                    routing
   DRC and LVS, with seal ring and fill  clean                  0 markers, LVS clean                sign-off
   Die area                              at most 9,444,200 um2  9,444,189 um2 (3073.14 um side)     sign-off goal
                                         (locked)
   Core                                  square at 52%          2391.36 x 2392.74 um                sign-off goals
   Cells                                 ceiling 51,000         26,659 at synthesis (sign-off's     sign-off ``size``
                                                                count), 289 spares added in layout
   Line and branch coverage              90%                    99.8% and 99.3%                     sign-off
   Mutants caught                        26 of 30, 14 of 20 in  27 of 30, 19 of 20                  sign-off
                                         control
   Power, workload (estimate)            recorded               52.88 mW (pads 23.87 mW)            sign-off power check
   ====================================  =====================  ==================================  ==========================

3.5 Spare cells
---------------

The layout holds 289 spare cells of 4,075 um2 (0.69% of the cell area) in
25 clusters over the eight logic regions, with 110 tie cells holding their
inputs low. The mix is two-input gates, and-or-invert gates, inverters and
buffers of two strengths, multiplexers, exclusive-or gates and 26 flops.
Gates and ties are held from repair. The flops take their region's clock
ahead of its clock gates, with data tied low and reset tied inactive.
``flow/spares.tcl`` adds them after global placement, and ``make
spare-table LEVEL=anguilla_lf`` writes ``doc/spares_lf.rst`` with each
spare's cell, place and region and the nearest cluster to each long bus's
ends. The specification, section 10.8, gives the mix and the metal-only
fix stage, which release 2.1 wrote.

3.6 Closed and open for the derivative
--------------------------------------

Closed for the derivative in release 2.0 are the locked outline goal, the
spare cells with their table and picture, and the integration notes
(section 9). Also closed are the analysis of the second mutant draw (27 of
30 with the ``randomizer`` and ``clockstop`` cases, every other survivor
with its reason in the verification plan, section 5.3), the base part's own
case of waiting writes (``backgap``, with ``make waiting-writes`` failing
each bad band filter copy at both parts), the worst paths in the release
record and the routed bus tables regenerated from R25.

The items below were left open for the derivative.

- The metal-only fix stage of release 2.0 was described but not written.
  Release 2.1 wrote and ran it (section 2).
- The derivative's rows of ``runs/signoff.csv`` were R23's until R26
  renewed them from the released layout.
- Power, supply current and IR drop are estimates.
- The bond wire lengths and the die paddle of the 68-lead QFN have not been
  checked against the 3073.14 um die.
- After ``test_mode`` is left without a chip reset, the SPI slave's first
  transfer is one bit out of frame. Release 2.1 specifies the reset after
  a scan test and checks it (verification, section 5.5), and the RTL is as
  released.
- The fraction port's bank enables and the band filter's stage valid flags
  pair with the RTL by the random runs of the sign-off rtl check, not by
  name (``[[retimed]]`` in ``signoff/anguilla_lf.toml``).
- The open items of release 1.1 that the derivative shares (GR-7, tap-sim
  scope, shift at 45% and 55% by hand, hand-off Liberty exceptions, the
  timing ECO timing both corners in one session).

3.7 RTL freeze of Anguilla-DAS LF
---------------------------------

The derivative's RTL is frozen as it stands at commit b512b3e, after its
first full pass (run R20), and its outline was fixed with it at commit
459f602. The frozen netlist has 26,691 cells (5,234 registers) and 527,043
um2 of cells with every flop at its scan size. With 2,446,855 um2 of SRAM,
a square core at 52% is 2391.36 x 2392.74 um and the die 3073.14 um a side,
with the 68 pads on their sides in order at a 139 um pitch. The outline is
set in ``flow/config_lf.mk`` and held by the core and die goals of
``signoff/anguilla_lf.toml``. Every later RTL change needs a reason from a
report, a review or a failing test.

Before the freeze the derivative was placed in both floorplans of the plan
(run R19). The proposal, with the fraction banks at the north end of the
east column, was taken at +0.091 ns of placed setup slack at the slow
corner with scan, clock gates, 5% derates and 0.35 ns of uncertainty. The
24-bit section update was judged at synthesis (-0.18 ns before repair, in
a difference stage) and at placement, and needs no extra pipeline stage.
The first full pass routed the chip with +1.205 ns of setup slack and
+0.080 ns of hold, wrote its GDS and ran the whole sign-off in both modes.
It passed 27 checks. One Metal2 density window of the fill failed DRC, and
the record check found no recorded run of the derivative. Neither called
for an RTL change, and the fill was mended (run record R20).

4. Release 1.1
==============

4.1 Clock gating and release run
--------------------------------

Release 1.1 recovers power with clock gating and keeps every target of
release 1.0, which is commit d283f98. Twenty-four new clock gates, each the
``clock_gate`` wrapper with its test-mode override, hold the band filter's
stages, the strain unit's delay line and frame registers, the configuration
and counter registers, the event queue's head and the output stage's record
between the loads that their existing enables allow (specification, section
9, and its review in the design review, section 3). Each register keeps its
enable as a data enable, so the netlist is equivalent register by register
to the release 1.0 RTL with the gates read as enables (``make
equivalence-release``).

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
f5e1bd5, in a folder where the locked limits are present, rebuilt the chip
and ran the full sign-off run and every own check (run R17). The verdict
was **SIGNOFF PASS** with the lock compared and 30 checks passed, none
open, and there is no ``signoff/pending``. Every own check passed and
``make`` ended with exit code 0 (about 100 minutes). The figures it
compared were recorded from the same layout in run R16
(``runs/signoff.csv``). Later commits add the derivative and leave the base
part's netlist and layout as they were (section 3.2).

4.2 Power
---------

The workload's power fell from 55.04 mW to 49.16 mW at the typical
corner, and the core's (all but the output pads) from 31.12 mW to
25.24 mW (18.9% less), under the goal of 26.45 mW (``power_mw`` at most
50.37 mW in ``signoff/anguilla.toml``). The table below gives power by unit
from the sign-off power check's instance tables
(``scripts/power_by_unit.py``).

.. table:: Power by unit, typical corner, R12 (release 1.0) and R16 (release 1.1)

   ========================================  =============  =============
   Unit                                      1.0, R12 (mW)  1.1, R16 (mW)
   ========================================  =============  =============
   Band filter                               6.77           4.29
   Clock tree (buffers outside the units)    5.25           3.75
   Strain                                    1.87           1.37
   Detector                                  1.80           1.80
   Registers                                 1.04           0.03
   Grouping                                  0.51           0.51
   Output stage                              0.38           0.20
   Event queue                               0.32           0.11
   State and energy SRAMs                    10.87          10.88
   Mean, spread, run, track and event SRAMs  1.24           1.23
   Other units and top-level cells           1.07           1.07
   Core                                      31.12          25.24
   Output and input pads                     23.92          23.92
   Chip                                      55.04          49.16
   ========================================  =============  =============

By kind of cell the flops went from 13.30 to 8.88 mW and the clock tree's
buffers and gates from 5.26 to 3.81 mW. The SRAMs (11.08 mW), the pads and
the other logic did not change. R17 measured 49.16 mW on the same layout.

4.3 Targets of the base part
----------------------------

Every figure below is from the release layout of 1.1, which R16 recorded
and R17 rebuilt exactly and signed off. Release 1.0's figures are in
``runs/012-release-1.0.rst``.

.. table:: Targets of the base part, run R17 at commit f5e1bd5

   ===========================================  =======================  =================================  =============================
   Target                                       Limit                    Measured                           Source
   ===========================================  =======================  =================================  =============================
   Tap words per 1,000 cycles of ``din_valid``  at least 250             250                                bench workload run
   Tap latency                                  8 cycles, at most 9      8 on every channel                 bench workload run
   Tap latency pad to pad                       at most 102.85 ns        100.483 ns slow, 94.511 ns fast    ``make tap-latency`` (timing,
                                                                                                            the figure of record)
   Tap latency, cross-check                     at most 102.85 ns        99.613 ns slow, 94.320 ns fast     ``make tap-sim`` (simulation
                                                                                                            with delays, no derates)
   Setup slack, slow corner                     at least 0               func +1.264 ns, shift +6.182 ns    sign-off
   Hold slack                                   at least 0               +0.266 ns slow, +0.101 ns fast     sign-off
   Bus stage slack                              at least 1.143 ns        1.542 ns sample input (worst)      ``make bus-slack``,
                                                                                                            ``make bus-plan``
   Host port at 45% to 55% duty                 setup and hold at least  5.470 ns setup, 1.293 ns hold      ``make duty-cycle``,
                                                0 beyond 10 ns and 2 ns  (slow)                             ``make port-margins``
   Clock insertion                              at most 3.5 ns           2.761 ns slow, 1.727 ns typical,   ``make clock-tree-check``
                                                                         1.145 ns fast
   Clock skew, the tree's own                   at most 0.6 ns           0.538 ns slow, 0.307 ns typical,   ``make clock-tree-check``
                                                                         0.173 ns fast
   Clock skew, sign-off's figure                reported                 1.450 ns (shift), 0.930 ns (func)  sign-off ``clock_skew_ns``
   Power, workload run (estimate)               at most 50.37 mW (core   49.16 mW (core 25.24 mW)           sign-off goal, typical corner
                                                at most 26.45 mW)
   Static IR drop (estimate)                    3% per rail              0.37% (worst rail, 4.4 mV)         sign-off
   DRC and LVS                                  clean                    0 markers, LVS clean               sign-off
   Die area                                     at most 8,626,330 um2    8,626,321 um2 (2937.06 um side)    sign-off goal
   Core                                         square at 52%            2253.1 x 2256.7 um, 52.9% routed   ``make floorplan-check``
   Cells                                        about 31,000, ceiling    23,978 by sign-off's count         sign-off ``size``
                                                62,000
   Line and branch coverage                     90%                      99.8% and 99.3%                    sign-off
   Mutants caught                               26 of 30, 14 of 20 in    27 of 30 (90%), 19 of 20 (95%)     sign-off
                                                control
   Equivalence with release 1.0                 register by register,    equivalent                         ``make equivalence-release``
                                                gates as enables
   ===========================================  =======================  =================================  =============================

A stricter copy of the kit's antenna deck, which also counts a driver that
only a higher metal joins, found 0 markers on the GDS of the release layout
(70 minutes, run by hand).

.. figure:: figures/placed.png
   :width: 320px
   :alt: Placed cells of anguilla_chip by unit

   Placed cells of the base part by unit (``make picture``)

The picture shows the placed cells of the release layout coloured by unit,
as listed below.

.. table:: Colours of the placed-cell picture

   =======  ===================================================================
   Colour   Unit
   =======  ===================================================================
   orange   strain
   yellow   band filter
   green    detector
   blue     grouping
   violet   event queue
   magenta  output stage
   red      tap stations A and B
   cyan     SPI slave and registers
   white    input capture and clock cells
   grey     scan, clock tree and repair cells outside the units, SRAMs and pads
   =======  ===================================================================

4.4 Sample window at the pins
-----------------------------

The constraints count the sample window (1.0 to 4.6 ns) from the board's
clock edge ahead of the board drivers, with ``sg13g2_buf_4`` on the data
and ``sg13g2_buf_8`` on ``clk``. ``make port-margins`` also times the
window at the pins, from the ``clk`` edge at the clock pad's pad pin to the
data at the data pads' pad pins, with the buf_4 driver's edge rate but not
its delay. Only the second line of the table below is measured at the
pins.

.. table:: Sample window, run R17 at commit f5e1bd5

   =====================================================  ==========  =========  ==========  =========
   Timed from                                             Setup slow  Hold slow  Setup fast  Hold fast
   =====================================================  ==========  =========  ==========  =========
   Board's clock edge, constraints (``sample inputs``)    1.542 ns    2.253 ns   4.705 ns    1.405 ns
   Clock pad's pad pin, at the pins (``sample at pins``)  2.359 ns    1.212 ns   4.967 ns    1.061 ns
   =====================================================  ==========  =========  ==========  =========

On release 1.0 (R12, commit 893ea2a) the same two lines gave 1.477, 2.198,
4.658 and 1.398 ns, and 2.294, 1.157, 4.920 and 1.054 ns. Sign-off's own
functional hold on ``din`` was 1.360 ns slow and 1.131 ns fast, counted
like the first line.

At the pins, setup has about 0.8 ns more margin at slow than the
constraints show, and hold about 1.0 ns less at slow and 0.3 ns less at
fast, because the data driver's delay into its pad is longer than the
clock driver's. Both are positive.

4.5 Clock skew figures
----------------------

The tree's own skew is the latest minus the earliest insertion delay over
the 4,640 register and SRAM clock pins on ``clk``, each from the board's
edge at the clock pad's pad pin, with extracted parasitics and no derate.
This is the quantity that the 0.6 ns target bounds (``make
clock-tree-check``). The sign-off command's ``clock_skew_ns`` takes the
active edge at every register and latch clock pin, SRAMs and clock gates
left out, each as the midpoint of its early and late arrival from the
``clk`` port.

On release 1.0 (R12) it was 0.933 ns against the tree's 0.546 ns. The
derates, the duty-cycle latency and the board's clock edge each account for
0.000 ns of it, since they cancel in the midpoints or move both extreme
pins alike. All of it is the spread of two falling-edge sinks. The scan
lockup latch ``scan_lockup_0`` opens on the falling edge and gets the clock
pad's slower fall (2.816 ns), and ``out_clk_q`` is fed by its own inverter
high in the tree (1.883 ns). The rising-edge registers alone span
0.334 ns. The specification, section 1.3, gives the table.

On release 1.1 (R17, and R18 on the same layout) the figure is 1.450 ns,
set in the shift mode by the lockup latch ``scan_lockup_1`` (3.515 ns)
against ``out_clk_q`` (2.065 ns). In scan shift the SPI registers and that
latch take ``clk`` through the SPI test clock mux, so the SPI's own small
tree hangs below a leaf of the ``clk`` tree. From the last shared buffer,
the latch's path has 0.46 ns of tree levels, 0.18 ns of mux, 0.55 ns of
SPI tree, 0.20 ns of the armed-flag clock mux and 0.25 ns of buffers,
against 0.27 ns to ``out_clk_q``, which with half the derated spread
(0.08 ns) gives 1.450 ns. In the functional mode it is 0.930 ns, from the
same pair as in release 1.0. The derivative's figure on its first full pass
(R20) is 1.171 ns, set the same way by the SPI's ``miso_q`` against
``out_clk_q`` (specification, sections 1.3 and 10.7).

4.6 Closed and open
-------------------

Closed for release 1.1 are the power goal, the gating plan and its review,
equivalence with release 1.0, the balance of gated branches in the clock
tree, the breakdown of the sign-off clock skew, the sample window at the
pins and the integration note on reset after a scan test.

The items below were left open.

- Power and static IR drop are estimates. Power is taken at the typical
  corner from a workload run without cell delays (no glitch power), and IR
  drop is static with the pads' own current left out.
- With ``test_mode`` on the gates' test enable, scan capture never observes
  a gate's enable, so a gate stuck shut escapes the scan test (review
  finding GR-7). The 1.0 gates share this. Release 2.1 closed it.
- The half-rate clock gate also opens while the output stage is in reset,
  only so that simulation from a random start applies that reset. The
  release equivalence check takes the gate's enable from the phase register
  alone for that reason, and the bench's reset runs cover the term.
- The tree builder balances gated branches coarsely. The flow moves late
  gates up the tree after the tree step and on the global routes, and the
  slow corner's skew of 0.538 ns leaves 62 ps to the 0.6 ns target.
- The hand-off Liberty models leave out exceptions with ``-through`` or
  ``-to``. The corner SPEFs scale the kit's nominal extraction by 1.12 and
  0.88 in capacitance, as sign-off does, with nominal resistance.
- The tap simulation with delays covers the first two pulses at a 50% duty
  cycle without derates, with the scan inputs' timing checks taken out.
- Scan shift is constrained with the tester's clock at 50%. Shift at 45%
  and 55% was timed once by hand on release 1.0's layout.
- The flow's timing ECO times both corners in one session, which reads
  setup lower than per-corner timing.
- The strict antenna deck is run by hand (0 markers on the 1.1 GDS), not
  by ``make signoff``.
- Four bands meet DR-7 only with shifts 1 and 2 in the base part. The
  derivative Anguilla-DAS LF widens the sections instead.

5. RTL freeze of the base part
==============================

The RTL was frozen for release 1.0 at commit 441f4d4. Release 1.1 changes
it only for clock gating (specification, section 9), with each change
citing the power report and the review. Synthesis gives 24,036 cells with
404,932 um2 of standard cells (about 473,000 um2 once every flop has its
scan size), and the macros take 2,166,490 um2. At 52% utilization this
fixes a square core of 2253 um a side (2253.12 x 2256.66 um on the site and
row grid) and a die of 2937.06 um, with the core ring, I/O cells, bond pads
and seal ring offset outside the core. The outline is set in
``flow/config.mk`` and held by the locked die-area goal and by the core and
die goals in ``signoff/anguilla.toml``. Every later RTL change needs a
reason from a report, a review or a failing test.


6. Release 3.0
==============

Release 3.0 (commit 589d3db) adds the 100 MHz grade of the base part,
level ``anguilla_100`` (design specification, section 12), and keeps the
four levels of release 2.1 as released.

6.1 Release run
---------------

On a clean clone of commit 589d3db beside the locked limits, with an empty
home folder, one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN_NAME=R31`` ran the five levels (run R31,
``runs/031-release-3.0.rst``) as three chains, with at most two sign-off
runs at once. The four levels of release 2.1 ended SIGNOFF PASS with the
release bars, and their built files equal their release digests
(``make release-digest-check``): the parts' netlists, DEFs and GDS those of
release 2.0, and the ECO levels' DEFs and GDS those of release 2.1. The grade
ended SIGNOFF FAIL on its bench, gate-level runs, coverage and mutants,
which its locked testbench fails at 10 ns, and on its record, whose rows
(from R30) were committed after the clone. Every own check of the grade
passed.

6.2 The grade before and after
------------------------------

The grade's first layout with the base part's flow at 10 ns (R29, trial 1)
is compared below with the released one.

.. table:: anguilla_100, first trial against release 3.0

   ================================  =====================  =====================
   Figure                            R29, trial 1           R31
   ================================  =====================  =====================
   Worst 2048x64 read                -0.124 ns (global      +0.075 ns (routed,
                                     route)                 sign-off)
   Sample input stage                about 0.11 ns (plan)   1.502 ns
   Tree's own skew, slow             -                      0.570 ns
   Tap latency pad to pad, slow      89.06 ns (plan)        89.091 ns
   Power                             about 56 mW (plan)     55.96 mW
   ================================  =====================  =====================

The grade's placed cells by unit (``doc/figures/placed_100.png``) and its
routed layout before fill (``doc/figures/routed_100.png``) are R31's.

6.3 Views for packaging
-----------------------

``make handoff LEVEL=anguilla_100`` writes the grade's views to
``build/handoff_100/`` and reads each back, as for the base part (section
2). In R31 the abstract read back at 2937.060 x 2937.060 um with 46 signal
pins, the Liberty models of the three corners with 46 pins each and the
netlist with 68 I/O cells. The pad list, outline and package are the base
part's.
