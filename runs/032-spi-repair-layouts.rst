.. ============================================================================
.. 032-spi-repair-layouts.rst  All five levels laid out with the SPI repair
.. ============================================================================

=======================================================
R32  All five levels laid out with the SPI slave repair
=======================================================

1. Run
======

The SPI slave's framing repair (commit f3454b0) changes ``rtl/`` under every
level, so every layout is built anew. Development builds of ``anguilla``,
``anguilla_lf`` and ``anguilla_100`` at f3454b0 closed at the flow's own
timing (setup +1.033, +1.062 and +0.128 ns at slow, hold +0.093, +0.074 and
+0.088 ns at fast). Their DEFs equal R32's, since the flow's inputs did not
change between the two commits.

A clean clone of commit 8a249f5 with an empty home folder then ran one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_NAME=R32`` from 13:25, in
the three chains of ``make signoff``, with a CI run beside it for 39
minutes and R33 beside it from 15:04. The release digest checks no longer
run, since the new layouts differ from release 3.0's by design. Make exited
with code 2 after 172 minutes, with a peak resident size of 25 GB for one
process.

.. table:: Verdicts, R32

   ===================  ==============  ===============================================================
   Level                Verdict         Own checks
   ===================  ==============  ===============================================================
   ``anguilla``         SIGNOFF PASS    all passed
   ``anguilla_eco``     SIGNOFF PASS    all passed
   ``anguilla_lf``      stopped         electrical failed; the sign-off run was stopped in its DRC
                                        step, and its own checks and ECO level did not run
   ``anguilla_100``     SIGNOFF OPEN    ``make port-margins`` failed
   ===================  ==============  ===============================================================

2. Failures
===========

The derivative's slew check failed on one SRAM address pin:

.. code-block:: text

   anguilla_lf: FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
           u_core/g_fraction.u_frac_ram1/u_macro/A_ADDR[4] 0.7777 ns (at most 0.5952)

The pin is driven by ``eco_hold10883``, an ``sg13g2_buf_1`` that the timing
ECO added for the SRAM input hold margin. Legalization placed it at the
macro's corner, and it drove 323 um of wire along the macro's edge. The
ECO stage judged setup and hold only.

The grade's sample window at the pins lost its hold at slow:

.. code-block:: text

   anguilla_100: port margin slow sample at pins setup    2.283 ns  hold   -0.083 ns
   anguilla_100: port margins slow: 1 failed, least 0.000 ns

The ECO had taken both delay cells out of ``din_valid``'s path to bring its
setup from 0.206 ns to 1.473 ns, and its hold in the ECO's view (fast
parasitics at slow) fell to 0.359 ns, which is 0.44 ns above the window at
the pins. Both faults are mended in the ECO stage (commit ec97272), and the
three levels concerned are laid out again in R33.

3. Base part and its ECO level
==============================

The base part's ECO stage, run again with the mended script, gives a
byte-identical database, so R32's ``anguilla`` and ``anguilla_eco`` stand
for commit ec97272 and later. Their figures are listed below against
release 2.1's (R27).

.. table:: anguilla and anguilla_eco, R32 against R27

   ==================================  =========================  =========================
   Figure                              ``anguilla`` R32 (R27)     ``anguilla_eco`` R32 (R27)
   ==================================  =========================  =========================
   Setup, func / shift, slow           +1.046 / +6.141 ns         +1.046 / +6.149 ns
                                       (+1.264 / +6.182)          (+1.265 / +6.182)
   Hold, fast                          +0.093 ns (+0.101)         +0.092 ns (+0.101)
   Tree insertion / own skew, slow     2.793 / 0.489 ns           2.793 / 0.490 ns
                                       (2.761 / 0.538)            (2.784 / 0.561)
   Tap latency pad to pad, slow/fast   100.358 / 94.480 ns        100.368 / 94.482 ns
   Tap latency by simulation           90.54 to 99.48 ns          90.55 to 99.48 ns
   Bus stages, worst                   1.803 ns (1.542)           1.803 ns (1.542)
   Host port, 55% duty, slow           setup 6.932, hold 1.091    setup 6.922, hold 1.100
   Sample window at the pins, slow     hold 1.078 ns              hold 1.078 ns
   Power, IR drop                      48.98 mW, 0.37%            48.99 mW, 0.37%
   Coverage, lines / branches          99.8% / 99.1%              99.8% / 99.1%
   Mutants, all / control              27 of 30 / 19 of 20        26 of 30 / 19 of 20
   Cells (synthesis), die              23,996, 8,626,321 um2      23,970, 8,626,321 um2
   ECO: cells changed / nets rerouted  -                          0 / 19
   Capture check, ``SCE`` trace        0 of 54, reported          30 of 54, 24 listed; 27 of 27
   ``scan_en`` window, slow            -                          from 26.881 ns, 9.256 ns open
   ==================================  =========================  =========================

The ``rtl`` check proved the band filter with only its stage valid flags
listed under ``[[retimed]]``; 8 of 16,097 compare points (the accumulator's
cross product bits) rest on the random runs. The base part's synthesized
netlist is equivalent to release 1.1's RTL with the repaired SPI slave
(``make equivalence-release``), and a copy with one clock gate held shut is
not.

The generated tables of this run say "with uncommitted changes" because
the sign-off run with ``--record`` had already written ``runs/signoff.csv``
in the clone when they were made. No source file of the clone differed from
its commit.

4. Not checked
==============

The derivative's remaining checks and its ECO level were not run on R32's
layout. The grade's sign-off run was complete, but its layout is replaced in
R33.
