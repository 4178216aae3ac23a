.. ============================================================================
.. 027-release-2.1.rst  Release 2.1 of both parts and their ECO levels
.. ============================================================================

==============================================
R27  Release 2.1, both parts and their ECOs
==============================================

1. Run
======

A clean clone of commit 67e5a27 beside the locked limits, with an empty
home folder, ran one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN_NAME=R27`` from 16:49 to 18:51 (121 minutes), with make's exit
code 0. The make ran each part as a chain, its released level and then its
ECO level, and the two chains side by side, each sign-off run on 7 cores.
With two sign-off runs at once the machine used up to 36 GB of its 47.

Each released level built its part from synthesis to GDS, ran the whole
sign-off run with the release bars, the lock and the record compared, then
every own check and the hand-off views. Each ECO level then took its part's
layout as built, checked its netlist, routed DEF and GDS against release
2.0's digests, synthesized the patched RTL, ran the connectivity step on the
routed database, routed the changed nets, made its GDS with seal ring and
fill, ran the whole sign-off run with the release bars and every own check
of the level.

.. table:: Verdicts, R27

   ===================  =============  ======  ============  ======================
   Level                Verdict        Checks  Sign-off run  Level (clock times)
   ===================  =============  ======  ============  ======================
   ``anguilla``         SIGNOFF PASS   30      41 min        16:49 to 17:42
   ``anguilla_eco``     SIGNOFF PASS   31      39 min        17:42 to 18:28
   ``anguilla_lf``      SIGNOFF PASS   30      52 min        16:49 to 17:53
   ``anguilla_lf_eco``  SIGNOFF PASS   31      49 min        17:53 to 18:51
   ===================  =============  ======  ============  ======================

Both released parts' synthesized netlists, routed DEFs and GDS equal the
release 2.0 digests (``start check: 3 files equal release 2.0`` at each ECO
level), so the released parts are byte-identical to 2.0 and their figures
are R25's. The ECO steps took about a minute a level before the GDS.

Check lines of ``anguilla_eco``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  crossings    8 of 8 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 118 s
   PASS  electrical   19 of 19 items passed, 119 s
   PASS  slack        39 of 39 items passed, 120 s
   PASS  corners      12 of 12 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  placement    3 of 3 items passed, 169 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  clocks       16 of 16 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 193 s
   PASS  sdc          21 of 21 items passed, 193 s
   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  frozen       12 of 12 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  grid         11 of 11 items passed, 284 s
   PASS  power        4 of 4 items passed, 294 s
   PASS  gatesim      24 of 24 items passed, 999 s
   PASS  ir           2 of 2 items passed, 1106 s
   PASS  macros       15 of 15 items passed, 1251 s
   PASS  routing      5 of 5 items passed, 1266 s
   PASS  rtl          7 of 7 items passed, 1580 s
   PASS  mutants      2 of 2 items passed, 1627 s
   PASS  lvs          23 of 23 items passed, 1811 s
   PASS  drc          3 of 3 items passed, 2210 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS anguilla_eco: 31 passed; not applicable: rebuilt, levels, faults

Check lines of ``anguilla_lf_eco``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  bench        16 of 16 items passed, 103 s
   PASS  placement    3 of 3 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  electrical   19 of 19 items passed, 125 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  corners      12 of 12 items passed, 128 s
   PASS  grid         11 of 11 items passed, 138 s
   PASS  crossings    8 of 8 items passed, 138 s
   PASS  constrained  19 of 19 items passed, 164 s
   PASS  clocks       16 of 16 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  sdc          21 of 21 items passed, 165 s
   PASS  exceptions   3 of 3 items passed, 165 s
   PASS  frozen       12 of 12 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  macros       19 of 19 items passed, 262 s
   PASS  power        4 of 4 items passed, 814 s
   PASS  gatesim      24 of 24 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1559 s
   PASS  routing      5 of 5 items passed, 1683 s
   PASS  mutants      2 of 2 items passed, 2010 s
   PASS  rtl          7 of 7 items passed, 2099 s
   PASS  lvs          25 of 25 items passed, 2398 s
   PASS  drc          3 of 3 items passed, 2738 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS anguilla_lf_eco: 31 passed; not applicable: rebuilt, levels, faults

2. ECO
======

.. table:: Changes of the ECO levels, R27

   ===================  =====  ==========  =============  ==========================
   Level                Gates  Pins moved  Nets rerouted  Cells added, removed,
                                                          moved or resized
   ===================  =====  ==========  =============  ==========================
   ``anguilla_eco``     27     5           9              0
   ``anguilla_lf_eco``  30     15          23             0
   ===================  =====  ==========  =============  ==========================

``doc/eco_nets_eco.rst`` and ``doc/eco_nets_lf_eco.rst`` list every pin
moved and every net rerouted, and ``make eco-table`` found at both levels
that only those nets differ from the start. ``frozen`` passed 12 of 12
items at both levels: ports, clock tree, placement, base layers, pins, pin
order, outline and the layers Cont, TopVia1, TopMetal1, TopVia2 and
TopMetal2 unchanged.

3. Capture and test enables
===========================

.. table:: Capture check and test enable trace, R27

   ===================  ==============  ==========================  ===================
   Level                Capture         Undetected                  SCE on ``scan_en``
   ===================  ==============  ==========================  ===================
   ``anguilla``         0 of 54         54 (reported, GR-7)         0 of 27
   ``anguilla_lf``      0 of 60         60 (reported, GR-7)         0 of 30
   ``anguilla_eco``     30 of 54        24 stuck-open, all listed   27 of 27
   ``anguilla_lf_eco``  33 of 60        27 stuck-open, all listed   30 of 30
   ===================  ==============  ==========================  ===================

Every stuck-shut enable is detected at the ECO levels. The stuck-open
enables left are those of gates whose registers load only under the gate's
own enable, which no test can see (verification, section 6). The trace
rejected its bad copy at both ECO levels.

4. Before and after
===================

.. table:: Released parts and their ECO levels, R27

   =========================  ============  ================  ===============  ===================
   Figure                     ``anguilla``  ``anguilla_eco``  ``anguilla_lf``  ``anguilla_lf_eco``
   =========================  ============  ================  ===============  ===================
   capture detection          0 of 54       30 of 54          0 of 60          33 of 60
   nets rerouted              -             9                 -                23
   setup, func, slow (ns)     +1.264        +1.265            +1.210           +1.210
   setup, shift, slow (ns)    +6.182        +6.182            +6.274           +6.278
   hold, fast (ns)            +0.101        +0.101            +0.093           +0.093
   tree insertion, slow (ns)  2.761         2.784             2.487            2.493
   tree skew, slow (ns)       0.538         0.561             0.510            0.517
   tap latency, slow (ns)     100.483       100.484           100.430          100.430
   tap latency, fast (ns)     94.511        94.511            94.526           94.526
   IR drop, VDD               0.37%         0.37%             0.46%            0.46%
   power (mW)                 49.16         49.16             52.88            52.88
   =========================  ============  ================  ===============  ===================

The clock tree's cells, places and sinks are unchanged, and the tree
check's skew at slow rose by 23 ps at the base part and 7 ps at the
derivative on the ECO's extracted layout. The cause was not traced. Both
stay under the 0.6 ns target.

5. scan_en window
=================

.. table:: Tester's scan_en window, R27 (ns after the rising edge of clk)

   ===================  ======  ===========  ========================  ======
   Level                Corner  Change from  Settled before next edge  Open
   ===================  ======  ===========  ========================  ======
   ``anguilla_eco``     slow    27.142       11.380                    11.478
   ``anguilla_eco``     fast    25.988       4.021                     19.991
   ``anguilla_lf_eco``  slow    26.909       12.589                    10.502
   ``anguilla_lf_eco``  fast    25.884       4.383                     19.733
   ===================  ======  ===========  ========================  ======

6. Worst paths
==============

.. table:: anguilla_eco, five worst setup paths, func mode, slow corner, run R27

   =====  ===================  ========================  =======  =========  ==========  ===================
   Slack  Start (unit)         End (unit)                Data ns  Launch ns  Capture ns  Limited by
   =====  ===================  ========================  =======  =========  ==========  ===================
   1.264  SRAM (u_energy_ram)  rdata[59] (u_energy_ram)  9.56     2.51       2.45        SRAM access 9.56 ns
   1.310  SRAM (u_energy_ram)  rdata[61] (u_energy_ram)  9.51     2.51       2.43        SRAM access 9.51 ns
   1.311  SRAM (u_energy_ram)  rdata[60] (u_energy_ram)  9.50     2.51       2.43        SRAM access 9.50 ns
   1.321  SRAM (u_energy_ram)  rdata[58] (u_energy_ram)  9.51     2.51       2.44        SRAM access 9.51 ns
   1.321  SRAM (u_energy_ram)  rdata[54] (u_energy_ram)  9.52     2.51       2.45        SRAM access 9.52 ns
   =====  ===================  ========================  =======  =========  ==========  ===================

.. table:: anguilla_eco, five worst hold paths, func mode, fast corner, run R27

   =====  ==============================  ===================  =======  =========  ==========  =======================
   Slack  Start (unit)                    End (unit)           Data ns  Launch ns  Capture ns  Limited by
   =====  ==============================  ===================  =======  =========  ==========  =======================
   0.101  rdata[37] (u_track_ram)         SRAM (u_track_ram)   0.45     1.08       1.10        short data path 0.45 ns
   0.105  write_mean_q[20] (u_detector)   SRAM (u_mean_ram)    0.43     1.05       1.09        short data path 0.43 ns
   0.106  write_spread_q[2] (u_detector)  SRAM (u_spread_ram)  0.42     1.06       1.08        short data path 0.42 ns
   0.108  index_q[9] (u_strain)           SRAM (u_state_ram)   0.39     1.07       1.10        short data path 0.39 ns
   0.108  write_mean_q[25] (u_detector)   SRAM (u_mean_ram)    0.44     1.05       1.09        short data path 0.44 ns
   =====  ==============================  ===================  =======  =========  ==========  =======================

.. table:: anguilla_eco, five worst hold paths, shift mode, fast corner, run R27

   =====  ==============================  ===================  =======  =========  ==========  ====================================
   Slack  Start (unit)                    End (unit)           Data ns  Launch ns  Capture ns  Limited by
   =====  ==============================  ===================  =======  =========  ==========  ====================================
   0.101  rdata[37] (u_track_ram)         SRAM (u_track_ram)   0.45     1.08       1.10        short data path 0.45 ns
   0.103  shift_q[3] (u_spi)              armed_q (u_spi)      0.23     1.01       1.29        clock arrival, capture +0.28 ns late
   0.105  write_mean_q[20] (u_detector)   SRAM (u_mean_ram)    0.43     1.05       1.09        short data path 0.43 ns
   0.106  write_spread_q[2] (u_detector)  SRAM (u_spread_ram)  0.42     1.06       1.08        short data path 0.42 ns
   0.108  index_q[9] (u_strain)           SRAM (u_state_ram)   0.39     1.07       1.10        short data path 0.39 ns
   =====  ==============================  ===================  =======  =========  ==========  ====================================

.. table:: anguilla_lf_eco, five worst setup paths, func mode, slow corner, run R27

   =====  ===================  ========================  =======  =========  ==========  ===================
   Slack  Start (unit)         End (unit)                Data ns  Launch ns  Capture ns  Limited by
   =====  ===================  ========================  =======  =========  ==========  ===================
   1.210  SRAM (u_state_ram)   rdata[52] (u_state_ram)   9.71     2.31       2.23        SRAM access 9.56 ns
   1.228  SRAM (u_state_ram)   rdata[53] (u_state_ram)   9.69     2.31       2.23        SRAM access 9.54 ns
   1.245  SRAM (u_state_ram)   rdata[58] (u_state_ram)   9.66     2.31       2.24        SRAM access 9.51 ns
   1.245  SRAM (u_state_ram)   rdata[60] (u_state_ram)   9.69     2.31       2.25        SRAM access 9.55 ns
   1.245  SRAM (u_spread_ram)  rdata[61] (u_spread_ram)  9.73     2.21       2.25        SRAM access 9.53 ns
   =====  ===================  ========================  =======  =========  ==========  ===================

.. table:: anguilla_lf_eco, five worst hold paths, func mode, fast corner, run R27

   =====  ===============================  =======================  =======  =========  ==========  ====================================
   Slack  Start (unit)                     End (unit)               Data ns  Launch ns  Capture ns  Limited by
   =====  ===============================  =======================  =======  =========  ==========  ====================================
   0.093  frame_count[5] (u_strain)        mean_init_q[1] (u_regs)  0.15     0.93       1.11        clock arrival, capture +0.17 ns late
   0.100  speed_q[3] (u_grouping)          SRAM (u_track_ram)       0.48     0.93       0.97        short data path 0.48 ns
   0.102  write_spread_q[41] (u_detector)  SRAM (u_spread_ram)      0.43     0.95       0.97        short data path 0.43 ns
   0.102  chosen_track_q[1] (u_grouping)   SRAM (u_run_ram1)        0.40     0.94       0.96        short data path 0.40 ns
   0.103  rdata[41] (u_track_ram)          SRAM (u_track_ram)       0.49     0.93       0.97        short data path 0.49 ns
   =====  ===============================  =======================  =======  =========  ==========  ====================================

.. table:: anguilla_lf_eco, five worst hold paths, shift mode, fast corner, run R27

   =====  ===============================  =======================  =======  =========  ==========  ====================================
   Slack  Start (unit)                     End (unit)               Data ns  Launch ns  Capture ns  Limited by
   =====  ===============================  =======================  =======  =========  ==========  ====================================
   0.093  din_valid (port din_valid)       din_valid_q (u_capture)  1.17     -          1.12        short data path 1.17 ns
   0.093  frame_count[5] (u_strain)        mean_init_q[1] (u_regs)  0.15     0.93       1.11        clock arrival, capture +0.17 ns late
   0.100  speed_q[3] (u_grouping)          SRAM (u_track_ram)       0.48     0.93       0.97        short data path 0.48 ns
   0.102  write_spread_q[41] (u_detector)  SRAM (u_spread_ram)      0.43     0.95       0.97        short data path 0.43 ns
   0.102  chosen_track_q[1] (u_grouping)   SRAM (u_run_ram1)        0.40     0.94       0.96        short data path 0.40 ns
   =====  ===============================  =======================  =======  =========  ==========  ====================================

7. Not checked
==============

The package's bond wires and paddle were not checked. Power, supply current
and IR drop are estimates of the sign-off command's workload.
