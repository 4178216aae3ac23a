.. ============================================================================
.. 001-trial-synthesis.rst  First synthesis and the band count
.. ============================================================================

==========================================
R1  First synthesis and the band count
==========================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) against
``constraints/func.sdc``, once with ``NUM_BANDS`` = 4 and once with a copy of
the package set to 3 (``make counts`` and ``make counts SYNTH_BANDS=3``).

.. table:: Cell counts at the first synthesis

   =========  ========  ===========  =========  ===================
   NUM_BANDS  Cells     Logic cells  Registers  Cell area (um2)
   =========  ========  ===========  =========  ===================
   4          23,729    21,956       4,634      399,221
   3          21,683    20,018       4,253      365,254
   =========  ========  ===========  =========  ===================

Both counts are below the planned 31,000 cells, and four bands come nearest,
so ``NUM_BANDS`` stays at 4. The four largest units with four bands are the
detector (7,492 cells), the band filter (6,898), grouping (2,542) and strain
(1,742). The difference from the estimate is not padded: the datapath is
shared across the four-cycle slot, and the memories hold all per-channel
state.

The synthesis estimate's worst path was -1.39 ns, from the detector's
latched mean shift through the rounding constant into ``mean_step_q``.
Placement repair met it (R2), so the RTL was left as it is.
