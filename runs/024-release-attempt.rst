.. ============================================================================
.. 024-release-attempt.rst  Both parts' release run, tree skew missed
.. ============================================================================

==================================================
R24  Release run of both parts, derivative's tree
==================================================

1. Run
======

A clean clone of commit dec186e beside the locked limits, with an empty
home folder, ran ``make signoff SIGNOFF_FLAGS=--release``: each part in
turn from synthesis to GDS, the whole sign-off run with the lock and the
record compared, every own check on the routed chip and the hand-off views.
It took 123 minutes (04:17 to 06:20), the base part 52 and the derivative
71. Make ended with exit code 2, because the derivative's clock tree check
failed at the slow corner. Both sign-off runs passed.

.. table:: Sign-off verdicts, R24

   =============  ====================================  ===========  ===============
   Part           Verdict                               Checks       Sign-off run
   =============  ====================================  ===========  ===============
   ``anguilla``   SIGNOFF PASS, release bars, lock and  30 passed    42 min
                  record compared
   ``anguilla_lf`` SIGNOFF PASS, release bars, lock and 30 passed    60 min
                  record compared
   =============  ====================================  ===========  ===============

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1337 s
   PASS  rtl          7 of 7 items passed, 2350 s
   PASS  lvs          25 of 25 items passed, 2944 s
   PASS  drc          3 of 3 items passed, 3586 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anguilla_lf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Clock tree slow  insertion  2.944 ns  skew  0.888 ns  FAIL
   clock_tree: slow: skew 0.888 ns over 0.600 ns

2. Base part
============

The base part's synthesized netlist and routed DEF were byte-identical to
release 1.1's (sha256 92f79c86...5b461 and 31617e4e...cd68d). Its sign-off
and own figures equal R17's: setup +1.264 ns func and +6.182 ns shift,
hold +0.101 ns, 49.16 mW, IR drop 0.37%, ``clock_skew_ns`` 1.450 ns, tree
insertion 2.761 ns and skew 0.538 ns at slow, worst bus stage 1.542 ns, tap
latency 100.483 and 94.511 ns, host port 5.470 and 1.293 ns. The release
equivalence check found the netlist equal to release 1.1's RTL and a
netlist with one gate held shut different, and every other own check and
the hand-off read-back passed.

3. Derivative
=============

The layout equalled R23's (``cmp`` of the routed DEFs), so the record
compared exactly. Every own check but the clock tree passed: worst bus
stage 1.442 ns (sample input), fraction request 3.755 ns and read 4.771 ns,
tap latency 100.763 and 94.597 ns, simulation with delays 98.985 to 99.802
ns, host port 5.278 and 1.015 ns, scan shift with 26 spare flops off the
chains, and the hand-off views.

The tree's latest pin at the slow corner was a bank-end register
(``enable_q[0]`` of the fraction port, 2.944 ns). Its branch runs from a
buffer at the channel's west end to a one-stage buffer at its east end, back
west and east again, about 1.3 mm of wire between the banks. The spare
cluster of the fraction port stood at the centre of the bank-end registers
in the 80 um channel. Placement trials from the same netlist, each through
the clock tree check:

.. table:: Fraction port's spare cluster and the tree's own skew, slow corner

   =========================================  ============  =====
   Fraction port's spares                     Skew (ns)     ECO
   =========================================  ============  =====
   in the channel, with a flop (R23, R24)     0.888         pass
   none                                       0.579         pass
   in the channel, flop as an inverter        0.507         pass
   in the channel, flop as an AND gate        1.032         fail (1)
   at the corridor's mouth, gates only        0.557         pass
   at the corridor's mouth, with a flop       0.510         pass
   =========================================  ============  =====

(1) Two SRAM input pins stayed under the 0.1 ns hold margin after the ECO's
two rounds; three rounds closed them.

With spares in the channel the skew swung from 0.51 to 1.03 ns with the kind
of a single cell, so the fraction port's cluster now stands at the mouth of
the fraction corridor, beside the band filter's fraction read registers
(``flow/spares.tcl``, specification section 10.8). R25 repeats the release
run with it.
