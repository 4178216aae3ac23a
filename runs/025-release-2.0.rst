.. ============================================================================
.. 025-release-2.0.rst  Release 2.0 of both parts
.. ============================================================================

==============================
R25  Release 2.0, both parts
==============================

1. Run
======

A clean clone of commit f278073 beside the locked limits, with an empty
home folder, ran ``make LEVEL=anguilla_lf signoff SIGNOFF_FLAGS=--release``
and, eight minutes later in the same clone, ``make LEVEL=anguilla signoff
SIGNOFF_FLAGS=--release``. Each builds its part from synthesis to GDS, runs
the whole sign-off run with the release bars, the lock and the record
compared, then every own check on the routed chip and the hand-off views.
The two levels use separate build, layout, simulation and sign-off folders,
as ``make ci`` does. Both makes ended with exit code 0: the derivative in 65
minutes (06:43 to 07:48), the base part in 53 (06:51 to 07:44).

.. table:: Verdicts, R25

   ===============  =============  ======  ===========  ==========
   Part             Verdict        Checks  Sign-off     Whole part
   ===============  =============  ======  ===========  ==========
   ``anguilla``     SIGNOFF PASS   30      42 min       53 min
   ``anguilla_lf``  SIGNOFF PASS   30      54 min       65 min
   ===============  =============  ======  ===========  ==========

Check lines of the base part:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  slack        39 of 39 items passed, 170 s
   PASS  gatesim      24 of 24 items passed, 777 s
   PASS  rtl          7 of 7 items passed, 1499 s
   PASS  lvs          23 of 23 items passed, 1855 s
   PASS  drc          3 of 3 items passed, 2546 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anguilla: 30 passed; not applicable: frozen, rebuilt, levels, faults

Check lines of the derivative:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  slack        39 of 39 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 1067 s
   PASS  rtl          7 of 7 items passed, 2100 s
   PASS  lvs          25 of 25 items passed, 2625 s
   PASS  drc          3 of 3 items passed, 3269 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anguilla_lf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock tree check and every own check passed at both parts. The
derivative's tree: insertion 2.487, 1.580 and 1.061 ns and skew 0.510,
0.316 and 0.203 ns at slow, typical and fast. The base part's routed DEF is
byte-identical to R24's and so to release 1.1's, and its figures equal
R17's. The hand-off views of both parts were written and read back (GDS,
LEF abstract, Liberty at three corners, netlists, SPEF, SDC of both modes,
pad list); the derivative's timer read-back counts 335 unloaded drivers
against the base part's 20, the outputs of the spare cells.

2. Derivative's figures
=======================

.. table:: Derivative, R23 (record) and R25

   ============================  ==============  ===================
   Figure                        R23             R25
   ============================  ==============  ===================
   Setup slack, func / shift     +1.145 / +6.151 +1.210 / +6.274 ns
   Hold slack, fast              +0.083          +0.093 ns
   Tree insertion / skew, slow   2.944 / 0.888   2.487 / 0.510 ns
   ``clock_skew_ns``             1.131           1.157 ns
   Cell area                     590,404         591,360 um2
   Power (estimate)              52.95           52.88 mW
   IR drop                       0.46%           0.46%
   Worst bus stage               -               1.254 ns (sample input)
   Fraction bus                  -               5.418 / 5.769 ns
   Tap latency, slow / fast      -               100.430 / 94.526 ns
   Tap simulation, slow          -               99.037 to 99.528 ns
   Host port, slow               -               5.390 / 1.316 ns
   ============================  ==============  ===================

The record check compared R25 with R23's figures and passed (18 of 18).

3. Worst paths
==============

The tables are written by ``scripts/worst_paths.py`` from the sign-off
run's timing reports. Launch and capture are the clock arrivals at the
start and end registers.

.. table:: Anguilla-DAS, five worst setup paths, func mode, slow corner, run R25

   =====  ===================  ========================  =======  =========  ==========  ===================
   Slack  Start (unit)         End (unit)                Data ns  Launch ns  Capture ns  Limited by
   =====  ===================  ========================  =======  =========  ==========  ===================
   1.264  SRAM (u_energy_ram)  rdata[59] (u_energy_ram)  9.56     2.51       2.45        SRAM access 9.56 ns
   1.309  SRAM (u_energy_ram)  rdata[61] (u_energy_ram)  9.51     2.51       2.43        SRAM access 9.51 ns
   1.310  SRAM (u_energy_ram)  rdata[60] (u_energy_ram)  9.50     2.51       2.43        SRAM access 9.50 ns
   1.320  SRAM (u_energy_ram)  rdata[58] (u_energy_ram)  9.51     2.51       2.44        SRAM access 9.51 ns
   1.320  SRAM (u_energy_ram)  rdata[54] (u_energy_ram)  9.52     2.51       2.45        SRAM access 9.52 ns
   =====  ===================  ========================  =======  =========  ==========  ===================

.. table:: Anguilla-DAS, five worst hold paths, func mode, fast corner, run R25

   =====  ==============================  ===================  =======  =========  ==========  =======================
   Slack  Start (unit)                    End (unit)           Data ns  Launch ns  Capture ns  Limited by
   =====  ==============================  ===================  =======  =========  ==========  =======================
   0.101  rdata[37] (u_track_ram)         SRAM (u_track_ram)   0.45     1.08       1.10        short data path 0.45 ns
   0.105  write_mean_q[20] (u_detector)   SRAM (u_mean_ram)    0.43     1.05       1.09        short data path 0.43 ns
   0.106  write_spread_q[2] (u_detector)  SRAM (u_spread_ram)  0.42     1.06       1.08        short data path 0.42 ns
   0.108  index_q[9] (u_strain)           SRAM (u_state_ram)   0.39     1.07       1.10        short data path 0.39 ns
   0.108  write_mean_q[25] (u_detector)   SRAM (u_mean_ram)    0.44     1.05       1.09        short data path 0.44 ns
   =====  ==============================  ===================  =======  =========  ==========  =======================

.. table:: Anguilla-DAS, five worst hold paths, shift mode, fast corner, run R25

   =====  ==============================  ===================  =======  =========  ==========  ====================================
   Slack  Start (unit)                    End (unit)           Data ns  Launch ns  Capture ns  Limited by
   =====  ==============================  ===================  =======  =========  ==========  ====================================
   0.101  rdata[37] (u_track_ram)         SRAM (u_track_ram)   0.45     1.08       1.10        short data path 0.45 ns
   0.103  shift_q[3] (u_spi)              armed_q (u_spi)      0.23     1.01       1.29        clock arrival, capture +0.28 ns late
   0.105  write_mean_q[20] (u_detector)   SRAM (u_mean_ram)    0.43     1.05       1.09        short data path 0.43 ns
   0.106  write_spread_q[2] (u_detector)  SRAM (u_spread_ram)  0.42     1.06       1.08        short data path 0.42 ns
   0.108  index_q[9] (u_strain)           SRAM (u_state_ram)   0.39     1.07       1.10        short data path 0.39 ns
   =====  ==============================  ===================  =======  =========  ==========  ====================================


.. table:: Anguilla-DAS LF, five worst setup paths, func mode, slow corner, run R25

   =====  ==================  =======================  =======  =========  ==========  ===================
   Slack  Start (unit)        End (unit)               Data ns  Launch ns  Capture ns  Limited by
   =====  ==================  =======================  =======  =========  ==========  ===================
   1.210  SRAM (u_state_ram)  rdata[52] (u_state_ram)  9.71     2.31       2.23        SRAM access 9.56 ns
   1.228  SRAM (u_state_ram)  rdata[53] (u_state_ram)  9.69     2.31       2.23        SRAM access 9.54 ns
   1.245  SRAM (u_state_ram)  rdata[58] (u_state_ram)  9.66     2.31       2.24        SRAM access 9.51 ns
   1.245  SRAM (u_state_ram)  rdata[60] (u_state_ram)  9.69     2.31       2.25        SRAM access 9.55 ns
   1.249  SRAM (u_state_ram)  rdata[61] (u_state_ram)  9.68     2.31       2.25        SRAM access 9.55 ns
   =====  ==================  =======================  =======  =========  ==========  ===================

.. table:: Anguilla-DAS LF, five worst hold paths, func mode, fast corner, run R25

   =====  ===============================  =======================  =======  =========  ==========  ====================================
   Slack  Start (unit)                     End (unit)               Data ns  Launch ns  Capture ns  Limited by
   =====  ===============================  =======================  =======  =========  ==========  ====================================
   0.096  frame_count[5] (u_strain)        mean_init_q[1] (u_regs)  0.15     0.93       1.10        clock arrival, capture +0.17 ns late
   0.100  speed_q[3] (u_grouping)          SRAM (u_track_ram)       0.48     0.93       0.97        short data path 0.48 ns
   0.102  write_spread_q[41] (u_detector)  SRAM (u_spread_ram)      0.43     0.95       0.97        short data path 0.43 ns
   0.102  chosen_track_q[1] (u_grouping)   SRAM (u_run_ram1)        0.40     0.94       0.96        short data path 0.40 ns
   0.103  rdata[41] (u_track_ram)          SRAM (u_track_ram)       0.49     0.93       0.97        short data path 0.49 ns
   =====  ===============================  =======================  =======  =========  ==========  ====================================

.. table:: Anguilla-DAS LF, five worst hold paths, shift mode, fast corner, run R25

   =====  ===============================  =======================  =======  =========  ==========  ====================================
   Slack  Start (unit)                     End (unit)               Data ns  Launch ns  Capture ns  Limited by
   =====  ===============================  =======================  =======  =========  ==========  ====================================
   0.093  din_valid (port din_valid)       din_valid_q (u_capture)  1.17     -          1.12        short data path 1.17 ns
   0.096  frame_count[5] (u_strain)        mean_init_q[1] (u_regs)  0.15     0.93       1.10        clock arrival, capture +0.17 ns late
   0.100  speed_q[3] (u_grouping)          SRAM (u_track_ram)       0.48     0.93       0.97        short data path 0.48 ns
   0.102  write_spread_q[41] (u_detector)  SRAM (u_spread_ram)      0.43     0.95       0.97        short data path 0.43 ns
   0.102  chosen_track_q[1] (u_grouping)   SRAM (u_run_ram1)        0.40     0.94       0.96        short data path 0.40 ns
   =====  ===============================  =======================  =======  =========  ==========  ====================================


Both parts' worst setup paths are SRAM reads: about 9.5 ns of the 11.43 ns
period is the SRAM's access time at the slow corner, with one buffer to the
read-data register, so neither wire nor logic can be cut. The next step on
them would be useful skew, a clock buffer on the read-data registers' leaf
net that delays their capture by 0.1 to 0.2 ns, taken from the paths that
those registers launch (9 ns and more of slack). The worst hold paths are
SRAM inputs held at the flow's 0.1 ns margin, register hops of 0.15 ns
whose capture clock arrives 0.17 ns late, and the ``din_valid`` input
against its budget. The next step on the derivative's worst, the hop from
the strain unit's frame count into the registers, would be a delay cell on
that hop in the ECO, whose setup slack is large.
