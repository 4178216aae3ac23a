.. ============================================================================
.. interface.rst  Ports, registers and bit-true behaviour
.. ============================================================================

=====================================
Anguilla-DAS interface specification
=====================================

Anguilla-DAS takes one 16-bit phase sample per core cycle from an optical
demodulator, forms 2,048 channels of four raw samples each, and returns the
high-passed strain of every channel at a fixed latency on a 16-bit
source-synchronous port. Band energies of each channel are tested against a
learned background once a frame, flagged channels are grouped into tracks, and
track events share the output port with the strain.

This document gives everything seen at the pins and in the registers, bit-true,
so that a testbench and a reference model can be written from it alone.
``NUM_BANDS`` is 4 in this release. Where a rule depends on it, the three-band
form is given too. The derivative Anguilla-DAS LF has the same pins, registers
and records, with wider filter sections (sections 3.2 and 3.3) and an ``ID`` of
its own (section 6).

1. Pins
=======

The chip has 46 signal pins. All levels are active high unless the name ends
in ``_n``.

.. table:: Signal pins

   ==================  ====  =========  =====================================================
   Pin                 Dir   Clock      Function
   ==================  ====  =========  =====================================================
   ``clk``             in    own        Core clock, 87.5 MHz, from the demodulator
   ``din[15:0]``       in    clk        Raw phase sample, two's complement
   ``din_valid``       in    clk        Sample valid
   ``pulse_start``     in    clk        First raw sample of a pulse (with ``din_valid``)
   ``rst_n``           in    async      Chip reset
   ``spi_sck``         in    own        SPI clock, at most 10 MHz, mode 0
   ``spi_cs_n``        in    spi_sck    SPI chip select
   ``spi_mosi``        in    spi_sck    SPI data in
   ``spi_miso``        out   spi_sck    SPI data out, driven low when not sending
   ``out_clk``         out   own        Forwarded clock, ``clk`` divided by two
   ``out_valid``       out   out_clk    Word on ``out_data`` is valid
   ``out_type``        out   out_clk    0 for a tap word, 1 for an event word
   ``out_data[15:0]``  out   out_clk    Tap or event word
   ``alarm``           out   out_clk    At least one confirmed track is open
   ``test_mode``       in    static     0 in operation, 1 for scan
   ``scan_en``         in    static     0 in operation, 1 for scan shift
   ==================  ====  =========  =====================================================

In scan shift (``test_mode`` and ``scan_en`` at 1) ``din[k]`` is the scan input
and ``out_data[k]`` the scan output of chain k, for 16 chains clocked by
``clk``. ``test_mode`` must be 0 in operation, and section 7.4 gives the
modes of a scan test and the return from it.

2. Sample input
===============

2.1 Pulses
----------

A pulse is 8,192 raw samples x(0) to x(8191) on consecutive cycles. It starts
in a cycle where ``pulse_start`` and ``din_valid`` are both 1, and that cycle
carries x(0). The next 8,191 cycles carry x(1) to x(8191) whatever
``din_valid`` shows. Raw samples 4c to 4c+3 form channel c, for c from 0 to
2047. Pulses may follow back to back, so the earliest next ``pulse_start`` is
in the cycle after x(8191).

A pulse is accepted when it starts while no pulse is in progress, the chip is
ready (``STATUS.READY``) and ``CTRL.ENABLE`` is 1. A start that is not accepted
because the chip is not ready or not enabled adds one to ``PULSE_DROPS``, and
the following 8,191 cycles are not a pulse. Inside an accepted pulse, each cycle
with ``din_valid`` at 0 and each cycle with ``pulse_start`` and ``din_valid``
at 1 adds one to ``PULSE_ERRORS``. The sample is used all the same and the
second start is ignored. Outside a pulse, ``din`` is ignored.

2.2 Frames
----------

``FRAME_LEN`` accepted pulses form a frame (a value of 0 is taken as 1). The
value is taken at the first pulse of each frame. Pulse p of a frame counts from
0. Band energies restart at p = 0, and the detector and grouping work on the
frame's last pulse, p = ``FRAME_LEN`` - 1. A frame of one pulse is both first
and last.

3. Processing
=============

All arithmetic below is on integers. "wrap16(v)" is v reduced modulo 2^16 into
the signed range -32,768 to 32,767. "wrap21(v)" does the same modulo 2^21.
"sat16u(v)" clamps v to 0 to 65,535. ">>>" is an arithmetic shift right (floor
division by a power of two).

3.1 Strain
----------

The gauge length G is ``GAUGE[3:0]`` + 1 raw samples (1 to 16), taken at the
start of each pulse. For raw sample i the gauge difference is
d(i) = wrap16(x(i) - x(i - G)). The channel strain is
s(c) = wrap16(d(4c) + d(4c+1) + d(4c+2) + d(4c+3)).

A channel that contains a raw sample with i < G has no complete difference
inside the pulse, so its strain is forced to 0. These are channels 0 to
floor((G - 1) / 4): channel 0 for G from 1 to 4, channels 0 and 1 for G from 5
to 8, channels 0 to 2 for G from 9 to 12 and channels 0 to 3 for G from 13 to
16. Such a channel keeps its tap slot and its filter and energy updates, all
with s = 0. No sample of an earlier pulse ever enters a difference.

Strain, filter state and tap are modular. A static phase offset of any size,
with wrapping, gives the same bands and taps as a small one once the sections
have settled, within the stall of 3.2.

3.2 Band filter
---------------

Each channel has ``NUM_BANDS`` cascaded first-order low-pass sections y(1) to
y(N) in ``u_state_ram``. The shift s(k) of section k is ``SHIFT`` nibble k - 1,
taken at the start of each pulse and clamped to the format's range below. With
y(0) = s(c) as input, the sections are updated in order k = 1 to N, each from
the new value of the one before:

.. table:: Filter formats

   ==========  =================================  =========  ==========================================
   NUM_BANDS   Section state                      Shift      Update of section k
   ==========  =================================  =========  ==========================================
   4           16-bit, modulo 2^16, no fraction   1 to 2     y(k) = wrap16(y(k) + ((D + 2^(s-1)) >>> s)),
                                                             D = wrap16(y(k-1) - y(k))
   3           21-bit, 16 integer and 5 fraction  1 to 6     y(k) = wrap21(y(k) + ((D + 2^(s-1)) >>> s)),
               bits, modulo 2^21                             D = wrap21(y(k-1) - y(k)), with y(0) = 32 s(c)
   4 (LF)      24-bit, 16 integer and 8 fraction  1 to 8     y(k) = wrap24(y(k) + ((D + 2^(s-1)) >>> s)),
               bits, modulo 2^24                             D = wrap24(y(k-1) - y(k)), with y(0) = 256 s(c)
   ==========  =================================  =========  ==========================================

The band values use the updated states. With four bands,
b(k) = wrap16(y(k-1) - y(k)). With three bands, b(k) = wrap21(y(k-1) - y(k)) >>> 5.
In the LF format each band is rounded half up to 16 bits as it leaves the
filter, b(k) = wrap16((wrap24(y(k-1) - y(k)) + 128) >>> 8).
b(k) always lies in -32,768 to 32,767.

The rounded update stops moving while D lies between -2^(s-1) and
2^(s-1) - 1, so a section can settle up to 2^(s-1) LSB of its own format away
from its input. That offset shows as a DC term in the deep bands of a quiet
channel, which carry only a few LSB, so the shift ranges come from the format
study of the reference model (doc/model.rst). Every band energy stays within
1 dB of a double-precision filter for shifts of 1 and 2 with four bands, for
shifts up to 6 with three and for shifts up to 8 in the LF format, where a
section settles at most 2^(s-9) LSB of the strain away. At a 10 kHz pulse
rate the lowest corner is therefore about 400 Hz with four bands, about 25 Hz
with three and about 6 Hz in the LF format (25 Hz at shift 6). A shift above
the range is taken as the largest, and 0 as 1. With three bands
``SHIFT[15:12]`` is stored but not used.

3.3 Tap
-------

The tap of channel c is t(c) = wrap16(s(c) - Y), where Y is y(N) as it was
before this pulse's update: y(N) itself with four bands, y(N) >>> 5 with three,
and wrap16((y(N) + 128) >>> 8), rounded half up, in the LF format.
After the memory sweep Y is 0, so the first pulse's taps equal the strain.

3.4 Energy
----------

Each channel has one 16-bit floating-point energy per band in
``u_energy_ram``. A code E has exponent e = E[15:11] and mantissa m = E[10:0],
and the value

* V(E) = m for e = 0,
* V(E) = (2048 + m) x 2^(e-1) for e from 1 to 31.

At pulse p of a frame the new code for band k is the encoding of
S = V(E_old) + b(k)^2, where E_old is 0 for p = 0. Encoding is exact below
4,096. From 4,096 up, let n = floor(log2 S) and r = n - 11 (the number of bits
that are dropped). A random value R in 0 to 2^r - 1 is added, T = S + R, n and r
are taken again from T, and then e = n - 10 and m = (T >>> r) - 2048. If e would
exceed 31 the code saturates at 0xFFFF.

R comes from a 16-bit linear feedback shift register, state L, which is set to
0xACE1 by ``rst_n`` and by a soft reset. Every energy update (each band of each
channel of each accepted pulse, in channel order and then band order, forced
channels included) uses the state before it and then steps it once to
{L[14:0], L[15] ^ L[13] ^ L[12] ^ L[10]}. L is unsigned: R = floor(L / 2^(16 - r)) for r up to 16,
and R = L x 2^(r - 16) for larger r.

Round to nearest would lose every square below half a mantissa step, so a long
quiet frame would stop growing at a fixed level and a later intruder would not
raise it. The random addend makes the expected code grow with the true sum.

3.5 Detector
------------

On the frame's last pulse each channel's new energy codes (the values written
at that pulse, so the last pulse counts) are turned into log form,

* Lg = 0 for e = 0,
* Lg = 2048 (e - 1) + m + CORR[m >>> 7] for e from 1 to 31,

an unsigned 5.11 value equal to log2(V) - 11 within 1/64. CORR holds
round(2048 (log2(1 + (j + 0.5)/16) - (j + 0.5)/16)) for j = 0 to 15:

.. table:: Log correction

   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   27    73    109   137   156   169   175   176   171   161   147   128   106   80    50    17
   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Each band k has a background mean M and spread P (unsigned 5.11) in
``u_mean_ram`` and ``u_spread_ram``. With K = ``DET_K[3:0]`` in quarters, the
band is flagged when Lg > sat16u(M + ((K x P) >>> 2)). Then, with shifts
a = ``DET_SHIFT[3:0]`` and b = ``DET_SHIFT[7:4]`` clamped to 1 to 12,

* M' = sat16u(M + ((Lg - M + 2^(a-1)) >>> a)),
* P' = sat16u(P + ((abs(Lg - M) - P + 2^(b-1)) >>> b)),

where both use the old M. M' and P' are written back. The channel's signature
is the set of flagged bands (bit k - 1 for band k). While fewer than ``WARMUP``
earlier frames have ended since the last memory sweep (a count that stops at
255), every signature is forced to 0, though M and P still learn. ``WARMUP``,
``CONFIRM`` and the ``CLASS`` table are read while the frame's last pulse and
its merge run. A write to them in that time may reach some channels or runs of
the frame and not others, so the host writes them between frames.

3.6 Grouping
------------

Channels with a signature other than 0 form runs: a run is a largest set of
consecutive channels that are all flagged. Its start and end are its first and
last channel, and its signature the OR of its channels' signatures. A frame
keeps at most 256 runs, in channel order. Later runs of the frame are dropped
and each adds one to ``RUN_DROPS``.

The track table has 64 entries. After the frame's last channel, the frame's
runs are merged with the runs kept from the previous grouped frame, each of
which either holds a track or is marked as holding none. The runs of this
frame are taken in channel order, and each does exactly one of these:

1. **Inherit.** Of the previous runs that overlap it (previous start at most
   its end, previous end at least its start), hold a track, and whose track no
   earlier run of this frame has taken, the one with the lowest start gives its
   track. The track's extent becomes the run's, its speed is the new centroid
   minus the old (saturated to -128 to 127), its signature the run's, its hits
   rise by one (saturating at 255) and its class is ``CLASS`` entry
   [signature]. A track that is not confirmed becomes confirmed when its
   hits after the increment are at least ``CONFIRM``, and gives a CONFIRM
   event. An already confirmed track gives an UPDATE event, and any other
   inherit gives none.
2. **Open.** Otherwise the lowest free entry opens a track with the run's
   extent, speed 0, hits 1 and its class, and gives an OPEN event. With
   ``CONFIRM`` at 0 or 1 it is confirmed at once and a CONFIRM event follows.
3. **Drop.** With no free entry the run holds no track and adds one to
   ``TRACK_DROPS``. No run of the next frame can inherit through it.

So each track is inherited at most once per frame, by the first run that
claims it, and a second claimant opens a track of its own. When every run has
been handled, each open track that no run took in this frame and that was not
opened in it is closed, in entry order, with a CLOSE event carrying its last
state, and its entry becomes free. Entries freed this way can only be used
from the next frame on. The centroid is (start + end) >>> 1.

The merge of a frame with R runs, whose previous frame had Q runs, ends
within 16 (R + Q) + 400 cycles of that frame's last raw sample. A frame is
not grouped when the merge of the previous grouped frame is still running 32
cycles after the start of its last pulse: its signatures are ignored, ``GROUP_SKIPS`` adds one
and the kept runs stay as they were. This never happens while 16 (R + Q) + 400
is less than the number of cycles from a frame's last raw sample to the start
of the next frame's last pulse.

``alarm`` is 1 while at least one open track is confirmed. It changes only at
the end of a merge, or when a soft reset clears it. Every launch from the
second rising edge of ``clk`` after the edge at which the write to
``CTRL.SOFT_RESET`` lands carries ``alarm`` at 0.

3.7 Event records
-----------------

An event is one 64-bit record. Events of a frame are produced in merge order:
for each run its OPEN, CONFIRM or UPDATE event, then the CLOSE events.

.. table:: Event record

   ========  ==========  =====================================================
   Bits      Field       Value
   ========  ==========  =====================================================
   63:60     type        1 OPEN, 2 CONFIRM, 3 UPDATE, 4 CLOSE
   59:54     track       track entry, 0 to 63
   53:50     class       ``CLASS`` entry of the signature
   49:46     signature   flagged bands of the run
   45:38     speed       centroid change from the previous frame, signed
   37:27     start       first channel of the run
   26:16     end         last channel of the run
   15:0      frame       frame number since the last sweep, modulo 2^16
   ========  ==========  =====================================================

The first frame after a memory sweep is frame 0. Events wait in a queue of 64
records. An event that finds 64 records waiting is dropped and adds one to
``EVENT_DROPS``. A record that has started on the port no longer counts as
waiting. Records leave in the order they were made, and none is lost except
by such a drop.

4. Output port
==============

4.1 Words and clocks
--------------------

Words are launched on the rising edges of ``clk_half``, every second core
cycle, and the host captures them on the rising edge of ``out_clk``, 1.5 core
periods after launch (2.5 core periods for the word launched just before a
stretch). ``out_clk`` is the phase register resampled on the
falling edge of ``clk``, so it has a 50% duty cycle and a period of two core
cycles except where stretched. Every launch changes ``out_valid``,
``out_type``, ``out_data`` and ``alarm`` together, and every launch is followed
by exactly one rising edge of ``out_clk``. A launch with no word gives
``out_valid`` 0, ``out_type`` 0 and ``out_data`` 0.

4.2 Tap words
-------------

The tap word of channel c is launched at the eighth rising edge of ``clk``
after the cycle in which x(4c+3) was at the input pins, so it is captured by
the host 9.5 core cycles after that sample was presented. It carries t(c), with
``out_valid`` 1 and ``out_type`` 0. Tap words of a pulse come in channel order,
every four core cycles, 2,048 per pulse, and are never delayed by events.

When the first tap word of a pulse would fall between two ``clk_half`` edges,
the phase register is held for one cycle while ``out_clk`` is low. This
stretches one low phase of ``out_clk`` to two core cycles and one gap between
launches to three, at most once per pulse and before its first tap word.

4.3 Event words
---------------

A record is sent as four words, bits 63:48 first, with ``out_valid`` 1 and
``out_type`` 1, in launches that carry no tap word. Tap words may fall between
the words of a record. The host finds record boundaries by counting event
words from the last reset, so a record is never cut: a soft reset waits for the
record on the port to finish.

A waiting record starts in the first launch that carries no tap word, follows
the last word of the record before it, and comes at the sixth rising edge of
``clk`` or later after the cycle in which the merge made the record (the
seventh for an OPEN record that a CONFIRM record follows). A record that finds
no other record waiting or on the port is therefore launched by the eleventh
rising edge of ``clk`` after that cycle.

5. SPI
======

The slave uses SPI mode 0 (data sampled on the rising edge of ``spi_sck`` and
changed on the falling edge), most significant bit first, at up to 10 MHz. A
transfer begins at a falling edge of ``spi_cs_n``. The slave takes no edge of
``spi_sck`` while ``spi_cs_n`` is high, so other devices may share ``spi_sck``
and ``spi_mosi``. ``spi_miso`` is always driven and cannot be shared.

.. table:: Transfers

   ==========  ====================================================================
   Transfer    Bits on ``spi_mosi`` (and ``spi_miso``)
   ==========  ====================================================================
   Write       byte 0: 0, address[6:0]; bytes 1 and 2: data[15:8], data[7:0]
   Read        byte 0: 1, address[6:0]; byte 1: ignored (``spi_miso`` 0);
               bytes 2 and 3 on ``spi_miso``: data[15:8], data[7:0]
   ==========  ====================================================================

A write takes effect when its 24th bit is sampled. Address and data are then
held in a holding register that only ``rst_n`` clears, and the register is
written in the core within 8 core cycles. A write whose 24th bit was sampled
lands exactly once, however soon ``spi_cs_n`` rises. A transfer cut short
before that bit writes nothing. Bits after the 24th of a write, and after the
32nd of a read, are ignored. The read value is taken from the register within
8 core cycles of the eighth rising edge and is stable before the first data
bit is driven. ``spi_miso`` is driven on the falling edges of ``spi_sck`` and
is 0 whenever no data bit is being sent, except after a read cut short: it
then keeps its last bit, through any ``spi_sck`` edges while ``spi_cs_n`` is
high, until the first falling edge of ``spi_sck`` in the next transfer.
``spi_cs_n`` must stay high for at least 100 ns between transfers.

6. Registers
============

Registers are 16 bits wide. Unused bits read 0 and ignore writes. Addresses
not listed read 0 and ignore writes. Fields marked "latched" are taken at the
start of each accepted pulse, ``FRAME_LEN`` at the start of each frame.

.. table:: Register map

   =======  ==============  ======  =========  ===================================================
   Address  Name            Access  Reset      Fields
   =======  ==============  ======  =========  ===================================================
   0x00     ID              RO      0xDA54     0xDA50 + NUM_BANDS, 0xDA64 in Anguilla-DAS LF
   0x01     CTRL            RW      0x0001     [0] ENABLE, [1] SOFT_RESET (write 1 to start, reads
                                               1 from a write of 1 that starts a soft reset
                                               until its sweep has ended, section 7.3)
   0x02     STATUS          RO      live       [0] READY, [1] GROUPING_BUSY (1 from 32 cycles
                                               after the start of a grouped frame's last pulse
                                               until its merge has ended), [2] QUEUE_EMPTY (1
                                               while no record waits, section 3.7)
   0x03     GAUGE           RW      0x0003     [3:0] G - 1 (latched)
   0x04     FRAME_LEN       RW      0x0064     [15:0] pulses per frame (latched at frame start)
   0x05     SHIFT           RW      0x2211     [3:0] s(1), [7:4] s(2), [11:8] s(3), [15:12] s(4)
                                               (latched)
   0x06     DET_K           RW      0x000C     [3:0] K in quarters (latched)
   0x07     DET_SHIFT       RW      0x0087     [3:0] mean shift a, [7:4] spread shift b (latched)
   0x08     MEAN_INIT       RW      0x8000     mean written by the sweep
   0x09     SPREAD_INIT     RW      0x0800     spread written by the sweep
   0x0A     WARMUP          RW      0x0008     [7:0] frames without flags after a sweep
   0x0B     CONFIRM         RW      0x0003     [7:0] hits that confirm a track
   0x0C     CLASS0          RW      0x0000     class of signatures 0 to 3, [4j+3:4j] for 4 x 0 + j
   0x0D     CLASS1          RW      0x0000     class of signatures 4 to 7
   0x0E     CLASS2          RW      0x0000     class of signatures 8 to 11
   0x0F     CLASS3          RW      0x0000     class of signatures 12 to 15
   0x10     PULSE_DROPS     RC      0x0000     counter
   0x11     PULSE_ERRORS    RC      0x0000     counter
   0x12     RUN_DROPS       RC      0x0000     counter
   0x13     TRACK_DROPS     RC      0x0000     counter
   0x14     EVENT_DROPS     RC      0x0000     counter
   0x15     GROUP_SKIPS     RC      0x0000     counter
   0x16     FRAME_COUNT     RO      0x0000     frames ended since the last sweep, modulo 2^16
   0x17     PULSE_COUNT     RO      0x0000     pulses accepted since the last sweep, modulo 2^16
   0x18     TRACKS_OPEN     RO      0x0000     [6:0] open tracks
   =======  ==============  ======  =========  ===================================================

STATUS shows the present state, so it reads 0x0005 once a sweep has ended
with the queue empty. RC counters count up to 0xFFFF and stay there. Writing any value clears one.
PULSE_DROPS and PULSE_ERRORS are kept through a soft reset, the other counters
and FRAME_COUNT, PULSE_COUNT and TRACKS_OPEN are cleared by it. A frame ends
with the last raw sample of its last pulse. The class
entry for signature n is in register 0x0C + (n >>> 2), bits [4(n mod 4)+3 :
4(n mod 4)].

7. Resets
=========

7.1 Chip reset
--------------

``rst_n`` low resets every register of the chip at once, in every clock
domain, and must stay low for at least 50 ns (more than four core cycles). Its
release reaches the core through a two-register synchronizer on ``clk``, so
the core leaves reset on the second or third rising edge of ``clk`` after
``rst_n`` rises. The memory sweep then starts (7.3). The output phase register
starts at 0, so ``out_clk`` is low and no word is launched during reset. In
``test_mode`` the synchronizer is bypassed.

No logic needs a clock edge while ``rst_n`` is low, so its minimum length is
set by the reset's own paths. ``rst_n`` clears the two synchronizer registers
and the SPI slave's registers directly, and the constraints bound that path to
one core period (11.43 ns). The synchronizer then holds the core's registers
in reset until after the release, and the sweep clears the memories after it,
so 50 ns is more than four times what the logic needs.

``spi_cs_n`` may first fall 20 ns after ``rst_n`` rises. The SPI slave's
armed and start flags are clocked by the falling edge of ``spi_cs_n``, and
their release from reset is bounded only by the one core period above, not
timed against chip select. A chip select that falls sooner can reach the
flags while they are still in reset or within their recovery time, and the
whole transfer is then ignored, so a write is lost and a read returns 0. The
20 ns cover that bound and the flags' recovery time.

An SPI transfer that ``rst_n`` cuts is ignored to its end: the slave stays in
reset until ``spi_cs_n`` has been high after ``rst_n`` rose, and the next
falling edge of ``spi_cs_n`` starts a new transfer. A write still in its
holding register is lost, and every register returns to its reset value.

7.2 Chip select
---------------

A falling edge of ``spi_cs_n`` starts a new transfer: the slave's bit counter
restarts at the transfer's first sampling edge, whatever earlier transfers
left in it. A select without a rising edge of ``spi_sck`` does nothing, and
``spi_sck`` edges while ``spi_cs_n`` is high change nothing. Chip select never
clears a finished write or the core's registers, and it acts only while
``test_mode`` is 0.

7.3 Soft reset and memory sweep
-------------------------------

Writing 1 to ``CTRL.SOFT_RESET`` resets the processing units (input capture,
strain, bands, detector, grouping, event queue) from the cycle in which the
write lands, for at least 8 core cycles and until the output stage has no
record part-sent. The output stage is reset at that point, after finishing the
record on the port, and no tap word launches after the write has landed.
Registers, counters PULSE_DROPS and PULSE_ERRORS, the SPI slave and the output
phase are not affected. A write of 1 to ``CTRL.SOFT_RESET`` while a soft reset
or sweep runs starts nothing, and the write's ``ENABLE`` bit is taken.

After either reset the core clears its memories in a sweep of 2,048 cycles:
filter state and energies to 0, means to ``MEAN_INIT`` and spreads to
``SPREAD_INIT`` in every band, run lists and track table to empty, event queue
to empty. A write to ``MEAN_INIT`` or ``SPREAD_INIT`` during a sweep may
reach some channels and not others, so the host writes them before it starts
a soft reset. ``STATUS.READY`` is 0 until the sweep has ended, and a pulse that
starts before then is dropped and counted. ``STATUS.READY`` rises at most 2,060
cycles after the core leaves reset. The first pulse that starts in the cycle
after ``STATUS.READY`` rises is accepted.

7.4 Scan test and return to operation
-------------------------------------

Scan uses the two test modes of the table below beside operation. In both,
the reset synchronizers are bypassed and the SPI slave is clocked by ``clk``.
The clock gates of release 2.1 parts take ``scan_en`` as their test enable,
where those of release 2.0 parts take ``test_mode``, so only release 2.1
parts observe each gate's enable in scan capture.

.. table:: Clock gates by mode

   =======  =============  ===========  ====================  ====================
   Mode     ``test_mode``  ``scan_en``  Release 2.1           Release 2.0
   =======  =============  ===========  ====================  ====================
   func     0              0            follow their enables  follow their enables
   shift    1              1            open                  open
   capture  1              0            follow their enables  open
   =======  =============  ===========  ====================  ====================

A scan test leaves every register with pattern data and the memories as the
patterns left them. Before operation ``test_mode`` and ``scan_en`` are set to
0 and a chip reset follows, with ``rst_n`` low for at least the minimum length
of section 7.1 and both test inputs held at 0 throughout. The reset returns
every register of section 6 to its reset value, clears the SPI slave and
restarts the memory sweep, and ``STATUS.READY`` then rises as in section 7.3.
As after any chip reset, ``spi_cs_n`` may first fall 20 ns after ``rst_n``
rises (section 7.1).

Without the chip reset the first transfer after test mode is framed
correctly, but every register and counter keeps what the scan test left in
it and the memories are not swept, so the chip reset is required.

8. Where requests meet
======================

.. table:: Coinciding requests

   ====================================================  ======================================================
   Case                                                  Outcome
   ====================================================  ======================================================
   SPI write to a counter in the cycle it counts         the write wins: the counter reads 0 afterwards
   SPI read of a counter or status that changes          either the old or the new value (order free)
   SPI write of a latched field during a pulse           takes effect at the next pulse or frame
   Event queue full when an event is made                the new event is dropped and counted
   Run 257 of a frame                                    dropped and counted, earlier runs kept
   Track table full when a run needs a track             the run holds no track and is counted
   Two runs overlap the run of one track                 the first takes the track, the second opens one
   One run overlaps the runs of two tracks               it takes the one with the lower previous start, the
                                                         other is closed at the end of the frame
   Soft reset while a record is on the port              the record is finished, then the output stage resets
   Soft reset during a pulse                             the pulse ends at once, no later tap word of it
   Pulse start during the memory sweep                   dropped and counted in PULSE_DROPS
   ``rst_n`` during an SPI write's transfer to the core  the write is lost and all registers are reset
   ``spi_cs_n`` rising right after the 24th bit          the write lands once
   ====================================================  ======================================================

A pulse that starts 1, 5 or 9 cycles after the earliest next start of section
2.1 reads the filter state of its first channels in the cycles in which the
last three, two or one channels of the previous pulse write theirs, and each of
those writes waits one cycle without changing any tap or band.
