.. ============================================================================
.. 014-gated-branch-balance.rst  Balance of gated branches after the tree
.. ============================================================================

=====================================
R14  Balance of gated branches
=====================================

1. Run
======

The reviewed RTL without G15 (24 gates, commit 9f2d3b3) was built with the
falling-edge register aimed at the middle of the rising arrivals. The tree
builder now left the register file's gated counters late, and the clock
tree check failed again at the slow corner.

.. code-block:: text

   latest insertion          2.782 ns  u_core/u_regs/group_skips_q[8]$_DFFE_PN0P_/CLK
   earliest insertion        2.072 ns  u_core/u_track_ram/u_macro/A_CLK
   skew                      0.709 ns  limit 0.600 ns

241 of the 4,640 pins lay above 2.6 ns, all below clock gates. The tree
builder balances a gate's branch against the free registers only coarsely,
and how it does so changes with the placement. The flow now moves the
clock input of each gate whose branch ends more than 50 ps after the
latest free register up the tree, to the net that brings the branch's mean
arrival nearest that of the free registers (``flow/clock_balance.tcl``,
before timing repair). On this placement it moved three gates of the
register file.

2. Result
=========

.. table:: Clock tree at the slow corner, R14

   ==========================  ================  ==================
   Build                       Skew (ns)         Latest pin
   ==========================  ================  ==================
   Tree builder alone          0.709             ``group_skips_q``
   With the gated-branch step  0.521             ``out_clk_q``
   ==========================  ================  ==================

On the balanced layout (commit 453fc60) the recorded figures were
49.102 mW, setup +1.130 ns and hold +0.074 ns; the tap latency was
100.457 ns at slow, the sample input stage 1.485 ns, the host port
5.494 ns setup and 1.107 ns hold at slow. The layout was then rebuilt for
the reset change of commit 86bfbd4 (run R15).
