.. ============================================================================
.. signoff.rst : whole sign-off runs on layout runs 9 and 11
.. ============================================================================

===============================
Run record: whole sign-off runs
===============================

Two whole sign-off runs were made with ``make signoff SIGNOFF_ARGS="-j 4
--record"``, after the finish stage and the GDS merge, on the RTL of the
freeze. The first, on layout run 9, was stopped once its IR drop had failed,
after 24 of its checks. The second, on layout run 11 with the denser M9 mesh,
ran whole and ended with::

   SIGNOFF FAIL kex_engine (not signed off): 26 passed; failed: clocks; open: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make checks``) were run on layout run 11 after
it, with that run's parasitics.

1 Results
=========

The checks of both runs are listed below. A dash marks a check that the
first run did not reach.

.. table:: Checks of the whole runs

   ================  ==========  ==========  ==========================================================
   Check             Run 9       Run 11      Figures and failing items (run 11)
   ================  ==========  ==========  ==========================================================
   lock, design,     pass        pass
   size, structure
   bench, coverage   pass        pass        every bench run passes; coverage above 90% of lines and
                                             branches
   equiv, rtl        pass        pass
   crossings         pass        pass
   gatesim           pass        pass        synthesized and final netlists, four start states
   placement, grid   pass        pass
   macros            pass        pass
   lvs               pass        pass
   electrical        pass        pass        slew, capacitance and port buffers
   slack             pass        pass        setup +26.2 ps at SS, hold +4.1 ps at FF, in func and
                                             shift
   corners,          pass        pass
   parasitics
   power             pass        pass        115.3 mW at TT on the workload
   ir                fail        open        VSS 5.6% (39.2 mV) at the east edge; VDD not measured,
                                             see section 2
   clocks            pass        fail        port skew: spare_81_10, a spare scan flop on a scan port
                                             path, 42.7 ps after the mean at SS against 37.0 ps; 2 of
                                             1,098 port registers
   sdc,              pass        pass
   constrained,
   exceptions
   drc, routing      --          pass        no marker beyond the 14 rules that stock blocks break
   mutants, goals    --          pass        29 of 30 and 17 of 20 mutants; 167,849 cycles x 1 lane
   record            --          n/a         17 figures written to runs/signoff.csv
   ================  ==========  ==========  ==========================================================

2 IR drop
=========

Run 9 dropped 17.4% on VDD and 9.3% on VSS, worst at the east edge, where no
bump stood and the M9 straps were 25 um apart. Layout run 11 has 1.6 um M9
straps on a 5.4 um pitch and bumps centred on the core (kex_engine:
Specification, section 12.5).
Its VSS drop fell to 5.6%, still above the specification's 3%. The VDD item
did not run: the feed point list of that run held points below and above the
M9 straps, which the generator trims past the last M8 strap, and sign-off
rejected the first of them (power.sources ['M9', 13.96, 4.59] lies on no
wire of VDD). The committed list keeps to the drawn straps, and a clean
checkout's CI run built it from the same layout. A scratch analysis with
the router's grid solver, outside the flow, with the instance powers of run
9's sign-off and the feed points on the drawn straps, read 5.0% on VDD for
run 11, against 13.5% for run 9 by the same method (sign-off read 17.4%
there). Most of the drop that is left lies in
the 0.12 um M5 straps that carry current between M8 straps 27 um apart.
Wider M5 straps or M8 straps at half the pitch are the next layouts to try.

3 Shift mode hold at FF
=======================

The design review asked for sign-off's hold in mode shift at FF, where
scan_en holds every clock gate open (its finding 12). Run 11 met it with
+4.1 ps, on the same path as in mode func::

   Startpoint: g_lane[0].lane_active_held$_DFF_P_
   Endpoint: g_lane[0].u_field_lane.job_session[9][4]$_DFFE_PP_

4 Project checks
================

check-floorplan (25 items), check-reset and check-scan passed on layout run
11. check-clocks failed, as signoff/pending lists. Its figures follow.

.. table:: check-clocks on layout run 11, clk_core

   ======  ======  ================  ==========  ==========================
   Mode    Corner  Insertion (ps)    Skew (ps)   SRAMs ahead of the mean
   ======  ======  ================  ==========  ==========================
   func    SS      432.1 to 511.8    79.6        -5.6 to 202.7 ps
   func    FF      271.2 to 343.9    72.7        -14.7 to 125.2 ps
   shift   SS      as func           79.6        as func
   shift   FF      as func           72.7        as func
   ======  ======  ================  ==========  ==========================

clk_fab's skew is 1.9 ps at SS and 2.2 ps at FF. The worst clock pin slew is
44.2 ps at SS.

5 Not checked
=============

The first run was stopped after 24 checks, so drc, routing, mutants, goals
and record did not run on layout run 9. The VDD drop of layout run 11 was
not measured by sign-off. The project's checks ran on layout run 11 by
their scripts directly, not through ``make checks``, because the committed
Makefile, which now lists the power grid script among the stages' inputs,
would have rebuilt the layout first.
