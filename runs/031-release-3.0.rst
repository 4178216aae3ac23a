.. ============================================================================
.. 031-release-3.0.rst  Release 3.0: the 100 MHz grade beside release 2.1
.. ============================================================================

===========================================================
R31  Release 3.0, the 100 MHz grade and the released levels
===========================================================

1. Run
======

A clean clone of commit 589d3db beside the locked limits, with an empty
home folder, ran one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN_NAME=R31`` from 01:57. Make ran three chains side by side: the
base part and its ECO level, the derivative and its ECO level, and the
grade. At most two sign-off runs ran at once (``SIGNOFF_SLOTS``), each on 7
cores, and a third waited for a slot. The machine used up to 40.5 GB of its
47, with a CI run beside it for 18 minutes. Make exited with code 2 after
138 minutes, at 04:15, because the grade failed.

.. table:: Verdicts, R31

   ===================  ==============  ============================================================
   Level                Verdict         Own checks
   ===================  ==============  ============================================================
   ``anguilla``         SIGNOFF PASS    all passed; netlist, DEF and GDS equal release 2.0
   ``anguilla_lf``      SIGNOFF PASS    all passed; netlist, DEF and GDS equal release 2.0
   ``anguilla_eco``     SIGNOFF PASS    all passed; DEF and GDS equal release 2.1
   ``anguilla_lf_eco``  SIGNOFF PASS    all passed; DEF and GDS equal release 2.1
   ``anguilla_100``     SIGNOFF FAIL    all passed (capture, trace, proofs and lockstep included)
   ===================  ==============  ============================================================

The grade failed on the four checks that its locked testbench fails at
10 ns (run R30, verification plan, section 7) and on its record, because
the clone was taken one commit before R30's record rows were committed:

.. code-block:: text

   anguilla_100: FAIL  bench        14 of 16 items passed
   anguilla_100: FAIL  gatesim      20 of 24 items passed
   anguilla_100: ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for anguilla_100: run once with
           --record, and commit it
   anguilla_100: SIGNOFF FAIL anguilla_100 (not signed off): 25 passed; failed: bench,
           coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, levels, faults

Its layout, timing, DRC, LVS, IR drop and power passed, and its figures
equal R30's within 0.01 ns of slack.

2. Grade figures
================

The grade's main figures are listed below.

.. table:: anguilla_100, run R31

   ===================================  ==========================================
   Figure                               R31
   ===================================  ==========================================
   Setup, func / shift, slow            +0.075 / +6.440 ns
   Hold, fast, both modes               +0.070 ns
   Tree insertion / own skew            2.523 / 0.570 ns slow, 1.643 / 0.380 ns
                                        typical, 1.137 / 0.262 ns fast
   Tap latency pad to pad               89.091 ns slow, 83.115 ns fast; 79.04 to
                                        88.20 ns by simulation with delays
   Bus stages, worst                    1.502 ns (sample input)
   Host port, 45% / 55% duty            setup 2.785 / 3.785 ns, hold 2.039 / 1.039 ns
                                        (slow); hold 1.732 ns at 55% (fast)
   ``scan_en`` window                   27.08 to 35.35 ns after the rising edge
   Capture check, ``SCE`` trace         30 of 54 detected, 24 listed; 27 of 27
   Lockstep, ``scan_en`` low and high   0 mismatches on nine scripts
   IR drop, power                       0.43%, 55.96 mW (27.21 mW in pads)
   Cells, die                           22,160, 8,626,321 um2
   ===================================  ==========================================

3. Clock schedule
=================

The tree check of R31's layout gives each SRAM's clock insertion against
its read registers' mean, and the offset between them, at the three
corners (ns). The four 2048x64 SRAMs are scheduled; the others are where
the tree builder put them.

.. table:: SRAM clocks and read registers, run R31

   ======================  ========  ========  ========  ========  ========  ========  ========  ========
   SRAM                    Slow      Reads     Offset    Typical   Reads     Offset    Fast      Offset
                           clock     mean                clock     mean                clock
   ======================  ========  ========  ========  ========  ========  ========  ========  ========
   u_energy_ram            1.953     2.446     0.494     1.263     1.564     0.302     0.875     0.191
   u_event_ram             2.111     2.342     0.231     1.375     1.519     0.144     0.956     0.095
   u_mean_ram              2.038     2.469     0.431     1.343     1.609     0.266     0.944     0.172
   u_run_ram0              2.291     2.356     0.065     1.490     1.537     0.047     1.034     0.034
   u_run_ram1              2.114     2.321     0.207     1.391     1.521     0.130     0.978     0.086
   u_spread_ram            2.025     2.466     0.441     1.333     1.610     0.277     0.936     0.184
   u_state_ram             2.016     2.409     0.393     1.317     1.559     0.242     0.916     0.160
   u_track_ram             2.122     2.317     0.195     1.389     1.511     0.122     0.971     0.079
   ======================  ========  ========  ========  ========  ========  ========  ========  ========

4. Worst paths
==============

The five worst paths of each kind at the grade follow, from the sign-off
run's timing reports (``scripts/worst_paths.py``). Every setup path in the
functional mode is a 2048x64 read, whose register is clocked 0.07 to
0.14 ns after the SRAM in the derated view.

.. table:: anguilla_100, five worst setup paths, func mode, slow corner, run R31

   =====  ==================  =======================  =======  =========  ==========  ===================
   Slack  Start (unit)        End (unit)               Data ns  Launch ns  Capture ns  Limited by
   =====  ==================  =======================  =======  =========  ==========  ===================
   0.075  SRAM (u_mean_ram)   rdata[7] (u_mean_ram)    9.62     2.27       2.41        SRAM access 9.50 ns
   0.079  SRAM (u_state_ram)  rdata[31] (u_state_ram)  9.50     2.25       2.32        SRAM access 9.50 ns
   0.083  SRAM (u_state_ram)  rdata[27] (u_state_ram)  9.50     2.25       2.32        SRAM access 9.50 ns
   0.084  SRAM (u_state_ram)  rdata[25] (u_state_ram)  9.49     2.25       2.32        SRAM access 9.49 ns
   0.089  SRAM (u_state_ram)  rdata[21] (u_state_ram)  9.50     2.25       2.33        SRAM access 9.49 ns
   =====  ==================  =======================  =======  =========  ==========  ===================

.. table:: anguilla_100, five worst setup paths, shift mode, slow corner, run R31

   ======  ====================  =============================  =======  =========  ==========  =============================
   Slack   Start (unit)          End (unit)                     Data ns  Launch ns  Capture ns  Limited by
   ======  ====================  =============================  =======  =========  ==========  =============================
   6.440   miso_q (u_spi)        spi_miso (port spi_miso)       5.21     3.00       -           port budget, 6 cells 5.21 ns
   7.231   out_clk_q (u_clocks)  out_clk (port out_clk)         5.58     1.84       -           port budget, 2 cells 5.58 ns
   11.837  rst_n (port rst_n)    difference_valid_q (u_strain)  7.94     -          -           port budget, 39 cells 7.64 ns
   12.410  rst_n (port rst_n)    head_q[40] (u_event_queue)     7.28     -          -           port budget, 32 cells 6.98 ns
   12.410  rst_n (port rst_n)    head_q[43] (u_event_queue)     7.28     -          -           port budget, 32 cells 6.98 ns
   ======  ====================  =============================  =======  =========  ==========  =============================

.. table:: anguilla_100, five worst hold paths, func mode, fast corner, run R31

   =====  =========================  ===============================  =======  =========  ==========  ====================================
   Slack  Start (unit)               End (unit)                       Data ns  Launch ns  Capture ns  Limited by
   =====  =========================  ===============================  =======  =========  ==========  ====================================
   0.070  shift_pulse_q[3] (u_band)  pulse_k_q[2] (u_detector)        0.17     0.98       1.20        clock arrival, capture +0.22 ns late
   0.086  warmup_q[7] (u_regs)       warm_count_q[2] (u_detector)     0.18     1.01       1.22        clock arrival, capture +0.22 ns late
   0.092  out_count_q (u_clocks)     write_spread_q[56] (u_detector)  0.24     0.98       1.24        clock arrival, capture +0.25 ns late
   0.095  rdata[30] (u_energy_ram)   old_codes_q[48] (u_band)         0.14     1.04       1.20        clock arrival, capture +0.16 ns late
   0.096  rd_data[10] (u_regs)       event_drops_q[14] (u_regs)       0.15     0.99       1.17        clock arrival, capture +0.18 ns late
   =====  =========================  ===============================  =======  =========  ==========  ====================================

.. table:: anguilla_100, five worst hold paths, shift mode, fast corner, run R31

   =====  =========================  ===============================  =======  =========  ==========  ====================================
   Slack  Start (unit)               End (unit)                       Data ns  Launch ns  Capture ns  Limited by
   =====  =========================  ===============================  =======  =========  ==========  ====================================
   0.070  shift_pulse_q[3] (u_band)  pulse_k_q[2] (u_detector)        0.17     0.98       1.20        clock arrival, capture +0.22 ns late
   0.086  warmup_q[7] (u_regs)       warm_count_q[2] (u_detector)     0.18     1.01       1.22        clock arrival, capture +0.22 ns late
   0.092  out_count_q (u_clocks)     write_spread_q[56] (u_detector)  0.24     0.98       1.24        clock arrival, capture +0.25 ns late
   0.095  rdata[30] (u_energy_ram)   old_codes_q[48] (u_band)         0.14     1.04       1.20        clock arrival, capture +0.16 ns late
   0.096  rd_data[10] (u_regs)       event_drops_q[14] (u_regs)       0.15     0.99       1.17        clock arrival, capture +0.18 ns late
   =====  =========================  ===============================  =======  =========  ==========  ====================================


5. Not checked
==============

The grade's record was not compared in R31, and its bench, coverage and
mutants stand open. No run was made at the typical corner for setup beyond
the sign-off run's own figures.
