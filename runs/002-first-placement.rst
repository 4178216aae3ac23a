.. ============================================================================
.. 002-first-placement.rst  First placement of the real netlist
.. ============================================================================

==========================================
R2  First placement of the real netlist
==========================================

The first synthesized netlist (22,483 cells after synthesis of that day's
RTL, 4,172 registers before scan) was placed on the designed floorplan with
the pad ring, SRAM rows, grid and 16 scan chains.

The ``func`` mode met the placement target with a worst slack of -0.050 ns.
The ``shift`` mode missed it:

.. code-block:: text

   Startpoint: u_core/u_clocks/out_clk_q (falling edge-triggered flip-flop clocked by clk)
   Endpoint: out_clk (output port clocked by clk)
   slack (VIOLATED)                        -2.427

``out_clk`` and ``spi_miso`` are launched on the falling edge of ``clk`` and
were held to the scan window of 0 to 20 ns, which leaves 4.65 ns after the
falling edge at 25 ns, while the output pad alone takes about 5.5 ns into
10 pF. Neither is a scan output, so the shift constraints now give the two
pins a tester window of 0 to 10 ns on their own, with the reason written
above the line.

.. table:: Before and after

   ======  =================  ==================
   Mode    R2 worst slack     R4 worst slack
   ======  =================  ==================
   func    -0.050 ns          -0.085 ns
   shift   -2.427 ns          +7.623 ns
   ======  =================  ==================

The kit's scan flops check their scan-data pin whatever scan enable shows,
so the stitched chains create paths between the core and SPI clocks in
``func``. The flow at first left every scan-data pin untimed in ``func``,
which the sign-off command rejects as a blanket exception. The committed
``func`` constraints bound each such hop with a maximum delay instead.
