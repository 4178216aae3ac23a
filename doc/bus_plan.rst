.. ============================================================================
.. bus_plan.rst  Long buses, their stations and routed slack
.. ============================================================================

========================
Anguilla-DAS bus plan
========================

The long buses of the chip run in the channels and rings of the floorplan
(design specification, section 5), so that none crosses an SRAM. Metal5 over
the SRAMs carries the macro grids' straps. Each bus stage must keep a routed
setup slack of at least 10% of the period (1.143 ns) at the slow corner
(1.08 V, 125 C) with extracted parasitics, 5% derates and 350 ps of
uncertainty.

1. Buses
========

The buses, their routes and stations are listed below. The slack is the
worst path of each stage, measured by ``make bus-slack``
(``scripts/bus_slack.tcl``) on the routed database of run R12. The stations
are the registers named in the table. The repeaters on the buses are
those that timing repair placed (section 2).

.. table:: Long buses

   ==============  ===========================================  ===============  ===========================  =======  ==========
   Bus             Route                                        Layers           Stage                        Sources  Slack (ns)
   ==============  ===========================================  ===============  ===========================  =======  ==========
   Sample input    west pads along the west ring into channel   Metal4 N-S,      pads to capture registers    19       1.477
                   1                                            Metal3 E-W
   Tap             band filter east along channel 1, south in   Metal3, Metal5   tap register to station A    20       8.207
                   the east column, to the output stage         E-W, Metal4 N-S
   Tap                                                                           station A to station B       20       9.238
   Tap                                                                           station B to alignment       21       7.295
   Energy          accumulator output to detector across        Metal4           accumulator to detector      36       9.269
                   channel 1
   Flags           detector down the central gap to grouping    Metal4           detector to grouping         16       8.582
   Output          output stage to the pad registers along the  Metal3, Metal4   alignment to pad registers   19       9.678
                   south and east rings
   Configuration   registers to every unit                      Metal3, Metal4   registers to every register  1381     3.228
   ==============  ===========================================  ===============  ===========================  =======  ==========

Every stage meets 1.143 ns. The sample input is the tightest. The same
window of 7.83 ns must also give the capture registers their hold at the
fast corner in both modes, and the scan tester may drive ``din`` from 0 ns
after ``clk``, so each sample input carries a chain of delay cells. The
ECO stage of the flow takes surplus delay cells off it while the hold at
fast keeps its margin, which took four chains from at most 0.951 ns to
1.477 ns (run record 010). The configuration bus comes next, since the
registers sit at the north end of the east column and reach every unit in
one cycle. Placement regions (``flow/regions.tcl``) hold station A in the
last 200 um of channel 1, station B at the foot of the east column and the
registers at its north end, as planned. The sources are the launching
registers or pins that the check matched.

2. Routed layers
================

The layers in the table of section 1 are the plan. The router chose the
layer of each net within Metal2 to Metal5, and run R12 used 372 mm of
Metal2, 582 mm of Metal3, 428 mm of Metal4 and 510 mm of Metal5 over the
whole chip. ``make bus-plan`` (``scripts/bus_report.tcl``), which
``make signoff`` runs, reads each bus out of the routed database with its
stations, repeaters, wire length by layer and any wire inside an SRAM
outline, and times its stages as ``make bus-slack`` does. It writes
``bus_report.csv`` into the layout folder, from which
``scripts/bus_table.py`` generates the tables below. The check fails when a
stage misses 1.143 ns or a bus has no routed net, and the tables are only
written from a passing report.

.. include:: bus_routed.rst

2.1 Differences from the plan
-----------------------------

The share of each layer in the routed length of run R12 is compared with
the plan below. Metal3 and Metal5 run east-west, Metal2 and Metal4
north-south.

.. table:: Planned and routed layers, run R12

   ==============  ======================  ==========================  ==========
   Bus             Planned                 Routed (share of length)    Slack (ns)
   ==============  ======================  ==========================  ==========
   Sample input    Metal4 N-S, Metal3 E-W  Metal4 52%, Metal3 19%,     1.477
                                           Metal5 16%, Metal2 13%
   Tap             Metal3, Metal5 E-W,     Metal5 51%, Metal4 27%,     7.295
                   Metal4 N-S              Metal3 18%, Metal2 4%
   Energy          Metal4                  Metal5 36%, Metal3 31%,     9.269
                                           Metal4 27%, Metal2 5%
   Flags           Metal4                  Metal4 62%, Metal5 18%,     8.582
                                           Metal2 12%, Metal3 8%
   Output          Metal3, Metal4          Metal4 72%, Metal2 17%,     9.678
                                           Metal3 10%
   Configuration   Metal3, Metal4          Metal4 40%, Metal5 33%,     3.228
                                           Metal3 18%, Metal2 9%
   ==============  ======================  ==========================  ==========

The sample input, tap, flags and output buses were routed on the planned
layers, with Metal2 for the short hops between cells. The sample input
carries 88 delay cells and buffers that hold repair placed to give the
capture registers their hold at the fast corner, and each of them adds a
short net.

The energy bus was planned on Metal4 alone, but its launching registers lie
about 250 um east of the detector's registers and only about 120 um south of
them, so the router took Metal3 and Metal5 for most of the run. The
configuration bus fans out from the north end of the east column to every
unit, and the router put a third of it on Metal5. Neither change matters,
since both buses keep more than the 1.143 ns bar (9.269 ns and 3.228 ns)
and neither has a wire inside an SRAM outline.

One net of the tap bus runs on Metal5 along the edge of ``u_spread_ram``.
Its wire edge reaches 0.2 um inside the macro outline over 58.3 um. The
SRAMs block Metal1 to Metal4 only, so Metal5 is allowed there, and the
sign-off DRC of the same layout passed. The tap bus keeps 7.295 ns of
slack, so the wire does not matter either. No other bus wire reaches into
an SRAM outline.

3. Derivative
=============

Anguilla-DAS LF keeps every bus of section 1 on the same routes, in a core
138 um wider each way, and adds the fraction bus between the band filter
and the fraction banks at the north end of the east column (design
specification, section 10.6). Its request stage carries the state SRAM's
enable, write, address and the four fraction parts from the band filter's
port to the bank-end registers; its read stage carries 32 bits from the
banks' read registers to the band filter's fraction register. Both run
through the 146 um corridor between ``u_energy_ram`` and the banks. The
slacks below were measured by ``make bus-slack LEVEL=anguilla_lf`` on the
routed database of run R22, and the routed layers are in
``doc/bus_routed_lf.rst``.

.. table:: Bus stages of the derivative, run R22

   ==============  ===============================  ==========
   Bus             Stage                            Slack (ns)
   ==============  ===============================  ==========
   Sample input    pads to capture registers        1.467
   Tap             tap register to station A        9.178
   Tap             station A to station B           9.350
   Tap             station B to alignment           7.384
   Energy          accumulator to detector          8.671
   Flags           detector to grouping             8.565
   Output          alignment to pad registers       9.479
   Configuration   registers to every register      3.711
   Fraction        request to bank-end registers    5.855
   Fraction        bank read data to band filter    5.843
   ==============  ===============================  ==========

Every stage meets 1.143 ns. The request stage ends at the bank-end
registers and at the clock gate whose enable travels with them.
