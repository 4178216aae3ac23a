.. ============================================================================
.. 016-release-layout.rst  Release layout of 1.1 and its clock balance
.. ============================================================================

=====================================
R16  Release layout of 1.1
=====================================

1. Run
======

The RTL of commit 760f5b3 was synthesized (23,978 cells by sign-off's
count, 4,696 flops, 27 clock gates), placed and routed. With the clock
balance of R14 the clock tree check failed at the slow corner. The tree
builder left the register file's counters about 0.3 ns behind the bulk of
the registers, which the placement estimate at the tree step did not show,
and ``out_clk_q`` was aimed at the middle of a range that those late
registers stretched.

.. code-block:: text

   latest insertion          2.973 ns  u_core/u_clocks/out_clk_q$_DFF_NN0_/CLK
   earliest insertion        2.266 ns  u_core/u_energy_ram/u_macro/A_CLK
   skew                      0.707 ns  limit 0.600 ns

Two changes followed (commit c1945c7 and the ROUTE_HOOKS dependency of
commit 21eda2f). Gated branches are balanced again on the global routes,
before the repair there, and a branch moves when its mean, not only its
latest register, is more than 50 ps behind the free registers. The
falling-edge register aims at the middle of the rising arrivals without
their latest 1%. A trial that also balanced ``out_clk_q`` on the global
routes was dropped: with the shift mode loaded there, the pad's falling
edge is read 0.59 ns slower than the rising one, against 1.35 ns in the
clock tree check, and the step also moved the SPI's ``miso_q``.

2. Result
=========

.. table:: Clock tree, R16 release layout

   ======  ==============  ==========  ================================
   Corner  Insertion (ns)  Skew (ns)   Latest / earliest pin
   ======  ==============  ==========  ================================
   slow    2.761           0.538       counter in the register file /
                                       event SRAM
   typ     1.727           0.307       same
   fast    1.145           0.173       same
   ======  ==============  ==========  ================================

The layout was recorded into ``runs/signoff.csv`` (``--record`` with the
figure checks alone): 49.162 mW, setup +1.264 ns, hold +0.101 ns, 23,978
cells, wire length 1,933 mm. The netlist is equivalent to release 1.0's
RTL with clock gates read as enables (``make equivalence-release``).
