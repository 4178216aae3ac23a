.. ============================================================================
.. 017-release-1.1.rst  Release run of release 1.1
.. ============================================================================

==========================
R17  Release run, 1.1
==========================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
f5e1bd5, in a folder beside the project so that the locked limits were
present, into an empty build folder and with an empty home folder. The
build from synthesis to GDS gave R16's final DEF again. The release run
compared the lock and the figures recorded in R16, and every own check and
the hand-off followed, about 100 minutes in all. ``make`` ended with exit
code 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 208 s
   PASS  power        4 of 4 items passed, 324 s
   PASS  gatesim      24 of 24 items passed, 925 s
   PASS  mutants      2 of 2 items passed, 1212 s
   PASS  rtl          7 of 7 items passed, 2694 s
   PASS  lvs          23 of 23 items passed, 3337 s
   PASS  drc          3 of 3 items passed, 4474 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anguilla: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Figures
==========

The sign-off figures of the run are listed below with release 1.0's.

.. table:: Sign-off figures, R12 and R17

   =====================================  ======================  ======================
   Figure                                 R12 (1.0)               R17 (1.1)
   =====================================  ======================  ======================
   Setup slack, slow, func / shift        +1.143 / +6.522 ns      +1.264 / +6.182 ns
   Hold slack, fast / slow                +0.092 / +0.267 ns      +0.101 / +0.266 ns
   Power, workload, typical (estimate)    55.04 mW                49.16 mW
   Core power (all but output pads)       31.12 mW                25.24 mW
   Clock tree power                       5.26 mW                 3.82 mW
   Clock latency, sign-off skew           2.384 ns, 0.933 ns      2.629 ns, 1.450 ns
   Static IR drop (estimate)              0.44%                   0.37%
   Die area                               8,626,321 um2           8,626,321 um2
   Wire length                            1,893 mm                1,933 mm
   Cells (synthesis)                      24,006                  23,978
   Coverage, lines / branches             99.8% / 99.3%           99.8% / 99.3%
   Mutants, all / control                 26 of 30, 19 of 20      27 of 30, 19 of 20
   DRC, LVS                               0 markers, clean        0 markers, clean
   =====================================  ======================  ======================

The sign-off skew of R17 is set in the shift mode by the lockup latch
``scan_lockup_1`` (3.515 ns), which in shift takes ``clk`` through the SPI
test clock mux, against ``out_clk_q`` (2.065 ns); in the functional mode it
is 0.930 ns, set by ``scan_lockup_0`` and ``out_clk_q`` as in R12. The
sign-off clocks check passed.

.. table:: Own checks, R17

   ================================  =========================================  =======
   Check                             Figure                                     Verdict
   ================================  =========================================  =======
   Equivalence with release 1.0 RTL  equivalent; shut gate found different      pass
   Gate test-enable mutant           equivalent; shut gate found different      pass
   Clock tree, slow / typ / fast     insertion 2.761 / 1.727 / 1.145 ns,        pass
                                     skew 0.538 / 0.307 / 0.173 ns
   Bus stages and routed bus plan    worst 1.542 ns (sample input)              pass
   Tap latency, slow / fast          100.483 / 94.511 ns (limit 102.852)        pass
   Duty cycle, model, slow           host setup 5.470 ns, hold 1.293 ns         pass
   Port margins, slow                sample at pins setup 2.359, hold 1.212 ns  pass
   Tap simulation with delays        99.613 / 94.320 ns, 4,096 words per run    pass
   Scan shift simulation             48 of 48 chain cases                       pass
   Four-state reset simulation       6 of 6                                     pass
   Hand-off views                    views read back, pad list checked          pass
   ================================  =========================================  =======

Each check also rejected its bad input in the run. The strict antenna deck
found 0 markers on the GDS of the same layout (run by hand, 70 minutes).
