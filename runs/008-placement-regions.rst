.. ============================================================================
.. 008-placement-regions.rst  Placement regions of the floorplan plan
.. ============================================================================

=============================================
R8  Placement regions of the floorplan plan
=============================================

1. Why
======

In R7 the placer pulled the SPI slave, the registers and both tap stations
into the south strip and left the east column of the floorplan empty
(cell positions read from R7's ``placed.def``):

.. table:: Where the units sat in R7, die coordinates in um

   =============  ===============================  =================================
   Unit           R7 placement                     Plan
   =============  ===============================  =================================
   ``u_spi``      x 1242 to 1576, y 696 to 1009    north end of the east column
   ``u_regs``     x 1064 to 1578, y 556 to 862     north end of the east column
   station A      x 771 to 1597, y 801 to 964      east end of channel 1
   station B      x 793 to 1660, y 745 to 862      southeast, bottom of the column
   =============  ===============================  =================================

Global routing of R7 ended with 639 tracks over capacity on 439 edges,
which detailed routing then cleared.

2. Change
=========

``flow/regions.tcl`` (commit ee4387c), sourced at the end of
``flow/floorplan.tcl``, makes three inclusive placement regions from the
placed SRAMs: the SPI slave and registers (1,653 cells) at the north end
of the east column, station A in the last 200 um of channel 1 and station
B in the lowest 200 um of the east column. Nothing else changed.

At placement the func worst slack went from -0.054 ns to +0.035 ns, shift
stayed at +7.08 ns, and the floorplan check passed, so the change went on
to routing and sign-off.

3. Run
======

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of ee4387c into
an empty build folder, 82 minutes in all. In R8's placement the SPI slave
lies at x 2123 to 2262, y 2049 to 2332, the registers at x 2106 to 2438, y
1867 to 2128, station A at x 1866 to 2049, y 1520 to 1565 and station B at
x 2106 to 2123, y 926 to 1074 (``doc/figures/placed.png``).

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed, 2697 s
   PASS  lvs          23 of 23 items passed, 3312 s
   PASS  drc          3 of 3 items passed, 4322 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS anguilla: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock had nothing to compare in the clone's folder, and ``--record``
wrote ``runs/signoff.csv`` in place of judging it.

.. table:: R7 and R8 compared

   ======================================  ====================  ====================
   Figure                                  R7                    R8
   ======================================  ====================  ====================
   Global-route overflow, last pass        639 tracks, 439       1 track, 1 edge
                                           edges
   Setup slack func, slow / typ / fast     1.163 / 3.765 /       1.177 / 4.467 /
                                           4.340 ns              4.779 ns
   Setup slack shift, slow                 5.816 ns              5.481 ns
   Hold slack, slow / typ / fast           0.247 / 0.135 /       0.200 / 0.110 /
                                           0.055 ns              0.042 ns
   Worst hold, fast                        state SRAM A_DIN[10]  event SRAM A_DIN[54]
   Clock latency, skew (sign-off's)        2.499 / 0.728 ns      2.746 / 0.633 ns
   Cell area (no fill), utilization        521,068 um2, 52.86%   523,222 um2, 52.90%
   Wire length                             1,740 mm              1,873 mm
   Metal2 / Metal3 / Metal4 / Metal5       389 / 595 / 357 /     367 / 588 / 421 /
                                           399 mm                496 mm
   Power, workload run, typical corner     54.88 mW              55.20 mW
   Static IR drop, VDD                     0.45%                 0.45%
   DRC markers, router violations          0, 0                  0, 0
   ======================================  ====================  ====================

The wire grew by 7.6%: the configuration registers now sit in the
northeast corner and fan out to every unit. Hold into the SRAMs (DR-13)
is still the worst hold path at every corner.

4. Own checks
=============

.. table:: Own checks on the routed database of R8

   ======================================  ====================================================
   Check                                   Result
   ======================================  ====================================================
   Clock insertion and skew, slow          2.589 ns and 0.359 ns (limits 3.5 and 0.6), pass
   Clock insertion and skew, typ           1.766 ns and 0.288 ns, pass
   Clock insertion and skew, fast          1.269 ns and 0.221 ns, pass
   Tap latency pad to pad, slow / fast     101.329 / 95.037 ns (limit 102.852), pass;
                                           a limit of eight periods is rejected
   Bus stages, slowest                     configuration 3.595 ns (limit 1.143), pass;
                                           a margin of 20 ns is rejected
   Scan shift on the routed netlist        16 chains, 48 of 48 cases with spi_cs_n at
                                           1, 0 and X, pass; a cut chain, an open lockup
                                           latch and an open chain in the DEF are rejected
   Four-state reset simulation             6 of 6 control outputs never unknown after
                                           reset; the RTL without the spi_miso reset is
                                           rejected
   ======================================  ====================================================

Bus stage slack on R8, in ns: sample input 2.126, tap to station A 8.452,
station A to B 9.502, station B to alignment 7.258, energy 9.352, flags
8.616, output to pad registers 9.915, configuration 3.595.

.. table:: Flow stage timing of R8 (ns), setup / hold

   ============  ==============  ==============  ==============  ===============
   Stage         func slow       func fast       shift slow      shift fast
   ============  ==============  ==============  ==============  ===============
   clock tree    1.080 / 0.181   4.837 / 0.100   4.436 / 0.181   10.193 / 0.100
   global route  1.184 / 0.223   4.709 / 0.100   5.362 / 0.223   10.671 / 0.100
   detail route  1.176 / 0.161   4.730 / 0.069   2.350 / 0.161   9.468 / 0.069
   ============  ==============  ==============  ==============  ===============

5. Release run
==============

With R8's figures in ``runs/signoff.csv`` (commit bde3421),
``signoff run signoff/anguilla.toml --release`` read R8's layout from
the project's folder, where the lock compares the limits with the locked
copy. It took 73 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed, 938 s
   PASS  ir           2 of 2 items passed, 2268 s
   PASS  rtl          7 of 7 items passed, 2782 s
   PASS  lvs          23 of 23 items passed, 3358 s
   PASS  drc          3 of 3 items passed, 4370 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anguilla: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check of the list in section 3 passed as well.
