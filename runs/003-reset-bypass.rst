.. ============================================================================
.. 003-reset-bypass.rst  Reset crossing check and the bypass muxes
.. ============================================================================

==============================================
R3  Reset crossing check and the bypass muxes
==============================================

The sign-off crossing check failed on the reset item of the placed design:
``rst_n`` reached about 2,000 flop resets in ``func`` mode without passing
a synchronizer. Synthesis had built the test-mode bypasses
(``test_mode ? rst_n : synchronized``) of the reset synchronizer and of the
processing and output-stage resets from gates and merged them into the
reset logic (its warning MAP-008), so the raw reset had paths into the
functional resets.

Each bypass is now a kept kit mux cell (the ``clock_mux`` wrapper). The
crossing check then passed on a private placement of the changed RTL, and
about 5,000 endpoints left the ``rst_n`` maximum-delay bound. The full
crossing check on the routed chip has not yet run.
