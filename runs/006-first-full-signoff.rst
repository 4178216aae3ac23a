.. ============================================================================
.. 006-first-full-signoff.rst  First routed chip and full sign-off run
.. ============================================================================

================================================
R6  First routed chip and full sign-off run
================================================

The current RTL (441f4d4, unchanged since) was placed, given a clock tree
with a placed trunk from the ``clk`` pad, routed on Metal2 to Metal5,
filled, sealed and streamed to GDS by the flow of commit 2e850b7 on eight
threads, and the full sign-off run then read the routed database and GDS
(72 minutes, 25 checks passed).

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap8657/X 333.7 fF (at most 300)
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   FAIL  gatesim      23 of 24 items passed
           fail final/test=spi_reset,seed=10: fails from seed1, seed2, seed3, ones: BENCH FAIL host
           at 902360.6 ns, cycle 78961: 0 out_clk rises between two launches
   FAIL  routing      4 of 5 items passed
           fail top_layer: 46 nets above Metal5: alarm on TopMetal2 at 2524.000 105.000 um, ...
   PASS  ir           2 of 2 items passed
   FAIL  rtl          4 of 6 items passed
           fail registers: 229 of 4125 registers' next states differ from the RTL: u_core.u_band...
   PASS  lvs          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL anguilla_routed (not signed off): 25 passed; failed: gatesim, rtl, routing, electrical, record

.. table:: Figures of the run

   ======================================  ==============================
   Figure                                  Value
   ======================================  ==============================
   Setup slack func, slow / typ / fast     1.165 / 3.763 / 4.339 ns
   Setup slack shift, slow                 5.832 ns
   Hold slack, fast (both modes)           0.056 ns
   Hold slack, slow (both modes)           0.247 ns
   Clock latency, skew (sign-off's)        2.496 ns, 0.737 ns
   DRC markers, router violations          0, 0
   Global-route overflow, last pass        639 tracks on 439 edges
   Utilization                             52.9%
   Cell area (no fill)                     521,021 um2
   Wire length                             1,739 mm
   Power, workload run                     54.9 mW (23.9 mW in pads)
   Static IR drop                          0.45% (5.3 mV)
   ======================================  ==============================

The project's own checks on the same database are below.

.. table:: Own checks

   ======================================  ====================================================
   Check                                   Result
   ======================================  ====================================================
   Clock insertion and skew, slow          2.334 ns and 0.386 ns (limits 3.5 and 0.6), pass
   Clock insertion and skew, typ           1.538 ns and 0.244 ns, pass
   Clock insertion and skew, fast          1.081 ns and 0.155 ns, pass
   Tap latency pad to pad, slow / fast     101.404 / 95.072 ns (limit 102.85), pass
   Bus stages, slowest                     sample input 1.824 ns (limit 1.143), pass
   Scan shift on the routed netlist        16 chains, 48 of 48 cases, pass
   ======================================  ====================================================

The sign-off skew of 0.737 ns is over the ports' registers and macros
together and is judged by the command's own rule, which passed. The
project's figure of 0.386 ns is the spread of arrivals over every register
and SRAM clock pin from the ``clk`` pad.

Setup and hold of each stage, from the flow's own timing runs (estimated
wires before routing, extracted after), are below. TNS was 0 throughout.

.. table:: Worst slack by stage (ns), setup / hold

   ============  ==============  ==============  ==============  ===============
   Stage         func slow       func fast       shift slow      shift fast
   ============  ==============  ==============  ==============  ===============
   clock tree    1.087 / 0.228   4.169 / 0.100   4.891 / 0.228   10.375 / 0.100
   global route  1.148 / 0.238   4.308 / 0.097   5.680 / 0.238   10.668 / 0.097
   detail route  1.169 / 0.223   4.595 / 0.082   2.659 / 0.180   9.540 / 0.068
   ============  ==============  ==============  ==============  ===============

An earlier run of the same stages missed shift-mode hold by up to 1.69 ns
after the tree. The shift constraints now join the functional ones in the
repair at both corners, with a hold-only pass, which gave the figures above.

Two failures were in the layout and the flow was changed before the
commit named above. The repair after global routing now keeps a 20% margin
on load and slew, so no buffer ends over its capacitance limit, and the
final stage moves the 46 port pins from the bond pads' TopMetal2 to their
own Metal5 shapes, so no signal net is counted above Metal5. The routing,
electrical, slack, clocks and antenna checks were run again on the changed
layout and passed (setup slack 1.163 ns, hold 0.055 ns); DRC and LVS were
not run again on its GDS.

The other failures stand in ``signoff/pending``. The ``rtl`` check does not pair the band filter's
two-dimensional stage arrays, which synthesis names by flattened index, and
equivalence with the synthesized netlist passed. The gate-level failure is
in the test-mode part of the ``spi_reset`` run on the routed netlist only:
``out_clk`` started 10 cycles after ``rst_n`` instead of 3. The testbench
held ``scan_en`` high there, so the scanned netlist shifted its registers
while the RTL, which has no scan, ran on. With ``scan_en`` low (scan
capture) the gate-level check passed on the changed layout, 24 of 24 runs.
