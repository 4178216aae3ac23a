.. ============================================================================
.. bus_plan.rst  Long buses, their stations and routed slack
.. ============================================================================

========================
Anguilla-DAS bus plan
========================

The long buses of the chip run in the channels and rings of the floorplan
(design specification, section 5), so none crosses an SRAM. Metal5 over the
SRAMs carries the macro grids' straps. Each bus stage must keep a routed
setup slack of at least 10% of the period (1.143 ns) at the slow corner
(1.08 V, 125 C) with extracted parasitics, 5% derates and 350 ps of
uncertainty.

1. Buses
========

The buses, their routes and stations are listed below. The slack is the
worst path of each stage, measured by ``make bus-slack``
(``scripts/bus_slack.tcl``) on the routed database of run R8. The stations
are the registers named in the table, and the only repeaters are those
that timing repair placed.

.. table:: Long buses

   ==============  ===========================================  ===============  ===========================  =======  ==========
   Bus             Route                                        Layers           Stage                        Sources  Slack (ns)
   ==============  ===========================================  ===============  ===========================  =======  ==========
   Sample input    west pads along the west ring into channel   Metal4 N-S,      pads to capture registers    19       2.126
                   1                                            Metal3 E-W
   Tap             band filter east along channel 1, south in   Metal3, Metal5   tap register to station A    20       8.452
                   the east column, to the output stage         E-W, Metal4 N-S
   Tap                                                                           station A to station B       20       9.502
   Tap                                                                           station B to alignment       21       7.258
   Energy          accumulator output to detector across        Metal4           accumulator to detector      36       9.352
                   channel 1
   Flags           detector down the central gap to grouping    Metal4           detector to grouping         16       8.616
   Output          output stage to the pad registers along the  Metal3, Metal4   alignment to pad registers   19       9.915
                   south and east rings
   Configuration   registers to every unit                      Metal3, Metal4   registers to every register  1380     3.595
   ==============  ===========================================  ===============  ===========================  =======  ==========

Every stage meets 1.143 ns. The configuration bus is the tightest since
the registers sit at the north end of the east column and reach every
unit in one cycle. The sample input comes next, because the same window
of 7.83 ns must also give the capture registers their hold at the fast
corner. Placement regions (``flow/regions.tcl``) hold station A in the
last 200 um of channel 1, station B at the foot of the east column and the
registers at its north end, as planned. The sources are the launching registers or pins that the check
matched.

2. Layers
=========

The layers in the table are the plan. The router chose the layers of each
net within Metal2 to Metal5, and run R8 used 367 mm of Metal2, 588 mm of
Metal3, 421 mm of Metal4 and 496 mm of Metal5. The bus-by-bus layer use
has not been read out of the routed database.
