.. ============================================================================
.. 033-derivative-and-grade.rst  Derivative, its ECO level and the grade
.. ============================================================================

====================================================================
R33  The derivative, its ECO level and the grade with the mended ECO
====================================================================

1. Run
======

The timing ECO of commit ec97272 moves a hold buffer beside an SRAM pin
whose slew limit it breaks, and keeps the grade's sample inputs' hold at
slow over 0.65 ns as the ECO reads it, swapping a delay cell for a smaller
one where the trim would take it under. A clean clone of ec97272 with an
empty home folder ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_RUN_NAME=R33 CHAINS="anguilla_lf:anguilla_lf_eco anguilla_100"``
from 15:04, beside R32, with both runs sharing the two sign-off slots.
R32's own run of the derivative was stopped to free its slot.

.. table:: Verdicts, R33

   ===================  ============  ====================================================
   Level                Verdict       Own checks
   ===================  ============  ====================================================
   ``anguilla_lf``      SIGNOFF PASS  all passed
   ``anguilla_lf_eco``  SIGNOFF PASS  all passed
   ``anguilla_100``     SIGNOFF OPEN  ``make clock-tree-check`` failed; every other passed
   ===================  ============  ====================================================

The grade's sign-off run left open the four items that ``tb/pending`` lists
for its locked testbench, and nothing else:

.. code-block:: text

   anguilla_100: SIGNOFF OPEN anguilla_100 (not signed off): 25 passed; open: bench,
           coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

2. The ECO's changes
====================

At the derivative the ECO took three rounds. The first added the SRAM
input hold cells, the second moved ``eco_hold10883`` and ``eco_hold10845``
beside ``u_frac_ram1``'s ``A_ADDR[4]`` and ``A_ADDR[3]``, and the third
repaired the SRAM input hold that the second's rerouting had left under
the 0.1 ns margin (two of the fraction SRAM's data inputs, at 0.097 and
0.099 ns, in a development build that stopped after two rounds). The
sign-off run's electrical check then passed (19 of 19).

At the grade the trim removed one of ``din_valid``'s two delay cells and
swapped the other (``hold9914``) and ``din[0]``'s (``hold9298``) from
``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd1_1``. The sample window at
the pins then reads as below (``make port-margins``).

.. table:: Sample inputs of the grade, R32 against R33 (ns)

   ===============================  ==========  ==========
   Figure                           R32         R33
   ===============================  ==========  ==========
   Window at the pins, hold, slow   -0.083      +0.049
   Window at the pins, hold, fast   -           +0.510
   Sample inputs, setup, slow       1.465       1.465
   ``din_valid`` setup, ECO view    1.473       1.241
   ===============================  ==========  ==========

3. Figures
==========

The main figures of the three levels are listed below.

.. table:: R33 figures

   ===================================  ===================  ===================  ===================
   Figure                               ``anguilla_lf``      ``anguilla_lf_eco``  ``anguilla_100``
   ===================================  ===================  ===================  ===================
   Setup, func / shift, slow            +1.062 / +5.939 ns   +1.063 / +5.935 ns   +0.119 / +6.430 ns
   Hold, fast                           +0.073 ns            +0.073 ns            +0.087 ns
   Tree insertion / own skew, slow      2.706 / 0.479 ns     2.709 / 0.482 ns     2.659 / 0.732 ns
   Tap latency pad to pad, slow / fast  101.113 / 94.723 ns  101.113 / 94.723 ns  89.076 / 83.090 ns
   Tap latency by simulation            90.54 to 100.11 ns   90.54 to 100.11 ns   79.03 to 88.17 ns
   Bus stages, worst                    1.556 ns             1.559 ns             1.465 ns
   Host port setup / hold, slow         5.072 / 1.016 ns     5.075 / 1.013 ns     3.043 / 0.740 ns
   Sample window at the pins, hold      1.174 / 1.059 ns     1.174 / 1.059 ns     0.049 / 0.510 ns
   Power, IR drop                       52.93 mW, 0.47%      52.93 mW, 0.47%      55.95 mW, 0.42%
   Coverage, lines / branches           99.8% / 99.1%        99.8% / 99.1%        open
   Mutants, all / control               27 of 30 / 19 of 20  27 of 30 / 19 of 20  open
   Capture check                        0 of 60, reported    33 of 60, 27 listed  30 of 54, 24 listed
   ECO cells changed / nets rerouted    -                    0 / 14               -
   ``rtl`` check, random points         8 of 18,033          8 of 18,033          8 of 16,137
   Cells (synthesis)                    26,633               26,639               23,985
   ===================================  ===================  ===================  ===================

The ``rtl`` check's random points are the accumulator's cross product bits
at each level. On R32's layout of the derivative, checked alone on the same
narrowed entry, the proof also left 64 bits of the filter's stage state
register to the random runs (72 of 18,137).

4. The grade's clock tree
=========================

The tree check fails at the grade, as in R32:

.. code-block:: text

   latest insertion          2.659 ns  u_core/u_energy_ram/rdata[58]$_DFF_P_/CLK
   earliest insertion        1.927 ns  u_core/u_spread_ram/u_macro/A_CLK
   skew                      0.732 ns  limit 0.600 ns

When the tree was built, the schedule moved the four 2048x64 SRAM clocks
to 2.272 to 2.313 ns by its estimate, within 0.55 ns of the latest
register. On the routed tree at slow they read as below (ns), so the
schedule's estimate and the routed tree part by up to 0.39 ns at the spread
SRAM. The schedule is not judged again after routing, and no change was
tried in this run.

.. table:: SRAM clocks and read registers of the grade, R33, slow corner

   ======================  ========  ========  ========  ========  ========
   SRAM                    Clock     Reads     Reads     Reads     Offset
                                     min       mean      max
   ======================  ========  ========  ========  ========  ========
   u_energy_ram            2.106     2.524     2.607     2.659     0.501
   u_event_ram             2.029     2.244     2.272     2.284     0.243
   u_mean_ram              1.945     2.364     2.407     2.444     0.462
   u_run_ram0              2.332     2.337     2.351     2.357     0.019
   u_run_ram1              2.117     2.314     2.344     2.356     0.227
   u_spread_ram            1.927     2.348     2.374     2.430     0.446
   u_state_ram             2.056     2.407     2.544     2.603     0.488
   u_track_ram             2.100     2.310     2.317     2.340     0.218
   ======================  ========  ========  ========  ========  ========

The generated tables of this run say "with uncommitted changes" because
the sign-off run with ``--record`` had already written ``runs/signoff.csv``
in the clone when they were made. No source file of the clone differed from
its commit.

5. Not checked
==============

The grade's bench, coverage, mutants and gate-level runs stand open on its
locked testbench. The grade's tree skew is not mended.
