.. ============================================================================
.. clock_offset.rst : SRAM clock offset and skew, layout run 38
.. ============================================================================

================================================================
Run record: SRAM clock offset and clock skew, layout run 38
================================================================

On layout run 37, the layout of release 1.1, check-clocks found four of the
hash unit's six SRAMs clocked after the clk_core registers' mean at FF, and
the skew at FF above run 33's. Trials 38a to 38c and run 38 took run 37's
placement through the clock tree, routing, repair and finish stages with a
changed clock tree stage. Run 38 is the layout of release 1.2. Figures on the
flow's extraction come from check-clocks read with the SPEF of the last
repair round, and those on sign-off's parasitics from check-clocks read with
sign-off's SPEF.

1 Cause
=======

Every SRAM takes its clock from a BUFx8 beside its clock pin, which hangs on
the net of its branch's root. The trim chains that balance the branches
stood in front of the roots, so an SRAM was early on its registers only by
the depth of its branch's tree. The hash gate stands at its registers'
centroid (82, 72 um), in the south of the hash unit, and its six SRAMs stand
in two columns up to 194 um high. Their taps hang on the gate's output by
about 120 um of unbuffered wire, 29.4 fF of it. The lines below follow the
latest of them (state bank 0) on sign-off's parasitics at FF, against the
branch's register mean of 253.5 ps and the clock's of 248.5 ps.

::

   u_hash_gate.u_icg/CLK                   163.9 ps   slew   8.3 ps
   u_hash_gate.u_icg/GCLK                  183.7 ps   slew  47.9 ps
   sram_clock_buffer_12/A                  218.6 ps   slew 114.6 ps
   sram_clock_buffer_12/Y                  252.4 ps   slew  27.6 ps
   u_hash_unit.u_state_bank0.u_macro/clk   256.0 ps   slew  22.0 ps

The wire from the gate to the tap takes 35 ps at every corner, and the tap
buffer, with a 115 ps input slew, another 34 ps. The branch's tree below the
gate is mostly cells and takes 70 ps at FF against 121 ps at SS. The
least early SRAM was thus 5.3 ps ahead of the register mean at SS, and at FF
four of the six hash SRAMs were 3.0 to 7.5 ps behind it.

The FF skew has a similar cause. The centre buffer of the trunk drove the
east spine over 148 um of wire, 35.3 ps at FF on sign-off's parasitics, and
three of the four east branches were 11 to 17 ps behind the register mean at
FF, after a balance made at SS alone.

2 Fix
=====

- The trim chain of a branch stands between the root and its tree. The SRAM
  taps stay on the root's own net, ahead of the chain, so each SRAM is early
  by its branch's trims as well as by its tree (trial 38a).
- The balance reads the earliest and the latest register of every branch at
  both corners, from the late and early arrivals of the flow's two corners.
  It chooses the chain lengths that bring the larger of the two skews down,
  starting from the best common latest arrival at SS and then changing one
  chain at a time. A trim counts at FF with the ratio of FF to SS delay that
  the standing chains show (0.50 to 0.60). A trim that every branch would get
  is left out, and a gain under 5 ps is not taken (trial 38b).
- Each spine buffer stands halfway between the centre buffer and the mean of
  its roots, which halves the wire delay of the trunk's long legs (run 38).

Trial 38c set the kit's via resistances in the database before the flow's
extraction, as sign-off's extraction does. Its SPEF came out byte-equal to
that of trial 38b, so the change was dropped. Sign-off's extraction still
reads the trunk's east leg 4.9 ps slower at FF than the flow's does (run 37),
and the cause of that difference was not traced.

3 Results
=========

The table gives check-clocks in mode func (shift gives the same figures) and
the flow's own slack after its repair stage.

.. table:: Clock figures of runs 37 and 38 (SRAM figures are estimates on typical-only views)

   ==========  ===========  ===========  ===========  ==============  ==============  =====  =====  ========
   Run         Parasitics   Skew SS      Skew FF      SRAMs early SS  SRAMs early FF  WNS    Hold   Overflow
   ==========  ===========  ===========  ===========  ==============  ==============  =====  =====  ========
   37          flow         33.6 ps      36.4 ps      14.9 to 100.0   -1.9 to 65.0    +15.0  +10.3  137
   37          sign-off     34.4 ps      46.0 ps      5.3 to 100.6    -7.5 to 68.2
   38a         flow         51.5 ps      46.2 ps      130.3 to 194.6  63.1 to 119.8   +15.1  +10.3  96
   38b, 38c    flow         32.4 ps      44.6 ps      84.9 to 150.3   36.2 to 93.4    +15.4  +7.2   114
   38          flow         36.7 ps      37.7 ps      87.4 to 176.6   39.6 to 111.6   +15.2  +9.9   119
   38          sign-off     33.5 ps      42.5 ps      87.7 to 177.1   37.6 to 112.4
   ==========  ===========  ===========  ===========  ==============  ==============  =====  =====  ========

Trial 38a mends the offset but balances only the branch means at SS. It left
lane 1's gate branch (409.7 to 434.8 ps) at the early end and lane 2's
(436.4 to 461.2 ps) at the late end, so the skew at SS rose to 51.5 ps.
Trial 38b brings SS down to 32.4 ps, with FF left as the larger. Run 38
brings the two corners together on the flow's extraction. On sign-off's
parasitics its skew is no worse than run 33's (37.6 ps at SS, 42.8 ps at
FF), and still above the 30 ps of the clock budget, so the skew stays open
in signoff/pending. The SRAM offset passes at every corner and mode.

The routed balance of run 38 took one round (register skew 69.6 ps after
routing, 38.3 ps after the round on the flow's derated arrivals, against
36.9 ps that the balance expected). The trims now stand behind the clock
gates, so each gate's enable is timed against a clock earlier by the gate's
trims, none to seven of them (up to about 180 ps at SS). The repair stage
met setup and hold all the same.

4 Revision B0 and sign-off
==========================

B0 was cut on run 38 by the metal-only ECO stage: 67 nets routed again with
0 router violations, 20 spare cells for change 1 and 10 for change 2, and
the flow's slack after it +13.8 ps setup and +9.9 ps hold.

One ``make signoff SIGNOFF_ARGS="-j 12 --record"`` from a clean checkout of
commit 'Clock tree: SRAM taps ahead of the trims, trims set for both
corners' skew, spines halfway out' rebuilt run 38 from synthesis on, with a
3_place database and a 6_final DEF byte-equal to those of the run above. It
ended with::

   SIGNOFF PASS kex_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kex_engine_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL signoff: project checks

The project's checks failed only on check-clocks' four skew items (33.5 ps
at SS and 42.5 ps at FF, in func and shift), which stay open in
signoff/pending; its SRAM offset and clk_fab items passed, and so did
check-floorplan, check-final, check-bumps, check-reset and check-scan. B0's
checks passed: b0-xor (35 layers below M1 equal), b0-equiv, b0-scan and
b0-final. check-clocks printed, in mode func (shift printed the same)::

   func SS clk_core: 20488 registers, insertion 376.1 / 396.9 / 409.6 ps (least, mean, most), worst clock pin slew 40.5 ps
   FAIL  func/SS/clk_core/skew: 33.5 ps over the registers, limit 30.0 ps
   pass  func/SS/clk_core/sram_offset: 26 SRAMs 87.7 to 177.1 ps ahead of the register mean
   pass  func/SS/clk_fab/skew: 1.9 ps over the registers, limit 30.0 ps
   func FF clk_core: 20488 registers, insertion 218.8 / 238.9 / 261.3 ps (least, mean, most), worst clock pin slew 25.8 ps
   FAIL  func/FF/clk_core/skew: 42.5 ps over the registers, limit 30.0 ps
   pass  func/FF/clk_core/sram_offset: 26 SRAMs 37.6 to 112.4 ps ahead of the register mean
   pass  func/FF/clk_fab/skew: 1.7 ps over the registers, limit 30.0 ps

The figures below are A0's from that run. B0's setup at SS and
its hold equal them, and its other slacks lie within 3.2 ps of A0's.

.. table:: Sign-off figures of run 38 (paths that touch an SRAM are estimates)

   ================================  ======================================
   Item                              Run 38
   ================================  ======================================
   setup, func, SS                   +13.1 ps, to lane 2's result gate enable
   hold, func and shift, SS          +25.6 ps
   hold, func and shift, FF          +9.7 ps
   worst slew                        297.4 ps against 320 ps
   port skew, clk_core, func         16.1 ps at SS against 37.0 ps
   clock pin slew, TT                27.6 ps against 60 ps
   static IR drop                    VDD 2.60%, VSS 2.62%
   power, TT, workload               170.9 mW
   mutants                           27 of 30, 18 of 20 in control logic
   routing                           0 opens, 0 shorts, 0 violations
   ================================  ======================================

The worst setup path runs from the core reset synchronizer to a clock gate's
enable. The gate's registers now stand behind the trims, so the enable is
timed against an earlier clock than on run 37 (+20.0 ps there).

``make handoff`` filled the hand-off folders of both revisions from that
run, and ``make views`` and ``make b0-views`` give the models' clk_core
minimum period as 725.6, 595.1 and 565.1 ps at SS, TT and FF for A0, and
726.9, 595.1 and 565.1 ps for B0, on the flow's extraction.

5 Not checked
=============

The SRAM views are typical only, so the offsets and the SRAMs' input hold at
FF are estimates. The earlier SRAM clock shortens the write paths from the
registers beside the SRAM pins by up to 177 ps at SS; sign-off's slack check
covers them, on the same estimate.
