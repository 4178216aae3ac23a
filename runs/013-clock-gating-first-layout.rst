.. ============================================================================
.. 013-clock-gating-first-layout.rst  First layout with the 1.1 clock gates
.. ============================================================================

=====================================
R13  First layout with clock gates
=====================================

1. Run
======

The first 1.1 RTL, with the 25 gates of the reviewed plan (G1 to G25 of
the specification, section 9, G15 still in), was synthesized, placed and
routed with the 1.0 flow from the working tree of commit a6af847; that RTL
was not committed as such, since the review then dropped G15. Synthesis
gave 23,967 cells, 4,696 of them flops, and 28 clock gates. The netlist
was proved equal to the 1.0 RTL with the gates read as enables, and a copy
with the register file's read gate held shut was found different. The
sign-off power check ran alone on the routed chip (``--only power``).

2. Power
========

The workload's power fell from 55.04 mW to 49.07 mW, and the core's
(all but the output pads) from 31.12 mW to 25.15 mW, under the goal of
26.45 mW. The table below is from ``scripts/power_by_unit.py`` on the two
runs' instance tables.

.. table:: Power by unit, R12 and R13 (mW, typical corner)

   ====================  =====  =====
   Unit                  R12    R13
   ====================  =====  =====
   Band filter           6.77   4.25
   Clock tree            5.25   3.66
   Strain                1.87   1.38
   Registers             1.04   0.03
   Output stage          0.38   0.19
   Event queue           0.32   0.11
   State, energy SRAMs   10.87  10.88
   Flops, all units      13.30  8.83
   Core                  31.12  25.15
   ====================  =====  =====

The clock tree's buffers below the gates gave 1.6 mW, more than the plan
counted on.

3. Clock tree
=============

``make clock-tree-check`` failed at the slow corner: skew 0.648 ns over
0.6 ns. The latest pin was ``out_clk_q`` (2.550 ns, as in R12) and the
earliest the event SRAM's clock pin (1.902 ns, 118 ps earlier than in R12).
The rising-edge registers spread from 1.972 to 2.415 ns. The falling-edge
register was still placed at the mean of the rising arrivals, which the
few early SRAM pins barely move, so it stood 0.13 ns above the latest
register. The flow now aims it at the middle of the rising arrivals (run
R14).

.. code-block:: text

   latest insertion          2.550 ns  u_core/u_clocks/out_clk_q$_DFF_NN0_/CLK
   earliest insertion        1.902 ns  u_core/u_event_ram/u_macro/A_CLK
   skew                      0.648 ns  limit 0.600 ns
   FAIL skew 0.648 ns over 0.600 ns

Not run on this layout: the full sign-off run, the own checks other than
the clock tree and the power check.
