.. ============================================================================
.. integration.rst  Notes for board and firmware integration
.. ============================================================================

================================
Anguilla-DAS integration notes
================================

Anguilla-DAS sits between the optical demodulator and the host on a 68-lead
QFN with the previous part's pin order. These notes cover what the board and
the host firmware must do. The pins, registers and bit-true behaviour are in
the interface specification, and the pad order in the design specification,
section 2. Figures come from the release run R17 of release 1.1 (commit
f5e1bd5) unless a section names another run. The derivative Anguilla-DAS LF
has the same pins and host port, and section 9 gives where it differs.

1. Supplies and pads
====================

The core runs at 1.2 V (1.08 V to 1.32 V) on VDD and VSS, the I/O at 3.3 V
on IOVDD and IOVSS. Every supply pad must be connected. The package's 68
leads carry the pads listed below.

.. table:: Pads by kind

   ===================  =====  =============================================
   Kind                 Count  Placement
   ===================  =====  =============================================
   Signal inputs        25     ``sg13g2_IOPadIn``, 3.3 V CMOS
   Signal outputs       21     ``sg13g2_IOPadOut16mA``, specified into 10 pF
   Core supply pairs    6      three on the north side, three on the south
   I/O supply pairs     5      two on the south, two on the east, one north
   ===================  =====  =============================================

The power of the workload run at the typical corner (1.2 V, 25 C) is
estimated at 49.16 mW, of which 23.92 mW is in the I/O pads, 11.08 mW in
the SRAMs and 14.16 mW in the core logic and clock tree (release 1.0 drew
55.04 mW; its clock gating is described in the specification, section 9). The figure comes from
sign-off's power check on the routed netlist with its parasitics, with
activity from a simulation without cell delays, so glitch power is not
counted. The static IR drop at that power is 0.37% (4.4 mV) on the worse
rail, against a limit of 3%, with the pads' own current left out, so it is
an estimate too.

2. Clock and samples
====================

The demodulator's forwarded clock drives ``clk`` at 87.5 MHz (11.428 ns)
with a duty cycle between 45% and 55%. Its edge at the pin must be at least
as fast as the kit's ``sg13g2_buf_8`` gives into the clock pad, a transition
of 1.46 ns rising and 1.19 ns falling at the slow corner. The input pad
passes a slow falling edge later than a rising one, and the falling edge
clocks ``out_clk`` (section 4), so a slower clock edge takes hold margin
from the host.

``din``, ``din_valid`` and ``pulse_start`` must be valid from 1.0 ns to
4.6 ns after the rising edge of ``clk``. The constraints count this window
from the board's clock edge with the demodulator's data drivers modelled as
``sg13g2_buf_4``, the clock's as ``sg13g2_buf_8``, which makes the setup
check about 0.8 ns more severe at the slow corner than the window at the
pins requires and the hold check up to 1.0 ns more lenient. ``make
port-margins`` also times the window at the pins, from the ``clk`` edge at
its pad pin to the data pad pins with the board driver's edge rate; the
release notes (``doc/releases.rst``), section 4.4, give both. A pulse is
8,192 consecutive samples, marked by
``pulse_start`` on the first. Pulses may come back to back. At 10 kHz they
are 8,750 cycles apart.

3. Reset and start-up
=====================

The board holds ``rst_n`` low for at least 50 ns with ``clk`` running, and
holds ``test_mode`` and ``scan_en`` low at all times. ``spi_cs_n`` may first
fall 20 ns after ``rst_n`` rises, because an earlier chip select can find the
SPI slave still in reset, and its transfer is then ignored. After ``rst_n``
rises the chip clears its memories for about 2,060 cycles (23.5 us), and
pulses in that time are dropped and counted. The host waits for
``STATUS.READY`` before it relies on the output. Every register has a working
reset value, so a chip that is never configured still streams taps with
G = 4, four bands and frames of 100 pulses.

A typical start-up writes ``GAUGE``, ``FRAME_LEN``, ``SHIFT``, the detector
settings, ``MEAN_INIT``, ``SPREAD_INIT`` and the class table, waits for
``STATUS.READY``, then writes 1 to ``CTRL.SOFT_RESET`` so that the sweep loads
the new start values of the mean and spread, and waits for ``STATUS.READY``
again. A soft reset written before the first sweep has ended starts nothing.

4. Host port
============

The host captures ``out_data``, ``out_valid``, ``out_type`` and ``alarm`` on
the rising edge of ``out_clk``, with 10 ns of setup and 2 ns of hold at its
pins. ``out_clk`` runs at 43.75 MHz, and one low phase is stretched by a core
cycle at the start of a pulse whose phase needs it, so the host must not
derive its own timing from a fixed ``out_clk`` period.

Words with ``out_valid`` at 0 are idle. Tap words (``out_type`` 0) carry one
channel each, 2,048 per pulse in channel order, and the first tap word of a
pulse is captured 9.5 core cycles after the pulse's fourth sample was at the
input pins. Event words (``out_type`` 1) come in groups of four per record,
most significant word first, and tap words may fall between them. The host
counts event words from reset to find record boundaries. A soft reset never
cuts a record, and after ``rst_n`` the count starts again at 0.

The margins of the routed chip at the pins are listed below, as the timing
of the release layout gives them against ``out_clk`` with the 5% derates,
the clock uncertainty and the duty-cycle model of section 2. A margin is
what is left beyond the host's 10 ns setup and 2 ns hold.

.. table:: Host port margins against out_clk (R17, ``make port-margins``)

   ========  =========  =========
   Corner    Setup      Hold
   ========  =========  =========
   slow      5.470 ns   1.293 ns
   fast      5.879 ns   2.225 ns
   ========  =========  =========

The hold margin is least at the slow corner with a 55% duty cycle, where
``out_clk`` rises latest. A simulation of the routed netlist with delays
and no derates (``make tap-sim``, 50% duty cycle) saw at least 7.17 ns of
setup and 2.74 ns of hold margin at slow and 7.13 ns and 3.11 ns at fast.

5. SPI
======

The SPI port runs in mode 0 at up to 10 MHz, one register per transfer, with
``spi_cs_n`` high for at least 100 ns between transfers. A read returns the
register in bytes 2 and 3 after a turnaround byte. A write lands within 8 core
cycles of its last bit. Counters clear when written.

The master may change ``spi_mosi`` and ``spi_cs_n`` from 0 ns to 40 ns
after a falling edge of ``spi_sck``, and must find ``spi_miso`` valid
35 ns before the rising edge on which it samples. The margins of the
release layout beyond that window are listed below (``make port-margins``,
with the constraints and parasitics of sign-off).

.. table:: SPI margins (R17, ``make port-margins``)

   ========  ====================  ====================
   Corner    Inputs, setup         ``spi_miso``, setup
   ========  ====================  ====================
   slow      4.828 ns              3.323 ns
   fast      7.797 ns              10.218 ns
   ========  ====================  ====================

Hold is not a concern on this port, since data launched on a falling edge
is sampled on the next rising one (at least 50 ns of hold margin).

6. Scan
=======

For scan shift the tester sets ``test_mode`` and ``scan_en`` to 1 and
clocks ``clk`` at up to 20 MHz (50 ns) with a 50% duty cycle. The 16 chains
hold 4,696 scan flops, 293 or 294 each, and chains 5 and 14 each pass
through a lockup latch where they go from a rising-edge to a falling-edge
register. Chain k runs from ``din[k]`` to ``out_data[k]``. The tester
drives ``din`` from 0 ns to 20 ns after the rising edge of ``clk``, reads
``out_data`` 20 ns before the next rising edge, and ``out_clk`` and
``spi_miso`` 10 ns before it. ``spi_cs_n`` has no effect on the chains in
this mode.

A scan test leaves every register with the last pattern shifted in, and
the memories as the patterns left them. The energy accumulator's rounding
register can then hold zero, which it never leaves, and the memories are
not swept. The board must therefore pulse ``rst_n`` low, as in section 3,
with ``test_mode`` and ``scan_en`` low, after a scan test and before
functional use. The reset restarts the memory sweep and reloads every
register's reset value.

7. Tap latency
==============

A tap word leaves exactly eight core cycles after the cycle in which its
channel's last raw sample is at the pins, so the first tap word of a pulse
is captured 9.5 core cycles after the pulse's fourth sample. From the
sample at the input pins to the word settled at the output pins the
latency is at most nine periods (102.85 ns). The release layout gives
100.483 ns at the slow corner and 94.511 ns at the fast corner by timing
analysis with extracted parasitics (``make tap-latency``), with the sample
taken at 1.0 ns after ``clk``, its earliest. The simulation with delays
measured 99.613 ns and 94.320 ns on the same layout.

The firmware may rely on the following:

- 2,048 tap words per accepted pulse, in channel order, each eight cycles
  after its channel's last sample;
- ``out_valid`` low on every idle word, and event words in groups of four
  per record, most significant first, with tap words possibly between them;
- at most one stretched low phase of ``out_clk`` per pulse;
- register writes landing within 8 core cycles of their last SPI bit.

8. Hand-off views
=================

The views for packaging, board design and timing at the system level are
written from the routed database by ``make handoff`` into ``build/handoff``,
which ``make signoff`` also runs.
Every view is read back once by the tool that would use it before the target
passes. The router reads the LEF abstract and both netlists, and the timer
reads each Liberty model and times the netlist with each SPEF under the
flat constraints.

8.1 Files
---------

The files of the hand-off are listed below with the step that writes them and
the corner or mode they hold.

.. table:: Hand-off files

   ============================  =============================  ===============  ==========================================
   File                          Written by                     Corner or mode   Contents
   ============================  =============================  ===============  ==========================================
   ``anguilla_chip.gds``         layout flow's merge, then      all              the chip with seal ring and tiled fill,
                                 KLayout (seal ring, fill)                       top cell ``anguilla_chip``
   ``anguilla_chip.lef``         router                         all              abstract of the die, 2937.06 um square,
                                                                                 46 signal pins and four supply pins
   ``anguilla_chip.v``           router                         all              netlist without supplies
   ``anguilla_chip_pg.v``        router                         all              netlist with supplies and every instance
   ``anguilla_chip_slow.spef``   router's extraction            slow             parasitics at 1.12 times the nominal
                                                                                 capacitance
   ``anguilla_chip_typ.spef``    router's extraction            typical          nominal parasitics
   ``anguilla_chip_fast.spef``   router's extraction            fast             parasitics at 0.88 times the nominal
                                                                                 capacitance
   ``anguilla_chip_func.sdc``    router's timer                 ``func``         flat constraints of the functional mode
   ``anguilla_chip_shift.sdc``   router's timer                 ``shift``        flat constraints of scan shift
   ``anguilla_chip_slow.lib``    router's timer                 slow, ``func``   Liberty model, library
                                                                                 ``anguilla_chip_slow``
   ``anguilla_chip_typ.lib``     router's timer                 typical,         Liberty model, library
                                                                ``func``         ``anguilla_chip_typ``
   ``anguilla_chip_fast.lib``    router's timer                 fast, ``func``   Liberty model, library
                                                                                 ``anguilla_chip_fast``
   ``anguilla_chip_pads.csv``    router, from the routed        all              pad list for packaging (section 8.4)
                                 database
   ============================  =============================  ===============  ==========================================

The corners are those of sign-off and are listed below.

.. table:: Corners

   =========  ==========  ===========  ======  ====================================
   Corner     Core        I/O          Temp.   Parasitics
   =========  ==========  ===========  ======  ====================================
   slow       1.08 V      3.0 V        125 C   capacitance x 1.12, nominal resistance
   typical    1.20 V      3.3 V        25 C    nominal
   fast       1.32 V      3.6 V        -40 C   capacitance x 0.88, nominal resistance
   =========  ==========  ===========  ======  ====================================

The SRAMs have no fast view at -40 C, so their -55 C view stands in at the
fast corner.

8.2 Parasitics and netlists
---------------------------

The kit's extraction rules are nominal only. The typical SPEF is extracted
with them, with each via at the resistance that the technology LEF states.
The slow and fast files are the same extraction with the capacitance unit
set to 1.12 pF and 0.88 pF (``*C_UNIT 1.12 PF``), which is how sign-off forms
its maximum and minimum RC corners. A reader must therefore honour the unit
line, as the SPEF standard requires. Resistance is the same in all three.

The netlist without supplies is the one to time and simulate. It leaves out
the I/O fillers and corners, which join no signal, and keeps the bond pads,
because the SPEF names their pins. The pins of the supply bond pads are
written there as constants (``1'b1`` for VDD and IOVDD, ``1'b0`` for VSS and
IOVSS). The netlist with supplies holds every instance and its supply
connections. Instance and net names are flat, so a ``/`` inside a name is
escaped, as in ``u_core\/u_clocks\/phase_q``.

Timed with the netlist, the flat constraints and each SPEF, the release
layout shows 1.128 ns of setup slack in ``func`` at the slow corner and
0.092 ns of hold slack at the fast corner. Nineteen drivers have no
parasitics, because they drive nothing: 18 unused SRAM data outputs and
one clock leaf buffer without sinks.

8.3 Constraints and timing models
---------------------------------

The flat constraints are the committed constraints of each mode as the timer
reads them once the clock tree is built, with every clock propagated. They
contain the board's driving cells (``sg13g2_buf_8`` on ``clk``,
``sg13g2_buf_4`` on the other inputs), the 10 pF loads and the
5% early and late derates. Exceptions on scan inputs are written out pin by
pin.

Each Liberty model holds one cell, ``anguilla_chip``, timed in ``func`` on its
corner's parasitics with the clock tree as built. The board's driving cells
are left out when a model is written, so that the clock driver is not counted
into every arc, and the user's own drive applies. Exceptions with ``-through``
or ``-to`` are left out of the models, so their arcs are as tight as the
unexcepted paths or tighter. Exceptions with ``-from`` alone, such as the
bound on ``rst_n``, are kept. The voltage map of each model gives IOVDD the
core supply's value, and the table above holds the right one.

Every output pad (``out_data``, ``out_valid``, ``out_type``, ``out_clk``,
``alarm`` and ``spi_miso``) carries the output pad's Liberty capacitance limit
of 2.1 pF. The board load of 10 pF is above that limit but inside the pad's
delay tables (1 pF to 15 pF), so the delays at 10 pF are valid. A timer
reports these 21 pins as capacitance violations. Sign-off lists the same
pins as board loads that pass the pad's own limit and holds them to the
range of its tables instead.

8.4 Pad list
------------

The pad list gives each lead of the package with its pad, as placed in the
routed database. Its columns are listed below.

.. table:: Pad list columns

   ==============  ==============================================================
   Column          Contents
   ==============  ==============================================================
   ``lead``        1 to 68, counterclockwise from the north end of the west side
   ``name``        port name, or VDD, VSS, IOVDD or IOVSS for a supply pad
   ``side``        ``west``, ``south``, ``east`` or ``north``
   ``cell``        I/O cell master
   ``bond_x_um``   x of the bond pad's centre in um, from the die's lower left
                   corner
   ``bond_y_um``   y of the bond pad's centre in um
   ``instance``    I/O cell instance
   ==============  ==============================================================

The bond pads are 70 um square on a 132 um pitch, with their centres 105 um
inside the die edge. The list is checked against the pad order of the design
specification, section 2, by name, side, cell kind and position along each
side.

9. Anguilla-DAS LF
==================

Anguilla-DAS LF (top module ``anguilla_lf_chip``) is the base part with
24-bit filter sections, so that all four bands reach a 25 Hz corner at a
10 kHz pulse rate, and with two more SRAMs for the sections' fraction parts.
Its pins, pad order, package, supplies, clocks, registers, record formats,
host port, SPI port and tester timing are the base part's. Sections 1 to 8
apply to it except where this section differs, but the figures measured
there are the base part's. The design specification, section 10, describes
the derivative. Its figures come from run R25, the release 2.0 run of
commit f278073, where a section names it, and otherwise from run R22, the
full sign-off run of commit 8f18b6d before the spare cells were added.
R25's power estimate (52.88 mW) lies within 0.4% of R22's.

9.1 Firmware
------------

The firmware tells the two parts apart by the ``ID`` register. The items
in which it sees a difference are listed below.

.. table:: Differences seen by the firmware

   ============================  ===============  ======================================
   Item                          Base part        Anguilla-DAS LF
   ============================  ===============  ======================================
   ``ID``                        0xDA54           0xDA64
   Filter sections               16 bits          24 bits, 16 integer and 8 fraction
   Legal ``SHIFT`` nibble        1 to 2           1 to 8
   Lowest band corner at 10 kHz  about 400 Hz     about 6 Hz at shift 8, 25 Hz at shift 6
   ============================  ===============  ======================================

Each band value and the tap are rounded half up to 16 bits where they leave
the filter. The host therefore receives 16-bit tap words and the base part's
energies, events and record formats, and counts records as in section 4.
The interface specification, sections 3.2 and 3.3, gives the rounding bit
for bit.

``SHIFT`` has the reset value 0x2211 in both parts and is latched at the
start of each pulse. The derivative takes each nibble from 1 to 8 as the
shift of its section, a nibble of 0 as 1 and a nibble from 9 to 15 as 8.
The register keeps and reads back the value written, so a read-back does not
show the clamp, and the firmware should write nibbles from 1 to 8 only.

Pulses may follow back to back as in the base part. When a pulse starts 1,
5 or 9 cycles after the earliest possible start, a few state writes of the
previous pulse wait one cycle, in the fraction banks as in the state SRAM,
and no tap or band changes.

9.2 Tap latency and host port
-----------------------------

The tap path keeps its eight register stages, so a tap word leaves eight
core cycles after its channel's last raw sample and the first tap word of a
pulse is captured 9.5 core cycles after the pulse's fourth sample. The
bench's workload run measured 8 cycles on every channel (R25). The figures
at the pins are listed below against the base part's.

.. table:: Tap latency and host port margins of both parts

   =====================================  ==============  =====================
   Figure                                 Base part, R17  Anguilla-DAS LF, R25
   =====================================  ==============  =====================
   Tap latency pad to pad, slow corner    100.483 ns      100.430 ns
   Tap latency pad to pad, fast corner    94.511 ns       94.526 ns
   Tap latency in simulation, slow        99.613 ns       99.037 to 99.528 ns
   Host port setup margin, slow corner    5.470 ns        5.390 ns
   Host port hold margin, slow corner     1.293 ns        1.316 ns
   =====================================  ==============  =====================

The pad-to-pad figures come from timing analysis with extracted parasitics
(``make tap-latency``) and are held to nine periods (102.85 ns). The
simulation figures come from the simulation with delays (``make tap-sim``),
and the margins from ``make port-margins`` with the duty-cycle model of
section 2.

9.3 Die, pads and package
-------------------------

The die is 3073.14 um square (9,444,189 um2 in R22) against the base part's
2937.06 um, with a core of 2391.36 x 2392.74 um. The 68 pads keep their
sides, order and cells. The bond pads are 70 um square with their centres
105 um inside the die edge, as in the base part, and stand on a 139 um pitch
instead of 132 um (design specification, section 10.5). The hand-off pad
list gives the position of each bond pad.

The bond wire lengths and the die paddle of the 68-lead QFN have not been
checked against this die. Both are for the package to confirm before the
derivative is assembled.

9.4 Supplies and power
----------------------

The workload run at the typical corner draws an estimated 52.67 mW, of which
28.79 mW is in the core and 23.87 mW in the pads (R22). The base part draws
49.16 mW with 25.24 mW in the core. The fraction banks and their bank-end
registers add 2.33 mW and the wider band filter 0.59 mW. The estimate is
made as in section 1, without glitch power. The static IR drop is 0.46%
(5.5 mV) on the worse rail, with the pads' own current left out.

The mean supply current of both parts is listed below, as an estimate at
the typical corner. The pads' power is taken as drawn from IOVDD and the
rest from VDD, and each supply's current is shared evenly among its pairs.
The figures are averages over the workload and give no peak current.

.. table:: Mean supply current, typical corner (estimate)

   ============  =======  =====  ==================  ==================  ==================  ==================
   Supply        Voltage  Pairs  Base part, R17      Base part, a pair   LF, R22             LF, a pair
   ============  =======  =====  ==================  ==================  ==================  ==================
   VDD, VSS      1.2 V    6      21.03 mA            3.51 mA             23.99 mA            4.00 mA
   IOVDD, IOVSS  3.3 V    5      7.25 mA             1.45 mA             7.23 mA             1.45 mA
   ============  =======  =====  ==================  ==================  ==================  ==================

9.5 Reset and start-up
----------------------

The memory sweep writes all ten SRAMs together from one address counter, so
it takes 2,048 cycles as in the base part. The fraction banks take their
last word one cycle after the state SRAM, and ``STATUS.READY`` comes from
the same counter in both parts. The start-up times are listed below. The
testbench's reset case finds the first accepted pulse by search and gives
the same figures for both parts, and run R22 passed it.

.. table:: Start-up after a reset, both parts

   ==========================================  ======  ================
   Interval                                    Cycles  Time at 87.5 MHz
   ==========================================  ======  ================
   Memory sweep                                2,048   23.41 us
   ``rst_n`` rising to the first accepted      2,050   23.43 us
   pulse
   Last SPI bit of a soft reset to the first   2,060   23.54 us
   accepted pulse
   ==========================================  ======  ================

A release of ``rst_n`` close to a clock edge can add one cycle, since the
core leaves reset on the second or third edge. The soft reset's figure holds
with no record on the port, because a soft reset first finishes a record in
progress. The host waits for ``STATUS.READY`` as in section 3, and the
start-up sequence is the same, with ``SHIFT`` in the derivative's range.

9.6 Scan
--------

The derivative's 16 chains hold 5,234 scan flops (R22), with the tester
timing of section 6. The chain lengths and the places of the lockup
latches come from the derivative's own placement, so those of section 6 do
not apply. A scan test must again be followed by a pulse of ``rst_n``
before functional use.

9.7 Spare cells
---------------

The derivative's layout holds 289 spare cells for metal-only fixes, with
4,075 um2 of cell area, in 25 clusters over the eight logic regions, and 110
tie cells that hold their inputs low (run R25). They draw only leakage,
except the 26 spare flops, which are clocked. The design specification,
section 10.8, gives the mix and how a fix in metal would use them, and
``doc/spares_lf.rst`` lists each one with its place.

9.8 Hand-off views
------------------

``make LEVEL=anguilla_lf handoff``, which ``make signoff`` also runs for the
derivative, writes its views into ``build/handoff_lf``. Each file is named
as its counterpart in section 8.1, with ``anguilla_lf_chip`` in place of
``anguilla_chip``, and is written and read back as in section 8. The pad
list is checked against the same pad order, and a copy with two pads swapped
must be rejected. The views of R25 passed every read-back. They are listed
below with what differs from the base part's.

.. table:: Hand-off files of Anguilla-DAS LF

   ==================================  ===============  =============================================
   File                                Corner or mode   Contents
   ==================================  ===============  =============================================
   ``anguilla_lf_chip.gds``            all              the chip with seal ring and tiled fill, top
                                                        cell ``anguilla_lf_chip``
   ``anguilla_lf_chip.lef``            all              abstract of the die, 3073.14 um square,
                                                        46 signal pins and four supply pins
   ``anguilla_lf_chip.v``              all              netlist without supplies
   ``anguilla_lf_chip_pg.v``           all              netlist with supplies and every instance
   ``anguilla_lf_chip_slow.spef``      slow             parasitics at 1.12 times the nominal
                                                        capacitance
   ``anguilla_lf_chip_typ.spef``       typical          nominal parasitics
   ``anguilla_lf_chip_fast.spef``      fast             parasitics at 0.88 times the nominal
                                                        capacitance
   ``anguilla_lf_chip_func.sdc``       ``func``         flat constraints of the functional mode
   ``anguilla_lf_chip_shift.sdc``      ``shift``        flat constraints of scan shift
   ``anguilla_lf_chip_slow.lib``       slow, ``func``   Liberty model, library
                                                        ``anguilla_lf_chip_slow``
   ``anguilla_lf_chip_typ.lib``        typical,         Liberty model, library
                                       ``func``         ``anguilla_lf_chip_typ``
   ``anguilla_lf_chip_fast.lib``       fast, ``func``   Liberty model, library
                                                        ``anguilla_lf_chip_fast``
   ``anguilla_lf_chip_pads.csv``       all              pad list with the columns of section 8.4,
                                                        bond pads on a 139 um pitch
   ==================================  ===============  =============================================

Each Liberty model holds one cell, ``anguilla_lf_chip``. The fraction banks,
like the other SRAMs, are timed at the fast corner with their -55 C view.

10. Release 2.1 parts
=====================

Release 2.1 changes one connection in both parts, in metal alone: every
clock gate takes ``scan_en`` on its test enable in place of ``test_mode``
(design specification, section 11). Pins, pads, package, supplies, clocks,
registers, the ``ID`` and every functional figure are those of the 2.0
parts. Only the scan test differs.

10.1 Scan capture
-----------------

In shift, with ``test_mode`` and ``scan_en`` at 1, the clock gates are
held open, as in 2.0 parts. In capture, with ``test_mode`` at 1 and
``scan_en`` at 0, each gate follows its enable, so its registers load only
where the enable is 1, and the unloaded values show a gate whose enable is
stuck shut. In 2.0 parts every gate is held open in capture. Scan patterns
made for 2.0 parts are therefore not valid on 2.1 parts, and the expected
unload values must come from the 2.1 netlist (the hand-off netlist of the
ECO level).

10.2 scan_en window at the pad
------------------------------

``scan_en`` is not timed in either mode, since both hold it constant. The
tester's window for it comes from a report-only timing run of the shift
constraints on each routed ECO layout, with an input delay of 0 ns on
``clk`` in place of the case value on ``scan_en`` (``make scan-en-arrival``,
run R26). Every time below counts from the rising edge of ``clk`` at the
board and includes the board drivers that the shift constraints model. The
falling-edge scan flops (``spi_miso``'s and ``out_clk``'s output registers)
shift on the falling edge after each rising edge, so their clock arrives
about 27 to 30 ns after the rising edge and they set the start of the
window. The figures at each part and corner are listed below.

.. table:: scan_en arrival and window at the pad, run R26

   ==================  ===========  ===========  ===========  ===========  ===========
   Part and corner     Earliest     Latest       Latest       Change       Settled
                       arrival      arrival      clock        from         by
   ==================  ===========  ===========  ===========  ===========  ===========
   base part, slow     2.709 ns     13.240 ns    30.008 ns    27.142 ns    38.620 ns
   base part, fast     0.953 ns     4.783 ns     26.993 ns    25.988 ns    45.979 ns
   LF, slow            2.762 ns     14.121 ns    29.743 ns    26.909 ns    37.411 ns
   LF, fast            0.974 ns     5.020 ns     26.888 ns    25.884 ns    45.617 ns
   ==================  ===========  ===========  ===========  ===========  ===========

The change may start at the latest clock arrival at any scan flop or clock
gate, plus that pin's largest hold, minus the earliest ``scan_en`` arrival.
It must be settled by the next rising edge at 50 ns, plus the earliest clock
arrival, minus the largest setup and the latest ``scan_en`` arrival. The
bounds combine the extremes of different pins, so they are conservative.
Over both parts and corners the tester must change ``scan_en`` between
27.2 ns and 37.4 ns after the rising edge of ``clk``, in the second half of
the 50 ns shift cycle, and never in the first half, where ``din`` changes.
The window assumes the shift protocol of section 6, in which the lockup
latches keep the falling-edge registers one half cycle behind.

10.3 Telling 2.1 parts from 2.0 parts
-------------------------------------

Both releases read the same ``ID`` (0xDA54 for the base part, 0xDA64 for
the derivative), because the ``ID`` is a constant of the read path and the
ECO changes no cell. A test program tells them apart by one scan pattern
that detects a stuck-open enable of the half-rate clock's gate
(``u_core/u_clocks/u_half_gate``), whose registers load on every edge that
the gate passes. In that pattern the gate's enable is 0 in the capture
cycle, so a 2.1 part keeps the loaded values of those registers. A 2.0 part
holds every gate open in capture, so it unloads the values that a 2.1 part
with that gate stuck open would unload, and fails the pattern. The capture
check (``make capture-check`` at an ECO level) lists the loads that detect
each gate's faults, and any of its loads that detects the half-rate gate's
stuck-open fault serves. The detector's and the grouping unit's clock
gates serve in the same way.

10.4 After a scan test
----------------------

A scan test leaves the registers and memories in the state of its last
pattern, as in 2.0 parts. The board must hold ``rst_n`` low after a scan
test and before functional use, with ``test_mode`` and ``scan_en`` low, for
the time that the interface specification gives. Without that reset the
registers keep what the scan test left in them and the memories are not
swept, though SPI transfers are framed correctly.


11. Speed grade at 100 MHz
==========================

The ``anguilla_100`` part is the base part closed at a 100 MHz core clock
(design specification, section 12). Pins, pads, package, supplies,
registers, the ``ID`` (0xDA54) and the function are those of the base part
of release 2.1, its clock gates included. What changes for the board and
the host is listed below, with the figures of the release run R31 on the
grade's routed chip.

.. table:: The speed grade against the base part

   ================================  =========================  =========================
   Item                              Base part                  Speed grade
   ================================  =========================  =========================
   Core clock ``clk``                87.5 MHz (11.428 ns)       100 MHz (10.0 ns)
   Host port clock ``out_clk``       43.75 MHz                  50 MHz
   Channel length                    4.7 m, 9.6 km for 2,048    4.1 m, 8.4 km for 2,048
   Pulse rate                        up to 10 kHz               up to 11.4 kHz (8,750
                                                                cycles between pulses)
   Tap latency, pad to pad           nine periods, 102.85 ns    nine periods, 90.0 ns
   Tap latency at the pins, slow     100.48 ns (R27)            89.09 ns
   Tap latency at the pins, fast     94.51 ns (R27)             83.12 ns
   Power on the workload (estimate)  49.16 mW                   55.96 mW
   ================================  =========================  =========================

The host firmware's offset of nine core cycles holds. The sample window (1.0
to 4.6 ns after ``clk`` at its pad), the host port's 10 ns setup and 2 ns
hold against ``out_clk``, the SPI timing and the scan shift at 20 MHz are
the base part's in ns. At 45% and 55% duty the host port keeps 2.785 ns of
setup and 1.039 ns of hold at the slow corner, and 1.732 ns of hold at the
fast corner.

11.1 Supplies
-------------

The mean supply current is estimated as in section 9.4, at the typical
corner over the workload, with the pads' power drawn from IOVDD and the rest
from VDD. The static IR drop is 0.43% (5.1 mV) on the worse rail.

.. table:: Mean supply current of the speed grade, typical corner (estimate, R31)

   ============  =======  =====  ========  ========
   Supply        Voltage  Pairs  Total     A pair
   ============  =======  =====  ========  ========
   VDD, VSS      1.2 V    6      23.96 mA  3.99 mA
   IOVDD, IOVSS  3.3 V    5      8.25 mA   1.65 mA
   ============  =======  =====  ========  ========

11.2 Scan
---------

The grade's scan chains, test pins and protocol are those of release 2.1
parts (section 10), with one addition: the tester holds ``din_valid`` and
``pulse_start`` low while it shifts. Neither is a scan input, and the
grade's shift timing takes both as constants. Its ``scan_en`` window,
measured as in section 10.2 on its routed chip (R31), opens 27.08 ns after
the rising edge of ``clk`` and must be settled by 35.35 ns at the slow
corner (26.00 to 44.95 ns at the fast corner), so the tester changes
``scan_en`` between 27.1 ns and 35.3 ns on grade parts.

11.3 Telling the grade from the base part
-----------------------------------------

Both parts read ``ID`` 0xDA54, since the grade changes no function, and the
grade is told apart from the base part by its marking alone. Its scan
patterns are those of release 2.1 parts, and its hand-off netlist, not the
base part's, gives their expected unload values.
