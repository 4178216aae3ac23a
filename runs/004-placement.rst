.. ============================================================================
.. 004-placement.rst  Placement of the current RTL, as in CI
.. ============================================================================

==============================================
R4  Placement of the current RTL, as in CI
==============================================

``make synth place equivalence early floorplan-check scan-sim xprop-sim`` ran
from the checkout at 710077f's RTL in 2 minutes 33 seconds on four threads.

.. table:: Results

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   Cells after synthesis                 23,729 (4,634 registers)
   Core                                  2250.7 x 2252.9 um
   Die                                   2933.3 x 2933.3 um
   Utilization (cells and macros)        52.6%
   Worst slack func / shift              -0.085 ns / +7.623 ns
   Scan chains                           16, of 289 or 290 flops, 2 lockup latches
   Equivalence of the placed netlist     equivalent, with scan_en held at 0
   Early sign-off                        partial, with lock, sdc, constrained and
                                         exceptions passed
   ====================================  ==========================================

The worst ``func`` path is the ``alarm`` pad register into its output pad
(1.16 ns clock to output and 5.72 ns in the pad against 6.79 ns). With ideal
clocks the forwarded ``out_clk`` gets none of the latency of its own register
and pad, which it has after the clock tree, so this path is judged there.
