.. ============================================================================
.. 011-release-build-and-record.rst  Release build from a clean checkout
.. ============================================================================

=====================================================
R11  Release build from a clean checkout, and record
=====================================================

1. Run
======

``make signoff SIGNOFF_FLAGS="--release --record"`` ran on a fresh clone of
commit 8f5052a, in a folder beside the project so that the locked limits
were present, into an empty build folder. Synthesis, placement, the tree,
routing, the ECO and the GDS took about eight minutes, and the final DEF
equals R10's byte for byte, so R11 is R10's layout rebuilt from committed
files alone.

The sign-off run itself stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and cannot
write them. The own checks that ``make signoff`` runs after it all passed
on R11, each also rejecting its bad input.

An earlier clean build of commit 2a29c71 was stopped during routing,
because the port margins and the hand-off were then added to
``make signoff``; it decided nothing.

2. Record
=========

The figures were then recorded on R11's layout in the clone, with the
checks that give them:

.. code-block:: text

   signoff run signoff/anguilla.toml --only bench,size,placement,exceptions,slack,constrained,sdc,power,routing --record

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=1.1434 hold_slack_ns=0.091941 power_mw=55.043 wire_length_um=1.8935e+06 ...
   SIGNOFF PARTIAL anguilla (not signed off): 9 passed; not applicable: record; ...

The new record (commit 893ea2a) moves setup from +1.177 to +1.143 ns, hold
from +0.042 to +0.092 ns, power from 55.20 to 55.04 mW and wire length from
1,873 to 1,893 mm against R8's. Run R12 is the release run at that commit.
