.. ============================================================================
.. 007-signoff-from-clean-checkout.rst  make signoff from a clean checkout
.. ============================================================================

====================================================
R7  The chip from a clean checkout to a full sign-off
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
586d94d into an empty build folder, on a shared machine of 15 cores (route
stages on eight threads). It synthesized the frozen RTL (441f4d4), placed,
stitched the scan chains, built the clock tree, routed, filled, sealed and
streamed the GDS, ran the full sign-off run and then the project's own
checks. The whole took 73 minutes 40 seconds, of which 63 minutes were the
sign-off run.

1. What changed since R6
========================

- The sign-off configuration lists the band filter under ``[[retimed]]``
  (commit 252d2be). Synthesis names the bits of the filter's
  two-dimensional stage arrays by element (``stage_state_q[2][0][5]``),
  while the sign-off's RTL reading counts over the row
  (``stage_state_q[2][5]``). In R6, 563 registers had no partner by name,
  and 229 registers and 79 SRAM inputs that they feed were reported as
  different. With the entry, those points rest on the random runs. A
  partial run (``--only rtl``) on the R6 layout passed first, in 274 s.
  Nothing is retimed; ``make equivalence`` proves the netlists by name.
- ``make signoff-build`` runs the clock tree check even when the sign-off
  verdict fails, and passes ``SIGNOFF_FLAGS`` (commit 586d94d).
- The flow was unchanged, and its stages gave the same databases as R6's
  mended layout: global-route overflow 639 tracks on 439 edges at the last
  pass, 0 router violations, 0 antenna violations.

2. Sign-off report
==================

Excerpt of the report (``build/signoff/full``):

.. code-block:: text

   N/A   lock         (the locked copy of the limits was not present in the clone)
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  crossings    8 of 8 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  grid         11 of 11 items passed, 201 s
   PASS  electrical   19 of 19 items passed, 204 s
   PASS  slack        39 of 39 items passed, 208 s
   PASS  corners      12 of 12 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  constrained  19 of 19 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 257 s
   PASS  exceptions   3 of 3 items passed, 258 s
   PASS  sdc          21 of 21 items passed, 258 s
   PASS  macros       15 of 15 items passed, 307 s
   PASS  power        4 of 4 items passed, 388 s
   PASS  gatesim      24 of 24 items passed, 475 s
   PASS  routing      5 of 5 items passed, 513 s
   PASS  mutants      2 of 2 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1128 s
   FAIL  rtl          7 of 9 items passed, 2301 s
           fail pending/registers: nothing fails under the pending row anguilla:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row anguilla:rtl:macros: remove the row
   PASS  lvs          23 of 23 items passed, 2764 s
   PASS  drc          3 of 3 items passed, 3859 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row anguilla:record: remove the row
   SIGNOFF FAIL anguilla (not signed off): 27 passed; failed: rtl, record; not applicable: lock, frozen, rebuilt, levels, faults

Every check of the design passed. The three failures are rows of the
pending list under which nothing failed any more: the rtl comparison
proved 4,490 of 4,593 registers and 1,952 of 2,016 SRAM inputs and found
no difference in 64 random runs of 20,000 cycles, and ``--record`` wrote
``runs/signoff.csv``. The rows were removed afterwards (section 4). The
locked copy of the limits was not present in the clone, so the lock check
compared nothing (its report line is paraphrased above).

.. table:: Figures of the run

   ======================================  ==============================
   Figure                                  Value
   ======================================  ==============================
   Setup slack func, slow / typ / fast     1.163 / 3.765 / 4.340 ns
   Setup slack shift, slow                 5.816 ns
   Hold slack, slow / typ / fast           0.247 / 0.135 / 0.055 ns
   Worst hold, fast                        stage_state_q[8][1][10] to the
                                           state SRAM's A_DIN[10]
   Clock latency, skew (sign-off's)        2.499 ns, 0.728 ns
   Port skew, clk / clk_half (slow)        0.073 / 0.074 ns
   DRC markers, router violations          0, 0
   LVS                                     clean, 197,255 instances
   Utilization                             52.86%
   Cell area (no fill)                     521,068 um2
   Wire length                             1,740 mm (Metal2 389, Metal3
                                           595, Metal4 357, Metal5 399)
   Power, workload run, typical corner     54.9 mW (23.9 mW in pads)
   Static IR drop, VDD / VSS               0.45% / 0.42%
   Line and branch coverage                99.8% / 99.3%
   ======================================  ==============================

Hold into the SRAMs (DR-13) is the worst hold path at every corner: at
the slow corner 0.247 ns into the energy SRAM's ``A_DIN[24]``, at the fast
corner 0.055 ns into the state SRAM's ``A_DIN[10]``.

3. Own checks
=============

.. table:: Own checks on the routed database of R7

   ======================================  ====================================================
   Check                                   Result
   ======================================  ====================================================
   Clock insertion and skew, slow          2.356 ns and 0.386 ns (limits 3.5 and 0.6), pass
   Clock insertion and skew, typ           1.558 ns and 0.243 ns, pass
   Clock insertion and skew, fast          1.113 ns and 0.165 ns, pass
   Tap latency pad to pad, slow / fast     101.469 / 95.099 ns (limit 102.852), pass;
                                           a limit of eight periods is rejected
   Bus stages, slowest                     sample input 1.828 ns (limit 1.143), pass;
                                           a margin of 20 ns is rejected
   Scan shift on the routed netlist        16 chains, 48 of 48 cases with spi_cs_n at
                                           1, 0 and X, pass; a cut chain, an open lockup
                                           latch and an open chain in the DEF are rejected
   Four-state reset simulation             no control output unknown in 33,409 samples;
                                           the RTL without the spi_miso reset is rejected
   ======================================  ====================================================

Bus stage slack on R7, in ns: sample input 1.828, tap to station A 9.397,
station A to B 9.513, station B to alignment 7.521, energy 8.970, flags
8.854, output to pad registers 9.860, configuration 4.605.

The stage timing of the flow was that of R6 (table in record 006).

4. After the run
================

- ``signoff/pending`` was removed, since no row had anything left under it,
  and ``runs/signoff.csv`` was committed as written by ``--record``.
- A stricter copy of the kit's antenna deck, in which a diode excuses a
  net's metal only where the layers evaluated so far already join it to
  the gate (the kit's deck counts a diode that only a higher metal joins),
  ran on R6's GDS in 63 minutes with 0 markers. The sign-off's own antenna
  check passed in both runs.
- The stricter antenna deck also ran on R7's GDS, in 73 minutes: 0 markers
  over its 31 rules.

5. Release run
==============

With ``signoff/pending`` removed and ``runs/signoff.csv`` committed (commit
ef6a9ba), ``signoff run signoff/anguilla.toml --release`` read R7's layout
from the project's folder, where the lock check compares the limits with
the locked copy. It took 75 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  slack        39 of 39 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 565 s
   PASS  routing      5 of 5 items passed, 609 s
   PASS  rtl          7 of 7 items passed, 2759 s
           note: not a full proof: 167 of 15720 compare points rest on 20000 random cycles
   PASS  lvs          23 of 23 items passed, 3305 s
   PASS  drc          3 of 3 items passed, 4520 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anguilla: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check of the list in section 2 passed as well, with the same
figures.
