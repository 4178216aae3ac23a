.. ============================================================================
.. 019-lf-floorplan.rst  Derivative's floorplan, two candidates at placement
.. ============================================================================

==========================================
R19  Derivative floorplan, two candidates
==========================================

1. Run
======

The derivative's first synthesis (commit b512b3e's RTL, 26,649 cells,
526,697 um2 of cells with every flop at its scan size) was placed twice on
the outline of ``flow/config_lf.mk``: a 2,391 um core side, from
(526,697 + 2,446,855) um2 / 0.52, and a 3,073 um die. Both candidates keep
the base part's rows at their anchors, so channel 1 and the east column take
the 138 um of growth. Each run used the project's placement with scan swap,
stitching, regions and repair at four threads, then timed both modes at the
slow corner with 5% derates and 0.35 ns of uncertainty, and a global route
with the flow's layer adjustments.

.. table:: Candidates

   ====  ============================================================================
   Name  Floorplan
   ====  ============================================================================
   A     The plan's proposal. ``u_frac_ram0`` R0 and ``u_frac_ram1`` MX at the north
         end of the east column, pins facing an 80 um channel that holds the
         bank-end registers; SPI slave and registers in the middle of the column
   B     As A, with ``u_state_ram`` and ``u_energy_ram`` swapped, so that the band
         filter lies between the integer and fraction memories
   ====  ============================================================================

2. Figures
==========

Slacks are in ns at the slow corner, after placement and after global route.

.. table:: Placed figures of the two candidates

   ==================================================  ===============  ===============
   Figure                                              A                B
   ==================================================  ===============  ===============
   Worst setup, func / shift                           +0.091 / +7.364  +0.129 / +7.355
   Fraction bus, request to bank-end registers         4.769 / 5.600    4.104 / 4.881
   Fraction bus, read data to the band filter          6.580 / 7.089    6.823 / 7.567
   Tap bus, station A / station B / alignment          9.93 / 9.58      9.76 / 9.51
                                                       / 6.78           / 6.70
   Configuration bus                                   2.522            1.842
   Strain unit centre, core x (base part 753)          571              1459
   Capture registers' centre, core x (base part 114)   181              409
   Global route, edges over capacity                   6 (7 tracks)     10 (11 tracks)
   Clock trunk tap to bank clock pins                  1702 / 1622 um   1702 / 1622 um
   ==================================================  ===============  ===============

3. Decision
===========

Candidate A is taken. Both pass every planned bus stage with more than
1.143 ns and are well inside the 5% placed-timing bar (-0.57 ns). The swap
does not shorten the fraction bus, because in both candidates the placer
puts the band filter's fraction read registers at the corridor's mouth, and
it drags the strain unit to the east end of channel 1 and the capture
registers 300 um off the west pads, against the plan. A keeps the base part's
north row as released and has fewer global-route overflows.

The fraction bus leaves the bank channel westward into the 146 um gap
between ``u_energy_ram``'s east edge and the banks, runs about 290 um south
along it and enters channel 1 at its northeast corner. A's worst placed path
(+0.091 ns) runs inside the strain unit, from a gauge register placed near
the configuration registers to the difference register 650 um west, and is
to be watched at the clock tree.

Not measured here: routed bus margins, the tap latency in ns and the tree's
skew to the banks. The congestion map was estimated from cell centres.
