.. ============================================================================
.. 026-eco-development.rst  Release 2.1 ECO, development runs
.. ============================================================================

============================================
R26  Clock gate test enable ECO, development
============================================

1. Start
========

Both parts were built from a clean checkout of commit 956f2cb (release
commit f278073 with records only) with ``make LEVEL=PART synth place
route``, side by side, in about 25 minutes. The base part's synthesized
netlist and routed DEF carry the digests of releases 1.1 and 2.0
(92f79c86...5b461, 31617e4e...cd68d). The derivative's netlist, DEF and GDS
digests were recorded from this build in ``eco/release_2.0_anguilla_lf.sha256``.

The GDS is not byte-identical between builds. A second seal ring and fill
from the same ``6_final.gds`` gave a stream whose raw digest differed,
because the fill inserts squares in the order in which its workers finish
and the stream records the time of writing. Its digest over each
structure's sorted elements, with the dates read as zeros, equalled the
first build's (537220ae...d0a72), and that is the digest that
``scripts/check_digests.py`` records and compares for a GDS.

``make eco-start-check`` passed at both ECO levels (3 files equal release
2.0 at each). With the base part's DEF replaced by a copy with one added
comment line it stopped:

.. code-block:: text

   def      .../changed_final.def: b882b5dc...8bba9a8 differs from 31617e4e...ccd68d
   start check: 1 of 3 files differ from release 2.0
   make: *** [tools/eco.mk:46: eco-start-check] Error 1

2. Capture check on the released parts (GR-7)
==============================================

``make capture-check`` ran on both released routed netlists. Every gate is
held open in capture there, so no enable fault changes an unloaded bit.
This is GR-7's measured figure.

.. table:: Capture check on release 2.0

   ===============  ======  ==============  ========
   Level            Gates   Detected        Run time
   ===============  ======  ==============  ========
   ``anguilla``     27      0 of 54         126 s
   ``anguilla_lf``  30      0 of 60         153 s
   ===============  ======  ==============  ========

At an ECO level, where the target stands, the same check on the base
part's released DEF failed with exit code 2: 0 of 54 detected, and 30
undetected faults that the list of undetectable faults does not hold.

3. Connectivity and route
=========================

The first connection of the derivative's routed start moved only 8 of 30
gates and left 7 pins on ``test_mode`` for want of a branch with room. The
repair after the tree had built part of the ``scan_en`` tree from inverter
pairs (the pad drives three ``inv_1``), and the step followed buffers
alone, so it saw four branches. It now follows buffers and inverters with
their polarity on both trees and takes only a branch of the pin's own
polarity. The final counts are below.

.. table:: Connectivity step, R26

   ===================  =====  ==========  ============  ==============
   Level and start      Gates  Pins moved  Nets changed  On test_mode
   ===================  =====  ==========  ============  ==============
   base, placed         27     5           7             0
   base, routed         27     5           9             0
   derivative, placed   30     20          23            0
   derivative, routed   30     15          23            0
   ===================  =====  ==========  ============  ==============

The route step held 30,458 nets (base) and 34,160 (derivative) as special
wiring and routed 9 and 23 nets in a few seconds each, with no routing,
antenna or wiring fault. ``make eco-table`` found exactly the ECO's nets
changed and the components, pins and special nets equal to the start's. A
copy with the first wire of another net moved by 9 um failed (``net _001_
changed but is not an ECO net``).

The test enable trace found 0 of 27 and 0 of 30 enables on ``scan_en`` at
the released parts, 27 of 27 and 30 of 30 at the ECO levels, and rejected
the bad copy with one enable on ``test_mode`` and one tied low (25 of 27,
28 of 30).

4. Equivalence
==============

.. table:: Equivalence with the patched RTL, R26

   ===================  ===================  ===================  ==============
   Level                ECO placed netlist   Start's placed       Mutant proof
                                             netlist
   ===================  ===================  ===================  ==============
   ``anguilla_eco``     equivalent           not equivalent       survivor
                                             (exit 1)             equivalent,
                                                                  shut gate
                                                                  found
   ``anguilla_lf_eco``  equivalent           not equivalent       the same
                                             (exit 1)
   ===================  ===================  ===================  ==============

The first equivalence of the ECO's placed netlist failed at every gate's
enable. The netlist copy fed the whole ``scan_en`` net from the port, which
the check holds at 0, while the golden's gates take ``scan_en`` from behind
its pad, a free value for the checker. The copy now feeds only the scan
flops' enables from the port and leaves the gates where the layout has
them.

5. Capture check on the ECO layouts
===================================

Every stuck-shut enable is detected at both parts. A stuck-open enable is
detected only where the gate's registers load without an enable of their
own: the half-rate clock's, the detector's and the grouping unit's gates,
and at the derivative also the fraction port's, the fraction read and the
rounding gates. Every other gate's registers load only under the gate's own
enable, so an open gate clocks them in every cycle but they hold, and no
test in any mode can see it. Those faults are listed with the register
enable that makes them redundant in ``tests/cases/capture_undetectable.txt``.

.. table:: Capture check on the routed ECO layouts, R26

   ===================  =====  ========  ==============  ================
   Level                Gates  Detected  Listed          Loads
   ===================  =====  ========  ==============  ================
   ``anguilla_eco``     27     30 of 54  24 stuck-open   131
   ``anguilla_lf_eco``  30     33 of 60  27 stuck-open   131
   ===================  =====  ========  ==============  ================

6. Sign-off runs
================

``signoff run --record`` ran at both ECO levels side by side. Both failed
``frozen`` on every layer from Metal1 to Via4, because the configuration
listed the layers that may change, where the check holds the listed layers
fixed. The configurations now list Cont, TopVia1, TopMetal1, TopVia2 and
TopMetal2, and ``frozen`` then passed 12 of 12 items at the derivative.

The derivative's run also failed ``size``, ``equiv`` and ``gatesim``, whose
synthesized netlist of the patched RTL was rebuilt while the run read it,
and ``drc`` and ``lvs``, whose GDS had not been built. The base part's run
failed ``lvs``: its GDS dated from an earlier connection, since the ECO's
layout had been routed again when the connectivity step changed, and its
GDS was not. The GDS was rebuilt and the run was stopped before its DRC. Both levels
were then run again with ``--only`` on the checks that had failed and those
whose figures the record holds, with ``--record``, and every one of them
passed: at the base part bench, size, placement, routing, slack, power,
exceptions, constrained, sdc, clocks, frozen (12 of 12), antenna, LVS (23 of
23), DRC (3 of 3) and goals (11 of 11); at the derivative size, equiv,
frozen (12 of 12), gatesim (24 of 24), LVS (25 of 25) and DRC (3 of 3). The
derivative's goals check in that run had no figures of the checks left out,
and its goals had passed 10 of 10 in the first run. Between the two runs
every check of both levels passed once on the ECO layouts that the release
rebuilds. The recorded figures are below.

.. table:: Recorded figures of the ECO levels, R26

   ======================  ================  ===================
   Figure                  ``anguilla_eco``  ``anguilla_lf_eco``
   ======================  ================  ===================
   setup, func (ns)        +1.265            +1.210
   setup, shift (ns)       +6.182            +6.278
   hold (ns)               +0.101            +0.093
   power (mW)              49.16             52.88
   nets rerouted           9                 23
   synthesized cells       23,922            26,629
   ======================  ================  ===================

Every own check of ``make signoff-level`` passed at both ECO levels on these
layouts, from ``mutant-proof`` to ``eco-table`` (and ``spare-table`` at the
derivative).

The derivative's record was renewed from the released layout with
``--record --only`` over the checks that give its figures (bench, size,
placement, routing, slack, power, exceptions, constrained, sdc, clocks):
setup +1.210 ns, hold +0.093 ns, 52.88 mW, in place of R23's +1.145 ns,
+0.083 ns and 52.95 mW.

7. scan_en window
=================

``make scan-en-arrival`` timed the shift constraints with an input delay
of 0 ns on ``scan_en`` in place of its case value, on both ECO layouts, at
each corner. The falling-edge scan flops (``u_spi/miso_q``,
``u_clocks/out_clk_q``) set the window's start.

.. table:: scan_en arrival and window, R26 (ns after the rising edge of clk)

   ========================  ========  ======  ============  ===========  ==========
   Level and corner          Earliest  Latest  Latest clock  Change from  Settled by
   ========================  ========  ======  ============  ===========  ==========
   ``anguilla_eco`` slow     2.709     13.240  30.008        27.142       38.620    
   ``anguilla_eco`` fast     0.953     4.783   26.993        25.988       45.979    
   ``anguilla_lf_eco`` slow  2.762     14.121  29.743        26.909       37.411    
   ``anguilla_lf_eco`` fast  0.974     5.020   26.888        25.884       45.617    
   ========================  ========  ======  ============  ===========  ==========

With 100 ns added to every hold the window was empty and the check failed,
as its bad case requires.
