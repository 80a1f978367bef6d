.. ============================================================================
.. runs.rst : table of layout runs of kex_engine
.. ============================================================================

======================
kex_engine: Layout runs
======================

Each run below was made at full size with the flow in flow/ and the
synthesis script in tools/. Slack is the flow's own figure at SS (0.63 V,
100 C) with the flow's constraints, in ps, after the stage's repair. Hold is
the worst hold slack at the last stage reached. Overflow is the global
router's total overflow in tracks. DRC is the router's violation count after
detailed routing. Area is the core area. Figures of sign-off itself are in
the sign-off reports, not here.

.. table:: Layout runs

   ===  ===========================  ========  =======  =========  ==========  ========  ======  ==============  ===========================
   No.  Run                          Stage     WNS      TNS        Hold        Overflow  DRC     Area (um2)      Record
   ===  ===========================  ========  =======  =========  ==========  ========  ======  ==============  ===========================
   1    four lanes, first flow       route     -643.9   n/a        -427.6      10,386    2,041   484 x 242       trial_synthesis.rst
   2    one lane                     route     -40.7    -1,494     +1.8        45        6       334 x 167       one_lane_layout.rst
   3    one lane, gate enables held  route     -0.7     -0.7       -3.1        69        8       334 x 167       one_lane_layout.rst
   4    m_axis_tlast reset (CI)      route     -43.9    n/a        -2.8        n/a       6       334 x 167       this table
   ===  ===========================  ========  =======  =========  ==========  ========  ======  ==============  ===========================

Run 1 was made on an earlier version of the flow scripts and is not
repeated. Its TNS was not recorded. Run 3 was also judged by the first
whole sign-off run (first_signoff.rst): setup met at every corner, +14.6 ps
at SS, and hold -1.8 ps at FF on one path.

Run 4 is the CI run of a clean checkout at commit 'Bench: install order
check and a denser burst answer two surviving mutants', whose RTL differs
from run 3 only in the reset of m_axis_tlast. The small change moved
placement enough to cost 43 ps at global routing in the flow's estimate,
which shows how little margin the flow's own timing has. Its TNS and
overflow were not read.
