.. ============================================================================
.. model.rst  Reference model and number format study
.. ============================================================================

============================
Anguilla-DAS reference model
============================

The reference model computes, bit-true to the interface specification, what
the chip makes of a sequence of accepted pulses: the 2,048 tap words of every
pulse, the event records of every frame in merge order, the counters and the
``alarm`` level after each merge. It is a Python package (``model/``) that
needs only NumPy and handles one pulse at a time, with all channels of the
pulse processed together.

1. Model
========

1.1 Structure
-------------

The package contains four modules.

.. table:: Model modules

   ===================  ============================================================
   Module               Contents
   ===================  ============================================================
   ``arith.py``         strain, band filter, tap, energy float format, randomizer,
                        log energy, detector update (sections 3.1 to 3.5)
   ``grouping.py``      run formation, track table merge, event records (3.6, 3.7)
   ``anguilla.py``      ``Chip``: register map, latching, frames, warm-up, counters
   ``scene.py``         synthetic fibre scenes that produce stimulus files
   ===================  ============================================================

``Chip(filter_format)`` starts in the state after a chip reset and its memory
sweep. The filter format is 4 or 3, the band counts of the base part, or
``"lf"`` for the derivative Anguilla-DAS LF, which differs from the
four-band part only in its filter sections and its ``ID`` (section 4.4). ``write`` and ``read`` act on the registers of section 6, and a write
of 1 to ``CTRL.SOFT_RESET`` performs the soft reset and sweep at once.
``pulse(samples)`` takes the 8,192 raw samples of one pulse and returns the
taps, bands and energy codes, and at the frame's last pulse also the
signatures, runs, events, counters and ``alarm``. The arithmetic functions
in ``arith.py`` work on arrays of any shape, so a study can run single
channels for many pulses without the rest of the chip.

1.2 Coverage
------------

The model is bit-true for the strain, filter states, bands, taps, energy
codes (including the randomizer order over channels and bands), log
energies, means, spreads, signatures, runs, tracks and event records. It
also keeps ``PULSE_DROPS`` (pulses sent with ``CTRL.ENABLE`` at 0),
``PULSE_ERRORS`` (from optional ``din_valid`` and ``pulse_start`` arrays),
``RUN_DROPS``, ``TRACK_DROPS``, ``FRAME_COUNT``, ``PULSE_COUNT`` and
``TRACKS_OPEN``.

Everything that depends on cycle timing is outside the model. It gives no
port timing and does not say which launch carries which event word, because
tap words and event words interleave at cycle level. It assumes that the
event queue never overflows and that no frame is skipped, so
``EVENT_DROPS`` and ``GROUP_SKIPS`` stay 0. ``STATUS`` reads as an idle chip
(0x0005), and the sweep and the SPI transfers take no time. The command line
prints a warning when one frame makes more than 64 events, because queue
drops then depend on the port.

1.3 Interpretations
-------------------

The specification leaves the following points open, and the model takes
the simplest reading.

* A frame f (counted from 0 after a sweep) has its signatures forced to 0
  when f is less than ``WARMUP``. The count does not wrap, so warm-up is not
  entered again when ``FRAME_COUNT`` passes 0xFFFF.
* ``CONFIRM``, ``WARMUP`` and ``CLASS0`` to ``CLASS3`` are read at the
  frame's last pulse. Register writes between pulses land before the next
  pulse starts.
* ``SHIFT[15:12]`` is stored with three bands but not used.

2. Use
======

2.1 Command line
----------------

Expected files come from ``python3 -m model``. A named scene writes its own
samples, and ``run`` takes a sample file made elsewhere.

.. code-block:: sh

   python3 -m model scene tracks --out build/model/tracks
   python3 -m model scene tracks --bands 3 --pulses 20 --seed 4 --out build/model/tracks3
   python3 -m model scene tracks --lf --out build/model/tracks_lf
   python3 -m model run --samples SAMPLES.hex --write FRAME_LEN=2 --write CTRL=3 --out DIR

The scenes are ``quiet`` (noise only), ``tracks`` (a stationary source, a
moving source that splits and a short one) and ``wrapped`` (static gauge
differences of 8,192 per raw sample, which put every channel on the wrap
point, with a small vibration). All three use two-pulse frames and a short
warm-up so that a simulation reaches tracks within 50 pulses, and they end
their register writes with a soft reset, because ``MEAN_INIT`` and
``SPREAD_INIT`` take effect only through a sweep.

2.2 Files
---------

Every file starts with a comment line that names its generator. The hex files
can be read with ``$readmemh``.

.. table:: Expected files

   =================  ==============================================================
   File               Contents
   =================  ==============================================================
   ``samples.hex``    raw samples, 8,192 words per pulse, one per line (scenes only)
   ``taps.hex``       tap words, 2,048 per accepted pulse in channel order
   ``events.hex``     64-bit event records in the order they are made, with the
                      decoded fields as a comment; the port sends bits 63:48 first
   ``frames.csv``     per frame: last pulse, runs, events, ``alarm``, open tracks,
                      run and track drops, pulse and frame counts after the merge
   ``registers.txt``  register writes made before the first pulse
   =================  ==============================================================

3. Tests
========

Both test scripts exit with 1 on any failed check, and each has a
``--fault`` option that runs it against a deliberately wrong model to show
that its checks catch the fault.

.. code-block:: sh

   python3 tests/model/test_chip.py
   python3 tests/model/test_formats.py
   python3 tests/model/test_formats.py --fault energy-nearest

The two scripts cover the following.

.. table:: Model tests

   ===================  =====  ======================================================
   Script               Time   Checks
   ===================  =====  ======================================================
   ``test_chip.py``     6 s    strain against a literal reference for G of 1 to 16,
                               forced channels, wrap rule, randomizer, energy codes,
                               log table, runs that split and join, 256-run limit,
                               full track table, last-pulse burst, warm-up,
                               counters, registers, soft reset, expected files,
                               derivative sections against a literal reference,
                               test cases of both parts regenerated byte for byte
   ``test_formats.py``  23 s   filter formats of both parts, energy and detector
                               formats (section 4)
   ===================  =====  ======================================================

The test cases of the testbench (``tests/cases/*.hex`` for the base part,
``tests/cases/lf/*.hex`` for the derivative) come from
``tests/cases/generate.py``. ``test_chip.py`` runs the generator into a
temporary folder and compares every file with the committed one, so a model
change that moves a single word of a case fails the test.

Each script was run once with a deliberate fault, and the checks below
failed. The ``filter-floor`` figures are from the run that added the
derivative, the others of ``test_formats.py`` from runs over the earlier,
wider shift ranges.

.. table:: Fault runs

   ===================  ==================  ===========================================
   Script               Fault               Checks that failed
   ===================  ==================  ===========================================
   ``test_chip.py``     ``saturate``        wrap16, wrap21, wrap rule with 4 and 3 bands
   ``test_chip.py``     ``gauge``           strain against the literal reference,
                                            ``registers`` and ``resets`` cases of both
                                            parts
   ``test_chip.py``     ``inherit``         split and join frames 2 to 4, ``alarm``,
                                            ``stretch``, ``threshold`` and ``workload``
                                            cases of both parts
   ``test_chip.py``     ``lf-truncate``     derivative sections against the literal
                                            reference, 12 of the 13 derivative cases
   ``test_formats.py``  ``filter-floor``    four bands at 0x2211 and 0x2222 (up to
                                            1.19 dB), derivative tap mean at 0x5555
                                            and 0x7777, derivative band energies at
                                            0x8888 (1.25 dB), legal range 1 to 4
   ``test_formats.py``  ``energy-nearest``  log energy (2.99 doubling), saturation
   ``test_formats.py``  ``detector-floor``  mean (-0.031 doubling), spread (-27.5 %),
                                            flag rate (5.35 %), step never learned
   ===================  ==================  ===========================================

4. Format study
===============

Every figure below comes from ``python3 tests/model/test_formats.py``,
which is seeded and gives the same figures on every run.

4.1 Filter formats
------------------

Each channel sees 20 LSB rms of Gaussian strain noise for 20,000 pulses,
with a 3,000 LSB step up at pulse 1,000 and back down at pulse 5,000. The
15,000 quiet pulses that follow let every section settle, which is where a
section stalls. Four channels run for every setting against a
double-precision cascade fed with the same strain. The tap mean is the
average of the tap difference over all pulses, and band energies are summed
exactly over frames of 100 pulses. A frame counts when either energy is at
least 2,048, the smallest energy that gives a log energy above 0.

A settled section stalls up to 2^(s-1) LSB of its own format from its
input. A stalled section shows as a constant offset in its band, and the
deep bands of a quiet channel carry only a few LSB rms, so the offset, not
the strain noise, sets the usable shifts. A first run of the study over
shifts up to 5 (four bands) and 10 (three bands) showed band errors of up
to 48.5 dB and 63 dB at the top of those ranges, and the four-band format
missed 1 dB at a shift of 3 (1.19 dB in band 3). The interface
specification therefore limits the shifts to 1 and 2 with four bands and to
1 to 6 with three. The run of the committed test over those ranges gave the
figures below. The band columns hold the worst frame error in dB.

.. table:: Four bands, 16-bit sections

   ========  ==============  ======  ======  ======  ======  ================
   SHIFT     Tap mean (LSB)  Band 1  Band 2  Band 3  Band 4  Frames over 1 dB
   ========  ==============  ======  ======  ======  ======  ================
   0x2211    2.01            0.06    0.22    0.45    0.01    0
   0x1111    2.00            0.07    0.19    0.02    0.02    0
   0x2222    2.01            0.07    0.47    0.01    0.02    0
   ========  ==============  ======  ======  ======  ======  ================

The three-band format (21-bit sections with 5 fraction bits) gave the
following figures.

.. table:: Three bands, 21-bit sections

   ========  ==============  ======  ======  ======  ================
   SHIFT     Tap mean (LSB)  Band 1  Band 2  Band 3  Frames over 1 dB
   ========  ==============  ======  ======  ======  ================
   0x211     0.44            0.07    0.20    0.25    0
   0x111     0.44            0.08    0.23    0.01    0
   0x222     0.44            0.06    0.27    0.01    0
   0x333     0.44            0.05    0.23    0.01    0
   0x444     0.44            0.05    0.34    0.11    0
   0x555     0.45            0.07    0.36    0.75    0
   0x666     0.50            0.11    0.84    0.76    0
   ========  ==============  ======  ======  ======  ================

Both formats meet review item DR-7 over their ranges, with tap means of
2.0 LSB (four bands) and 0.5 LSB (three bands) against a limit of 16. The
price of the four-band format is its lowest corner, about 400 Hz at a
10 kHz pulse rate, against about 25 Hz with three bands. The chip uses four
bands, the choice that comes nearest the planned size (release notes,
``doc/releases.rst``, section 5).

4.2 Energy format
-----------------

Sine bands with amplitudes from 16 to 16,384 LSB in steps of half an octave
accumulate over one frame of 65,535 pulses, the longest that ``FRAME_LEN``
allows. The energy code is checked against the exact sum at every pulse, so
the check covers every frame length up to 65,535. Each amplitude takes its
own randomizer slot of the pulse, as a band of a channel does in the chip.

.. table:: Energy format

   =============================================  ===============================
   Figure                                         Value
   =============================================  ===============================
   Worst difference of Lg from log2(V) - 11       0.049 doubling (limit 0.0625)
   Amplitude that gave it                         4,096 LSB
   Pulse at which 11,585 LSB saturates            65,048
   Pulse at which 16,384 LSB saturates            33,424
   =============================================  ===============================

Codes saturate at 0xFFFF once the sum passes 4,095 x 2^30, so a band above
about 11,000 LSB saturates within the longest frame, and a full-scale band
(32,767 LSB) after about 4,000 pulses. A saturated code stays saturated to
the end of the frame.

A steady band of 65 LSB for 5,000 pulses and then 90 LSB for 5,000 more, in
one frame of 10,000 pulses, shows why the randomizer is needed.

.. table:: Steady band case

   ===========================  ===========  ========  ==========================
   Rounding                     Sum          Lg        Error (doubling)
   ===========================  ===========  ========  ==========================
   exact                        61,625,000   14.877    0
   stochastic (specified)       61,849,600   14.882    +0.005
   round to nearest             33,554,432   14.013    -0.864
   ===========================  ===========  ========  ==========================

With round to nearest the sum stops at 2^25, where a square of 4,225 and
also the later 8,100 fall below half a mantissa step (8,192). The stochastic
rounding follows the sum.

4.3 Detector format
-------------------

Log energies of 256 channels are drawn with a Gaussian spread of 0.25
doubling around 10 doublings, passed through the energy encoder and the log
table, and fed to the detector with ``DET_SHIFT`` = 0x87 (shifts 7 and 8)
and ``DET_K`` = 12 (K = 3) for 2,000 frames. The mean starts at the true
level and the spread at its reset value of 1 doubling. The figures are
averages over the last 1,000 frames.

.. table:: Detector format

   ==========================================  ==================  ===============
   Figure                                      Value               Limit
   ==========================================  ==================  ===============
   Mean error (doubling)                       +0.0005             0.03
   Spread (doubling)                           0.2056              0.2001 +/- 10 %
   Mean absolute deviation (doubling)          0.2001
   Flag rate                                   0.68 %              2 %
   Frames to learn a 0.3 doubling step         295                 640
   ==========================================  ==================  ===============

A step counts as learned when the channel average of the mean is within 10 %
of the step (0.03 doubling) of the new level.

The same noise centred on the log floor (energy 2,048) reads Lg = 0 in half
of the frames. The mean then settles at 0.098 and the spread at 0.168
doubling, and 1.28 % of frames flag. Energies below 2,048 all read 0, so a
band with less than 4.5 LSB rms over a frame of 100 pulses, or 45 LSB in a
one-pulse frame, is below the floor of the log format.

4.4 Derivative filter format
----------------------------

The derivative holds each section in 24 bits, 16 integer and 8 fraction
bits, with the rounded update of the base part. The strain enters as
y(0) = 256 s(c), and each band value and the tap's y(4) are rounded half up
to 16 bits where they leave the filter. A settled section stalls up to
2^(s-1) LSB of its own format, which is 2^(s-9) LSB of the strain.

The study of section 4.1 was run for this format over shifts 1 to 8 in every
band, with the same strain, transients and frames. Because the tap is a
rounded word, the double-precision tap is rounded to an integer as well, so
that the tap mean measures the sections and not the last rounding. The tap
carries the offsets of all four sections, so its limit is the sum of their
stalls, 2^(s(1)-9) + ... + 2^(s(4)-9) LSB. The figures are given in the
table below, with band errors as the worst frame error in dB.

.. table:: Derivative, 24-bit sections

   ========  ==============  ===========  ======  ======  ======  ======  ================
   SHIFT     Tap mean (LSB)  Limit (LSB)  Band 1  Band 2  Band 3  Band 4  Frames over 1 dB
   ========  ==============  ===========  ======  ======  ======  ======  ================
   0x2211    0.0104          0.0234       0.08    0.21    0.18    0.00    0
   0x1111    0.0099          0.0156       0.08    0.15    0.00    0.00    0
   0x2222    0.0106          0.0313       0.05    0.17    0.00    0.00    0
   0x3333    0.0104          0.0625       0.05    0.08    0.00    0.00    0
   0x4444    0.0100          0.125        0.05    0.09    0.02    0.01    0
   0x5555    0.0103          0.25         0.05    0.02    0.11    0.02    0
   0x6666    0.0132          0.5          0.05    0.16    0.03    0.02    0
   0x7777    0.0522          1            0.04    0.11    0.05    0.11    0
   0x8888    0.1229          2            0.06    0.20    0.13    0.33    0
   ========  ==============  ===========  ======  ======  ======  ======  ================

Every shift from 1 to 8 meets review item DR-7 in every band, so the legal
range of the derivative is 1 to 8, with 0 taken as 1 and 9 to 15 clamped to
8. At a 10 kHz pulse rate a shift of 6 gives a corner of about 25 Hz. The
tap mean of about 0.01 LSB at small shifts is the bias of the half-up
rounding, which leaves each section half a unit (2^-9 LSB) above its input.
Note that a limit of 2^(s-9) LSB for the tap alone, without the sum over the
sections, would fail shifts 1 and 2 on this bias.

The sections of one channel may also take different shifts. The study was
therefore repeated on the 14 settings that mix shifts of 1 and 8 over the four
bands, in a run of its own so that the figures of the uniform settings keep
their noise. Each setting is judged as the uniform ones, against the sum of
its four stalls. The figures are given in the table below.

.. table:: Derivative, 24-bit sections, mixed shifts

   ========  ==============  ===========  ======  ======  ======  ======  ================
   SHIFT     Tap mean (LSB)  Limit (LSB)  Band 1  Band 2  Band 3  Band 4  Frames over 1 dB
   ========  ==============  ===========  ======  ======  ======  ======  ================
   0x1118    0.0173          0.512        0.06    0.10    0.10    0.09    0
   0x1181    0.0115          0.512        0.08    0.08    0.07    0.09    0
   0x1188    0.0249          1.008        0.06    0.11    0.00    0.00    0
   0x1811    0.0133          0.512        0.09    0.17    0.10    0.08    0
   0x1818    0.0203          1.008        0.05    0.10    0.17    0.00    0
   0x1881    0.0441          1.008        0.10    0.07    0.31    0.00    0
   0x1888    0.0722          1.504        0.07    0.16    0.14    0.00    0
   0x8111    0.0099          0.512        0.08    0.15    0.09    0.12    0
   0x8118    0.0168          1.008        0.07    0.06    0.08    0.24    0
   0x8181    0.0168          1.008        0.07    0.08    0.09    0.17    0
   0x8188    0.1394          1.504        0.06    0.19    0.00    0.13    0
   0x8811    0.0301          1.008        0.09    0.16    0.12    0.39    0
   0x8818    0.0839          1.504        0.06    0.07    0.23    0.24    0
   0x8881    0.0512          1.504        0.08    0.09    0.42    0.13    0
   ========  ==============  ===========  ======  ======  ======  ======  ================

Every mixed setting meets DR-7 in every band, with 0.42 dB as the worst frame
error, so no combination of legal shifts needs a limit of its own. With the
section update rounded down instead of half up (``--fault filter-floor``), 11
of the 14 mixed settings fail.

The base part's 16-bit sections fail the same test at a shift of 6 in every
band, with a tap mean of 50.34 LSB and a worst frame error of 60.36 dB in
band 4 (70.5% of counted frames over 1 dB). ``test_formats.py`` checks that
this failure occurs.

The derivative's test cases add ``lowfreq``, which the base format fails, and
``banks``. In ``lowfreq``, with ``SHIFT`` at 0x6111, one pulse gives channels
1000 to 1063 a strain of 3,000 LSB, alternating in sign from channel to
channel, and 80 quiet pulses follow. Over the last ten of them the taps of
these channels differ from a double-precision cascade by 0.25 LSB on
average, and by 14.08 LSB with 16-bit sections, whose fourth section has
stalled. The generator checks both figures.

The ``banks`` case drives four back-to-back pulses with ``SHIFT`` alternating
between 0x8181 and 0x1818, two of the mixed settings above, so that every
section changes between shifts of 1 and 8 from one pulse to the next. The
last channels of each pulse are still in the sections, with their own pulse's
shifts, while the next pulse enters, and every tap is checked.
