.. ============================================================================
.. 028-eco-skew-trace.rst  Release 2.1 rebuild, ECO digests, tree skew trace
.. ============================================================================

===================================================
R28  Release 2.1 rebuild and the ECO's tree skew
===================================================

1. Build
========

A clean clone of commit 67e5a27 (release 2.1), with the locked limits
beside it, built the layouts of the four released levels without a
sign-off run. Each part ran as a chain, ``make LEVEL=PART synth``,
``place`` and ``route``, then at its ECO level ``eco-start``,
``eco-start-check``, ``synth`` and ``route``, with ``ROUTE_CORES=4
LAYOUT_CORES=4 ECO_ROUTE_CORES=4``. The two chains ran side by side and
took 11 minutes (base part) and 15 minutes (derivative).

``make eco-start-check`` printed ``start check: 3 files equal release 2.0``
at both ECO levels, so both released parts were rebuilt equal to release
2.0. The ECO levels' routed DEF and GDS digests of this build are recorded
in ``eco/release_2.1_anguilla_eco.sha256`` and
``eco/release_2.1_anguilla_lf_eco.sha256``, with the GDS digest of
``scripts/check_digests.py`` (each structure's elements sorted, write dates
read as zeros). The base part was then routed a second time from its
placement and its ECO level built again on that layout, and both gave the
digests of the first build. The recorded lines are:

.. code-block:: text

   def     7c392a139af9692fd3fd4a3807b6e07dc5fef1f3dff5ce71a281aecbcdded13a build/anguilla_eco/final.def
   gds     1218b05b1bf5c9c564b8508eeaeb126a515334fbe155b01b9f059a81249c6fb6 build/anguilla_eco/anguilla_eco.gds
   def     b779c7419a5dd68c33a8a4f4e3a679a9c04b8475878c890075c9058087114589 build/anguilla_lf_eco/final.def
   gds     e3da09bc8664468ba7d262eb8c1e762610bb8e1279a4e8daf0724ac0ad89dc8f build/anguilla_lf_eco/anguilla_lf_eco.gds

2. Release digest check
=======================

``make release-digest-check`` compares a level's built files with its
release's digests. It passed at all four levels of this build, after
rejecting at each a DEF copy with one wire moved by
``tests/cases/eco_def_other_net.sed``:

.. code-block:: text

   anguilla: 3 files equal release 2.0
   anguilla_lf: 3 files equal release 2.0
   anguilla_eco: 2 files equal release 2.1
   anguilla_lf_eco: 2 files equal release 2.1

The target was also run on wrong inputs, each given on the command line,
and failed on every one, as the following table shows.

.. table:: Release digest check on wrong inputs, R28

   ===================  ===========================================  ==========================================
   Level                Input                                        Result
   ===================  ===========================================  ==========================================
   ``anguilla_eco``     DEF with one wire moved                      exit 2, ``def ... differs from 7c392a13...``
   ``anguilla_eco``     the base part's GDS                          exit 2, ``gds ... differs from 1218b05b...``
   ``anguilla``         the ECO level's netlist                      exit 2, ``netlist ... differs from 92f79c86...``
   ``anguilla_eco``     a digest file that does not exist            exit 2, released level has no digests
   ``anguilla_eco``     digest file without its ``gds`` line         exit 2, ``no digest recorded for gds``
   ``anguilla_eco``     digest file with a line of four fields       exit 2, ``unparsed line``
   ``anguilla_lf_eco``  a GDS that was not built                     exit 2, ``... is not built``
   ``anguilla_100``     none (not a released level)                  exit 0, says it has no release digests
   ===================  ===========================================  ==========================================

3. Tree skew at the ECO levels
==============================

``make clock-tree-check`` on the rebuilt layouts gave R27's figures. The
latest and the earliest clock pin are the same pins before and after the
ECO at every corner: ``u_core/u_regs/pulse_drops_q[14]`` (behind the
register file's count gate) and the event SRAM's ``A_CLK``. Only the
latest pin moved.

.. table:: Tree skew of the base part, R28 (``make clock-tree-check``)

   ======  ==================  ======================  =========
   Corner  ``anguilla`` (ns)   ``anguilla_eco`` (ns)   Change
   ======  ==================  ======================  =========
   slow    0.538               0.561                   +23 ps
   typ     0.307               0.319                   +13 ps
   fast    0.173               0.180                   +7 ps
   ======  ==================  ======================  =========

The clock path of the latest pin was walked back to the pad at the slow
corner, in the layout tool, on each level's ``final.def`` with the tree check's
views, its case values and its extracted SPEF. The arrivals stay equal up
to the input of ``clkbuf_4_2__f_clock_trunk_net_4`` and separate at its
output, as the following table shows.

.. table:: Clock arrivals on the latest pin's path, slow corner, R28 (ns after the pad)

   ======================================================  ============  ================  ========
   Pin                                                     ``anguilla``  ``anguilla_eco``  Change
   ======================================================  ============  ================  ========
   ``u_core/u_event_ram/u_macro/A_CLK`` (earliest)         2.2233        2.2233            0
   ``clkbuf_4_2__f_clock_trunk_net_4/A``                   1.4033        1.4036            +0.3 ps
   ``clkbuf_4_2__f_clock_trunk_net_4/X``                   1.6141        1.6296            +15.5 ps
   ``u_core/u_regs/u_count_gate/u_cell/CLK``               1.6172        1.6332            +16.0 ps
   ``u_core/u_regs/u_count_gate/u_cell/GCLK``              1.8132        1.8361            +22.9 ps
   ``u_core/u_regs/pulse_drops_q[14]`` clock pin (latest)  2.7610        2.7843            +23.3 ps
   ======================================================  ============  ================  ========

4. Cause
========

The two routed DEFs differ only in the nine ECO nets. Components (with the
filler cells), pins and supply wiring are equal, every clock net keeps its
wires, and neither DEF holds metal fill, which ``flow/gds/fill.py`` adds to
the GDS alone. Neither extraction therefore sees the fill, and the rise
comes from the ECO's wires.

The net ``clknet_4_2__f_clock_trunk_net_4`` (an ``sg13g2_buf_2`` driving the
register file's count and configuration gates and one leaf buffer) runs
vertically on Metal4 for about 100 um. ``net9127`` is the ``test_mode``
branch of ``load_slew9141`` that fed the test enables of
``u_regs/u_count_gate`` and ``u_strain/u_frame_end_gate``. The ECO moved
both enables to ``scan_en`` and rerouted what was left of ``net9127``, and
the new route runs on the next Metal4 track (0.48 um pitch) beside the
clock wire for 103 um. The extraction gives the clock net 10.2 fF of
coupling to ``net9127``, against none before, and takes 2.4 fF of ground
and 1.7 fF of other coupling off it, which the new wire now shields. The
net gains 6.1 fF nominal (wire capacitance 28.7 to 35.5 fF at slow), so the
buffer is 15.5 ps slower, and the gate, whose own load is unchanged, is
7 ps slower with the slower edge on its clock pin. The 257 clock pins of
the register file that moved by 10 ps or more moved by 23 to 38 ps, and
``pulse_drops_q[14]`` stays the latest.

The arrivals follow the parasitics, not the netlist, as the following
table shows for the slow corner. The moved test enables do not enter the
clock arcs.

.. table:: Latest arrival and skew with exchanged parasitics, slow corner, R28

   ====================  =============================================  ==============  =========
   DEF                   SPEF                                           Latest (ns)     Skew (ns)
   ====================  =============================================  ==============  =========
   ``anguilla``          ``anguilla``                                   2.7610          0.5377
   ``anguilla_eco``      ``anguilla_eco``                               2.7843          0.5610
   ``anguilla_eco``      ``anguilla``                                   2.7610          0.5377
   ``anguilla``          ``anguilla_eco``                               2.7843          0.5610
   ``anguilla_eco``      ``anguilla_eco`` without the coupling of       2.7457          0.5224
                         ``net9127`` to the clock net
   ====================  =============================================  ==============  =========

The sign-off command's own extraction (``signoff run signoff/LEVEL.toml
--only parasitics,clocks -j 4``, PASS 3 of 3 and 16 of 16 at both levels)
gives the clock net 8.0 fF of coupling to ``net9127`` (nominal, before
its slow corner's scale of 1.12), against none before. There ``pulse_drops_q[14]`` arrives at 2.8625 and 2.8886 ns
at slow (+26.1 ps), the mean ``clk`` arrival of the functional mode moves
from 2.6287 to 2.6304 ns, and ``clock_skew_ns`` is 1.4498 ns at both
levels, so the pins that set that figure are not behind the changed
branches.

Thirty clock nets changed capacitance, each through coupling to the ECO
nets, and 468 of the 4,640 clock pins moved by 0.5 ps or more. The largest
is ``clknet_leaf_22_u_core_u_regs__0004_`` with +7.9 fF from ``net8202``.
In function the coupled nets hold constant values (``test_mode`` and
``scan_en`` low), so the coupling is a static load.

The derivative's 7 ps (0.510 to 0.517 ns at slow, the same pins
``u_core/u_regs/rd_seen_q`` and ``u_core/u_mean_ram/u_macro/A_CLK`` at both
levels) has the same cause. ``clknet_7_24__f_clock_trunk_net_4`` gains
1.55 fF, with 2.9 fF of coupling to ``net5993``, the ``scan_en`` branch
that took the buffer ``load_slew10720`` and was rerouted 30 um beside it on
Metal4 at 0.48 um pitch. The latest pin moves from 2.4866 to 2.4935 ns.

Both skews stay under the 0.6 ns target. The ECO's route step holds every
other net's wires in place but keeps only the design rules' spacing to
them, so a later metal ECO near a clock wire can move the tree's figures
in the same way unless the tracks beside clock wires are blocked in that
step.

5. Not checked
==============

No whole sign-off run was made on this build, and the ECO levels' slack
stands on R27. No crosstalk analysis was run. The derivative was traced at
the slow corner only, and its ECO level was built once. The walk of the
clock path and the exchanged parasitics come from scripts outside the
project, on the tree check's own SPEFs.
