.. ============================================================================
.. 009-clock-model-and-eco.rst  Board clock model, one SDC and the ECO stage
.. ============================================================================

=========================================================
R9  Board clock model, one set of constraints, ECO stage
=========================================================

1. Why
======

R8 timed ``clk`` with three different models. The constraints drove it with
``sg13g2_buf_4``, about a 2.9 ns edge into the pad at the slow corner,
while the clock tree check used ideal pad edges. The constraints also timed
``clk`` at a 50% duty cycle only, although the board may give 45% to 55%.
The flow's own timing cut the scan-data pins in ``func``, which sign-off
times, and there was no stage to mend what the last repair leaves.

Before the change, the duty-cycle script was run on R8's layout with the
``buf_4`` model. At 55% the host port's hold at the slow corner was
-0.061 ns, because the falling edge that makes ``out_clk`` passes the
input pad about 2.3 ns late behind so slow an edge.

2. Change
=========

Commits ff05cc2 to 029deab:

- The board's clock edge is that of ``sg13g2_buf_8`` in both modes'
  constraints, in ``signoff/anguilla.toml`` and in the clock tree check,
  which now counts insertion from the edge at the pad pin.
- ``constraints/func.sdc`` gives the falling edge of ``clk`` 0.571 ns of
  source latency either way (the 45% and 55% limits).
- The flow no longer cuts the scan-data pins (``flow/scan_timing.tcl`` is
  gone).
- ``flow/parasitics.tcl`` gives the flow's routed timing sign-off's
  parasitics (capacitance 1.12 and 0.88 times nominal, LEF via
  resistance).
- ``flow/eco.tcl`` runs between detailed routing and the final database.

3. Results
==========

Placement, the tree, both routes and the ECO finished. Global routing
ended with 7 tracks over capacity on 7 edges (R8: 1), and detailed routing
with none. The ECO found one hold miss (-0.003 ns at fast into the event
SRAM's ``A_DIN[63]``) and 87 more SRAM inputs under the 0.1 ns margin, and added
91 buffers and delay cells in two rounds, with 180 nets rerouted and no
routing or antenna violation (46 s).

.. table:: R9 against R8, flow's timing and own checks

   ===================================  ===============  ===============
   Figure                               R8               R9
   ===================================  ===============  ===============
   Setup, func, slow                    +1.167 ns        +0.951 ns
   Hold, fast                           +0.069 ns        +0.092 ns
   Clock insertion and skew, slow       2.589, 0.359 ns  2.565, 0.546 ns
   Host hold at 55% duty, slow          -0.061 ns        +1.021 ns
   Sample input bus stage, slow         2.126 ns         0.951 ns
   ===================================  ===============  ===============

The R8 clock figures are from ideal pad edges and the old extraction, the
R9 ones from the ``buf_8`` edge at the pad pin with sign-off's parasitics.

The sample input stage missed the bus plan's 1.143 ns. Its worst path,
``din[1]`` to ``u_core/u_capture/din_q[1]``, runs through six
``sg13g2_dlygate4sd3_1`` hold cells (3.8 ns at slow), and the faster clock
edge brings the capture clock 1.07 ns earlier than in R8 while the
sample's input delay stays counted from the board's edge. The same chain
kept 0.83 ns of hold slack at fast in shift and 1.83 ns in func, so it was
over-repaired. R10 takes the surplus off in the ECO.

The tap simulation with delays failed on R9 at first with two setup
violations at ``u_core/u_regs/class_q[3][13]``. Its scan input comes from
the SPI shift register, which changes with ``spi_sck``. The bench holds
``scan_en`` at 0, so the SCD checks were taken out of its delays
(commit 2d2bee2), after which all four runs passed.

A full sign-off run on R9's layout from the project folder (lock
compared, R8's record) ended ``SIGNOFF PASS`` with 30 checks passed. R10
replaced R9 as the layout to release, so its figures were not recorded.
