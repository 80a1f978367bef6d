.. ============================================================================
.. first_signoff.rst : the first whole sign-off run
.. ============================================================================

=====================================
Run record: first whole sign-off run
=====================================

The sign-off command was run whole on layout run 3 (one lane), after the
finish stage and the GDS merge, with four cores. The RTL was that of commit
'Clock check: skew, insertion delay and SRAM offset at each mode and corner',
which differs from the later RTL only in the reset of m_axis_tlast. The run
took about 95 minutes and ended with::

   SIGNOFF FAIL kex_engine (not signed off): 10 passed; failed: gatesim, equiv, rtl,
   structure, crossings, placement, macros, antenna, power, drc, corners, parasitics;
   open: grid, routing, ir, lvs, slack, clocks, electrical, record

Every check listed as failed failed only because signoff/pending still held
a row for it from before the run ("nothing fails under the pending row").
Those rows were then removed, so the same layout now gives OPEN.

.. table:: Checks of the first whole run

   ================  ========  ==============================================================
   Check             Verdict   Figures and failing items
   ================  ========  ==============================================================
   lock, design      pass
   bench, coverage   pass      coverage above 90% of lines and branches
   size, structure   pass
   equiv, rtl        pass      rtl: 2 of 65,086 points rest on random cycles
   crossings         pass
   gatesim           pass      synthesized and final netlists, three random starts and all ones
   placement         pass
   macros, antenna   pass
   power             pass
   mutants, goals    pass      handshake_cycles x lanes 167,849
   corners,          pass
   parasitics
   sdc               pass
   constrained       pass
   exceptions        pass
   drc               pass      on 123 of 612 windows, SRAMs as black boxes
   slack             open      setup met everywhere (+14.6 ps at SS); hold -1.8 ps at FF on one
                               scan path, multiplier operand to add-subtract scan input
   routing           open      6 M4 spacing and 2 M4 shorts at SRAM pins, one short to VSS
   lvs               open      the same short to VSS
   grid, ir          open      no block pins and no power sources given for VDD and VSS
   electrical        open      slew up to 0.44 ns at 22 repair buffers (limit 0.32 ns),
                               52 input ports reach logic with no buffer
   clocks            open      clock pin slew at TT 69.3 ps on 9 pins, against 60 ps
   ================  ========  ==============================================================

Some lines of the report, as printed::

   OPEN  slack        32 of 36 items passed, 1843 s
           fail hold/func/FF: -0.001822 ns (at least 0), ... buffer_a[0][191]$_DFFE_PP_/QN
                to ... u_addsub.operand_b[213]$_DFFE_PP_/SI; 1 of 43999 endpoints miss
   OPEN  grid         5 of 7 items passed, 698 s
           fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
   OPEN  clocks       14 of 16 items passed, 3228 s
           fail slew/func/TT: 69.326 ps (at most 60), ... 9 of 20977 pins over

Sign-off's setup slack at SS (+14.6 ps) is better than the flow's estimate at
global routing (-0.7 ps), because the flow times with estimated parasitics
and its own derates. The next layout work follows from the open items: power
sources at the bump points for grid and IR, port buffers, slew repair after
routing, the remaining hold path, and the short and spacing markers at the
SRAM pins, which need more room or a pin-access blockage at the macro edges.
