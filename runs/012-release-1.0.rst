.. ============================================================================
.. 012-release-1.0.rst  Release run of release 1.0
.. ============================================================================

==========================
R12  Release run, 1.0
==========================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
893ea2a, in a folder beside the project so that the locked limits were
present, into an empty build folder and with an empty home folder. The
build from synthesis to GDS took about eight minutes and gave R10's final
DEF again. The release run compared the lock and the figures recorded in
R11, and every own check and the hand-off followed, about 90 minutes in
all. ``make`` ended with exit code 0.

Summary lines of the report (``build/signoff/full``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 298 s
   PASS  power        4 of 4 items passed, 422 s
   PASS  routing      5 of 5 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 925 s
   PASS  ir           2 of 2 items passed, 1279 s
   PASS  mutants      2 of 2 items passed, 1399 s
   PASS  rtl          7 of 7 items passed, 2618 s
   PASS  lvs          23 of 23 items passed, 3256 s
   PASS  drc          3 of 3 items passed, 4397 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anguilla: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Figures
==========

The sign-off figures of the run are listed below.

.. table:: Sign-off figures, R12

   =====================================  ===========================================
   Figure                                 Value
   =====================================  ===========================================
   Setup slack, slow, func / shift        +1.143 ns / +6.522 ns
   Hold slack, fast / slow                +0.092 ns / +0.267 ns
   Clock latency, skew (sign-off's)       2.384 ns, 0.933 ns
   Power, workload, typical (estimate)    55.04 mW (pads 23.92, SRAMs 11.08 mW)
   Static IR drop (estimate)              0.44%
   Die area                               8,626,321 um2 (goal at most 8,626,330)
   Wire length                            1,893 mm
   DRC, LVS                               0 markers, clean
   =====================================  ===========================================

The own checks of ``make signoff`` on the same layout are listed below.

.. table:: Own checks, R12

   ====================================  ==========================================  =======
   Check                                 Figure                                      Verdict
   ====================================  ==========================================  =======
   Clock tree, slow / typ / fast         insertion 2.565 / 1.588 / 1.055 ns,         pass
                                         skew 0.546 / 0.299 / 0.187 ns
   Floorplan and scan, routed DEF        16 chains, 4,696 flops, 52.9%               pass
   Bus stages and routed bus plan        worst 1.477 ns (sample input)               pass
   Tap latency, slow / fast              100.219 / 94.406 ns (limit 102.852)         pass
   Duty cycle, model, slow               host setup 5.789 ns, hold 1.021 ns          pass
   Port margins, slow                    least setup 1.477 ns, least hold 1.021 ns   pass
   Tap simulation with delays            99.359 / 94.216 ns, 4,096 words per run     pass
   Scan shift simulation                 48 of 48 chain cases                        pass
   Four-state reset simulation           6 of 6                                      pass
   Hand-off views                        13 views read back, pad list checked        pass
   ====================================  ==========================================  =======

Each check also rejected its bad input in the run. The sign-off's clock
skew rose from 0.633 ns in R8 to 0.933 ns; it was not broken down further.
