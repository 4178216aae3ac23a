.. ============================================================================
.. 015-first-release-attempt.rst  First release run of 1.1, stopped
.. ============================================================================

=====================================
R15  First release run of 1.1
=====================================

1. Run
======

The layout of commit 86bfbd4 (24 gates, the gates of the half-rate,
detector and grouping clocks opening in reset) passed the clock tree check
(skew 0.552 ns, insertion 2.558 ns at slow) and was recorded at 49.009 mW,
setup +1.181 ns and hold +0.090 ns. ``make signoff SIGNOFF_FLAGS=--release``
then ran on a clean clone of commit 4628b4e beside the lock. It rebuilt the
same final DEF and was stopped after the power check, because two checks
had failed.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 64 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  mutants      1 of 2 items passed, 837 s
   PASS  gatesim      24 of 24 items passed, 837 s
   PASS  power        4 of 4 items passed, 1220 s

Every other check that had run passed: lock, design, size, structure,
bench, placement, crossings, coverage, antenna, grid, equiv, parasitics,
electrical, slack, corners, constrained, clocks, sdc, exceptions, routing
and macros.

2. Cause and fix
================

The band filter's stage, quotient and collection registers were unpacked
arrays. Each stage now has a clock gate of its own, so those arrays were
written on several clocks, and an unpacked array written on several clocks
is read as a memory that the sign-off's reading keeps as a ``$mem_v2`` cell.
The same cell stopped the mutant check's prover and its analysis of idle
RAM pins, so five survivors that change no output stayed, and the check
caught 25 of 30. The arrays are now packed (commit 760f5b3), after which the
mutant check caught 27 of 30 and 19 of 20.

The reset term of the detector and grouping gates let their SRAMs' clock
pins pulse during reset, which the release equivalence check compares at
the macros' pins. Only the half-rate gate keeps it, which the bench's reset
run from a random start needs; the others keep the enables of release 1.0.
