.. ============================================================================
.. 034-grade-clock-schedule.rst  The grade's clock schedule on the routed tree
.. ============================================================================

==================================================================
R34  The grade with its clock schedule judged on the routed tree
==================================================================

1. The miss
===========

Runs R32 and R33 laid the 100 MHz grade out again with the SPI slave's
framing repair, and its tree check failed at slow (0.6 ns limit):

.. code-block:: text

   latest insertion          2.659 ns  u_core/u_energy_ram/rdata[58]$_DFF_P_/CLK
   earliest insertion        1.927 ns  u_core/u_spread_ram/u_macro/A_CLK
   skew                      0.732 ns  limit 0.600 ns

R33's databases, timed stage by stage in the timer's terms at slow, show
where the schedule went wrong (ns, the spread SRAM's clock and the latest
rising-edge register):

.. table:: R33's grade, spread SRAM clock against the latest register

   ==========================  ============  ===============  ========
   Stage and parasitics        Spread SRAM   Latest register  Apart
   ==========================  ============  ===============  ========
   Tree, placement estimate    2.312         2.882            0.570
   Global routes, estimate     2.099         2.946            0.847
   Routed, extracted           2.153         2.915            0.762
   ==========================  ============  ===============  ========

After the tree the schedule placed the four 2048x64 SRAM clocks within
0.55 ns of the latest register on its estimate. On the global routes it
ran again but could only move a clock earlier, so it kept the spread SRAM
at 2.099 ns without judging it against the budget, while the read
registers that it gathered on later leaves and the global routes' longer
clock wires moved the latest register later. A branch of leaves at the
energy SRAM's read band (``din_valid_q`` and ``band_old_code_q`` among
them) lay 0.15 to 0.2 ns after the rest of the tree. The routed tree then
read 0.762 ns in the timer's terms and 0.732 ns in the tree check's.

2. Development builds
=====================

Each build below started from R33's placement, at the grade alone, in the
development checkout; the flow of commit e1ecec7 is the last. Slack is
the flow's own stage timing (one corner a session) unless the ECO's view is
named; the ECO's view takes early delays from the fast corner's
parasitics and reads SRAM reads about 0.1 ns worse than sign-off (R33:
+0.030 ns in the ECO, +0.128 ns in stage timing, +0.119 ns at sign-off).

.. table:: Development builds of the grade (setup at slow, ns)

   ===  ===============================================  ============  ==========================================
   No.  Change                                           Global route  Routed
   ===  ===============================================  ============  ==========================================
   1    clocks before the budget move later; drivers     -0.395        not routed: the mean SRAM's pin on the
        up to 0.6 ns before the budget tried                           detector gate's own output slowed the
                                                                       whole gated branch by 0.93 ns
   2    the same, drivers back to 0.35 ns                -0.074        not routed: the budget held, reads lost
                                                                       0.1 to 0.24 ns (spread -0.074)
   3    late leaves pulled up the tree, read leaves      -0.218        not routed: the energy read registers
        lifted by one buffer                                           pulled 0.4 ns early and lifted 0.13
   4    read leaves lifted by up to three buffers        -0.141        ECO failed, 55 energy reads
   5    two passes, each followed by repair; the ECO     +0.054        skew 0.626 before the ECO; a 0.1 ns
        judges the skew and adds a buffer at an early                  buffer at each early SRAM clock took the
        SRAM clock                                                     energy reads to -0.100 (ECO view)
   6    the ECO makes an SRAM's own clock buffer         +0.054        as 5: the energy SRAM shared its net
        smaller first
   7    SRAM clocks only through buffers of their own    +0.065        energy SRAM placed on the other half of
                                                                       the tree: reads -0.136 (ECO view)
   8    candidates above the read registers; the ECO     +0.051        skew 0.612 to 0.563 by five larger leaf
        makes late leaf drivers larger                                 drivers; energy reads -0.137 (ECO view)
   9    candidates above the worst read's register;      -0.005 (1)    skew 0.611 to 0.558, ECO passed; stage
        the ECO makes a missing read's leaf driver                     timing +0.101 / hold +0.264, +0.085
        smaller within the limit
   ===  ===============================================  ============  ==========================================

(1) The energy SRAM's read on the global routes' estimate; it reads
+0.101 ns once routed and extracted (stage timing after the ECO).

Build 5 showed the global routes' estimate and the routed tree apart by
0.07 ns in the other direction from R33's, and builds 5 to 8 that the
energy read's slack moved by 0.1 ns or more between the two where the SRAM
and its read registers hung on different halves of the tree (clock paths
that they do not share). That is why the SRAM clock is placed on its worst
read register's branch, and why the schedule is judged and mended once
more on the routed tree.

3. Run
======

A clean clone of e1ecec7 with an empty home folder ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_RUN_NAME=R34 CHAINS="anguilla_100"`` from
21:35, with a CI run of the same commit beside it (passed, 25.5 minutes).
The layout's ECO report equals build 9's, line for line.

.. table:: Verdict, R34

   ===================  ============  ====================================================
   Level                Verdict       Own checks
   ===================  ============  ====================================================
   ``anguilla_100``     SIGNOFF OPEN  all passed, ``make clock-tree-check`` among them
   ===================  ============  ====================================================

The run left open the four items that ``tb/pending`` lists for the grade's
locked testbench, and nothing else:

.. code-block:: text

   anguilla_100: SIGNOFF OPEN anguilla_100 (not signed off): 24 passed; open: bench,
           coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels,
           faults, record

The ``lock`` check found no locked limits beside the clone, which stood
outside the folder that holds them, and compared nothing. ``signoff run
signoff/anguilla_100.toml --only lock`` from the development checkout at
the same commit passed (3 of 3).

The run took 94 minutes and up to 18.4 GB.

4. The clock tree
=================

.. code-block:: text

   latest insertion          2.585 ns  u_core/u_state_ram/rdata[58]$_DFF_P_/CLK
   earliest insertion        2.053 ns  u_core/u_mean_ram/u_macro/A_CLK
   skew                      0.532 ns  limit 0.600 ns

The typical corner reads 0.320 ns and the fast corner 0.211 ns. The SRAM
clocks and their read registers at slow (ns):

.. table:: SRAM clocks and read registers of the grade, R34, slow corner

   ======================  ========  ========  ========  ========  ========
   SRAM                    Clock     Reads     Reads     Reads     Offset
                                     min       mean      max
   ======================  ========  ========  ========  ========  ========
   u_energy_ram            2.072     2.452     2.517     2.559     0.445
   u_event_ram             2.144     2.234     2.263     2.274     0.119
   u_mean_ram              2.054     2.383     2.480     2.516     0.426
   u_run_ram0              2.326     2.331     2.348     2.356     0.022
   u_run_ram1              2.115     2.312     2.342     2.354     0.227
   u_spread_ram            2.057     2.395     2.448     2.542     0.391
   u_state_ram             2.136     2.514     2.541     2.585     0.405
   u_track_ram             2.094     2.306     2.313     2.337     0.219
   ======================  ========  ========  ========  ========  ========

On the global routes the second pass of the schedule placed the energy,
spread and state SRAM clocks anew and kept the mean SRAM's; the timing ECO
read 0.611 ns on the extracted tree (``u_event_ram``'s clock against
``u_state_ram``'s ``rdata[63]``) and in three rounds made five leaf
drivers larger, gave ``u_event_ram``'s clock pin a buffer of its own
(3.325 to 3.454 ns in its terms) and made two of the energy SRAM's read
leaf drivers smaller, ending at 0.558 ns. It also added 115 SRAM input
hold cells (96 in R33) and rerouted 247 nets, with no routing or antenna
violation.

The ECO's judgement was seen to fail once, by hand, on the same routed
database with ``ECO_CLOCK_SKEW_LIMIT=0.3``: 0.611 ns before its repairs,
0.438 ns after three rounds, "Result: FAIL (260 misses remain, clock skew
over the limit)", and no database written under the ECO's output name.

5. Figures
==========

.. table:: R34 figures, against R33

   ===================================  ===================  ===================
   Figure                               R33                  R34
   ===================================  ===================  ===================
   Setup, func / shift, slow            +0.119 / +6.430 ns   +0.094 / +6.433 ns
   Hold, fast                           +0.087 ns            +0.083 ns
   Tree insertion / own skew, slow      2.659 / 0.732 ns     2.585 / 0.532 ns
   Own skew, typical / fast             0.445 / 0.291 ns     0.320 / 0.211 ns
   Tap latency pad to pad, slow / fast  89.076 / 83.090 ns   89.001 / 83.072 ns
   Tap latency by simulation            79.03 to 88.17 ns    79.03 to 88.11 ns
   Bus stages, worst                    1.465 ns             1.473 ns
   Host port setup / hold, slow         3.043 / 0.740 ns     3.135 / 0.726 ns
   Sample window at the pins, hold      0.049 / 0.510 ns     0.113 / 0.574 ns
   Power, IR drop                       55.95 mW, 0.42%      56.14 mW, 0.42%
   Capture check                        30 of 54, 24 listed  30 of 54, 24 listed
   ``rtl`` check, random points         8 of 16,137          8 of 16,137
   Cells (synthesis)                    23,985               23,985
   ===================================  ===================  ===================

The worst setup at slow is the energy SRAM's read (+0.094 ns at sign-off,
+0.101 ns in the flow's stage timing after the ECO).

6. Other levels
===============

The flow changes act only where ``SRAM_CLOCK_SKEW_BUDGET`` is set, at the
grade. A clean clone of e1ecec7 built ``anguilla`` and ``anguilla_lf``
through the timing ECO: both ECO databases are byte-identical to R32's and
R33's, so those runs stand for e1ecec7. The constraint comment of c16d605
changes no constraint.

The generated bus table of this run says "with uncommitted changes"
because the sign-off run with ``--record`` had already written
``runs/signoff.csv`` in the clone when it was made. No source file of the
clone differed from its commit.

7. Not checked
==============

The grade's bench, coverage, mutants and gate-level runs stand open on its
locked testbench, as in R33 (``tb/pending``). The ECO judges the skew over
the rising-edge registers and SRAM clock pins; ``out_clk_q`` is judged by
the tree check alone. The development builds of section 2 were judged by
the flow's own stage timing and the ECO, not by sign-off runs.

