.. ============================================================================
.. 029-grade-closure.rst  Development layouts of the 100 MHz grade
.. ============================================================================

=============================================
R29  Closing the 100 MHz grade
=============================================

1. Run
======

R29 names the development layouts of level ``anguilla_100`` on the working
tree between commits 57a7bfc and 7594f9d, ten trials from synthesis to the
routed and filled database, each judged by the flow's stage timing, the
ECO report and, from the fifth on, the tree check (``scripts/clock_tree.tcl``
on the routed DEF). The tenth was timed by a sign-off run of the timing and
placement checks (``--only placement,constrained,slack,clocks,corners,
electrical,parasitics,sdc,exceptions``). Layout runs took 5 to 8 minutes on
6 cores.

2. Trials
=========

The base part's flow at 10 ns missed only the 2048x64 reads. At the first
global route the worst read was the state SRAM to ``rdata[59]``, -0.124 ns.
Its read registers lay on average 278 um and at most 685 um from their data
outputs, behind two repair inverters (0.12 ns), and the SRAM's clock pin was
clocked 0.27 ns ahead of its registers' mean with the launch and capture
branches parting at the tree's root, so that the derates cost about
0.11 ns. The trials below followed.

.. table:: Trials of R29, slow corner, func mode

   =====  ==============================================  ==========  ===================  ====================================
   Trial  Change                                          Global      Routed setup / hold  Result
                                                          route WNS   (ns)
   =====  ==============================================  ==========  ===================  ====================================
   1      base part's flow at 10 ns                       -0.124      -                    reads miss, registers far from pins
   2      read register bands; SRAM pins up the tree      +0.019      -                    granularity of tree levels
          to a target 0.45 ns ahead, budget 0.5 ns
   3      nets above the read registers as candidates     -0.114      -                    route pass moved an SRAM later
   4      own buffer at the pin; report of trimmed        -0.157      ECO failed           capture scan inputs -1.223 ns in
          delay cells that a later trim removed                                            func (padding of the shift hold)
   5      capture registers timed on the input that       -0.046      -0.094 / -           tree check 0.609 ns: ``out_clk_q``
          ``scan_en`` selects, in both modes                                               latest (2.543 ns); two energy read
                                                                                           registers on an early leaf
   6      early read registers to later leaves;           +0.063      -0.001 / -           route pass moved ``out_clk_q`` to
          ``out_clk_q`` 0.25 ns ahead; budget 0.55 ns                                      the root (shift-mode arrival)
   7      places tried and timed, one or two buffers      +0.109      ECO failed           ``D`` and scan input share padding:
          of 1 to 16; ``out_clk_q`` after the tree only                                    the trim left ``D`` at 0.42 ns
   8      a buffer on each capture scan input             -           +0.079 / +0.087      tree 0.566 ns; the repair still
                                                                                           padded the shared net
   9      delay cells on each capture scan input until    +0.086      +0.082 / +0.081      layout of R30
          its shift hold has 0.25 ns at fast
   10     bands released before the repairs;              -           +0.080 / +0.069      sign-off: setup +0.075 ns, hold
          ``din_valid``, ``pulse_start`` held in shift                                     +0.070 ns, placement and
                                                                                           constrained pass
   =====  ==============================================  ==========  ===================  ====================================

3. Diagnosis and fixes
======================

The read closes on the clock schedule, since the data path after the
first trial is the SRAM's access alone (9.50 ns with the derate) and the
register's setup (0.31 ns). The schedule is bounded by the tree's own
skew, because the latest rising-edge pins are the read registers
themselves. The tree check of trial 5 showed ``out_clk_q`` 0.08 ns later
than every other pin: the check counts it from the pad's falling edge,
which the timer's view misses, so it is placed 0.25 ns ahead of the
rising-edge median in the timer's terms. The route pass of trial 6 read
its arrival in the shift mode (period 50 ns) and moved it to the root, so
it is placed once, after the tree.

The sample stage closed once its padding was split. In trial 4 the hold
repair padded the shared input net for the shift hold of the chain heads'
scan inputs, which then failed the functional setup; timing only the
selected input in each mode (specification, section 12.4) removed that
miss, and the ECO trim took the padding off ``D`` while keeping the shift
hold. With a shared net the trim stopped at 0.42 ns (trials 7 and 8), so
trial 9 gives each scan input delay cells of its own (104 cells on 16
pins) before the repair. Trial 9's first sign-off run (R30) failed its
placement check on 29 cells outside the read bands and its port check on
``din_valid`` and ``pulse_start``, whose hold was cut in shift with their
setup still timed; trial 10 mends both.

.. table:: Before and after, slow corner

   ==================================  =============  ==============
   Figure                              Trial 1        Trial 10
   ==================================  =============  ==============
   Worst 2048x64 read, global route    -0.124 ns      +0.080 ns
   Setup, routed, sign-off             -              +0.075 ns
   Hold, routed, fast, sign-off        -              +0.070 ns
   Sample input stage                  -              1.502 ns (R30)
   Tree's own skew                     -              0.570 ns (R30)
   ==================================  =============  ==============

Not run in R29: DRC, LVS, IR drop, power and the own checks, which R30 ran
on trial 9's layout.
