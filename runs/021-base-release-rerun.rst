.. ============================================================================
.. 021-base-release-rerun.rst  Base part signed off again with the derivative
.. ============================================================================

================================================
R21  Base part, release run with the derivative
================================================

1. Run
======

``make LEVEL=anguilla signoff SIGNOFF_FLAGS=--release`` ran on a clean clone
of commit 8f18b6d beside the locked limits, with an empty home folder. That
commit holds the derivative's RTL, flow, make files and benches, so the
base part was built from the shared files that both parts now use. The build
from synthesis to GDS, the release sign-off run with the lock compared,
every own check and the hand-off took 54 minutes, and ``make`` ended
without error.

.. code-block:: text

   sha256 of build/synth/anguilla_synth.v   92f79c86...5b461  (as release 1.1)
   sha256 of build/anguilla/final.def       31617e4e...cd68d  (as release 1.1)

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 210 s
   PASS  power        4 of 4 items passed, 813 s
   PASS  mutants      2 of 2 items passed, 975 s
   PASS  rtl          7 of 7 items passed, 1592 s
   PASS  lvs          23 of 23 items passed, 1989 s
   PASS  drc          3 of 3 items passed, 2601 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anguilla: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Figures
==========

The synthesized netlist and the routed DEF are byte-identical to release
1.1's, so the layout, parasitics and sign-off figures are R17's: setup
+1.264 ns func and +6.182 ns shift at slow, hold +0.101 ns at fast, power
49.16 mW, clock latency 2.629 ns, ``clock_skew_ns`` 1.450 ns, IR drop 0.37%,
die 8,626,321 um2, 23,978 cells. Coverage (99.8% of lines, 99.3% of
branches) and mutants (27 of 30, 19 of 20) are those of the bench as it now
stands for both parts.

.. table:: Own checks, R21

   ================================  =========================================  =======
   Check                             Figure                                     Verdict
   ================================  =========================================  =======
   Equivalence with release 1.1 RTL  equivalent; shut gate found different      pass
   Gate test-enable mutant           equivalent; shut gate found different      pass
   Clock tree, slow / typ / fast     insertion 2.761 / 1.727 / 1.145 ns,        pass
                                     skew 0.538 / 0.307 / 0.173 ns
   Bus stages and routed bus plan    worst 1.542 ns (sample input)              pass
   Tap latency, slow / fast          100.483 / 94.511 ns (limit 102.852)        pass
   Duty cycle and host port, slow    setup 5.470 ns, hold 1.293 ns              pass
   Tap simulation, scan shift,       as R17                                     pass
   four-state reset, hand-off
   ================================  =========================================  =======
