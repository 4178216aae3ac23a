.. ============================================================================
.. specification.rst  Anguilla-DAS design specification
.. ============================================================================

==================================
Anguilla-DAS design specification
==================================

Anguilla-DAS is a distributed acoustic sensing event processor for perimeter
fences, built flat in IHP SG13G2 with the kit's standard cells, SRAMs and I/O
cells. It takes one 16-bit phase sample per core cycle from the optical
demodulator, forms 2,048 channels of 4.7 m (9.6 km of fence), splits each
channel's strain into bands, tests band energies against a learned background,
groups flagged channels into tracks and reports them. The high-passed strain
of every channel leaves on a 16-bit source-synchronous port at a fixed latency,
and track events share that port.

The sign-off level is ``anguilla`` (top module ``anguilla_chip``, core
``anguilla_core``). Pins, registers and the bit-true processing are given in
the interface specification (doc/interface.rst). This document gives the
implementation: clocks, pads, units, memories, floorplan and budgets.

1. Clocks and modes
===================

1.1 Clocks
----------

The constraints name the clocks as in the table below.

.. table:: Clocks

   ============  ==================================  ==============  ==================================
   Clock         Source                              Period          Use
   ============  ==================================  ==============  ==================================
   ``clk``       pad ``clk``, northwest corner       11.428 ns       core
   ``clk_half``  clock gate on ``clk``, enable is    22.856 ns       pad registers of the host port
                 the phase register
   ``out_clk``   phase register resampled on the     22.856 ns       forwarded to the host
                 falling edge of ``clk``
   ``spi_sck``   pad ``spi_sck``                     100 ns          SPI slave, asynchronous to ``clk``
   ============  ==================================  ==============  ==================================

A phase register toggles every core cycle. ``clk_half`` comes from a
latch-based gate (``sg13g2_slgcp_1``) whose enable is the phase, the derived
clock of *Synchronous Derived Clock for Low-Power Sequential Circuits*, so it
has no glitch and no skew beyond the gate's own delay. In the constraints
``clk_half`` is a generated clock with edges {1 2 5} of ``clk`` at the gate's
output, and ``out_clk`` a generated clock on its port with edges {4 6 8}. A word
launched on a rising edge of ``clk_half`` is therefore captured by the host's
``out_clk`` rise 1.5 core periods (17.14 ns) later. Against the host's 10 ns
setup and 2 ns hold this leaves 7.14 ns of setup and 3.71 ns of hold margin
before pad skew and derating. A core clock duty cycle between 45% and 55%
moves both by up to 0.57 ns (section 1.4).

The output phase is aligned to the tap words. A tap word launches exactly
eight core cycles after its channel's last raw sample. The output stage learns
of it seven cycles ahead, and where the phase disagrees it holds the phase
register for one cycle while ``out_clk`` is low. This stretches one low phase
of ``out_clk`` to two core cycles and one gap between launches to three.
Because ``out_clk`` is the phase register itself, resampled, it cannot lose
step with ``clk_half``, and because a stretch only lengthens a period, the
regular waveforms in the constraints stay conservative.

The detector and grouping run on gated branches of ``clk`` that are enabled
only while they have work. These are not constraint clocks of their own.

1.2 Modes
---------

In ``func`` the clocks above run, and ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, ``clk`` runs at 20 MHz (50 ns), every clock gate is
forced on by its test enable, the SPI registers take ``clk`` through a test
clock mux and the reset synchronizers pass ``rst_n`` straight through. Only
``clk`` is a clock in ``shift``. The 16 scan chains run from ``din[k]`` to
``out_data[k]``. Each starts at the capture register of ``din[k]`` and ends at
the pad register of ``out_data[k]``, so no scan multiplexer is needed at the
pads.

1.3 Clock tree targets
----------------------

Insertion delay from the ``clk`` pad is at most 3.5 ns and skew at most
0.6 ns over every register and SRAM clock pin at each corner. A placed trunk
runs from the northwest pad down the west ring to channel 1 and east to its
centre, with the tree builder working below its taps.

Both targets are the tree's own. The insertion delay of a clock pin is the
time from the board's edge at the pad cell's pad pin to that pin's active
edge, with extracted parasitics, the board's clock edge of section 1.4, and
no derate or uncertainty. A falling-edge register counts from the falling
edge at the pad, so the pad's slower falling edge counts against the tree.
Skew is the latest minus the earliest insertion delay over the 4,640 clock
pins on ``clk``, at one corner. ``make clock-tree-check`` measures both at the
slow, typical and fast corners.

The sign-off command reports a second figure, ``clock_skew_ns``. It is the
spread of the active clock edges over the register and latch clock pins of
``clk`` (SRAM clock pins and clock gates left out), each taken as the
midpoint of its early and late arrival from the ``clk`` port, at the worst
corner. The 5% derates and the duty-cycle latency of section 1.4 cancel in
these midpoints. The table below breaks down release 1.0's figure (run R12,
slow corner), obtained by timing the sign-off run's own layout, parasitics
and constraints again with each effect removed in turn.

.. table:: Sign-off clock skew of run R12

   ===========================================  ======  ================================================
   Contribution                                 ns      Obtained by
   ===========================================  ======  ================================================
   Derates, late x1.05 and early x0.95          0.000   derates at 1.0 give 0.932984 ns
   Duty-cycle latency, +/-0.571 ns on the fall  0.000   latency removed gives 0.932981 ns
   Board driver and pad edge                    0.000   ideal ``clk`` edge gives 0.932982 ns
   Spread of the falling-edge sinks             0.933   2.816 ns (``scan_lockup_0``) minus 1.883 ns
                                                        (``out_clk_q``)
   ===========================================  ======  ================================================

Both extreme pins are clocked by the falling edge of ``clk``. The lockup
latch ``scan_lockup_0`` opens on the falling edge, which leaves the ``clk``
pad 0.55 ns later than the rising edge, and sits 0.26 ns above the latest
rising-edge register. ``out_clk_q`` is fed by its own inverter from level 2
of the tree and sees the falling edge 0.34 ns before the earliest
rising-edge register. The rising-edge registers alone span 0.334 ns. The
tree's own skew counts every pin at its rising edge and includes the SRAM
clock pins, so its extremes in R12 were ``out_clk_q`` (2.565 ns) and the
event SRAM (2.020 ns). The two extractions also differ at the ``clk`` pad
input (the pad pin's rising edge 1.14 ns after the port with the project's
extraction against 0.12 ns with the sign-off's), which moves the falling
edge that ``out_clk_q`` carries. The 0.6 ns target bounds the tree's own
skew, and the sign-off clocks check judges ``clock_skew_ns`` by its own
rule.

In release 1.1 the figure is 1.450 ns (run R17, and again on the base part's
layout rebuilt from the same netlist, run R18), set in the shift mode. In the
functional mode it is 0.930 ns, from the same pair as in release 1.0. In scan
shift the SPI registers and the lockup latch ``scan_lockup_1`` in front of
them take ``clk`` through the SPI test clock mux, so the SPI's own small
tree hangs below a leaf of the ``clk`` tree and counts against it. Both
extreme pins again see the falling edge. The table below follows the two
clock paths from the last buffer they share (``clkbuf_0_clock_trunk_net_4``,
the root below the placed trunk) at the slow corner, on the sign-off run's
layout, parasitics and shift constraints, early arrivals first.

.. table:: Sign-off clock skew in the shift mode, run R18, slow corner

   ==============================================  ======  ==========================================
   Contribution                                    ns      Path
   ==============================================  ======  ==========================================
   Tree levels 2, 3 and the leaf to the SPI mux     0.46   ``clkbuf_2_0``, ``clkbuf_3_1``,
                                                           ``clkbuf_leaf_1``
   SPI test clock mux                               0.18   ``u_spi_clock_mux``
   SPI tree behind the mux, four buffers            0.55   ``clkbuf_*_u_core__1809_``
   SPI armed-flag clock mux                         0.20   ``u_arm_clock_mux``
   Two buffers to ``scan_lockup_1``                 0.25   ``clkbuf_*_u_core_u_spi__001_``
   Less the path to ``out_clk_q``                  -0.27   ``clkbuf_2_1_0`` and its own inverter
   Early-arrival difference                         1.37   3.32 ns against 1.95 ns
   Half the derated spread of the two branches      0.08   late arrivals 3.71 ns against 2.18 ns
   Sign-off figure                                  1.450  midpoints 3.515 ns against 2.065 ns
   ==============================================  ======  ==========================================

The next latest pin is the SPI's ``miso_q`` (3.074 ns, on the same tree),
and 98% of the ``clk`` pins lie between 2.458 and 2.728 ns. The shift clock's
period is 50 ns, so the 1.45 ns costs the shift paths nothing that the
sign-off slack check does not already count, and the SPI tree is balanced
against ``spi_sck`` in the functional mode, where it serves.

In release 2.1 the tree's own skew at the slow corner is 0.561 ns at
``anguilla_eco`` against 0.538 ns at ``anguilla``, and 0.517 ns against
0.510 ns in the derivative, between the same extreme pins. The ECO leaves
every clock cell, place and wire of release 2.0 unchanged, and the rise
comes from the extraction of the rerouted nets. At the base part the rest of
the ``test_mode`` branch ``net9127`` now runs 103 um on the Metal4 track
beside ``clknet_4_2__f_clock_trunk_net_4``, which drives the register
file's count and configuration gates. Its coupling adds 6.1 fF to that
clock net, so the latest register behind the count gate
(``pulse_drops_q[14]``) is clocked 23 ps later (run R28). In the derivative
the ``scan_en`` branch ``net5993`` adds 1.6 fF to
``clknet_7_24__f_clock_trunk_net_4`` in the same way. Both coupled nets hold
constant values in functional operation, so the coupling acts as a static
load. The sign-off command's ``clock_skew_ns`` (1.450 ns) is unchanged.

1.4 Board clock
---------------

The board drives ``clk`` with an edge at least as fast as the kit's
``sg13g2_buf_8`` gives into the ``clk`` pad. At the slow corner that is a
transition of 1.46 ns rising and 1.19 ns falling at the pad pin, 1.08 ns and
0.93 ns after the board's edge. The constraints of both modes, the sign-off
configuration and the clock tree measurement all use this driver. The input
pad passes a slower falling edge than a rising one (1.28 ns against 0.12 ns
at the slow corner with this edge), so the layout moves the clock inverter of
each falling-edge register up the tree to an earlier tap until its falling
edge arrives with the others.

The sample window of ``din``, ``din_valid`` and ``pulse_start`` (1.0 ns to
4.6 ns) is given at the pins, but the constraints count it from the board's
clock edge ahead of the drivers, with the data drivers modelled as
``sg13g2_buf_4``. The clock's faster driver brings its pin edge 0.9 ns
earlier than the data drivers' at the slow corner, so the setup check of
the sample input is that much more severe than the window needs. At the
fast corner the same offset makes the functional hold check about 0.3 ns
lenient, and the scan shift window, which lets the tester drive ``din``
from 0 ns, sets a stricter hold on the same paths.

The duty cycle of ``clk`` lies between 45% and 55%. The functional
constraints give its falling edge 0.571 ns (5% of the period) of source
latency, early and late, so every transfer between the two edges of ``clk``
and the forwarded ``out_clk`` are timed at both limits at once. The paths
concerned start or end at the ``out_clk`` resampling register, the SPI output
register (which the test clock mux can give the falling edge of ``clk``) and
the two scan lockup latches, which are open while ``clk`` is low. ``make duty-cycle`` times the
routed chip at 45%, at 55% and with the model, and the model's slack equals
the worse of the two limits on every group of paths. The constraints of
scan shift take the tester's clock at 50%. Timed once by hand with the same
script at 45% and 55% on R10's layout, the shift mode's half-cycle paths
kept at least 1.942 ns of setup (slow) and 0.158 ns of hold (fast).

.. table:: Duty-cycle timing of the routed chip, slow corner (run R12)

   ========================  =========  =========  ==========
   Paths                     45% (ns)   55% (ns)   Model (ns)
   ========================  =========  =========  ==========
   into half-cycle, setup    3.664      4.807      3.664
   into half-cycle, hold     6.900      5.757      5.757
   host port, setup          5.789      6.932      5.789
   host port, hold           2.164      1.021      1.021
   ========================  =========  =========  ==========

2. Pads
=======

The pads are numbered counterclockwise from pin 1 at the north end of the west
side, in the previous part's order. Signal inputs use ``sg13g2_IOPadIn``,
outputs the kit's output pads sized for a 10 pF board load. Core supplies use
``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, I/O supplies
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

.. table:: Pad order

   ======  =========  ===========================================================================
   Side    Pins       Order along the numbering
   ======  =========  ===========================================================================
   West    1 to 17    ``clk``, ``din[15]`` to ``din[0]``
   South   18 to 34   VDD, VSS, IOVDD, IOVSS, VDD, VSS, IOVDD, IOVSS, ``out_data[5]``,
                      ``out_data[4]``, ``out_data[3]``, VDD, VSS, ``out_data[2]``, ``out_data[1]``,
                      ``out_data[0]``, ``alarm``
   East    35 to 51   ``out_clk``, ``out_valid``, ``out_type``, IOVDD, IOVSS, ``out_data[15]`` to
                      ``out_data[11]``, IOVDD, IOVSS, ``out_data[10]`` to ``out_data[6]``
   North   52 to 68   VSS, VDD, ``scan_en``, ``test_mode``, ``rst_n``, VSS, VDD, IOVSS, IOVDD,
                      ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sck``, VSS, VDD,
                      ``pulse_start``, ``din_valid``
   ======  =========  ===========================================================================

This gives 46 signal pads, six core supply pairs (three north, three south) and
five I/O supply pairs.

3. Units and pipeline
=====================

3.1 Units
---------

Every per-channel unit works in a four-cycle slot, one channel sample per slot,
and each 2048-word SRAM gets one read and one write per slot. The units are
listed below, one module each.

.. table:: Units

   ===============  ==================  ===================  ===============================================
   Unit             Module              Clock                Work
   ===============  ==================  ===================  ===============================================
   Input capture    ``input_capture``   ``clk``              registers ``din``, ``din_valid``,
                                                             ``pulse_start`` beside their pads
   Strain           ``strain``          ``clk``              pulse acceptance, gauge difference, channel
                                                             sum, channel, pulse and frame counters
   Bands            ``band_filter``     ``clk``              filter sections, tap, squares, energy sums
   Detector         ``detector``        gated ``clk``        log energy against mean and spread, updates
   Grouping         ``grouping``        gated ``clk``        runs, merge, track table, events
   Event queue      ``event_queue``     ``clk``              64-record FIFO in SRAM, drops when full
   Output stage     ``output_stage``    ``clk``, pad         slot alignment, event words, phase alignment,
                                        registers on         pad registers
                                        ``clk_half``
   Tap bus          ``bus_station``     ``clk``              stations A and B of the tap bus
   SPI slave        ``spi_slave``       ``spi_sck``          mode 0 transfers, holding register
   Registers        ``control_regs``    ``clk``              configuration, status, counters, soft reset
   Clocks, resets   ``clock_reset``     all                  phase, gates, ``out_clk``, resets, sweep
   ===============  ==================  ===================  ===============================================

SRAMs, clock gates, synchronizers and pads sit behind wrappers
(``sram_2048x64``, ``sram_256x32``, ``sram_64x64``, ``clock_gate``,
``clock_mux``, ``sync_2ff``, ``reset_sync``, ``pad_in``, ``pad_out``). Each
SRAM wrapper ties the BIST inputs off, sets A_DLY to 1, holds the bit masks
high and registers the data output beside the macro with no logic in front.

3.2 Tap path
------------

The tap path has exactly eight register stages from the input pads to the
output pads. Cycle k is the one in which a channel's last raw sample is at the
input pins. The latency is judged pad to pad in time, so the word must be
settled at the output pads within nine periods (102.85 ns) of the sample
reaching the input pads. Launching at edge k+8 leaves T + 1.0 ns (12.43 ns) for
clock insertion, the pad register's clock-to-output and the output pad into
10 pF, which add up to about 8.2 ns at the slow corner.

.. table:: Tap path stages

   ======  ==================================================================
   Edge    Stage
   ======  ==================================================================
   k+1     capture register at the west pads
   k+2     gauge difference
   k+3     channel sum
   k+4     tap, with y(N) read from the filter state at the first raw sample
   k+5     tap bus station A
   k+6     tap bus station B
   k+7     slot alignment in the output stage, on ``clk``
   k+8     pad register beside the output pads, launched by ``clk_half``
   ======  ==================================================================

The filter state read for a channel is issued at its first raw sample, so y(N)
is registered before the sum is ready. Events never take a tap slot, and a tap
word uses one of the two output words of each slot.

3.3 Frame-rate work
-------------------

The detector works on the frame's last pulse, channel by channel, from the
energy codes being written, so the last pulse counts. The flags stream to the
grouping unit in channel order and form runs on the fly. After the pulse the
grouping unit merges the runs with the previous frame's, updates the track
table and writes events. The merge of R runs against Q previous ones ends
within 16 (R + Q) + 400 cycles, which is under 8,600 cycles at the 256-run
limit.

4. Memories
===========

The eight SRAMs are the kit's single-port macros. Their access time at the
slow corner is about 9.0 ns of the 11.43 ns period, so every data output is
registered beside the macro.

.. table:: SRAMs

   =================  =================================  ==================================================
   Instance           Macro                              Contents
   =================  =================================  ==================================================
   ``u_state_ram``    RM_IHPSG13_1P_2048x64_c2_bm_bist   filter state, four 16-bit sections per channel
   ``u_energy_ram``   RM_IHPSG13_1P_2048x64_c2_bm_bist   energy sums, one 16-bit float per band
   ``u_mean_ram``     RM_IHPSG13_1P_2048x64_c2_bm_bist   background mean, one 5.11 value per band
   ``u_spread_ram``   RM_IHPSG13_1P_2048x64_c2_bm_bist   background spread, one 5.11 value per band
   ``u_run_ram0``     RM_IHPSG13_1P_256x32_c2_bm_bist    run list, alternate frames
   ``u_run_ram1``     RM_IHPSG13_1P_256x32_c2_bm_bist    run list, alternate frames
   ``u_track_ram``    RM_IHPSG13_1P_64x64_c2_bm_bist     track table
   ``u_event_ram``    RM_IHPSG13_1P_64x64_c2_bm_bist     event queue, one record per entry
   =================  =================================  ==================================================

A run word holds start [10:0], end [21:11], signature [25:22] and track
[31:26]. A run that holds no track is stored with signature 0, which no flagged
run can have, so no run of the next frame inherits through it. After either
reset the core writes every word of every SRAM in a sweep of 2,048 cycles, so
the design does not depend on the SRAMs' power-up contents.

5. Floorplan and bus plan
=========================

5.1 Outline
-----------

The core is square, and its side is fixed at RTL freeze so that cells and
macros fill 52% of it. The die adds on each side the core ring (about 17 um),
the I/O cells (180 um), the bond pads (70 um) and the seal ring offset
(70 um). The figures of the current outline are in the release notes
(``doc/releases.rst``), section 5.

5.2 Regions
-----------

No SRAM is turned by 90 degrees, so its Metal4 supply pins stay vertical under
Metal5 straps, and each SRAM's pins face the logic that uses it. Coordinates
are in um from the core's lower left corner for a 2.29 mm core, and move with
the outline.

.. table:: Floorplan regions

   ==============  ================================  =====================================================
   Region          Place                             Holds
   ==============  ================================  =====================================================
   Ring channel    100 um inside each core edge      pad registers, pad wiring, clock trunk, scan wiring
   North row       y 1563 to 2190                    ``u_state_ram`` at x 100, ``u_energy_ram`` at x 944,
                                                     both R0 with pins down
   Channel 1       y 1167 to 1563, x 100 to 1729     strain at the west end, bands under the north row,
                                                     detector above the middle row
   Middle row      y 540 to 1167                     ``u_mean_ram`` at x 100, ``u_spread_ram`` at x 944,
                                                     both MX with pins up
   Central gap     x 884 to 944, y 540 to 1563       flag bus and clock branch to the south strip
   South strip     y 100 to 540, full width          grouping with the run lists and track table, then
                                                     the event queue and output stage at the east end
   East column     x 1769 to 2190, y 540 to 2190     SPI slave and registers at the north end, tap bus
   ==============  ================================  =====================================================

The SRAMs are placed by ``flow/floorplan.tcl``. Inclusive placement regions
(``flow/regions.tcl``), taken from the placed SRAMs, hold the SPI slave and
the registers at the north end of the east column, tap station A in the
last 200 um of channel 1 and tap station B in the lowest 200 um of the east
column. The other units are placed freely around their SRAMs and pads.

``doc/figures/placed.png`` (``make picture``) shows the placed cells as dots
over the SRAMs and pads in grey: strain orange, band filter yellow,
detector green, grouping blue, event queue violet, output stage magenta,
tap stations red, SPI slave and registers cyan, capture and clock cells
white, and scan, clock tree and repair cells outside the units in grey. The
derivative's spare cells (section 10.8) are drawn as hollow white squares.

5.3 Bus plan
------------

Every named bus stays in channels and rings and is not routed across an
SRAM. Metal5 over the SRAMs is kept for the macro grid's straps and local
routes, and one tap net runs on Metal5 along an SRAM's edge, 0.2 um inside
its outline (bus plan, section 2.1).
Each bus stage must show a routed slack of at least 10% of the period
(1.14 ns) from extracted parasitics at the slow corner.

.. table:: Long buses

   ==============  ======  ==============================================  ========================  ==================
   Bus             Bits    Route                                           Layers                    Stations
   ==============  ======  ==============================================  ========================  ==================
   Sample input    18      west pads, along the west ring, into channel 1  Metal4 N-S, Metal3 E-W    capture registers
   Tap             17      bands, east along channel 1, south in the       Metal3, Metal5 E-W,       A at the east end
                           east column, to the output stage                Metal4 N-S                of channel 1, B at
                                                                                                     the southeast
   Energy          64      energy read register to detector                Metal4                    none (0.4 mm)
   Flags           16      detector, down the central gap, to grouping     Metal4                    none
   Output          19      output stage to the pad registers               Metal3, Metal4            pad registers
   Configuration   ~250    registers in the east column to every unit      Metal3, Metal4            none
   ==============  ======  ==============================================  ========================  ==================

5.4 Power
---------

The grid takes VDD and VSS from the six core supply pairs on the north and
south sides. A core ring inside the pad cells and straps on TopMetal1
(vertical) and TopMetal2 (horizontal) carry the current, Metal1 follow-pins
feed the rows, and a macro grid of Metal5 straps over each SRAM joins its
VDD!, VDDARRAY! and VSS! pins to TopMetal1. Signals use Metal2 to Metal5.
Static IR drop must stay within 3% of each rail. The die gets a seal ring and
metal fill.

6. Timing budgets
=================

Setup is judged at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 350 ps and 50 ps of uncertainty and 5% derating. The
budgets that follow from the constraints are listed below.

.. table:: Budgets

   ===========================  =====================================  ==============================================
   Interface                    Constraint                             Budget
   ===========================  =====================================  ==============================================
   ``din``, ``din_valid``,      valid 1.0 to 4.6 ns after ``clk`` at   7.83 ns window; capture registers near the mean
   ``pulse_start``              its pad                                clock arrival (about 3 ns), so hold needs about
                                                                       2.4 ns of data delay at the slow corner
   Output port                  10 ns setup, 2 ns hold at the host     7.14 ns setup and 3.71 ns hold before pad skew
                                against ``out_clk``, 10 pF
   SPI                          40 ns input, 35 ns output delay        inputs sampled on the rise 50 ns after the
                                                                       launching fall; MISO launched on the fall
   SRAM read                    9.0 ns access at the slow corner       about 1.1 ns for the register beside the macro
   SRAM inputs                  hold up to 1.4 ns at the slow corner   hold repair on address, data and enables, with
                                                                       a hold buffer moved beside its pin where its
                                                                       slew would break the pin's limit; bit masks
                                                                       tied high
   Tap latency                  nine periods pad to pad                launch at k+8; insertion, clock-to-output and
                                                                       pad at most 12.43 ns
   Bus stages                   10% of the period                      1.14 ns routed slack
   ===========================  =====================================  ==============================================

7. Resets
=========

``rst_n`` is asynchronous, asserted at once in every domain and released
through a two-register synchronizer on ``clk``. The SPI slave's registers are
released directly, so the first falling ``spi_cs_n`` must keep the distance
from the release that the interface specification, section 7.1, gives. In
the slave, a falling ``spi_cs_n`` restarts the bit counter at the transfer's
first sampling edge, and only ``rst_n`` resets the slave's registers, so chip
select never holds scan flops in shift mode. The holding register of a
finished write is reset only by ``rst_n``, so a write lands exactly once
however soon chip select rises. An armed flag, cleared by ``rst_n`` and set by
the next falling ``spi_cs_n``, keeps the slave in reset until then, so a
transfer cut by ``rst_n`` is ignored to its end. Outside test mode the slave
takes ``spi_sck`` edges only while ``spi_cs_n`` is low. A soft reset resets
the processing units at once and the output stage at the next record
boundary, then starts the memory sweep. The interface specification, section
7, gives the minimum lengths and the effect of each reset alone.

8. Size, test and verification
==============================

The planned size is about 31,000 cells, with a locked ceiling of 62,000. The
sizing parameter ``NUM_BANDS`` (3 or 4) is chosen at the first synthesis to
come nearest that size. The count is given in the release notes
(``doc/releases.rst``), section 5, and ``make counts`` gives its breakdown
by unit.

Scan uses 16 chains of scan flops stitched by location. The self-checking
testbench runs the specification's cases at the chip's pins, and its workload
run prints ``FIGURE channel_samples_per_kcycle`` (at least 250) and
``FIGURE tap_latency_cycles`` (8 for every channel, at most 9). A routed
gate-level simulation with delays at the slow and fast corners measures the tap
latency pad to pad in ns, which must not exceed 102.85 ns.

9. Clock gating
===============

Release 1.1 lowers the core's power on the workload from 31.12 mW to at most
26.45 mW (the chip's ``power_mw`` from 55.04 to at most 50.37 mW, typical
corner, run R12) with the function unchanged. The sign-off power check's
instance table of run R12 calls for it: the scan flops draw 13.2 mW, almost
all at their clock pins, and a flop on the free clock draws about 3.7 uW
whether or not it loads. The clock tree's buffers draw 4.8 mW more. The SRAMs
draw their clock-pin energy only in cycles with an access (the macro's
Liberty gives 0 with ``A_MEN``, ``A_WEN`` and ``A_REN`` low), and the state
and energy SRAMs already see one read and one write per channel slot and
nothing else, so their 10.4 mW is the function's.

9.1 Gates
---------

Each register group below loads only under an enable that the 1.0 RTL
already has, and gets a clock gate of its own, the ``clock_gate`` wrapper
(``sg13g2_slgcp_1``) with that enable on ``GATE`` and ``test_mode`` on
``SCE`` (``scan_en`` from release 2.1, section 11). The register keeps the
same enable as a data enable, so its equation is that of 1.0 whether the
gate is open or not; the gate only removes the clock edges at which the
register would have reloaded its own value. A gate whose registers have a reset is also open while that reset
is low, so that simulation applies a reset that starts low without a
falling edge (in the circuit the reset acts without a clock). Each group
has always blocks of its own, so no register shares a block with
registers of another enable. Power is R12's for the group, and the duty is
the enable's on the workload from the same run's activity. The saving
expected is the group's clock-pin power times one minus the duty, before
the cost of the gate and of the branch below it. G15, six pulse-setting
registers on ``pulse_begin``, was dropped after review (section 3 of the
design review), so the table skips it.

.. table:: Clock gates of release 1.1

   ======  ================  =========================================  =====  =====================================  ======  =====  ======
   Gate    Unit              Registers                                  Flops  Enable (1.0 RTL)                       R12 uW  Duty   Saving
   ======  ================  =========================================  =====  =====================================  ======  =====  ======
   G1-4    ``band_filter``   difference stage of section 1 to 4:        432    ``strain_valid`` (section 1),          1,590   0.19   1,290
                             ``stage_state_q``, ``quotient_q``,                ``stage_valid_q`` of the stage before
                             channel and bank
   G5-8    ``band_filter``   update stage of section 1 to 4:            368    ``stage_valid_q`` of the difference    1,310   0.19   1,060
                             ``stage_state_q``, channel and bank               stage
   G9      ``band_filter``   ``state_read_q``                           64     ``read_delay_q[1]``                    237     0.19   190
   G10     ``band_filter``   ``old_codes_q``                            64     ``stage_valid_q[STAGES-1]``            234     0.19   190
   G11-13  ``band_filter``   ``code_collect_q``, one gate a band        48     ``energy_valid`` and that band         172     0.19   140
   G14     ``band_filter``   ``energy_write_addr_q``, ``_data_q``       75     ``energy_complete``                    267     0.19   215
   G16     ``band_filter``   setting banks and ``bank_q``               13     ``pulse_entry``                        46      <0.01  46
   G17     ``strain``        gauge delay line ``delay_q``               256    ``sample_active``                      1,117   0.76   225
   G18     ``strain``        ``strain_value``, ``strain_channel``       27     last difference of the channel         95      0.19   77
   G19     ``strain``        frame settings and pulse counter           53     ``accept``                             193     <0.01  193
                             (``pulse_in_frame_q``, ``frame_len_q``,
                             ``last_q``, ``gauge_q``, ``pulse_count``)
   G20     ``strain``        ``frame_count``                            16     the frame's last sample                59      <0.01  59
   G21     ``control_regs``  configuration and class table              161    ``write_strobe``                       600     <0.01  595
   G22     ``control_regs``  the six drop and error counters            96     write or any count request             361     <0.01  355
   G23     ``control_regs``  ``rd_data``                                16     ``read_strobe``                        58      <0.01  57
   G24     ``event_queue``   ``head_q``                                 64     ``read_data_q``                        217     <0.01  215
   G25     ``output_stage``  ``record_rest_q``                          48     ``queue_take`` or ``take_word``        180     0.01   178
   ======  ================  =========================================  =====  =====================================  ======  =====  ======

The flops' clock pins give about 5.1 mW of the 4.67 mW asked, or about
4.9 mW after the 24 gates' own clock pins. The tree's buffers below each
gate switch only with it, which may give more (the 1,801 gated flops hold
39% of the tree's sinks, most at a duty under 0.2), but the small branches
also need balancing buffers of their own, so the tree's share is measured
on the routed chip and not counted in advance. Left out, with the reason:

* the energy accumulator's pipeline, the tap and band registers, the
  capture, station and alignment registers load at every edge or every
  launch in 1.0 (no enable, or a duty of 0.5 and more), and most are on the
  tap path. The channel sum (G18) is the one gated tap stage, since the
  pad-to-pad latency is set by the launch at edge k+8 and not by the
  clocks of the stages between;
* the SRAM wrappers' read-data registers load at every edge, since no logic
  may stand before them. The state and energy SRAMs' data are used only one
  cycle after ``read_delay_q[0]`` and ``stage_valid_q[STAGES-2]``, so a gate
  on those would save about 0.38 mW, but the registers would then hold
  other values in idle cycles, and equivalence could only be judged at their
  readers. They are the reserve if the gates above fall short;
* an SRAM's ``A_WEN`` held high between accesses costs 0.68 pJ an edge
  (about 0.12 mW for the state and energy SRAMs together); the wrappers
  stay as they are;
* the detector and grouping already run on gated clocks (1.6 and 0.9 uW a
  flop); the SPI slave draws 3 uW.

9.2 Place in the tree
---------------------

Each gate is a sink of the ``clk`` tree below the trunk, placed by the
placer beside its registers, and the tree builder builds and balances the
branch below it against the free registers, as for the detector and
grouping gates of 1.0. A gate's clock pin is therefore reached earlier than
a register's by its own delay (about 0.2 ns at the slow corner) and that of
the buffers below it. The enables are register outputs or a few gates after
them, except the delay line's (``accept`` through the configuration and
``ready``), the counters' (requests from four units) and the record's
(``soft_reset_req`` from the SPI holding registers), which had 4.1 ns and
more of slack in R12, so the earlier edge at the gate is harmless. The tree's own skew had 54 ps of room in R12 (0.546 ns against
0.6 ns) and the tap latency 2.6 ns: skew, insertion delay and tap latency
are estimated after the tree is built and judged on the routed chip by
``make clock-tree-check``. The tree builder balances a gated branch only
coarsely, so the flow moves a gate's clock input up the tree where its
branch ends late, after the tree and again on the global routes, and aims
the falling-edge ``out_clk_q`` at the middle of the rising arrivals. The gates' own clock pins are not among the
4,640 pins over which skew is measured. R12's skew is set by the event
SRAM's clock pin (earliest, 2.020 ns) and the falling-edge ``out_clk_q``
(latest, 2.565 ns), so every gated register must arrive between 1.965 and
2.620 ns at the slow corner.

9.3 Test, resets and the memory sweep
-------------------------------------

* Up to release 2.0, ``test_mode`` on ``SCE`` holds every gate open in
  ``shift`` and in scan capture, so every flop shifts and, since each
  register keeps its enable as a data enable, capture in test mode acts as
  operation does (the testbench's test-mode run relies on this).
* Resets are asynchronous and need no clock: ``rst_n`` and a soft reset
  clear the gated registers at once, as in 1.0. No gated register takes part
  in the reset sequence or the synchronizers, which stay on the free clock.
* The memory sweep drives the SRAM pins from ``clock_reset``, whose
  registers stay on the free clock; the band filter's gated registers are
  idle during the sweep, as in 1.0, since their enables come from pulses.
* Registers without a reset (the stage, read, collection and record
  registers, and the delay line) power up unknown in 1.0 too; their enables
  are reset registers or are qualified by one, so a gate never opens on an
  unknown enable after reset.
* With ``test_mode`` on ``SCE``, scan capture never observes a gate's
  enable, so a gate stuck shut would escape the scan test. The 1.0 gates
  have the same property. Release 2.1 parts close the escape by taking
  ``scan_en`` on every gate's ``SCE`` (section 11).

9.4 Result
----------

On the routed chip of release 1.1 (run R16) the workload draws 49.16 mW,
of which the core draws 25.24 mW, 18.9% less than release 1.0's 31.12 mW.
The flops draw 8.88 mW (13.30 mW before) and the clock tree's buffers and
gates 3.81 mW (5.26 mW before). The SRAMs and output pads are unchanged.

9.5 Checks
----------

The synthesized netlist of 1.1 is compared with the 1.0 RTL by the
equivalence tool, register by register, with each clock gate read as an
enable of its registers and ``test_mode`` and ``scan_en`` held at 0. A gate
whose enable misses a term then shows as a register that no longer loads,
and a copy of the netlist with one gate held shut must be found different.
The synthesized netlist is compared with the 1.1 RTL as before. The locked
testbench, coverage and mutants, the scan and four-state simulations and the
full sign-off run judge the rest.


10. Derivative Anguilla-DAS LF
==============================

Anguilla-DAS LF is a second product built from the same RTL and flow. Its
filter sections hold 24 bits instead of 16, so that four bands reach a 25 Hz
corner at a 10 kHz pulse rate, and two more SRAMs hold the fraction parts.
It departs from the hand-off sheet by design in its memory count (ten SRAMs
against eight) and in its outline. The base part remains the hand-off sheet's
part, with eight SRAMs, and is signed off again from the same checkout at
each release of either part. Everything not given in this section is the
base part's: ports, pads and pin order, clocks, modes, register map, record
formats, energy, detector, grouping, event queue, output stage and
throughput.

10.1 Names
----------

Both parts are built from one checkout, each by its own design file and
sign-off configuration. ``make LEVEL=anguilla_lf`` selects the derivative.

.. table:: Names of the two parts

   ===================  ==========================  ===============================
   Item                 Base part                   Derivative
   ===================  ==========================  ===============================
   Sign-off level       ``anguilla``                ``anguilla_lf``
   Top module, GDS top  ``anguilla_chip``           ``anguilla_lf_chip``
   Design file          ``design.json``             ``design_lf.json``
   Configuration        ``signoff/anguilla.toml``   ``signoff/anguilla_lf.toml``
   Build folder         ``build/anguilla``          ``build/anguilla_lf``
   ``ID`` register      0xDA54                      0xDA64
   Legal ``SHIFT``      1 to 2                      1 to 8
   SRAMs                8                           10
   ===================  ==========================  ===============================

The top file names its module by the design define ``ANGUILLA_LF`` and sets
the derivative's parameters there (state fraction 8, largest shift 8, ID).
The units take them as parameters, and the derivative's structures stand in
generate branches that the base part's parameters switch off, so the base
part elaborates as in release 1.1.

10.2 Filter format
------------------

Each section holds 16 integer and 8 fraction bits, modulo 2^24, with the
rounded update of the base part. A settled section then stalls at most
2^(s-9) LSB of the strain from its input, and the format study of the
reference model passes for every shift from 1 to 8 in every band (model
document, section 4). Each band value and the tap's y(4) are rounded to 16
bits, half up, where they leave the filter, so the energy accumulator and
everything after it are the base part's. The interface specification,
sections 3.2 and 3.3, gives the bit-true rules.

10.3 Memories
-------------

``u_state_ram`` keeps the integer part of each section in the base part's
word layout, section k in bits [16k-1:16k-16]. Two more single-port macros
hold the fraction parts, section k in bits [8k-1:8k-8] of a 32-bit word.

.. table:: Fraction banks

   ====================================  =================================  ======================
   Instance                              Macro                              Channels
   ====================================  =================================  ======================
   ``u_core/g_fraction.u_frac_ram0``     RM_IHPSG13_1P_1024x32_c2_bm_bist   0 to 1023 (bit 10 low)
   ``u_core/g_fraction.u_frac_ram1``     RM_IHPSG13_1P_1024x32_c2_bm_bist   1024 to 2047
   ====================================  =================================  ======================

The banks' wrapper (``sram_1024x32``) ties off the BIST inputs, sets A_DLY to
1, holds the bit masks high and registers the read data beside the macro, as
the other wrappers do. The bank-end registers (``fraction_port``, instance
``u_core/g_fraction.u_frac_port``) sit beside the banks. They take the same
enable, write, address and data as ``u_state_ram`` and present them to the
banks one cycle later, so each bank sees its reads and writes in the order
that ``u_state_ram`` sees them. The one exception is an access in the cycle
in which the processing reset asserts: ``u_state_ram`` takes it and the bank
does not, since the bank enable register resets at once. Every such reset
starts a memory sweep, which rewrites both. The sweep clears the banks with
the others, the last word one cycle after the state SRAM's. The first read
of a pulse may follow the sweep's last write by one cycle in either memory,
which the one-cycle delay keeps in order.

10.4 Fraction path
------------------

The fraction read has one cycle of its own. The first raw sample of a channel
is captured at edge k-2, so ``u_state_ram`` samples the channel's address at
k-1. The tap path keeps its eight stages of section 3.2.

.. table:: Fraction path, read of one channel

   ======  =============================================================  ==========================
   Edge    Register or sample                                             Place
   ======  =============================================================  ==========================
   k-1     ``u_state_ram`` samples the address; the bank-end registers    state SRAM, east column
           load the same address and enable
   k       a fraction bank samples the address; the state word is         fraction bank, state SRAM
           registered beside ``u_state_ram``
   k+1     integer parts in the band filter (``state_read_q``); the       band filter, fraction bank
           fraction word is registered beside its bank
   k+2     fraction parts in the band filter (``fraction_read_q``),       band filter
           after the bank select and the fraction bus
   k+3     y(4) rounded to 16 bits (``rounded_output_q``)                 band filter
   k+4     tap register; the first section's difference stage             band filter
   ======  =============================================================  ==========================

A write of a channel's new state reaches ``u_state_ram`` in the cycle that the
band filter's port selects it and the bank one cycle later, from the
bank-end registers. The read-data select is the address register's bank bit
delayed by two cycles, since the next access may reload the address register
before the data arrive.

10.5 Size and outline
---------------------

The derivative's first synthesis has 26,649 cells and 526,697 um2 of cells
with every flop at its scan size, against the base part's 24,008 cells. The
ten SRAMs take 2,446,855 um2. A square core at 52% is therefore 2,391 um a
side (2391.36 x 2392.74 um on the site and row grid), and the die 3,073 um.
The 68 pads keep their sides and order at a pitch of 139 um. The outline is
fixed at the derivative's RTL freeze (release notes, section 3.7) and held
by the core and die
goals of its sign-off configuration.

10.6 Floorplan and buses
------------------------

The base part's rows keep their anchors, so channel 1 (core y 1167 to 1663)
and the east column (x 1769 to 2291) take the extra 138 um. The fraction
banks stand at the north end of the east column, flush with the ring
channel, ``u_frac_ram0`` R0 above and ``u_frac_ram1`` MX below, with their pins
facing an 80 um channel between them that holds the bank-end registers in
a region of their own. The SPI slave and registers move to a region in the
middle of the east column (core y 780 to 1498). The alternative with
``u_state_ram`` and ``u_energy_ram`` swapped was placed and judged against
this plan and not taken (run R19).

.. table:: Derivative's regions that differ from the base part

   =====================  ===================================  =============================================
   Region                 Place                                Holds
   =====================  ===================================  =============================================
   Bank channel           x 1874 to 2291, between the banks    bank-end registers, bank read-data registers
   East column, middle    y 780 to 1498                        SPI slave and registers
   Fraction corridor      146 um gap between ``u_energy_ram``  fraction bus, from the bank channel to the
                          and the banks, 290 um long           northeast corner of channel 1
   =====================  ===================================  =============================================

The fraction bus carries the state port's request (enable, write, address
and 32 bits of fraction data) from the band filter and strain unit to the
bank-end registers, and 32 bits of read data back to the band filter's
fraction register. Each is one register stage, and each must show the same
routed margin as every planned bus (1.143 ns at the slow corner). The
request is about 3.0 mm of pin-to-pin length, the read data about 1.4 mm.

.. table:: Fraction bus

   ===========================  ======  =====================================  ====================
   Stage                        Bits    Route                                  Stations
   ===========================  ======  =====================================  ====================
   Request to the banks         45      channel 1 east, fraction corridor      bank-end registers
                                        north, into the bank channel
   Read data to the filter      32      bank channel, fraction corridor,       band filter's
                                        channel 1 west                         fraction register
   ===========================  ======  =====================================  ====================

The banks' clock pins lie 1.6 to 1.7 mm from the trunk's tap, inside the
2.2 mm that the tree already spans to the south strip, so the tree builder
serves them from the same tap.

10.7 Clock tree
---------------

The derivative keeps the base part's trunk and tree settings. The tree
builder serves the fraction banks and their bank-end registers from the
same tap, and the flow's balance of gated branches (section 9.2) applies
unchanged. The targets are the base part's (section 1.3). The figures of the
routed derivative are in the release notes (``doc/releases.rst``), section
3.4.

The sign-off command's ``clock_skew_ns`` of the derivative's first full
pass (run R20) is 1.171 ns, set in the shift mode by the SPI's falling-edge
``miso_q`` (3.053 ns) against ``out_clk_q`` (1.882 ns); in the functional
mode it is 1.085 ns, from ``scan_lockup_1`` against ``out_clk_q``. The flow
hangs ``out_clk_q`` from the tree's root in the derivative, one level higher
than in the base part, and the SPI register again takes ``clk`` through the
SPI test clock mux below a leaf of the tree. The table follows the two paths
from the root (``clkbuf_0_clock_trunk_net_4``) at the slow corner with the
sign-off run's parasitics and shift constraints, early arrivals first.

.. table:: Sign-off clock skew of the derivative in the shift mode, run R20, slow corner

   ==============================================  ======  ==========================================
   Contribution                                    ns      Path
   ==============================================  ======  ==========================================
   Tree levels 2 to 5 and the leaf to the SPI mux   0.67   ``clkbuf_2_0``, ``clkbuf_leaf_0``,
                                                           ``clkbuf_4_2_0``, ``clkbuf_5_3``,
                                                           ``clkbuf_leaf_8``
   SPI test clock mux                               0.19   ``u_spi_clock_mux``
   SPI tree behind the mux, four stages             0.38   ``clkbuf_*_u_core__1955_``
   The register's own inverter                      0.03   falling-edge ``miso_q``
   Less the path to ``out_clk_q``                  -0.16   root net and its own inverter
   Early-arrival difference                         1.11   2.89 ns against 1.78 ns
   Half the derated spread of the two branches      0.06   midpoints
   Sign-off figure                                  1.171  midpoints 3.053 ns against 1.882 ns
   ==============================================  ======  ==========================================

10.8 Spare cells and metal-only fixes
-------------------------------------

A released layout takes later fixes in metal only, so the derivative's
layout holds spare cells from global placement on. The base part, released
without them, stays as it is. The flow's spare stage (``flow/spares.tcl``)
runs right after global placement, ahead of repair, the tree and
legalization. It adds 1% of the design's cells, shared among the logic
regions by their cells with at least ten in each region, in clusters of 14
that each start the mix below from its first cell.

.. table:: Spare cell mix of one cluster

   ====================================  ======================================
   Cells                                 Use in a fix
   ====================================  ======================================
   ``nand2_1``, ``nor2_1``               any two-input function with inverters
   ``a21oi_1``, ``a22oi_1``              gating an enable or a select term
   ``inv_1``, ``inv_4``                  polarity, and a stronger driver
   ``buf_1``, ``buf_4``                  hold delay, and a long wire's driver
   ``mux2_1``                            a bypass or a default value
   ``xor2_1``                            a compare or parity bit
   ``and2_1``, ``or2_1``                 a qualifier without an inverter
   ``dfrbp_1`` (two)                     a retimed or added state bit
   ====================================  ======================================

The regions are the strain unit, the band filter, the fraction port, the
detector, the grouping unit, the output stage, the SPI slave and the
registers. A region's first clusters sit at the ends of the long buses that
it drives or takes (the band filter's tap and accumulator outputs, the
detector's flags and the output stage's alignment registers), the others at
the centres of the region's cells. The fraction port's cluster stands at the
mouth of the fraction corridor, beside the band filter's fraction read
registers, and not in the 80 um bank channel. With spares in the channel
the tree builder found no room for the bank-end registers' buffers and
strung them along it, and the tree's own skew at the slow corner rose to
0.89 ns (run R23), against 0.51 ns with the cluster at the mouth. ``make spare-table LEVEL=anguilla_lf``
lists every spare cell with its cell, place and region, and each bus end
with its nearest cluster, from the routed layout in ``doc/spares_lf.rst``.

The inputs of every spare gate are tied low, through tie cells of at most
eight loads each, and the outputs are left open. Gates and ties are held
from repair and removal. Spare flops are not held, because a held flop
stops the tree builder. Each takes its region's clock ahead of the clock
gates (``clk``'s tree for every region but the SPI slave, whose spares take
the SPI clock), its data input is tied low and its reset pin is tied
inactive, so that it holds 0 from its first clock edge. A fix that needs a
reset connects ``RESET_B`` to its region's reset in metal. The spare flops
are not in the scan chains and are not compared by the equivalence checks,
since nothing reads them.

A metal-only fix is made by the ECO stage of section 11, on the released
routed layout, with a frozen comparison against it at sign-off. Release 2.1
needed no new cell and used no spare.

A later fix that needs a new cell takes spares of the region. They are
disconnected from their ties and connected to the fix's nets in metal, and
the ECO stage routes those nets as it routes the test enable nets. The
connectivity step of release 2.1 does not connect spares, and at the
derivative it stops where a changed branch would need one (section 11.4).


11. Release 2.1: clock gate test enable
=======================================

Up to release 2.0 every clock gate takes ``test_mode`` on its test enable
(``SCE`` of ``sg13g2_slgcp_1``). Scan capture then holds the gates open
and does not observe their enables, and an enable stuck at 0 or at 1 escapes the
scan test (section 9.3). In release 2.1 the gates take ``scan_en``
instead. The change is made in metal alone on each part's routed layout,
so that the base layers stay those of the part. It needs no new cell, and
the base part takes it as well as the derivative.

11.1 Change and names
---------------------

The RTL change is the patch ``eco/clock_gate_scan_en.patch``. Make applies
it to a copy of ``rtl/`` in ``build/eco/rtl``, and ``rtl/`` stays as
released. Every ``clock_gate`` instance takes ``scan_en`` on
``test_enable`` in place of ``test_mode``, and each unit that holds a gate
gets a ``scan_en`` port. Nothing else changes. Pads, ports, clocks, modes,
registers and the ``ID`` are those of the released parts.

Each part has an ECO level of its own, with a design file
(``design_eco.json``, ``design_lf_eco.json``) that reads the patched copy.
``make LEVEL=anguilla_eco`` selects the base part's level. The two levels
are listed below.

.. table:: ECO levels of release 2.1

   ===================  ================================  ===============================  ====================  ===========================
   Level                Configuration                     Start                            Top and GDS cell      Build folder
   ===================  ================================  ===============================  ====================  ===========================
   ``anguilla_eco``     ``signoff/anguilla_eco.toml``     routed layout of ``anguilla``    ``anguilla_chip``     ``build/anguilla_eco``
   ``anguilla_lf_eco``  ``signoff/anguilla_lf_eco.toml``  routed layout of                 ``anguilla_lf_chip``  ``build/anguilla_lf_eco``
                                                          ``anguilla_lf``
   ===================  ================================  ===============================  ====================  ===========================

Each configuration includes a locked limits file
(``signoff/anguilla_eco.limits.toml``, ``signoff/anguilla_lf_eco.limits.toml``)
that holds its part's limits. The start is the database that make builds
at the part's own level in its folder (``build/anguilla``,
``build/anguilla_lf``), before the ECO level in the same chain.

11.2 Behaviour by mode
----------------------

The test inputs and the clock gates take the states below in each mode.

.. table:: Clock gates by mode

   ========  =============  ===========  ======================  ======================
   Mode      ``test_mode``  ``scan_en``  Gates of 2.1 parts      Gates of 2.0 parts
   ========  =============  ===========  ======================  ======================
   func      0              0            follow their enables    follow their enables
   shift     1              1            held open               held open
   capture   1              0            follow their enables    held open
   ========  =============  ===========  ======================  ======================

``SCE`` is constant in ``func`` and in ``shift``, as before, and the
constraints of both timed modes are unchanged. Capture is applied by the
tester and is not timed. Each gated register keeps its enable as a data
enable (section 9.1), so in capture it loads exactly when it would in
operation, and the capture edge now observes the gates' enables.

The gate's latch passes ``SCE`` only while ``clk`` is low, and ``scan_en``
can change at either edge of ``clk`` without a glitch at a gate. A register
whose clock arrives late must still not see ``scan_en`` change before its
own capture edge has passed, or it takes its scan input and a shut gate
opens. The tester's window for ``scan_en`` is therefore measured by a
report-only timing run of the shift constraints on the routed ECO, in which
``scan_en`` has an input delay of 0 ns on ``clk`` in place of its case value
(``make scan-en-arrival``, slow and fast corners). Both transitions count,
over the ``SCE`` pins of all scan flops and clock gates. The window's bounds are
given below, with the hold and setup of each pin as the Liberty gives them
at that pin's slews.

.. table:: Tester's window for scan_en

   ===========  ==========================================================================================
   Bound        Time after the rising edge of ``clk``
   ===========  ==========================================================================================
   Change from  latest clock arrival + largest hold - earliest ``scan_en`` arrival
   Settled by   shift period + earliest clock arrival - largest setup - latest ``scan_en`` arrival
   ===========  ==========================================================================================

A falling-edge scan flop shifts on the falling edge after the rising one,
and its clock arrival is counted from the rising edge. Such flops set the
start of the window. The run fails where the window is empty, and the
target also runs it with 100 ns added to every hold, which must leave no
window. The release run records the figures.

Scan patterns of release 2.0 are not valid on 2.1 parts, since capture now
observes the gates' enables. A 2.1 part reads the ``ID`` of its 2.0 part
(0xDA54 or 0xDA64), because the ``ID`` is a constant of the read path and
the ECO changes no cell. The integration notes say how a test program tells
the two apart.

11.3 Gates and nets changed
---------------------------

The connectivity step (section 11.4) gave the counts below on the routed
starts in run R26.

.. table:: Test enables moved in run R26

   ===================  ===========  ==========  ============  ======================
   Level                Clock gates  Pins moved  Nets changed  Gates on ``test_mode``
   ===================  ===========  ==========  ============  ======================
   ``anguilla_eco``     27           5           9             0
   ``anguilla_lf_eco``  30           15          23            0
   ===================  ===========  ==========  ============  ======================

At the base part one buffer input (``fanout4981/A``) moves and takes 23
gates with it. The other four ``SCE`` pins move one by one, each on a
``test_mode`` net that also feeds other loads. They are the read,
configuration and counter gates of the registers (``u_regs``) and the
frame-end gate of the strain unit (``u_strain``).

``make eco-table`` lists every moved pin with its old and new net, and every
changed net with its driver, its pins and its wire length before and after,
in ``doc/eco_nets_eco.rst`` and ``doc/eco_nets_lf_eco.rst``. The pictures
``doc/figures/eco_eco.png`` and ``doc/figures/eco_lf_eco.png`` draw the
changed ``test_mode`` nets in red and the ``scan_en`` nets in green, with
the clock gates as white squares over the outlines of the macros and pads.

The SPI slave's test clock mux, the reset synchronizers' bypass muxes and a
NOR gate in the registers stay on ``test_mode``, with the buffers that
feed them. They select the clocks and resets of both scan modes and must
not change between shift and capture.

11.4 ECO stage
--------------

The ECO changes connections and wires alone. No cell is added, removed, moved or resized,
the fill cells stay, and the two top metals keep the power grid. The stage
has a connectivity step and a route step. The connectivity step works on
any database of the part, which lets CI apply it to the placed start while
the release applies it to the routed one.

The connectivity step (``flow/eco_connect.tcl``) finds its objects by
query: the clock gates by their master ``sg13g2_slgcp_1`` and its ``SCE``
pin, the nets by their driver and the pads by their port. From the output
of the ``test_mode`` pad it walks the ``test_mode`` tree through buffers and
inverters. A repeater whose loads, through further repeaters, are all
``SCE`` pins of clock gates moves as a whole, and only its input pin goes
to a ``scan_en`` branch. An ``SCE`` pin on a net that also feeds other
``test_mode`` loads moves by itself.

Each moved pin goes to the nearest net of the ``scan_en`` tree of the same
polarity with fewer than 8 loads, the Liberty's fanout limit. The distance
is Manhattan, to the nearest pin of the net. The slew, capacitance and
fanout of the changed branches are then judged with placement wire
estimates at the slow corner. At the base part, which has no spares, a
branch over a limit gives its new loads back to ``test_mode``, and they are
listed with the reason. At the derivative the step stops instead, because
such a branch must take a spare buffer of its region (section 10.8) and the
step does not connect spares. No changed branch broke a limit at either
part in run R26, and no spare was needed. The step writes the table of
moved pins that the route step and the net comparison read.

The route step (``flow/eco_route.tcl``) works in a copy of the connected
database. There every other signal net is turned into special wiring
with the same shapes. The router loads existing wires but may move them to make
way, and holding them as special wiring makes them fixed metal. The changed
nets' wires are destroyed, and the nets are routed globally and in detail
on Metal2 to Metal5, with Metal1 only at pins. Antenna violations are cured
by metal bridges alone, since no diode can be added. The routing check, the
antenna check and the wiring check must each find 0. In run R26 neither
part's changed nets broke an antenna rule once routed, and the route took
seconds. An earlier connection of the base part, before the step followed
inverters, gave 2 antenna violations that 2 bridges cured.

``flow/eco_splice.tcl`` then copies the changed nets' wires into the
connected database. The wires are written as the encoder calls that
rebuild them, so the database takes exactly those wires and nothing else,
and its cell count must not change. The result becomes the flow's filled
database (``6_1_fill.odb``) of the ECO level. The flow's final report, the
GDS merge, the seal ring and the project's tiled fill run from it.

The flow's stage timing of the routed ECO, with extracted parasitics, is
compared below with that of its start. Setup is that of ``func`` at the
slow corner and hold that of ``func`` at the fast corner. These are not
sign-off figures, which come from the release run.

.. table:: Stage timing of the start and the ECO, run R26

   ===================  =================  ===============  ================  ==============
   Level                Setup, start (ns)  Setup, ECO (ns)  Hold, start (ns)  Hold, ECO (ns)
   ===================  =================  ===============  ================  ==============
   ``anguilla_eco``     +1.253             +1.254           +0.108            +0.108
   ``anguilla_lf_eco``  +1.196             +1.196           +0.095            +0.093
   ===================  =================  ===============  ================  ==============

11.5 Checks
-----------

Each ECO level runs the checks below besides the own checks of its part,
and each check must reject the bad input named in its row.

.. table:: Checks of the ECO levels

   =================  =====================  ============================================  =========================================
   Check              Target                 Passes when                                   Bad input
   =================  =====================  ============================================  =========================================
   Net comparison     ``eco-table``          components, pins and special nets equal the   a copy with another net's first wire
                                             start's, and exactly the ECO's nets differ    moved 9 um
   Test enable trace  ``sce-trace``          every gate's ``SCE`` reaches the ``scan_en``  a copy with one ``SCE`` on ``test_mode``
                                             port at even polarity                         and one tied low
   Equivalence        ``equivalence``        the placed netlist equals the patched RTL     the start's placed netlist, which
                                             with ``scan_en`` at 0                         ``equivalence-start`` must find different
   Capture            ``capture-check``      2N of 2N faults of N gates detected           a netlist of release 2.0
   Tester's window    ``scan-en-arrival``    the ``scan_en`` window is not empty           every hold raised by 100 ns
   Sign-off           ``signoff``            every limit and goal of the part, the         none
                                             frozen comparison and the cell goals
   =================  =====================  ============================================  =========================================

The digest files ``eco/release_2.0_anguilla.sha256`` and
``eco/release_2.0_anguilla_lf.sha256`` hold the sha256 digests of each
start's synthesized netlist, routed DEF and GDS from the release 2.0 build,
and ``make eco-start-check`` compares a rebuilt start with them
(``scripts/check_digests.py``). The SPI slave's framing repair lays both
parts out anew, so the check passes only at commit 589d3db (release 3.0),
and ``make signoff`` leaves it out. The GDS digest covers each
structure's elements in sorted order, with the stream's write dates read as
zeros, because the fill step inserts its squares in the order in which its
worker processes finish and the stream carries the time of writing. The
check stopped on a copy of the base part's DEF with one comment line added
(1 of 3 files differ, run R26).

``scripts/eco_table.py`` compares the start's DEF with the ECO's. Components,
pins and special nets must be equal, every ECO net must differ and no other
net may. It rejected a copy with another net's first wire moved 9 um
(``net _001_ changed but is not an ECO net``, run R26).

``scripts/sce_trace.tcl`` traces every gate's ``SCE`` back through buffers
and inverters to its first other driver, which at an ECO level must be the
``scan_en`` pad at even polarity. In run R26 it found 27 of 27 and 30 of
30, and rejected the bad copy with 25 of 27 and 28 of 30. On the released
levels it reports only, and found 0 of 27 and 0 of 30.

The flow's equivalence step compares the ECO's placed netlist with the
patched RTL, with ``scan_en`` held at 0 and ``test_mode`` free, and a gate
left on ``test_mode`` then differs. The equivalence checker takes the pads
as boxes. Its copy of the netlist therefore feeds the scan flops' enables
straight from the ``scan_en`` port, while the clock gates keep their test
enables where the layout connects them, behind the pad as in the RTL. A
gate on the wrong pad differs. At ``anguilla_eco`` the ECO's netlist was
found EQUIVALENT in run R26, and the start's placed netlist was found
NOT-EQUIVALENT (exit 1), as required.

The capture check (``scripts/capture_faults.py``, ``tests/scan/capture_tb.sv``,
``make capture-check``) simulates the routed netlist. For each clock gate it
holds the functional enable (``GATE``) stuck at 0 and then at 1, loads the
scan chains, applies one capture edge with ``test_mode`` high and
``scan_en`` low, unloads the chains and compares the unload with that of
the fault-free netlist. SRAM outputs are unknown in capture, and a fault
counts as detected only where both values are known and differ. The target
is 2N of 2N faults of N gates at the ECO levels. On the released levels the
count is only reported, as the figure of finding GR-7 of the design review
(section 3). The figures are in the run record.

Each ECO level is signed off with every limit and goal of its part. Its
configuration adds a frozen comparison with its start that keeps the
ports, clock tree, placement, base layers, pins, pin order and outline, and
admits changes on Metal1 to Metal5 and Via1 to Via4 only. Its own goals
hold the cells added, removed, moved and resized at 0, and record the
number of nets rerouted. The part's own checks, the timing of all
corners and modes included, are measured again on the ECO layout. The
testbench, its coverage and the mutants run on the patched RTL.
``make signoff`` runs each part's released level and then its ECO level, the
two parts side by side. CI applies the connectivity step to each part's
placed start, proves the result equal to the patched RTL, finds the start's
netlist different and runs the early sign-off and the trace on it.


12. Speed grade at 100 MHz
==========================

The ``anguilla_100`` grade is the base part closed again at a 100 MHz core
clock, for a demodulator that forwards 100 MHz. Channels are then 4.1 m
long, so 2,048 channels cover 8.4 km, at pulse rates up to 11.4 kHz (the
8,750-cycle pulse spacing of section 3 and the testbench). The function,
pads, outline, SRAMs and ``ID`` (0xDA54) are those of the base part, and the
host firmware's offset of nine core cycles holds at the faster clock. A
grade part is told apart from a base part by its marking (integration
notes, section 11). Every target of the base part holds in ns. The four
levels of release 2.1 stay as released.

12.1 Names and sources
----------------------

The grade builds from release 2.1's RTL, which make copies into
``build/rtl_100`` with the clock gate patch of section 11 and then any
patch of ``eco/speed_grade/``, applied to this copy alone. The grade needs
no such patch (section 12.3). The names that differ from the base part's are
listed below.

.. table:: Names of the speed grade

   ===================  ===========================================================
   Item                 Speed grade
   ===================  ===========================================================
   Level                ``anguilla_100`` (``make LEVEL=anguilla_100``)
   Configuration        ``signoff/anguilla_100.toml``, with the locked limits
                        ``signoff/anguilla_100.limits.toml``
   Design file          ``design_100.json`` (``clk`` at 10.0 ns)
   Layout settings      ``flow/config_100.mk``, the base part's and the changes of
                        sections 12.3 and 12.4
   Build folders        ``build/anguilla_100``, ``build/handoff_100``
   Top, GDS top cell    ``anguilla_chip``
   ===================  ===========================================================

Both grades use the same constraint files. The functional constraints take
the core period from the level (``CORE_PERIOD_NS``, from the design file in
make and from the configuration's mode variables in the sign-off run), and
every figure derived from it follows: ``clk_half`` and ``out_clk`` at two
periods, the duty-cycle latency of 5% of the period, and the one-period
bounds of the SPI crossings and of ``rst_n``. The own checks take the period
from the same variable, so the tap latency limit is nine periods and the bus
stage bar 10% of the period.

12.2 Limits and budgets
-----------------------

The limits of the grade differ from the base part's in the clock periods
alone. They are compared below.

.. table:: Limits of the speed grade

   ==============================  ===================================  ===================================
   Item                            Base part                            Speed grade
   ==============================  ===================================  ===================================
   ``clk`` in ``func``             11.428 ns                            10.0 ns
   ``clk_half``, ``out_clk``       22.856 ns                            20.0 ns
   ``spi_sck``, ``clk`` in shift   100 ns, 50 ns                        the same
   Tap latency, pad to pad         8 stages, at most 102.85 ns          8 stages, at most 90.0 ns
   Bus stage slack                 1.143 ns                             1.0 ns
   Clock tree                      3.5 ns insertion, 0.6 ns own skew    the same at every corner, with the
                                                                        scheduled offsets counted
   Outline, pads, SRAMs, IR drop   section 5, 3%                        the same
   Power                           at most 50.37 mW (release 1.1)       recorded
   ==============================  ===================================  ===================================

The base part's routed figures of run R27 were worked forward to 10 ns.
Four budgets fail or come close, and they are the work of the grade. The
table gives each with its cause and the change that closes it.

.. table:: Budgets at 10 ns

   ==========================  =====================  ======================  ==========================================
   Path                        R27 at 11.428 ns       Same layout at 10 ns    Change in the grade
   ==========================  =====================  ======================  ==========================================
   2048x64 read to its         +1.264 ns              about -0.16 ns          read registers beside the data outputs,
   register                                                                   SRAM clocks scheduled ahead (12.3)
   Sample input stage          +1.542 ns              about +0.11 ns          shift padding on the scan input branch,
                                                      against 1.0 ns          ``D`` hold in shift waived (12.4)
   Tap latency, slow           100.483 ns             89.06 ns against 90.0   none; judged at both corners (12.5)
   Host port hold, 55% duty    +1.021 ns (R12)        about +0.38 ns          none; judged at 45% and 55% at every
                                                                              corner (12.6)
   ==========================  =====================  ======================  ==========================================

The other budgets keep a margin at 10 ns: the host port's setup at 45%
duty is about 1.45T - 10 ns - 0.78 ns (3.72 ns), the half-cycle paths about
3.0 ns, the configuration bus about 2.35 ns and the other bus stages 6 ns
or more. The SPI, the scan shift at 50 ns and the ``scan_en`` window do not
depend on the core period. The SRAM inputs have a negative Liberty setup
and gain hold from an earlier SRAM clock.

12.3 SRAM reads and the clock schedule
--------------------------------------

A 2048x64 read takes 9.0 to 9.1 ns at the slow corner with a light load,
and 9.50 ns once the 5% derate is applied. With 0.35 ns of uncertainty and
the read register's setup (0.31 ns for ``sg13g2_sdfrbpq_1``), a read whose
SRAM and register are clocked together misses 10 ns by about 0.16 ns before
any wire. In the base part's placement the read registers lie up to 685 um
from their pins, behind repair buffers of 0.1 to 0.2 ns. The read is closed
in the layout, by the steps below.

* Each 2048x64 SRAM's 64 read registers are held in a band of six rows
  along its pin edge, just outside the halo (``flow/read_registers.tcl``),
  and each lines up with its own data output. The data path is then the
  SRAM's access alone. The bands are released once placed, before the
  repairs, whose buffers would otherwise join a band and be legalized
  outside it.
* After the tree is built, and again on the global routes, a read register
  that its leaf clocks more than 0.05 ns ahead of its SRAM's other read
  registers moves to a later leaf of the same SRAM's read registers within
  150 um (``flow/clock_schedule.tcl``).
* Each 2048x64 SRAM's clock pin is scheduled ahead of its read registers.
  The pin may move, with the same edge and behind the same clock root, to
  a net above the read register of its worst read (above the pin where
  that register does not share its root), through one to three clock
  buffers of its own beside the pin. Each such place is timed, and the one
  with the best read slack is kept, within 0.55 ns of the latest
  rising-edge register in the timer's terms. A pin within that budget moves
  only earlier; a pin before it moves later into it.
* On the global routes the schedule is placed again, in two passes, each
  followed by the repair of limits. A pass first sets the window's top: the
  99th percentile of the rising-edge registers other than the 2048x64 read
  registers, plus 0.05 ns. A leaf whose latest register lies after the top
  moves up the tree to the net that brings it nearest the top without
  passing it; a leaf of read registers more than 0.1 ns before the top gets
  clock buffers of its own ahead of its leaf buffer that bring it nearest
  the top; then the read registers are gathered and the SRAM clocks placed
  as above.
* ``out_clk_q``, which the tree check counts from the pad's later falling
  edge, is placed after the tree 0.25 ns ahead of the rising-edge median in
  the timer's terms, which puts it near their middle in the tree check's.
  Left where the falling-edge balance of the base part puts it, it is the
  latest pin by 0.08 ns (run R29).
* The timing ECO judges the schedule on the extracted routed tree at slow:
  the skew of the clock's rising-edge registers and SRAM clock pins must
  stay within 0.58 ns in the timer's terms (``ECO_CLOCK_SKEW_LIMIT``).
  Where it is over, the ECO makes the leaf drivers of registers later than
  the earliest pin plus 0.56 ns larger, and delays an SRAM clock pin still
  before the latest pin less 0.58 ns by making its own clock buffer
  smaller, or by a buffer beside the pin where the pin shares its net.
  Where an SRAM read then misses setup, the leaf driver of its read
  register is made smaller while that leaf stays within the limit. The
  ECO fails if the skew remains over the limit after its rounds.

The offset counts in the tree's own skew, so the scheduled SRAM clocks are
the earliest pins and the read registers among the latest, and the read's
slack rests on how closely the read registers sit at the window's top. The
estimates after the tree and on the global routes differ from the routed
tree by up to about 0.1 ns either way, most on clock paths that the SRAM
and its read register do not share, which is why the pin is placed on its
worst read register's branch and why the schedule is judged and mended
once more on the routed tree. The timer reads the skew about 0.03 ns wider
than the tree check, so the ECO's 0.58 ns leaves about 0.05 ns of the
0.6 ns target. The offsets and the skew of the routed grade at the three
corners are given in the run records.

The read registers stay scan flops and the RTL is unchanged, since the
scheduled offsets close the read without a two-cycle read.

12.4 Sample capture in both modes
---------------------------------

The 18 sample capture registers (``din_q``, ``din_valid_q``,
``pulse_start_q``) take the sample inputs on ``D``, and chain k starts at
the capture register of ``din[k]``, whose scan input takes ``din[k]`` as
well (section 8). In scan shift the tester drives ``din`` from 0 ns, which
at the fast corner needs more hold delay than the functional window (1.0 ns
and later). In the base part that delay sits on the shared input net, in
front of both pins, and costs the functional setup about 1.4 ns.

In the grade each mode times only the input of the capture registers that
``scan_en`` selects (``CAPTURE_SCAN_TIMING = selected`` in both constraint
files). In shift ``scan_en`` is high, so every scan flop takes its scan
input and the hold check of the 16 ``din`` capture registers' ``D`` pins is
dropped. ``din_valid`` and ``pulse_start`` are not scan inputs, and the
tester holds them low while it shifts, so the shift constraints hold them
at 0 (a port timed for setup with its hold cut would be left half
constrained). In the functional mode ``scan_en`` is low, so the setup check
of the 16 scan inputs that ``din`` drives is dropped. After the tree, each
of those scan inputs gets delay cells of its own until its shift hold has
0.25 ns at the fast corner, and the ``D`` pins keep only what the
functional hold needs.

Both exceptions are proved by ``make capture-timing-proof`` on the grade's
placed netlist, and on the routed one in the sign-off run. With
``scan_en`` and ``test_mode`` held high, the netlist with the ``D`` pins of
the 18 capture registers moved to free inputs is equivalent, register by
register, to the netlist as placed. With ``scan_en`` low, so is the netlist
with their scan inputs moved. The ``scan_en`` and ``test_mode`` pads are
replaced by buffers from the ports, so the layout's own scan enable tree
reaches every capture register in the proof. Each copy is found not
equivalent in the other mode. The parts at 87.5 MHz keep both checks in
both modes (``CAPTURE_SCAN_TIMING = both``), with which their released
layouts were built.

12.5 Tap latency
----------------

The tap path keeps its eight stages, so the word launched at edge k+8 must
be at the output pads within nine periods (90.0 ns) of the sample at the
input pads, which leaves T + 1.0 ns (11.0 ns) for the pad register's clock
insertion, its clock-to-output and the output pad into 10 pF. In R27 these
took 9.06 ns at the slow corner and 3.09 ns at the fast corner, so the
grade's budget is 89.06 ns and 83.09 ns against 90.0 ns. ``make
tap-latency`` and ``make tap-sim`` judge both corners.

12.6 Host port
--------------

The host port is timed against ``out_clk`` at its pad, which follows the
falling edge of ``clk``. At 55% duty the hold side is 0.45T - 2 ns -
2.12 ns, about 0.38 ns at 10 ns, and at 45% the setup side is about
3.72 ns. Moving ``out_clk_q`` earlier trades setup for hold, so both sides
are judged by ``make duty-cycle`` at 45% and 55% duty, at the slow and
fast corners.

12.7 Power
----------

The grade does about 14% more work per second than the base part on the
same workload, and its power (about 56 mW with the pads, by the plan's
estimate) is recorded without a goal. Release 1.1's goal of 50.37 mW
belongs to the base part's configuration.
