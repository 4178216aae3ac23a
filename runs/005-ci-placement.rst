.. ============================================================================
.. 005-ci-placement.rst  CI from a clean checkout after the detector change
.. ============================================================================

==========================================================
R5  CI from a clean checkout after the detector change
==========================================================

The detector's update paths were 1.4 to 1.6 ns short in synthesis (R1):
the rounding constants were decoded inside the step adders' path, and each
shift bit fanned out to four bands' shifters. After the change
(441f4d4) synthesis met 11.428 ns with ideal clocks (+0.009 ns), and
``.ci/run`` passed from a clean clone with an empty HOME in 8 minutes 10
seconds.

.. table:: Before and after

   ====================================  ===================  ===================
   Figure                                R4 (710077f)         R5 (441f4d4)
   ====================================  ===================  ===================
   Cells after synthesis                 23,729               24,036
   Registers                             4,634                4,696
   Synthesis worst slack, ideal clocks   -1.39 ns             +0.009 ns
   Placed worst slack func / shift       -0.085 / +7.623 ns   -0.081 / +7.249 ns
   Utilization                           52.6%                52.6%
   Die                                   2933.3 um            2937.1 um
   Line and branch coverage              99.8% and 99.3%      99.8% and 99.3%
   Mutants caught, all and control       23 of 30, 18 of 20   23 of 30, 18 of 20
   ====================================  ===================  ===================

The placed ``func`` miss is again the ``alarm`` and ``out_data`` pad paths,
which are judged with the forwarded clock's latency after the clock tree.
The mutant bar for all modules is not met and stands in ``signoff/pending``.
