.. ============================================================================
.. 006-first-route.rst  First clock tree, route, GDS and sign-off run
.. ============================================================================

==============================================
R6  First clock tree, route, GDS and sign-off
==============================================

The netlist of 441f4d4's synthesis was placed by ``make place`` and taken
on by ``make route`` (``tools/route.mk``) on eight threads: the clock trunk
and tree, repair of both modes at the slow and fast corners, global and
detailed routing, the final database, the merged GDS with the kit's seal
ring and the tiled fill. The whole chain after placement took 7 minutes, of
which the fill took 4. The full sign-off run then took about an hour.

1. Results
==========

The figures of the final database are listed below. Slack is from extracted
parasitics, one corner a session, with the flow's constraints.

.. table:: Final database

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   Die, core                             2918.2 um square, 2234.9 x 2237.8 um
   Logic cells (without fillers)         29,493, of which 4,698 registers
   Clock buffers and inverters           974, with 5 trunk buffers
   Hold and repair buffers               3,836
   Cell and macro area                   2.688 mm2, 53% of the core
   Global route overflow                 0 (437 tracks over the reserved share,
                                         all with free tracks)
   Detailed route violations             0 after 4 iterations (1004, 19, 2, 0)
   Wire length, vias                     1.740 m, 214,009
   Antenna violations                    0 (6 diodes)
   ====================================  ==========================================

Setup and hold of each stage follow. The clock tree and global route stages
use estimated wires, the routed stage extracted ones.

.. table:: Worst slack by stage (ns), TNS 0 throughout

   =============  =============  =============  =============  =============
   Stage          func slow      func fast      shift slow     shift fast
                  setup / hold   setup / hold   setup / hold   setup / hold
   =============  =============  =============  =============  =============
   clock tree     1.087 / 0.228  4.169 / 0.100  4.891 / 0.228  10.375 / 0.100
   global route   1.148 / 0.238  4.308 / 0.097  5.680 / 0.238  10.668 / 0.097
   detail route   1.169 / 0.223  4.595 / 0.082  2.659 / 0.180  9.540 / 0.068
   =============  =============  =============  =============  =============

The clock tree check (``make clock-tree-check``) reads the routed DEF with
extracted parasitics and ideal edges at the pads.

.. table:: Clock tree from the clk pad

   ==========  ===================  ==========
   Corner      Insertion (ns)       Skew (ns)
   ==========  ===================  ==========
   slow        2.356                0.386
   typical     1.558                0.243
   fast        1.113                0.165
   ==========  ===================  ==========

The check failed as it should with tighter limits given on the command line
(``CLOCK_SKEW_LIMIT=0.3 CLOCK_INSERTION_LIMIT=2.0``)::

   clock_tree: slow: insertion delay 2.334 ns over 2.000 ns
   clock_tree: slow: skew 0.386 ns over 0.300 ns

2. Causes and fixes
===================

The pad passes a falling clock edge about 0.4 ns later than a rising one,
and the tree builder balances rising edges only, so ``out_clk_q`` came out
0.6 ns later than every other register. Its clock inverter now takes the
tree net that brings it nearest the mean (``flow/clock_balance.tcl``), and
skew fell from 0.74 ns to 0.39 ns.

With the trunk's net named to the tree builder, the gated branches of the
detector and grouping ended 1 ns late. The trunk cells are now kept
untouched and the builder runs on the whole clock, which starts below the
tap and balances the gated branches.

Scan shift inputs missed hold by up to 1.55 ns, because the flow repaired
the functional mode alone. The shift mode now joins it at both corners
during repair, and a second pass for hold alone follows the joint one, which
had left shift misses.

The first sign-off run failed two layout items, both mended in this run:
one repair buffer drove 334 fF against a 300 fF limit at the slow corner
with maximum RC, so the repair after global routing keeps a 20% margin on
load and slew, and the 46 port pins lay on TopMetal2, so they move to the
bond pads' Metal5 (``flow/final.tcl``).

3. Open
=======

The gate-level test ``spi_reset`` raises ``scan_en`` in its test-mode
checks, so the scanned netlist shifts instead of running. The register
match of the RTL check leaves 564 band-filter registers without a partner,
although the equivalence check passes. Neither comes from the layout. The
antenna diodes beside the SRAM pins that the kit's abstracts call for are
not placed yet.
