.. ============================================================================
.. 022-lf-full-run.rst  Derivative's full run from a clean checkout
.. ============================================================================

========================================
R22  Derivative, full run and record
========================================

1. Run
======

A clean clone of commit 8f18b6d beside the locked limits, with an empty
home folder, was built with ``make LEVEL=anguilla_lf synth``, ``place`` and
``route``, and signed off with ``signoff run signoff/anguilla_lf.toml
--record`` once the base part's run R21 had ended, since two whole sign-off
runs are not run side by side. The clock tree check, every own check of
``make signoff`` and the hand-off followed, all passing. The frozen RTL gave
R20's routed DEF again; only the fill differs, with the second passes of
commit 8f18b6d.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  slack        39 of 39 items passed, 204 s
   PASS  clocks       16 of 16 items passed, 240 s
   PASS  power        4 of 4 items passed, 976 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  rtl          7 of 7 items passed, 1911 s
   PASS  lvs          25 of 25 items passed, 2314 s
   PASS  drc          3 of 3 items passed, 2867 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS anguilla_lf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures are the ``anguilla_lf`` rows of ``runs/signoff.csv``.
The routed bus tables (``doc/bus_routed_lf.rst``) were written in the
clone after the record had changed ``runs/signoff.csv``, so their header
names the commit "with uncommitted changes".

2. Figures
==========

The sign-off figures are those of R20 (section 2 of its record), with DRC
now clean: setup +1.205 ns func and +6.114 ns shift at slow, hold +0.080 ns
(shift, fast) and +0.099 ns (func, fast), power 52.67 mW, clock latency
2.557 ns, ``clock_skew_ns`` 1.171 ns, IR drop 0.46%, die 9,444,189 um2,
26,659 cells at synthesis by the sign-off's count.

.. table:: Own checks, R22

   ================================  =========================================  =======
   Check                             Figure                                     Verdict
   ================================  =========================================  =======
   Gate test-enable mutant           equivalent; shut gate found different      pass
   Floorplan                         ten SRAMs placed and turned as planned,    pass
                                     52.0% at the outline
   Clock tree, slow / typ / fast     insertion 2.557 / 1.622 / 1.116 ns,        pass
                                     skew 0.460 / 0.266 / 0.188 ns
   Bus stages                        worst 1.467 ns (sample input); fraction    pass
                                     request 5.855 ns, read 5.843 ns
   Tap latency, slow / fast          100.408 / 94.546 ns (limit 102.852)        pass
   Tap simulation with delays        99.032 to 99.534 ns slow                   pass
   Host port, slow                   setup 5.614 ns, hold 1.096 ns              pass
   Sample at the pins, slow / fast   setup 2.285 / 4.968 ns, hold 1.176 /       pass
                                     0.997 ns
   Scan shift simulation             48 of 48 chain cases, 5,234 flops          pass
   Four-state reset simulation       6 of 6 runs                                pass
   Hand-off views                    ``anguilla_lf_chip.*``, each read back     pass
   ================================  =========================================  =======

Power by unit against release 1.1 (R21), from the sign-off power check's
instance tables at the typical corner (an estimate):

.. table:: Power by unit, R21 and R22 (mW)

   ====================================  ========  ========
   Unit                                  1.1 R21   LF R22
   ====================================  ========  ========
   Band filter                           4.29      4.88
   Clock tree (buffers outside units)    3.75      4.10
   Fraction banks and bank-end port      -         2.33
   State and energy SRAMs                10.88     10.88
   Other units, SRAMs and top level      6.32      6.60
   Core                                  25.24     28.79
   Pads                                  23.92     23.87
   Chip                                  49.16     52.67
   ====================================  ========  ========
