.. ============================================================================
.. 030-grade-record.rst  First full sign-off run of the 100 MHz grade
.. ============================================================================

==================================================
R30  First full sign-off run of the 100 MHz grade
==================================================

1. Run
======

``make LEVEL=anguilla_100 signoff-level SIGNOFF_FLAGS=--record
SIGNOFF_RUN_NAME=R30`` ran in the working checkout at commit 7f01a2c with
the grade's flow changes of R29 trial 9 uncommitted (committed as 20a2649),
from 00:11 to 01:08. It built the grade from synthesis to GDS, ran the
whole sign-off run and then every own check of the level. The machine used
up to 21 GB with one sign-off run. The run wrote the grade's first rows of
``runs/signoff.csv``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL anguilla_100 (not signed off): 23 passed; failed: bench, coverage,
   mutants, gatesim, placement, constrained; not applicable: frozen, rebuilt,
   levels, faults, record

2. Findings
===========

Setup and hold passed at every corner and mode (slack 39 of 39), with DRC,
LVS, IR drop, clocks, electrical and power. Four checks failed on two runs
of the locked testbench, and two on the layout.

.. code-block:: text

   FAIL  bench        14 of 16 items passed
     fail run/test=softreset,seed=4: BENCH FAIL at 2510001.0 ns, cycle 251000:
          watchdog: still running after 251000 cycles
     fail run/test=registers,seed=8: BENCH FAIL at 1082443.2 ns, cycle 108244:
          pulse requested for cycle 108074 too late
   FAIL  placement    2 of 3 items passed
     fail legal: check_placement: region placement (29): fanout6008,
          u_core/u_energy_ram/rdata[49]$_DFF_P_ and 27 more
   FAIL  constrained  18 of 19 items passed
     fail port_hold: 2 ports are timed against a clock for setup, with hold cut
          (give an asynchronous one a set_max_delay): din_valid, pulse_start

The two bench runs pass at 11.428 ns on the same RTL. Their scripts and the
bench are locked and budget their SPI transfers in core cycles at
87.5 MHz, while the SPI runs at a fixed 100 ns SCK. A 24-bit write takes
251 cycles at 10 ns against the scripts' 240, and a 32-bit read 331 against
320. ``registers`` then requests a pulse 170 cycles after its scheduled
cycle (it breaks even near 10.37 ns). In ``softreset`` the aimed soft
reset's write reaches its pause after the frame's 24 records have left, and
the bench waits for a record that never comes (it hangs below about
10.3 ns). Run with scratch copies of the bench outside the project, the
first passes with the pulse started late and the second passes in 208,990
cycles with the aimed writes started 30 cycles earlier. No change of the
chip shortens an SPI transfer, so ``bench``, ``gatesim`` (the same two runs
on both netlists), ``coverage`` and ``mutants`` (which need every run to
pass) stand in ``tb/pending`` with that reason.

The placement failure was repair buffers that joined the read register
bands and were legalized outside them, and the port failure was the shift
constraints' hold cut on the ``D`` pins of ``din_valid_q`` and
``pulse_start_q``, whose setup stayed timed. R29 trial 10 releases the
bands before the repairs and holds both ports low in shift (commit
7594f9d), and its sign-off run of those checks passed.

3. Figures
==========

The main figures of the run are listed below, with the own checks.

.. table:: R30 figures, slow corner unless named

   ===================================  ======================================
   Figure                               R30
   ===================================  ======================================
   Setup, func / shift                  +0.081 / +6.434 ns
   Hold, fast, both modes               +0.081 ns
   Tree, insertion and own skew         2.523 / 0.570 ns slow, 1.643 / 0.380
                                        ns typical, 1.137 / 0.262 ns fast
   Tap latency pad to pad               89.091 ns slow, 83.115 ns fast
   Tap latency by simulation            82.637 to 88.195 ns
   Bus stages, worst                    1.502 ns (sample input), 1.514 ns
                                        (configuration)
   Host port, 45% / 55% duty            setup 2.785 / 3.785 ns, hold 2.039 /
                                        1.039 ns (slow); hold 1.732 ns at 55%
                                        (fast)
   IR drop, power                       0.43%, 55.97 mW (27.21 mW in pads)
   Cells, die                           22,160 logic cells, 8,626,321 um2
   ===================================  ======================================

Every own check passed except the capture check, which stopped on the
grade's level name, unknown to its fault script. With the name added
(commit 589d3db) it detected 30 of 54 faults and found the other 24 listed
(run on the placed grade).
