.. ============================================================================
.. verification.rst  Test plan, coverage and known gaps
.. ============================================================================

================================
Anguilla-DAS verification plan
================================

The chip is verified at its pins by one self-checking testbench
(``tb/anguilla_tb.sv`` with the host model ``tb/anguilla_host.sv``), written
from the interface specification. Expected tap words, event records and
counters come from the bit-true reference model in ``model/`` through
``tests/cases/generate.py``. The sign-off command runs the bench in Verilator,
measures coverage and draws mutants. Own scripts cover scan shift, four-state
reset behaviour, the floorplan, the routed buses, the clock tree, duty-cycle
timing and tap latency, the last both by timing and by a simulation of the
routed netlist with delays.

1. Testbench runs
=================

The bench has twelve runs, selected by ``+test=NAME``. The host model runs in
all of them: it checks the shape of ``out_clk``, 10 ns of setup and 2 ns of
hold at every capture, that outputs change only at a launch edge and that idle
words are zero. These checks start at the first release of ``rst_n``, because
a netlist started from random states may move ``out_clk`` before it.

.. table:: Runs

   ===============  ==================================================================
   Run              Content
   ===============  ==================================================================
   ``workload``     six pulses at 10 kHz in frames of two, moving, merging and
                    splitting targets; every tap by value, latency of 8 cycles
                    asserted on every tap, every event record; the activity for power
   ``stretch``      pulse spacings of 8,750 to 8,753 cycles; each launch followed by
                    exactly one ``out_clk`` rise, 1.5 or 2.5 periods later
   ``resets``       from a random start: first accepted pulse after each reset, a
                    pulse and an SPI write in the first cycle allowed, ``rst_n`` and
                    soft reset in mid-traffic, ``rst_n`` in each cycle of a write's
                    transfer to the core, both resets together; followed, after a
                    chip reset, by ``testexit``: two scan tests, each left with
                    ``rst_n`` at its minimum length and a transfer in the first
                    cycle after it
   ``softreset``    soft reset aimed at each word of a record, with and without tap
                    words between; every later record decodes
   ``lastpulse``    a burst only in the last pulse of a four-pulse and a one-pulse
                    frame, ``FRAME_LEN`` latching and a value of 0
   ``tracks``       65 runs against the full track table over five frames
   ``overflow``     510 runs in one frame, 128 events from one merge, a skipped frame;
                    followed, after a chip reset, by ``backgap``: 14 pulses at every
                    gap from back to back to 12 cycles, every tap and 24 event
                    records checked, the memory writes waiting at six gaps
   ``threshold``    bands held at their detector threshold
   ``registers``    reset values, masks, read-only and unlisted addresses, latched
                    fields written mid-pulse, clamping, warm-up, input errors, a pulse
                    during the sweep, counters through a soft reset, G = 16 with a
                    phase ramp that wraps every channel sum
   ``spi_select``   writes with chip select rising 1 ns and 45 ns after the last
                    sampling edge at 12 SCK phases, cut writes
   ``spi_reset``    chip select without SCK edges after a whole read and a cut
                    write, cut writes and a cut read followed by 16 SCK edges with
                    chip select high; ``rst_n`` at its minimum length at every bit
                    of a write and a read; test mode: reset bypass, chip select,
                    one pulse; followed,
                    after a chip reset, by ``clockstop``: chip resets with ``clk``
                    stopped in the merge of a frame that drops tracks
   ``frames``       128 one-pulse frames with four moving targets, track entry 3
                    closing, ``FRAME_COUNT`` of 128
   ===============  ==================================================================

The ``clockstop`` case checks that no register needs a ``clk`` edge during a
chip reset (interface specification, section 7.1). Its first frame holds 100
runs, which open the 64 tracks and drop the other 36 with ``clk`` running, and
``TRACK_DROPS`` must read 36. The frame is then repeated five times. Each time
``clk`` stops low at one of five consecutive cycles around the 18th drop,
``rst_n`` pulses, and ``clk`` restarts with ``test_mode`` at 1, so the core
leaves reset without the synchronizer. The merge takes a run every five
cycles, so one of the stops falls in the cycle after a drop whatever the
exact phase. After four cycles ``test_mode`` returns to 0 with ``clk`` low,
and ``TRACKS_OPEN`` and every counter except ``EVENT_DROPS`` must read their
reset values. A grouping unit copy without the reset of its drop strobe reads
``TRACK_DROPS`` as 1 after the third stop, on both parts.

The ``spi_reset`` case opens with the chip select checks of the interface
specification, sections 5 and 7.2. Four transfers follow a chip select
without SCK edges, two after a whole read of ``ID`` and two after a write cut
at 2 to 20 bits, and each write must read back and each read return its
register. Writes cut after their command byte, after 9 to 15 and after 16 to
23 bits, and a read of ``ID`` cut after 20 bits, are each followed by 16 SCK
edges carrying 0x1234 with chip select high. No register may change, and
``spi_miso`` must keep the cut read's last bit at every edge. On the slave
of release 3.0 the case fails at seed 10 with 19 errors in the RTL simulation
(``CLASS2`` reads 0x0000 after a chip select alone and 0x1234 after the
clocked word, and ``spi_miso`` moves at the second edge), and each half of
the repair alone fails it too.

The ``clockstop`` case leaves test mode without a chip reset, and its first
transfer is framed from its own chip select.

The ``testexit`` case returns from a scan test as the interface
specification requires (section 7.4). Each of its two
trials writes ``WARMUP``, sets ``test_mode`` and shifts for 48 to 79 cycles,
with ``scan_en`` at 0 in every sixteenth cycle for a capture edge. ``din``,
``din_valid``, ``pulse_start``, ``spi_cs_n`` and ``spi_mosi`` are random, so
capture accepts pulses and counts input errors. Test mode ends at a random
phase of ``clk``, and one to four cycles later ``rst_n`` is low for exactly
50 ns. The first transfer starts in the first ``clk`` cycle after ``rst_n``
rises. It is a read of ``ID`` in the first trial and a write of ``CONFIRM``
in the second, which must read back. Once ``STATUS.READY`` is up, every
other register must read its reset value. The host model leaves the port
unjudged from the rise of ``scan_en`` to the next release of ``rst_n``,
because shift in a netlist moves every register behind the port.

2. Own checks
=============

Each own check was seen to fail on a bad input, listed in the table.

.. table:: Own checks

   ========================  ==============================================  ===================================
   Check                     Content                                         Bad input
   ========================  ==============================================  ===================================
   ``make model-test``       model against literal references, the format    deliberate model faults
                             study of DR-7 to DR-9                           (``--fault``)
   ``make xprop-sim``        RTL from X through reset, both sweeps, a        SPI read register without reset
                             pulse and SPI reads; no unknown control output
   ``make scan-sim``         16 chains traced from the placed or routed      open chain, cut chain, open lockup
                             DEF and shifted with ``spi_cs_n`` at 1, 0
                             and X
   ``floorplan-check``       pad order and sides, SRAM places and            turned SRAM
                             orientations, halos, chains, layers, ring, on
                             the placed and the routed DEF
   ``make bus-slack``        routed stage slack of every planned bus         margin of 20 ns
   ``make bus-plan``         routed layers, stations, repeaters and SRAM     margin of 20 ns
                             crossings of every bus, stage slack
   ``clock-tree-check``      insertion and skew of ``clk`` from the pad      skew limit of 0.3 ns, run by hand
                             pin at slow, typical and fast                   on R10 (slow corner failed)
   ``make duty-cycle``       half-cycle transfers and host port at 45%,      80% duty cycle
                             55% and with the constraints' model
   ``make tap-latency``      pad-to-pad tap latency at slow and fast         limit of eight periods
   ``make tap-sim``          first two pulses on the routed netlist with     hold window of 8 ns
                             delays at slow and fast, ``din`` at 1.0 and
                             4.6 ns, tap words and the host's window at the
                             pins
   ``make port-margins``     setup and hold of the sample inputs, host port  least margin of 20 ns
                             and SPI at slow and fast, and of the sample
                             window at the pins (from the ``clk`` pad pin)
   ``make waiting-writes``   ``backgap`` on the RTL and on four band filter  each copy must fail a tap or
                             copies whose waiting writes are lost or         record check (section 5.1)
                             misplaced
   ``make mutant-proof``     netlist with the delay line gate's test enable  netlist with that gate held shut
                             tied low against the RTL, ``test_mode`` free
   ``equivalence-release``   synthesized netlist against the release 1.1     netlist with the register file's
                             RTL with the repaired SPI slave, clock gates    read clock gate held shut
                             read as enables, register by register with
                             ``test_mode`` and ``scan_en`` at 0
   ``make test-exit-reset``  ``testexit`` on the RTL, with the chip reset    the same run without the reset
                             after test mode                                 (``+exit_without_reset``)
   ``make spi-framing``      ``spi_reset`` on the RTL, chip select checks    two SPI slave copies, each with
                             included                                        half of the framing repair undone,
                                                                             must fail those checks
   ``make capture-check``    every clock gate enable stuck at 0 and 1 on     at an ECO level, the released DEF
                             the routed netlist, scan loads, one capture     (exit code 2, run R26)
                             edge and an unload (section 6); figure only
                             at the released levels
   ``make sce-trace``        every clock gate's ``SCE`` traced through       one ``SCE`` on ``test_mode`` and one
                             buffers and inverters to the ``scan_en`` port   tied low; figure only at the
                             at even polarity                                released levels
   ``eco-start-check``       the start's netlist, routed DEF and GDS         a DEF with one added comment line,
                             against release 2.0's digests; passes at        run by hand (run R26)
                             commit 589d3db only, not run by
                             ``make signoff``
   ``equivalence-start``     the start's placed netlist must differ from     (the check is itself the bad case)
                             the patched RTL, ``scan_en`` at 0
   ``make eco-table``        only the ECO's nets differ from the start;      another net's wire moved by 9 um
                             cells, pins and supply wiring equal
   ``scan-en-arrival``       ``scan_en`` arrivals at every ``SCE`` pin and   100 ns more hold, which leaves no
                             the tester's window, slow and fast              window
   ========================  ==============================================  ===================================

The tap latency of record is the timing measurement on the routed database
with extracted parasitics (``make tap-latency``), together with the cycle
count of eight that the bench asserts on the RTL and the netlists. The
simulation with delays is a cross-check. It drives the workload's first two
pulses, one starting on an odd and one on an even cycle, checks all 4,096
tap words against the model, holds the output pins to the host's 10 ns
setup and 2 ns hold around ``out_clk``, and measures each word from its
last sample at the input pins to the word settled at the output pins. Its
delays come from the routed database without derates, so its latency is
about 5% shorter than the timing figure. The supply pads, antenna diodes
and tie cells have no delays in it, the bond pads, fillers and corners are
left out, and the scan inputs' timing checks are taken out because the
bench holds ``scan_en`` at 0. It runs ``clk`` at a 50% duty cycle.

Every check but two runs its bad input each time. The clock tree check
takes its limits from the command line, and was seen to fail once with
``CLOCK_SKEW_LIMIT=0.3`` on R10's layout, where the slow corner's skew
is 0.546 ns. The start check takes its files from the command line, and was
seen to stop once on a changed copy of the base part's DEF (run R26).
The timing ECO's judgement of the grade's clock schedule on the routed tree
(design specification, section 12.3) takes its limit from
``ECO_CLOCK_SKEW_LIMIT``, and was seen to fail once with 0.3 ns on the
routed grade of commit e1ecec7 (0.611 ns before its repairs, 0.438 ns
after, "clock skew over the limit"), run by hand.

3. Coverage and mutants
=======================

All runs together reach 99.8% of the RTL's lines and 99.3% of its branches.
The uncovered points are the saturation of the warm-up and hit counters at
255 and one ``default`` arm in the grouping unit.

The mutant check catches 27 of 30 mutants over all modules and 19 of 20 in
control logic, under the bars of 26 of 30 and 14 of 20. Its prover showed
one more mutant in each draw to change no output, and one changes only an
SRAM's pins while idle. An earlier draw of the release 1.1 RTL, whose band
filter arrays were unpacked and read as memories, stopped the prover and
left the delay line gate's test enable stuck at 0 among the survivors;
``make mutant-proof`` shows with the equivalence tool, with ``test_mode``
free and ``scan_en`` at 0, that this mutant changes no output, and finds the
same netlist with that gate held shut different. Every survivor below
changes nothing at the pins, for the reason given with each.

.. table:: Surviving mutants

   ================================================  ===================================================
   Mutant                                            Reason it is not seen
   ================================================  ===================================================
   energy accumulator, leading-one bit 7 stuck at 0  a sum whose top bit is 7 is below 4,096, where no
                                                     bit is dropped and the position is only compared
                                                     with 11 and 42
   grouping ``chosen_q`` without reset               every merge writes it before it is read
   grouping frame-skip term stuck at "idle"          a frame's first flag is channel 0, whose strain is
                                                     always forced to 0, so the term is never decisive
   detector ``step_valid_q`` without reset           the detector is clocked during reset and clears it;
   (control)                                         only with ``clk`` stopped in test mode could one
                                                     write land before the sweep overwrites it
   ================================================  ===================================================

4. Known gaps
=============

These are not reached by any run: saturation of ``RUN_DROPS`` at 0xFFFF, hits
and warm-up at 255, an SPI write to a counter in the cycle it counts, a read
of a changing counter, and ``STATUS.GROUPING_BUSY``. A repeated identical
write cannot show whether it landed once or twice. Whether the event queue
overflows depends on merge speed, so the overflow run checks the sum of
delivered and dropped records rather than which records drop. The catch of
the record-boundary mutant depends on a write reaching the core about five
cycles after its last SPI edge. The scan shift simulation runs without
timing, on the placed netlist in CI and on the routed one in
``make signoff``, and capture mode (``scan_en`` 0 with ``test_mode`` 1)
is tested only by one functional pulse. The simulation with delays covers
the first two pulses and the tap words only, at a 50% duty cycle. The
sign-off's comparison of the final netlist with the RTL leaves the band
filter's stage valid flags to its 64 random runs of 20,000 cycles, because
synthesis names the bits of that unpacked array by index while the
sign-off's RTL reading counts from 0. At the derivative's levels the
fraction port's bank enable register, which the RTL reading names after its
output port, is left to them too. The equivalence check of the flow
(``make equivalence``) proves those registers by name. The proof leaves
undecided, and the random runs decide, the accumulator's eight cross
product bits at every level (runs R32 and R33). On the derivative's first
layout with the SPI repair it left 64 bits of the filter's stage state
register undecided too.

5. Derivative Anguilla-DAS LF
=============================

The derivative is verified by the same testbench, built with the design
define ``ANGUILLA_LF``. The bench then instantiates ``anguilla_lf_chip``,
expects the ID 0xDA64 and reads its cases from ``tests/cases/lf``, which the
generator writes from the reference model in the LF filter format (interface
specification, sections 3.2 and 3.3).

5.1 Runs
--------

The derivative has twelve runs, those of section 1 with the differences
below. Together they took 17 to 23 s of simulation in the runs of section
5.3 on a loaded machine, ``clockstop`` included.

.. table:: Runs of the derivative that differ from the base part

   ==============  ==================================================================
   Run             Content at the derivative
   ==============  ==================================================================
   ``lastpulse``   followed, after a chip reset, by ``lowfreq``: ``SHIFT`` at 0x6111,
                   a strain of 3,000 LSB in channels 1000 to 1063 and 80 quiet
                   pulses (model document, section 4.4)
   ``tracks``      followed, after a chip reset, by ``banks``: four back-to-back
                   pulses with ``SHIFT`` written in each so that shifts of 1 and 8
                   alternate in every band, strains of about 12,000 LSB in the
                   first and last 16 channels, every tap checked
   ``threshold``   followed, after a chip reset, by ``randomizer``: one flag decided
                   by bit 7 of the energy randomizer (section 5.3)
   ``registers``   ``SHIFT`` at 0xA103 for the last two pulses, where the base part
                   takes 0x5A3C; 21 event records
   ==============  ==================================================================

At 0x5A3C the derivative's shifts of 8 and 3 flag no band, and the registers
run had no event record, so the record fields of that run went unchecked.
At 0xA103 (shifts 3, 1, 1 and 8, one nibble of 0 and one above 8) band 4
lies near its threshold in channels 4 to 40. The run then checks 21 records
of all four types, with speeds of -2 and 3. The generator stops if the case
has no record.

The ``banks`` case holds the last channels of one pulse in the sections
while the next pulse enters with other shifts. An RTL copy in which one band
4 bit of either bank loads at every pulse entry fails this run alone. The
same change to a bit of band 1, 2 or 3 (four bits tried) passes every run,
because those sections of the last channel are done before the next pulse
enters.

The ``backgap`` case drives the gaps at which the band filter's memory writes
wait for the reads of the next pulse (interface specification, section 8).
Both parts run it after a chip reset at the end of the ``overflow`` run, as 14
pulses in frames of two with every gap from back to back to 12 cycles, every
tap checked and 24 event records. A channel's states are written 13 cycles
after they are read. At gaps of 1, 5 and 9 cycles the state writes of the last
three, two and one channels meet the first reads of the next pulse and wait one
cycle, and at gaps of 3, 7 and 11 cycles their energy writes do the same.
``SHIFT`` is 0x4321, so that y(4) of the last channels moves at every pulse.
Channels 1 and 2047 carry a strong strain only in the pulse before an energy
gap, which opens a frame. The generator stops unless every waiting state write
would change the next pulse's taps and a lost energy write of channel 2047
would change the frame's records. Only the channels whose writes wait are
checked, because the base part limits every shift to 2, and y(4) of channel
2045 then stands still in the pulse before the gap of 5 cycles, at which its
write does not wait. With the case the base part's twelve runs took 12.9 s of
simulation, against 12.4 s without it.

Pulses at every gap from 0 to 16 cycles, generated in both formats outside the
committed cases, passed on both parts, with six waiting state writes at gaps
of 1, 5 and 9 cycles, six waiting energy writes at 3, 7 and 11 and none at
other gaps.

The sed scripts ``tests/cases/rtl_*.sed`` make the band filter copies of the
table below. ``make waiting-writes`` runs ``backgap`` alone in the simulator
on the RTL and on each copy, at the part of the level, and passes only if the
RTL passes and every copy fails a tap or record check. It takes about 25 s a
level and runs in CI. Every run of both parts was also run on each copy. The
table below gives the runs that fail, each of them in its ``backgap`` part.

.. table:: Bad inputs for the waiting writes

   =========================================  =================  =================  =============================
   RTL copy of the band filter                Base part          Derivative         Checks that fail
   =========================================  =================  =================  =============================
   waiting state write dropped                ``overflow`` only  ``overflow`` only  taps of channels 2045 to 2047
   state write takes the port from the read   ``overflow`` only  ``overflow`` only  taps of channels 0 to 2
   waiting energy write dropped               ``overflow`` only  ``overflow`` only  records of channel 2047
   energy write takes the port from the read  ``overflow`` only  ``overflow`` only  records of channels 1 and 2
   =========================================  =================  =================  =============================

With ``SHIFT`` at 0x8765 the derivative's case passes both copies of the state
write, because the rounded y(4) of the last channels then changes too little
for a lost write to reach a tap.

5.2 Band rounding
-----------------

The tap's y(4) and each band are rounded half up to 16 bits where they leave
the filter. A missing tap rounding changes tap words, whose checksum every
run compares. A missing band rounding changes only the energies, and shows
in the event records where a band lies near its threshold. The generator
builds the ``threshold`` and ``registers`` cases a second time with the bands
truncated and stops unless their records change. With truncated bands 1 of
127 records of ``threshold`` and all 21 records of ``registers`` differ. The
check was seen to stop with ``SHIFT`` at 0x5A3C (no record) and at 0x1A1C
(9 records, none changed).

The bench was run on the bad inputs of the table below.

.. table:: Bad inputs for the rounding of the derivative

   ============================================  ===========================================
   Bad input                                     Runs that fail
   ============================================  ===========================================
   RTL copy without the band rounding            ``threshold`` (one record and
                                                 ``TRACK_DROPS``), ``registers``, ``frames``
   cases generated with truncated bands          ``threshold``, ``registers``, ``frames``
   RTL copy without the tap rounding             ten runs, all but ``softreset`` and
                                                 ``spi_reset``
   ============================================  ===========================================

5.3 Coverage and mutants
------------------------

The table below gives the function checks of the sign-off command (lock,
design, bench, coverage and mutants) for each part, on the RTL of commit
3431f29 with the cases and runs of this section. The derivative's column was
repeated with ``backgap`` in the ``overflow`` run and with ``randomizer`` in
the ``threshold`` run, and the base part's with its own ``backgap``, and
neither changed.

.. table:: Coverage and mutants of both parts

   ============================  ===================  ===================
   Figure                        Base part            Derivative
   ============================  ===================  ===================
   Lines                         99.8% (1120/1122)    99.8% (1149/1151)
   Branches                      99.3% (426/429)      99.3% (438/441)
   Mutants over all modules      27 of 30             27 of 30
   Mutants in control logic      19 of 20             19 of 20
   Proved to change no output    1 and 1              1 and 1
   Set aside (SRAM idle pins)    1                    1
   ============================  ===================  ===================

The uncovered points are those of section 3. The draw is taken from the text
of each expression, so the derivative draws the four survivors of section 3,
for the reasons given there. Its draw also reaches the fraction path. A
bank-end enable stuck at 0 is caught by ``overflow``, a bit of the banks'
write data stuck at 1 by ``workload``, and the fraction port gate's test
enable stuck at 0 is proved to change no output.

A second draw (``--seed 2``) judges the runs beyond the sign-off draw and is
not a sign-off figure. On the runs of section 5.1 it caught 25 of 30 mutants
over all modules, under the bar, and 17 of 20 in control logic. The
``threshold`` run is now followed, after a chip reset, by ``randomizer``, and
the draw catches 26 of 30 and 17 of 20, with two more mutants of each group
proved to change no output. The ``backgap`` run leaves this draw unchanged.
With ``clockstop`` after ``spi_reset`` (section 1) it catches 27 of 30 and 17
of 20.

``randomizer`` drives sixty single channels of graded strength in one pulse,
so that about 240 band updates drop nine or more bits and take bit 7 of the
randomizer state into the random addend. ``MEAN_INIT`` is set to the log
energy of the first update whose code moves with that bit (band 1 of channel
641), and ``DET_K`` to 0, so that this one flag decides the frame's first run
and with it the track number of every record. The generator stops unless the
records change with that bit inverted in the model, and all 84 of them do.
The twelve runs took 17 to 21 s of simulation together in three bench
checks on a shared machine, about 0.15 s of it in ``randomizer``. With
``clockstop`` they took 18.7 and 22.5 s in two bench checks, of which
``spi_reset`` took 1.3 and 1.7 s against 0.8 s without it.

The table below gives every survivor of this draw on the runs of section 5.1.
``randomizer`` and ``clockstop`` catch one each, and the others change nothing
at the pins.

.. table:: Survivors of the second draw

   =========================================================  =========  ========================================================
   Mutant                                                     Verdict    Test that catches it, or why the pins never show it
   =========================================================  =========  ========================================================
   ``energy_accumulator`` 163, ``random_q[23]`` inverted      caught     ``randomizer``, whose first run (channel 641) is lost,
                                                                         so that every record of the frame differs
   ``band_filter`` 567, ``energy_pending_q`` not reset        not seen   The flag clears at the first ``clk`` edge of a reset.
                                                                         Any write that it starts reaches the energy SRAM before
                                                                         the sweep, which rewrites every word before a pulse is
                                                                         accepted.
   ``sync_2ff`` 17, register file's ``stage1_q`` not reset    not seen   It samples the SPI toggles, which ``rst_n`` clears,
                                                                         before the core leaves reset. With ``clk`` stopped in
                                                                         test mode a stale value only strobes the cleared holding
                                                                         registers: a write to ``ID``, which is read-only, and a
                                                                         read-data load that the next read replaces.
   ``grouping`` 626, ``inc_track_drops_q`` not reset          caught     ``clockstop``, whose third stop falls in the cycle after
                                                                         a track drop. The strobe holds through ``rst_n`` with
                                                                         ``clk`` stopped, and ``TRACK_DROPS`` counts once when
                                                                         ``clk`` restarts in test mode.
   ``band_filter`` 573, pending write's ``chan_start`` at 1   not seen   Each state write is repeated one or two cycles later
                                                                         with the same address and data, because the last stage
                                                                         holds a channel for four cycles and channels are at
                                                                         least four cycles apart.
   ``detector`` 224, ``diff_channel_q`` enable inverted       not seen   The register takes ``channel_q`` one cycle early. It is
                                                                         read only with ``diff_valid_q``, when both versions hold
                                                                         the same channel, and ``channel_q`` changes four cycles
                                                                         later at the earliest.
   ``band_filter`` 135, band 3 bank bit loads at every entry  not seen   Section 3 reads its shift four cycles after a channel
                                                                         enters. The next pulse's channel 0 enters four cycles
                                                                         after the last channel at the earliest, and the bank
                                                                         loads at the end of that cycle, after the read. Band 4's
                                                                         bits are caught by ``banks``.
   ``grouping`` 159, ``run_count_q`` not reset                not seen   After a reset the merge is idle, so the first flag of
                                                                         the next frame clears the count before a run is stored
                                                                         or a merge reads it.
   =========================================================  =========  ========================================================

5.4 Own checks
--------------

The four-state reset bench, the scan shift bench and the tap bench with
delays take the same define. Each then instantiates ``anguilla_lf_chip`` and
expects the ID 0xDA64, and the tap bench reads the derivative's workload
case. The chain trace reads the SRAM views of the level from ``SCAN_MACROS``
and stops if it is empty. The table below gives the runs made for the
derivative so far.

.. table:: Own checks of the derivative

   =======================  =============================  ===================================
   Check                    Result                         Bad input
   =======================  =============================  ===================================
   four-state reset, RTL    no unknown output in 33,409    SPI read register without reset
                            samples, 16,349 cycles, 2,048  (``spi_miso`` unknown 28 times),
                            tap words, 40 event words      ID 0xDA54 expected
   scan shift, placed DEF   16 chains, 5,233 flops, 2      open chain rejected by the trace,
   of a floorplan trial     lockup latches, 48 of 48       cut chain and open lockup each
                            chain and chip select cases    fail 3 of 48 cases
   tap bench, RTL without   4,096 tap words by value,      the base part's workload case
   delays                   eight edges from sample to     (tap 10 of pulse 1 differs)
                            word
   =======================  =============================  ===================================

The tap simulation with delays and the scan shift on the routed netlist wait
for the derivative's layout.

5.5 Known gaps
--------------

The ``registers`` run flags band 4 alone, so it checks one class entry
(``CLASS2``, nibble 0). The other entries are checked by ``workload`` with
its own class registers. The band rounding is seen in the records of three
runs only, and in ``threshold`` by a single record. ``lowfreq`` checks taps
and no records. The base part has the same shift banks but no ``banks``
case, because its cases are locked, so a band 4 bank bit that loads at
every pulse entry is not caught there. The base part's waiting state and
energy writes are exercised by ``backgap`` in its own case file, beside the
locked ones.

After ``test_mode`` is left without a chip reset, the first SPI transfer is
framed correctly, but the registers keep what the scan test left in them and
the memories are not swept. The interface specification (section 7.4)
therefore requires a chip reset at the minimum length of section 7.1 after a
scan test, and the ``testexit`` case of section 1, which follows ``resets``
at both parts, checks that sequence. Its first transfer, in the first
``clk`` cycle after ``rst_n`` rises, reads ``ID`` correctly, a write in that
cycle reads back, and every register reads its reset value once the sweep
has ended. That transfer, like the write that ``resets`` makes straight
after ``rst_n``, can start sooner than the 20 ns after ``rst_n`` that section
7.1 asks for. The RTL has no recovery time, so no run judges a chip select
that comes too soon. The ``clockstop`` step leaves test mode without a chip reset
in order to judge a reset with ``clk`` stopped.

The bench leaves the reset out of the case when ``+exit_without_reset`` is
added to the run's plusargs (``+test=testexit`` alone, or ``+test=resets
+then=testexit`` as in the function check). The table below gives
``testexit`` alone on the RTL of each level in the simulator, with seed 13.
Without the reset the first read returns ``ID`` and the write of 0x0011 to
``CONFIRM`` reads back, but in each trial ``WARMUP`` keeps 0x00A5 from before
the scan test, ``PULSE_COUNT`` reads 0x0001 and ``PULSE_ERRORS`` 0x103F or
0x17BA, from the pulse that capture accepted.

.. table:: ``testexit`` on the RTL in the simulator, seed 13

   =====================  ======================  ==========================
   Level                  ``rst_n`` for 50 ns     ``+exit_without_reset``
   =====================  ======================  ==========================
   ``anguilla``           BENCH PASS              BENCH FAIL, 6 errors
   ``anguilla_lf``        BENCH PASS              BENCH FAIL, 6 errors
   ``anguilla_eco``       BENCH PASS              BENCH FAIL, 6 errors
   ``anguilla_lf_eco``    BENCH PASS              BENCH FAIL, 6 errors
   =====================  ======================  ==========================

The function check of this commit gives the figures below for both parts,
with ``testexit`` after ``resets``. They equal those of section 5.3, with
the same four survivors at each part, so the case catches no mutant of the
sign-off draw that the other runs miss.

.. table:: Coverage and mutants with ``testexit`` (this commit's function check)

   ============================  ===================  ===================
   Figure                        Base part            Derivative
   ============================  ===================  ===================
   Lines                         99.8% (1120/1122)    99.8% (1149/1151)
   Branches                      99.3% (426/429)      99.3% (438/441)
   Mutants over all modules      27 of 30             27 of 30
   Mutants in control logic      19 of 20             19 of 20
   ============================  ===================  ===================

6. ECO levels of release 2.1
============================

The ECO levels ``anguilla_eco`` and ``anguilla_lf_eco`` run every testbench
run of their part on the patched RTL (design specification, section 11),
and every case passes unchanged. Their coverage equals that of the
released parts. The sign-off draw of mutants catches one fewer at the base
part's ECO level, as the table below gives for run R26.

.. table:: Coverage and mutants at the ECO levels, run R26

   ============================  ==================  ===================
   Figure                        ``anguilla_eco``    ``anguilla_lf_eco``
   ============================  ==================  ===================
   Lines                         99.8%               99.8%
   Branches                      99.3%               99.3%
   Mutants over all modules      26 of 30            27 of 30
   Mutants in control logic      19 of 20            19 of 20
   ============================  ==================  ===================

The new survivor at ``anguilla_eco`` holds the ``scan_en`` pad's output at
1. The patch gives that pad loads in the RTL, so the draw now takes it
where it took the ``test_mode`` pad in 2.0, whose mutant was caught. With
``scan_en`` stuck at 1 every clock gate of the patched RTL is held open.
``make mutant-scan-en`` compares that RTL with the netlist at ``scan_en`` 0,
register by register, reading each clock gate as the enable of its
registers, which is exact for an open gate, since such a gate clocks its
registers in every cycle. It finds them different at 341 points at both
``anguilla_eco`` and ``anguilla_100`` (exit code 1), among them the output
pad registers and the registers and SRAM read data behind the detector and
grouping gates, while the same comparison of the unchanged RTL passes. At
the outputs the equivalence tool gave no answer (exit code 2). ``make
scan-en-lockstep`` simulates two copies of the patched RTL in lockstep, one
with ``scan_en`` low and one high, over nine test scripts (about 1.7
million ``clk`` cycles at each level), and finds no difference on any
output pin, while the open gates clock up to four times as often. A copy
with the half-rate gate held shut differs at cycle 7,757. The pad registers
show why no output changes: they load the alignment registers, which change
only at a launch edge that is always followed by a half-rate edge, so an
extra load repeats the value already held. The lockstep run is a test that
did not kill the mutant, not a proof, and the mutant stays listed as a
survivor. The bar of 85% is met with 26 of 30.

The capture check (section 2) simulates every clock gate's enable stuck at 0
and at 1 on the routed netlist, with 131 scan loads (64 random, 32 sparse,
32 dense and 3 directed ones that open the pulse entry, accept and frame-end
gates), one capture edge with ``test_mode`` high and ``scan_en`` low, and an
unload. SRAM outputs are unknown in capture, and a bit counts only where it
is known in both machines. The two falling-edge registers behind the lockup
latches are not observed, because the first unload edge overwrites them.
Each run also shifts one load through the real chains, which must agree
with the direct load. On the released parts it detects 0 of 54 and 0 of 60
faults (GR-7's figure, run R26). On the ECO layouts it detects every
stuck-shut enable and the stuck-open enables of the gates whose registers
load without an enable of their own, 30 of 54 and 33 of 60 in run R26. The
other stuck-open faults cannot be detected by any test, because every
register behind those gates loads only under the gate's own enable, so an
open gate clocks them but they hold. Each is listed with that enable in
``tests/cases/capture_undetectable.txt``, and the check fails at an ECO
level on an undetected fault missing from the list and on a listed fault
that it detects. It failed on the base part's released DEF at an ECO
level (exit code 2).

The test enable trace and the equivalence of the ECO netlists with the
patched RTL are described in the design specification, section 11.5.


7. Speed grade at 100 MHz
=========================

The grade ``anguilla_100`` runs the locked testbench on its own copy of the
patched RTL at 10.0 ns. Ten of its twelve runs pass, on the RTL and on the
synthesized and routed netlists. Two fail, and with them coverage and
mutants, which need every run to pass (run R30):

.. table:: Testbench runs that fail at 10 ns

   ============================  ==========================================  ======================================
   Run                           Failure                                     Cause
   ============================  ==========================================  ======================================
   ``+test=registers +seed=8``   pulse requested for cycle 108074 too late   twelve reads and three writes after a
                                 (cycle 108244)                              soft reset take 4,740 cycles at 10 ns
                                                                             against the script's 4,570
   ``+test=softreset +seed=4``   watchdog after 251,000 cycles               the aimed soft reset's write reaches
                                                                             its pause after the frame's records
                                                                             have left, and the bench waits for
                                                                             one more
   ============================  ==========================================  ======================================

Both pass at 11.428 ns on the same RTL. The bench and its scripts are
locked and count their SPI transfers in core cycles at 87.5 MHz, while the
SPI runs at a fixed 100 ns SCK: a 24-bit write takes 251 cycles at 10 ns,
a 32-bit read 331, against the 240 and 320 that the scripts allow. No change
of the chip shortens a transfer. With scratch copies of the bench outside
the project, ``registers`` passed with the pulse started 171 cycles late,
and ``softreset`` passed in 208,990 cycles with its aimed writes started 30
cycles earlier, so the chip's function was not found at fault. The four
checks stand in ``tb/pending``.

The grade's own checks are those of the base part, with the capture check
and the test enable trace required as at the ECO levels, and three more:
``make capture-timing-proof`` proves the capture registers' two timing
exceptions (design specification, section 12.4) and fails when either copy
is timed in the other mode; ``make mutant-scan-en`` and ``make
scan-en-lockstep`` treat the ``scan_en`` survivor as at ``anguilla_eco``. The
capture check detects 30 of 54 faults on the placed grade and finds the
other 24 listed for it, as at ``anguilla_eco``.
