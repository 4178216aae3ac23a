.. ============================================================================
.. 020-lf-first-full-pass.rst  Derivative's first full pass to sign-off
.. ============================================================================

==========================================
R20  Derivative, first full pass
==========================================

1. Run
======

A clean copy of commit 2a4bf9d (the derivative's RTL of b512b3e, the flow
and floorplan of R19's candidate A) was taken from synthesis through scan,
placement, the clock tree, routing, the ECO stage, the seal ring and fill
to GDS with ``make LEVEL=anguilla_lf``, and the whole sign-off run followed
in both modes. The copy lay outside the project's folder, so the lock was
not compared. The sign-off bench ran the cases of that commit, before the
``banks`` and ``backgap`` cases were added.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 21 s
   PASS  slack        39 of 39 items passed, 162 s
   PASS  clocks       16 of 16 items passed, 212 s
   PASS  power        4 of 4 items passed, 514 s
   PASS  gatesim      24 of 24 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1838 s
   PASS  rtl          7 of 7 items passed, 2230 s
   PASS  lvs          25 of 25 items passed, 2692 s
   FAIL  drc          3 of 4 items passed, 3271 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
           coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at
           (1200.00, 1600.00) in anguilla_lf_chip
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for anguilla_lf
   SIGNOFF FAIL anguilla_lf (not signed off): 27 passed; failed: drc, record

2. Figures
==========

The derivative's sign-off figures are listed below beside release 1.1's.

.. table:: Sign-off figures, R17 (base part) and R20 (derivative)

   =====================================  ======================  ======================
   Figure                                 R17 (anguilla)          R20 (anguilla_lf)
   =====================================  ======================  ======================
   Setup slack, slow, func / shift        +1.264 / +6.182 ns      +1.205 / +6.114 ns
   Hold slack, fast, func / shift         +0.101 / -              +0.099 / +0.080 ns
   Power, workload, typical (estimate)    49.16 mW                52.67 mW
   SRAMs / pads / clock tree              11.08 / 23.92 /         13.08 / 23.87 /
                                          3.82 mW                 4.17 mW
   Clock latency, sign-off skew           2.629 ns, 1.450 ns      2.557 ns, 1.171 ns
   Static IR drop (estimate)              0.37%                   0.46%
   Die area                               8,626,321 um2           9,444,189 um2
   Wire length                            1,933 mm                2,324 mm
   Cells (synthesis, sign-off's count)    23,978                  26,659
   Coverage, lines / branches             99.8% / 99.3%           99.8% / 99.3%
   Mutants, all / control                 27 of 30, 19 of 20      27 of 30, 19 of 20
   DRC, LVS                               0 markers, clean        1 marker, clean
   =====================================  ======================  ======================

3. Cause and fix
================

The DRC marker is a Metal2 density window. The 800 um window centred at
(1200, 1600) covers part of the middle row, channel 1 and the energy SRAM;
outside the SRAMs its Metal2 reached 13.3% with fill, since the fill's
2.6 um squares seldom fit between the routes of channel 1. The fill's own
window check had reported the same 22.3%, but its exit code was lost in the
pipe to its log, so the GDS step went on. The GDS step now stops on it, and
the derivative's fill adds a second pass of 1.2 um rectangles on Metal2 and
Metal3, which raised that window to 25.8% on the same layout (commit
8f18b6d). The base part's fill is unchanged.

The record check needs a first recorded run of the derivative, which the
next full run makes. The pass called for no RTL change, so the derivative's
RTL was frozen as it stood (release notes, ``doc/releases.rst``, section
3.7).
