.. ============================================================================
.. 010-eco-hold-trim.rst  ECO takes surplus hold delay off the sample input
.. ============================================================================

======================================================
R10  ECO takes surplus hold delay off the sample input
======================================================

1. Why
======

R9's sample input stage had 0.951 ns of setup slack at the slow corner,
under the bus plan's 1.143 ns, while its hold cells left 0.83 ns of hold
slack at fast in shift (run record 009).

2. Change
=========

The ECO (commit 470ed60) walks back from each endpoint under its setup aim
(1.143 ns on paths from the sample inputs, the flow's 0.05 ns elsewhere)
through the delay cells that repair placed, and removes them nearest first
while hold at fast, in both modes, keeps the 0.1 ns margin plus 0.05 ns for
the rerouted wire. R10 reran the ECO on R9's routed database, then the
final database and the GDS. Nothing upstream changed.

3. Results
==========

The ECO removed four ``sg13g2_dlygate4sd3_1`` cells and added the 91 hold
cells of R9, rerouted 184 nets with no routing or antenna violation, and
passed (36 s). The trimmed endpoints are listed below as the ECO timed
them, with both corners in one session, which reads setup lower than the
stage timing does.

.. table:: Trimmed sample input endpoints, ECO session (ns)

   ================================  ============  ============  ===========  ===========
   Endpoint (D and SCD)              Setup before  Setup after   Hold before  Hold after
   ================================  ============  ============  ===========  ===========
   ``u_core/u_capture/din_q[1]``     0.621         1.247         0.671        0.439
   ``u_core/u_capture/din_q[8]``     0.666         1.290         0.654        0.422
   ``u_core/u_capture/din_q[15]``    0.986         1.615         0.519        0.287
   ``u_core/u_capture/din_q[0]``     1.127         1.760         0.476        0.243
   ================================  ============  ============  ===========  ===========

The own checks on R10's routed chip are listed below.

.. table:: Own checks on R10

   ====================================  ==========================================  =======
   Check                                 Figure                                      Verdict
   ====================================  ==========================================  =======
   Stage timing, route                   setup +1.128 ns func slow, +4.442 ns shift  pass
                                         slow, hold +0.092 ns fast
   Bus stages (``make bus-slack``)       sample input 1.477 ns, worst configuration  pass
                                         3.228 ns
   Clock tree, slow / typ / fast         insertion 2.565 / 1.588 / 1.055 ns,         pass
                                         skew 0.546 / 0.299 / 0.187 ns
   Duty cycle, model, slow               host port setup 5.789 ns, hold 1.021 ns     pass
   Tap latency, slow / fast              100.219 / 94.406 ns (limit 102.852)         pass
   Floorplan and scan, routed DEF        16 chains, 4,696 flops, 52.9%               pass
   Scan shift simulation                 48 of 48 chain cases                        pass
   ====================================  ==========================================  =======

Every check was also seen to reject its bad input. R10's layout is the one
that the release build from a clean checkout reproduces (run record 011).
