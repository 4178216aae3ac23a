.. ============================================================================
.. integration.rst  Notes for board and firmware integration
.. ============================================================================

================================
Anguilla-DAS integration notes
================================

Anguilla-DAS sits between the optical demodulator and the host on a 68-lead
QFN with the previous part's pin order. These notes cover what the board and
the host firmware must do. The pins, registers and bit-true behaviour are in
the interface specification (doc/interface.rst), and the pad order in the
design specification (doc/specification.rst), section 2.

1. Supplies and pads
====================

The core runs at 1.2 V (1.08 V to 1.32 V) on VDD and VSS, the I/O at 3.3 V
on IOVDD and IOVSS. Every supply pad must be connected: six core pairs, three
on the north and three on the south side, and five I/O pairs. Signal inputs
are 3.3 V CMOS. Outputs are specified into 10 pF.

2. Clock and samples
====================

The demodulator's forwarded clock drives ``clk`` (87.5 MHz, 45% to 55% duty
cycle). ``din``, ``din_valid`` and ``pulse_start`` must be valid from 1.0 ns
to 4.6 ns after the rising edge of ``clk`` at the pins. A pulse is 8,192
consecutive samples, marked by ``pulse_start`` on the first. Pulses may come
back to back. At 10 kHz they are 8,750 cycles apart.

3. Reset and start-up
=====================

The board holds ``rst_n`` low for at least 50 ns with ``clk`` running, and
holds ``test_mode`` and ``scan_en`` low at all times. After ``rst_n`` rises
the chip clears its memories for about 2,060 cycles (23.5 us), and pulses in
that time are dropped and counted. The host waits for ``STATUS.READY`` before
it relies on the output. Every register has a working reset value, so a
chip that is never configured still streams taps with G = 4, four bands and
frames of 100 pulses.

A typical start-up writes ``GAUGE``, ``FRAME_LEN``, ``SHIFT``, the detector
settings, ``MEAN_INIT``, ``SPREAD_INIT`` and the class table, then writes 1 to
``CTRL.SOFT_RESET`` so that the sweep loads the new start values of the mean
and spread, and waits for ``STATUS.READY``.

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

5. SPI
======

The SPI port runs in mode 0 at up to 10 MHz, one register per transfer, with
``spi_cs_n`` high for at least 100 ns between transfers. A read returns the
register in bytes 2 and 3 after a turnaround byte. A write lands within 8 core
cycles of its last bit. Counters clear when written.

6. Scan
=======

For scan shift the tester sets ``test_mode`` and ``scan_en`` to 1 and clocks
``clk`` at up to 20 MHz. Chain k runs from ``din[k]`` to ``out_data[k]``.
``spi_cs_n`` has no effect on the chains in this mode.
