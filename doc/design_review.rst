.. ============================================================================
.. design_review.rst  Review findings and their coverage
.. ============================================================================

==========================
Anguilla-DAS design review
==========================

The plan was reviewed before design work by reviewers who had only the
hand-off sheet and the plan, and each finding was worked as a concrete case.
The specification was then reviewed again against the same two documents and
against its own rules. Every finding is listed below with its failing case,
severity, fix and the test or run that covers it. Test names are testbench
runs (``+test=NAME``), model tests (tests/model/) or flow runs (runs/).

1. Plan review
==============

The first review found the faults below.

.. table:: Plan review findings

   =====  ========  ========================================  ========================================  ===================================
   Item   Severity  Failing case                              Fix                                       Covered by
   =====  ========  ========================================  ========================================  ===================================
   DR-1   serious   Tap launched at edge k+9 reaches the      Eight register stages, launch at k+8,     ``workload`` (latency of 8 cycles
                    pads 105.8 to 110.0 ns after the sample,  one tap station fewer; 12.43 ns budget    asserted for every channel); run R8:
                    over the 102.85 ns limit                  for insertion, clock-to-output and pad    101.33 ns slow, 95.04 ns fast pad to
                                                                                                        pad (routed timing)
   DR-2   serious   Alignment and pad register both on        Alignment and event selection on          ``stretch`` (exact launch cycle of
                    ``clk_half`` launch a word two cycles     ``clk``, only pad registers on            every tap word, 8,751-cycle pulse
                    late                                      ``clk_half``, queue reads qualified by    spacing), event scoreboard
                                                              the phase
   DR-3   serious   A separate ``out_clk`` toggle loses step  ``out_clk`` is the phase register         ``stretch`` (every launch followed
                    with ``clk_half`` after a stretch         resampled on the falling edge; holds      by one ``out_clk`` rise 1.5T later,
                                                              only while ``out_clk`` is low             2.5T after a stretch)
   DR-4   serious   ``rst_n`` released mid-transfer           Armed flag cleared by ``rst_n``, set      ``spi_reset``
                    misframes the SPI slave                   by the next falling ``spi_cs_n``
   DR-5   serious   Chip select clears a finished write       Holding register reset only by            ``spi_select``
                    before the core takes it                  ``rst_n``
   DR-6   serious   Soft reset mid-record misframes the       Output stage resets only at a record      ``softreset``
                    host                                      boundary
   DR-7   serious   16-bit sections stall 430 to 511 LSB      Rounded updates, shifts limited to 1 and  tests/model/test_formats.py
                    from their input                          2 with four bands (1 to 6 with three,
                                                              which have 5 fraction bits)
   DR-8   serious   16-bit scaled energy loses bands under    16-bit float energy (5-bit exponent,      tests/model/test_formats.py
                    512 LSB                                   11-bit mantissa), stochastic rounding
   DR-9   serious   Floored 8.8 updates bias mean and spread  5.11 log, mean and spread, rounded and    tests/model/test_formats.py
                                                              saturated updates, shifts up to 12
   DR-10  minor     Detector read the energy before the last  Detector takes the accumulator's write    ``lastpulse``
                    pulse was added                           data
   DR-11  minor     A run without a track passes a stale      Such a run is stored with signature 0     ``tracks``
                    track number on
   DR-12  minor     Chip select held scan flops in reset in   Only ``rst_n`` resets the SPI flops, and  scan shift simulation with
                    shift mode                                a falling chip select restarts the bit    ``spi_cs_n`` at 1, 0 and X
                                                              counter                                   (tests/scan/); ``spi_reset``
   DR-13  minor     SRAM input hold understated               1.4 ns budget, bit masks tied high,       run R8: hold +0.200 ns slow and
                                                              hold repaired with 0.1 ns margin          +0.042 ns fast over every endpoint
   DR-14  minor     No room for the core ring on the die      Die derived as core plus pad frame, ring  floorplan check on the placed design
                                                              and clearance
   =====  ========  ========================================  ========================================  ===================================

2. Specification review
=======================

The second review read the plan, the hand-off sheet and this project's
specification, and worked the cases below.

.. table:: Specification review findings

   =====  ========  ========================================  ========================================  ===================================
   Item   Severity  Failing case                              Fix                                       Covered by
   =====  ========  ========================================  ========================================  ===================================
   SR-1   serious   The sum of four 16-bit differences needs  Strain, filter state, bands and tap are   model test of static differences of
                    18 bits, so a channel with a static       modular (wrapped) in 16 bits, so a        8,192; ``registers`` (a phase ramp
                    offset of 32,768 +/- 50 alternates        static offset drops out                   wraps every channel sum)
                    between +/-32,718 and shows full-scale
                    band energy
   SR-2   serious   At pulse start the gauge delay line       Strain forced to 0 in every channel       model test; ``registers`` (a pulse
                    holds samples from the far end of the     holding a raw sample with i < G, tap      at G = 16)
                    previous pulse, so channels 0 to 3 see    slot kept
                    activity 9.6 km away
   SR-3   serious   Round-to-nearest float sums stop          Stochastic rounding from a specified      tests/model/test_formats.py
                    growing at 2^25 in a 10,000-pulse frame,  16-bit LFSR, so the model matches
                    hiding an intruder                        bit for bit
   SR-4   serious   Runs that split and join give one track   Each track is inherited once per frame    ``workload`` and the model's
                    to two runs 150 channels apart, or count  by the first claimant, later claimants    grouping cases
                    two hits in a frame                       open new tracks, unclaimed tracks close
                                                              after the last run
   SR-5   minor     A one-pulse frame at 10 kHz leaves 559    A frame whose last pulse starts during    ``overflow`` (GROUP_SKIPS)
                    cycles for a merge that can need 8,600    the previous merge is not grouped and is
                                                              counted
   SR-6   minor     Configuration written during a pulse      Fields are latched at pulse or frame      ``registers``
                    would change the filter mid-pulse         start
   SR-7   minor     A track that misses one frame has no      Not fixed: such a track is closed, and a  listed in the interface
                    run left to be inherited through          returning target opens a new track        specification, 3.6
   =====  ========  ========================================  ========================================  ===================================

3. Clock gating review
======================

The clock gating plan of release 1.1 (specification, section 9) was
reviewed before the RTL changed, against the hand-off sheet, the plan and the
1.0 RTL, by a reviewer who had no part in it. Every gate's enable was found
to be exactly the condition under which its registers load in 1.0. The
findings below are on counts, checks, the clock tree and the text.

.. table:: Clock gating review findings

   ======  ========  ========================================  ========================================  ====================================
   Item    Severity  Failing case                              Fix                                       Covered by
   ======  ========  ========================================  ========================================  ====================================
   GR-1    moderate  G15, G16 and G19 counted with             Counts corrected (specification,          sign-off power check (``power_mw``)
                     3-bit shifts and ``frame_count``:         9.1); power judged on the routed          on the routed chip, runs R13, R16
                     1,807 flops and about 4.9 mW net          chip
                     saving, not 1,850 and 5.2 mW
   GR-2    moderate  G15 clocks six registers, which the       G15 dropped                               synthesis (24 new gates); sign-off
                     tree builder may leave without a                                                    clock checks
                     tree, to save 20 uW
   GR-3    moderate  A gate enable missing a term (G22         Netlist against 1.0 RTL with each         ``make equivalence-release``
                     without ``inc_group_skips``) passes       gate read as an enable of its             (equivalent; shut gate found
                     an equivalence that reads gates as        registers; a netlist with one gate        different)
                     wires                                     held shut must fail
   GR-4    moderate  ``pulse_count`` and ``frame_count``,      Every group in blocks of its own          ``make equivalence-release``;
                     and ``head_q`` and the queue                                                        ``registers``, ``frames``
                     pointers share always blocks, so one
                     gate would stop the other registers
   GR-5    moderate  Skew is set by the event SRAM             Falling-edge register placed at the       ``make clock-tree-check``, runs R13
                     (earliest) and ``out_clk_q``              middle of the rising arrivals;            to R16
                     (latest); a gated group hung low          skew judged on the routed chip
                     lands past 2.62 ns
   GR-6    minor     G18 gates ``strain_value``, a tap         Kept: the pad-to-pad latency is set       ``make tap-latency``, ``make
                     stage that the exclusions name            by the k+8 launch; exclusion text         tap-sim``
                                                               corrected
   GR-7    minor     With ``test_mode`` on ``SCE``, scan       Not changed in 1.1 and 2.0, since the     listed in the specification, 9.3
                     capture never observes a gate's           test-mode override is the wrapper's, as   (0 of 2N on 2.0 netlists, R26);
                     enable                                    for the 1.0 gates, and listed as a test   capture check, run R27
                                                               escape. Closed in release 2.1
                                                               (specification, section 11)
   GR-8    minor     Enables of G17, G22 and G25 are           Text corrected; 4.1 ns and more of        sign-off slack and crossings
                     long, and G25's takes a term from         slack in R12
                     the SPI holding registers
   GR-9    minor     The SRAM read registers' reserve          Reserve restated, about 0.38 mW,          specification, 9.1
                     has usable timing in 1.0                  not used
                     (``read_delay_q[0]``,
                     ``stage_valid_q[STAGES-2]``)
   GR-10   none      Text slips: settings banks have a         Text corrected                            review only
                     reset, G22 holds counters only,
                     ``first_q`` is removed by synthesis
   GR-11   none      Resets, synchronizers, sweep, SPI         No change needed                          four-state and scan simulations,
                     hand-off, four-state start and                                                      locked testbench
                     glitches worked through
   ======  ========  ========================================  ========================================  ====================================

4. Derivative review
====================

The plan for Anguilla-DAS LF (specification, section 10) was reviewed before
the RTL was written, and its specification, model study and RTL were then
reviewed by a reviewer who had no part in them, against the hand-off sheet
and the plan. The plan review's findings are LR-1 to LR-6, the
specification review's LS-1 to LS-6.

.. table:: Derivative review findings

   ======  ========  ========================================  ========================================  ====================================
   Item    Severity  Failing case                              Fix                                       Covered by
   ======  ========  ========================================  ========================================  ====================================
   LR-1    serious   With a register at each end of the        The bank-end registers load straight      tap latency of 8 cycles in every
                     fraction bus and another beside the       from the state port, so a bank samples    run of the derivative's bench;
                     macro, the tap register moves to k+5      at k and the fraction reaches the         ``make tap-latency`` and ``make
                     and the tap to about 111.9 ns pad to      filter at k+2; writes are delayed         tap-sim`` at ``LEVEL=anguilla_lf``
                     pad                                       alike (specification, 10.4)
   LR-2    serious   Ten SRAMs and a second top against        No change: a second product by design;    the base part's sign-off at each
                     the hand-off sheet's eight SRAMs and      the base part stays the sheet's part      release
                     one design                                (specification, 10)
   LR-3    serious   The shared RTL and scripts change, so     The derivative's structures stand in      netlist and DEF compared byte for
                     the base part is rebuilt from them        generate branches and flow branches       byte with release 1.1 (run R18);
                                                               that the base part switches off           ``make equivalence-release``
                                                                                                         against f5e1bd5
   LR-4    minor     An extra pipeline stage decided before    Decided from synthesis (-0.18 ns          synthesis and placed timing,
                     the first placement                       before repair) and placed timing          run R19
                                                               (+0.091 ns): none added
   LR-5    minor     Size taken from sign-off's count of the   Size from synthesis: 26,691 cells         ``make counts``; specification,
                     routed netlist                            against about 25,500 estimated            10.5
   LR-6    minor     The fraction bus has no corridor out of   Corridor named: the gap between           run R19; specification, 10.6
                     the east column                           ``u_energy_ram`` and the banks
   ======  ========  ========================================  ========================================  ====================================

.. table:: Derivative specification review findings

   ======  ========  ========================================  ========================================  ====================================
   Item    Severity  Failing case                              Fix                                       Covered by
   ======  ========  ========================================  ========================================  ====================================
   LS-1    serious   The four-state, scan and delay-annotated  The benches take the derivative's top     ``make xprop-sim``, ``scan-sim`` and
                     tap benches instantiate                   and ``ID`` under its define, and the      ``tap-sim`` at ``LEVEL=anguilla_lf``
                     ``anguilla_chip``, so none runs for the   cell counts take the level's top
                     derivative
   LS-2    minor     An access at the edge where the           Specification 10.3 states the             ``resets`` and ``softreset`` runs
                     processing reset asserts reaches          exception: every such reset starts a      (sweep, then bit-true taps)
                     ``u_state_ram`` and not the bank          sweep
   LS-3    minor     "Long before the first read": the first   Sentence corrected (10.3)                 ``resets`` run
                     read follows the sweep's last write by
                     one cycle
   LS-4    minor     No run defers a state write (a read       Case with short gaps between pulses       the derivative's ``backgap`` case
                     meeting a draining write)                 added to the derivative's cases
   LS-5    minor     The fraction request stage leaves out     Bus stage also ends at the gate           ``make bus-slack`` and ``bus-plan``
                     the access gate's enable, which travels                                             at ``LEVEL=anguilla_lf``
                     as far
   LS-6    minor     The format study ran uniform shift        Ten mixed settings added to the study     ``make model-test``
                     settings only
   ======  ========  ========================================  ========================================  ====================================

Checked and found sound by the specification review: the cycle of every
fraction-path register in the runs of the derivative's bench (state SRAM
at k-1, bank at k, fraction register at k+2, rounded y(4) at k+3, tap at
k+4), the order of bank accesses against the state SRAM's through back-to-back
pulses, deferred writes and the sweep, the 24-bit rounding and wrap, the
clock gates, test mode and resets of the new registers, and the base part's
netlist against release 1.1's.

5. ECO review
=============

The plan of release 2.1 (specification, section 11) was reviewed by one
reviewer, given the hand-off sheet and the plan, and the plan was corrected
where a fix is given. The change itself was worked through and found sound:
the gate's latch passes ``scan_en`` only while ``clk`` is low, the
half-rate gate and the gates that also open in reset behave as before, and
``SCE`` is constant in both timed modes. The findings are MR-1 to MR-7.
R26 names the development runs of the ECO and R27 the release run of 2.1.

.. table:: ECO review findings

   ======  ========  ========================================  ========================================  ====================================
   Item    Severity  Failing case                              Fix                                       Covered by
   ======  ========  ========================================  ========================================  ====================================
   MR-1    serious   The frozen comparison is made against     Digests of the netlist, routed DEF and    ``make eco-start-check``, seen to
                     the start that make rebuilds. A changed   GDS of the release 2.0 build are          stop on a changed copy of the DEF
                     kit or tool could give masks other than   recorded, and make checks the rebuilt     (1 of 3 files differ, R26); release
                     the released ones with an equal DEF,      start against them and stops on a         run R27
                     and the new metal would lie over other    difference before the ECO
                     base layers
   MR-2    serious   CI runs every level through global        The ECO is split into a connectivity      CI at ``anguilla_eco`` and
                     placement and equivalence, but the        step, which works on any database of      ``anguilla_lf_eco`` (connectivity
                     ECO's input is a routed, filled           the part, and a route step. CI applies    step on the placed start,
                     database that CI never builds, so its     the first to the placed start, proves     ``equivalence``,
                     checks fail or need a full route in CI    it equal to the patched RTL and runs      ``equivalence-start``, early
                                                               the early sign-off                        sign-off, ``sce-trace``)
   MR-3    minor     With ``scan_en`` and ``test_mode`` both   Equivalence holds ``scan_en`` alone at    ``make equivalence-start``, 2.0
                     held at 0 the 2.0 netlist equals the      0, and a trace takes every ``SCE``        netlist NOT-EQUIVALENT at
                     patched RTL, and a gate whose ``SCE`` is  through buffers and inverters to the      ``anguilla_eco`` (R26); ``make
                     tied low passes too                       ``scan_en`` port and fails on             sce-trace``, bad copy rejected (25
                                                               ``test_mode`` or a tie                    of 27, 28 of 30, R26); release run
                                                                                                         R27
   MR-4    minor     The tester's ``scan_en`` window had no    The window comes from a report-only       ``make scan-en-arrival``, report in
                     hold side. A register whose clock         timing run of the shift constraints       the run record of R27
                     arrives 3.5 ns after the pad edge still   with an input delay on ``scan_en``
                     captures when ``scan_en`` rises 1 ns      (specification, 11.2). Patterns of 2.0
                     after the edge and reaches its ``SE``     are not valid on 2.1 parts, and the
                     pin at 2.5 ns, so it takes its scan       integration notes say how a test
                     input and a shut gate opens               program tells the parts apart
   MR-5    minor     Moving each ``SCE`` pin cuts and routes   A repeater whose loads are all ``SCE``    connectivity step, R26 (5 pins and
                     one net per pin and strands the           pins moves as a whole, its input going    9 nets for 27 gates at the base
                     ``test_mode`` buffers                     to a ``scan_en`` branch. No cell is       part, ``fanout4981`` carrying 23);
                                                               needed, so the base part takes the ECO    ``make eco-table``, R27
                                                               too
   MR-6    minor     New wires on a filled layout must leave   Only the changed nets are routed, on      route step's routing, antenna and
                     the other nets alone, yet the router      Metal2 to Metal5 with Metal1 at pins,     wiring checks at 0 (R26); ``make
                     may move existing wires to make way       every other net held as fixed metal.      eco-table``, seen to reject another
                                                               Fill is redone and every corner is        net's moved wire (R26); frozen
                                                               timed again                               comparison and cell goals, release
                                                                                                         run R27
   MR-7    minor     A capture target on all levels would      The target (2N of 2N) stands on the ECO   ``make capture-check``, release run
                     fail forever on the released ones         levels alone. On the released levels      R27
                                                               the count is reported as GR-7's figure
   ======  ========  ========================================  ========================================  ====================================

Two items raised in the review were taken into the checks. SRAM outputs
are unknown in scan capture, so the capture check counts a fault as
detected only where both values are known and differ. Antenna violations
on the new wires are cured by metal bridges, since no diode can be added,
and the route step's antenna check must find 0 (2 bridges at the base
part, R26). A revision ``ID`` for 2.1 parts was raised and not taken. The
``ID`` is a constant of the read path, and the parts are told apart as the
integration notes say. The run time of four sign-off levels was not
covered by the review.

MR-1's digests describe release 3.0's layouts. The SPI slave's framing
repair lays both parts out anew, and each ECO level now starts from its
part's layout built before it in the same chain, so ``make
eco-start-check`` passes only at commit 589d3db and ``make signoff`` no
longer runs it.


6. Speed grade review
=====================

The plan of the 100 MHz grade (specification, section 12) was reviewed by
one reviewer, who worked the base part's routed figures of run R27 forward
to a 10 ns clock. The findings and their coverage are listed below.

.. table:: Speed grade review findings

   ======  ========  ========================================  ========================================  ====================================
   Item    Severity  Failing case                              Fix                                       Covered by
   ======  ========  ========================================  ========================================  ====================================
   SR-1    serious   The worst 2048x64 read (``u_energy_ram``  The read registers sit in a band at the   ``make clock-tree-check`` at slow,
                     to ``rdata[59]``) has +1.264 ns less      SRAM's data outputs. The SRAM's clock     typical and fast, with the scheduled
                     1.428 ns at 10 ns. An SRAM clock 0.3 ns   pin is scheduled ahead of its read        offsets counted; the SRAM read
                     early breaks the 0.6 ns skew, since the   registers, within 0.55 ns of the latest   paths in the grade's sign-off (runs
                     routed tree already spans 0.538 ns        rising-edge register, and ``out_clk_q``   R29 to R31)
                                                               is pulled in (specification, 12.3). The
                                                               two-cycle read was not needed
   SR-2    serious   The sample input stage has 1.542 -        Each mode times only the capture          bus stage check at 1.0 ns; hold in
                     1.428 = 0.114 ns against a 1.0 ns bar.    registers' input that ``scan_en``         both modes at both corners; scan
                     Cutting its padding breaks the scan       selects, so the shift padding goes on     shift through every chain on the
                     shift hold (din from 0 ns), and a later   the scan input branch alone               routed grade; ``make
                     capture clock breaks the tree targets     (specification, 12.4)                     capture-timing-proof`` (runs R29 to
                                                                                                         R31)
   SR-3    minor     The host port's hold at 55% duty falls    Both sides are judged at 45% and 55% at   ``make duty-cycle`` and ``make
                     to about 0.38 ns, and setup at 45% is     every corner                              port-margins`` on the routed grade
                     about 3.72 ns, not 2.9 ns                                                           (runs R30, R31)
   SR-4    minor     A 12 kHz pulse rate (8,333 cycles) is a   The grade is quoted at 11.4 kHz, the      specification, section 12;
                     spacing that the testbench never          verified 8,750-cycle spacing              integration notes, section 11
                     presents
   SR-5    minor     An RTL patch of the grade applied to the  The grade builds from a copy of its own   ``make equivalence`` at
                     ECO levels' copy would change their       (``build/rtl_100``), with patches of      ``anguilla_100``; the ECO levels'
                     equivalence reference                     ``eco/speed_grade/`` applied to it alone  equivalence unchanged
   ======  ========  ========================================  ========================================  ====================================

Checked in the review and found sound: the SRAM input and write timing, the
64x64 and 256x32 reads, the half-cycle paths, the configuration bus and the
other bus stages, the tap latency (89.06 ns slow and 83.09 ns fast against
90.0 ns), scan shift, the ``scan_en`` window, the SPI, resets, leaving test
mode and IR drop. Raised and taken: release 1.1's power goal does not apply
to the grade.
