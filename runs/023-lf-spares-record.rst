.. ============================================================================
.. 023-lf-spares-record.rst  Derivative with spare cells, recorded
.. ============================================================================

==============================================
R23  Derivative with spare cells, record run
==============================================

1. Run
======

A clean clone of commit f77bebe beside the locked limits, which adds the
spare stage (``flow/spares.tcl``, specification section 10.8), was built
with ``make LEVEL=anguilla_lf signoff-build SIGNOFF_FLAGS=--record``:
synthesis, placement with the spare stage, routing and GDS, then
``signoff run signoff/anguilla_lf.toml --record``. The synthesized netlist
is R22's. The spare stage added 289 spare cells (4,075 um2) in 25 clusters
and 110 tie cells after global placement, and the layout built from the
same files in the working checkout was identical (``cmp`` of the routed
DEFs). The run took 70 minutes, 63 of them in the sign-off run.

.. code-block:: text

   [INFO FLW-0953] Spares of band        105 for   8941 cells in 8 clusters, clock _022_
   [INFO FLW-0953] Spares of detector     89 for   7518 cells in 7 clusters, clock _022_
   [INFO FLW-0953] Spares of spi          10 for    258 cells in 1 clusters, clock u_core\/_1955_
   [INFO FLW-0954] Spares: 289 cells, 4075.1 um2, for 26752 cells.
   PASS  structure    7 of 7 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  slack        39 of 39 items passed, 204 s
   FAIL  gatesim      12 of 24 items passed, 1147 s
           fail final/test=workload,seed=1: fails from seed1: BENCH FAIL host at 0.0 ns,
           cycle 0: out_clk high for 0.000 ns
   PASS  rtl          7 of 7 items passed, 2468 s
   PASS  lvs          25 of 25 items passed, 3200 s
   PASS  drc          3 of 3 items passed, 3780 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL anguilla_lf (not signed off): 28 passed; failed: gatesim

The record was written (the ``anguilla_lf`` rows of ``runs/signoff.csv``).
The equivalence, RTL and structure checks took the spare cells without an
entry, and the spare flops are clocked sinks of the tree.

2. Gate-level simulation from seed 1
====================================

All twelve runs on the final netlist failed from the first random start
alone, at 0 ns, and passed from the other two starts and from all ones. The
bench starts with ``rst_n`` high, so a netlist filled with random states
can raise and drop ``out_clk`` in the first time step, before the bench
applies its reset, and the host model judged that pulse. The spare flops
only changed which random values the other registers drew. The host model
now judges the forwarded clock and the launch edges from the first release
of ``rst_n`` (commit eeb0324). ``signoff run signoff/anguilla_lf.toml
--only gatesim`` on the same layout with that bench then passed 24 of 24
runs. The chip was not changed.

The own floorplan check of ``make ci`` failed on the same layout because
the 26 spare flops are no scan flops. It now allows a flop named as a spare
whose outputs are open, and still fails a plain flop under another name or
a spare flop that drives a net (commit 3b145f5, both seen to fail). CI of
the derivative then passed.

3. Figures
==========

The table below compares the record with R22's, which had no spares.

.. table:: Recorded figures, R22 and R23

   ====================  ==========  ==========
   Figure                R22         R23
   ====================  ==========  ==========
   Setup slack, func     +1.205 ns   +1.145 ns
   Setup slack, shift    +6.114 ns   +6.151 ns
   Hold slack, fast      +0.080 ns   +0.083 ns
   Cell area             585,117     590,404 um2
   Wire length           2.324 m     2.349 m
   Power (estimate)      52.67 mW    52.95 mW
   ``clock_skew_ns``     1.171 ns    1.131 ns
   IR drop               0.46%       0.46%
   DRC                   0           0
   ====================  ==========  ==========

The worst setup path is still an SRAM read into its data register, now
that of the spread SRAM, whose clock arrives 0.14 ns after its read-data
registers' clock. The routed clock tree serves the 26 spare flops as well.

.. table:: Derivative, five worst setup paths, func mode, slow corner, R23

   =====  ===================  ========================  =======  =========  ==========  ===================
   Slack  Start (unit)         End (unit)                Data ns  Launch ns  Capture ns  Limited by
   =====  ===================  ========================  =======  =========  ==========  ===================
   1.145  SRAM (u_spread_ram)  rdata[9] (u_spread_ram)   9.69     2.48       2.34        SRAM access 9.55 ns
   1.220  SRAM (u_spread_ram)  rdata[58] (u_spread_ram)  9.69     2.48       2.40        SRAM access 9.54 ns
   1.233  SRAM (u_state_ram)   rdata[57] (u_state_ram)   9.73     2.29       2.28        SRAM access 9.57 ns
   1.233  SRAM (u_spread_ram)  rdata[56] (u_spread_ram)  9.69     2.48       2.41        SRAM access 9.53 ns
   1.235  SRAM (u_state_ram)   rdata[56] (u_state_ram)   9.73     2.29       2.30        SRAM access 9.56 ns
   =====  ===================  ========================  =======  =========  ==========  ===================

The clock tree check that follows the sign-off run in the same make target
failed at the slow corner and was not read until R24 repeated it:

.. code-block:: text

   Clock tree slow  insertion  2.944 ns  skew  0.888 ns  FAIL
   Clock tree typ   insertion  1.836 ns  skew  0.530 ns  PASS
   Clock tree fast  insertion  1.209 ns  skew  0.319 ns  PASS

The other own checks of ``make signoff`` were not run in R23.
