.. ============================================================================
.. b0_trial.rst : first metal-only ECO trials of revision B0
.. ============================================================================

=============================================
Run record: first ECO trials of revision B0
=============================================

Revision B0 was cut as a trial on two A0 layouts: layout run 15, and the
layout of CI's clean checkout of commit 'Run record: whole sign-off of run
15, the clock tree of run 16, power grid trials; pending rows follow run 16'
(run 16's flow), with ``make b0-layout b0-netlist b0-gds b0-xor`` at four
threads. A0 is not signed off, so neither trial is a release.

1 Bench
=======

``make b0-bench`` on the patched RTL and bench (commit 'Revision B0:
directed bench runs for both changes, and B0's run list in its bench and
design description') passed all twelve runs: A0's ten, issue_order and
replay_flag. The malformed run expects STATUS.REPLAY in B0, since its case
holds replays. On A0's RTL, issue_order, replay_flag and malformed fail as
they must, and pass with ``+revision=A0``. issue_order observes the choice at
12 busy contexts on lane 2 and at 13 on lane 1; at three lanes a balanced
fill cannot show lane 0's choice, and at two or four lanes the run fails by
design because every probe's two jobs end on equally loaded lanes.

2 Layout
========

The ECO stage found every net by query and used the spares below on run
16's layout.

.. table:: ECO of B0 on run 16's layout

   ========  ======  =====  =====================================================
   Change    Gates   Flops  Spares
   ========  ======  =====  =====================================================
   1         12      0      NAND2, NOR2 and AO22 of groups 120, 128, 163 and 171,
                            26 to 36 um from the logic
   2         9       1      SDFHx1 spare_178_11 on a clk_core leaf and in chain 3,
                            with gates of groups 123, 127, 128 and 178
   ========  ======  =====  =====================================================

Each rewired input was compared with B0's expression over all its input
patterns (65,536 for the issue select and the STATUS read data, 524,288 for
the flag's input, 64 for the interrupt). 55 nets were routed again with no
router violation, and every instance, master, place and clock net equals
A0's. The comparison of the GDS below M1 found 35 layers equal and left 23
layers of M1 and above out, as it must.

.. code-block:: text

   gds_xor: pass, 35 layers below M1 equal

3 What failed
=============

Setup on the flow's extraction of B0 is -371.3 ps (TNS -52.2 ns), against
-19.6 ps on A0, on paths through change 1. The lanes' busy counts stand in the
scheduler strip and the OR of the 64 key-generation flags that change 1 gates
stands in the south-west, beside the handshake control, so the new term
crosses about 200 um through spare gates of drive 1. On run 15's layout the
same change missed by 417.5 ps. A metal-only change cannot move cells, so A0
must place the issue select beside the busy counts, with spare groups there,
before B0 can close (review row 38).

The equivalence check of the B0 netlist with the patched RTL was run on the
first trial (run 15's layout) and gave no answer, which is not a pass. It was
not run on the second. Sign-off of B0 (signoff/kex_engine_b0.toml) was run
only for its frozen check on the first trial, which passed 5 of 5 items.

4 A third trial
===============

On layout run 18, with the scheduler's job masks placed beside the busy
counts, the ECO stage stopped before its first edit with this message,
because synthesis and repair had shared a part of the OR of the 64
key-generation flags with other logic, so the single net that change 1 gates
does not exist there:

.. code-block:: text

   eco_b0: keygen_pending over 64 keygen_wait registers: net44882 (-)
   Error: eco_b0.tcl, 535 eco_b0: u_session_scheduler._0566_, a part of the
          keygen_wait OR, is read outside it by u_session_scheduler._2701_

The stage must find another point to gate, such as the select's output, or
A0 must keep the OR whole (a dont_touch on its cells), before B0 is cut on
that layout.


5 The select gated on run 18
============================

The ECO stage now gates the select itself where no single net carries
keygen_pending to it. It first looks for the OR's net as before. When an
inner node of the OR is read outside it, the stage finds shared_pending over
the 64 shared_wait registers and issue_shared over both queues by their
values, and each gate that reads an issue_shared net outside the select takes
issue_shared | (shared_pending & every lane above 12) instead. A net over the
keygen_wait bits that is read elsewhere, other than the OR's own net or an
issue_shared net, stops the stage. Readers of shared_pending alone keep A0's
function, which B0 does not change.

The stage was run on a copy of layout run 18 (CI's clean checkout of commit
'Clock trunk nets named apart from their buffers; the scheduler's job masks
and slot pointer placed mid-die') with ``make b0-layout b0-netlist b0-gds
b0-xor`` at four threads. It found the nets below.

.. code-block:: text

   eco_b0: keygen_pending over 64 keygen_wait registers: net44882 (-)
   eco_b0: u_session_scheduler._0566_, a part of the keygen_wait OR, is read outside it by u_session_scheduler._2701_
   eco_b0: shared_pending over 64 shared_wait registers: u_session_scheduler._0924_ (+)
   eco_b0: issue_shared over both queues, 193 patterns: net18018 (-), net18019 (-), u_session_scheduler._1125_ (+)

Six inputs of four gates were rewired, and each matched B0's expression over
all 131,072 patterns of the busy counts, issue_shared and shared_pending. A
copy of the stage with the shared_pending term wired wrongly into the new
AOI22 stopped at that check. The table gives the spares used.

.. table:: ECO of B0 on run 18's layout

   ========  ======  =====  =====================================================
   Change    Gates   Flops  Spares
   ========  ======  =====  =====================================================
   1         15      0      NAND2, NOR2 and AO22 of groups 120, 166 and 168 for
                            the compare, 10 to 19 um from the busy counts, and
                            INV, NOR2, AOI22 and AO22 of group 128 beside the
                            select, 6 to 7 um from it
   2         9       1      SDFHx1 spare_128_10, with gates of groups 123, 127,
                            128 and 173
   ========  ======  =====  =====================================================

61 nets were routed again with no router violation, every instance, master,
place and clock net equals A0's, and the GDS comparison passed.

.. code-block:: text

   gds_xor: pass, 35 layers below M1 equal

Setup on the flow's extraction of B0 is -430.0 ps (TNS -57.5 ns), against
+7.6 ps on A0, and hold is +5.1 ps. The worst path runs from busy_count[1][2]
through the compare and the select to shared_wait[62], and loses 218 ps on
the wire from spare_168_8 near the busy counts to spare_128_3 beside the
select. Run 18 moved the job masks mid-die, but the select and the OR of the
key-generation flags still stand about 180 um south of the busy counts, so
change 1 cannot close on this layout either (review row 38).

The rewired gates leave remap47401 and rebuffer18019 without a load, and
remap47400 drives only remap47401. These cells stay in place, as a
metal-only change requires.
issue_shared and shared_pending are found over a sample of the 128 queue
registers, as keygen_pending is over its 64, so that match is no proof. The
equivalence check of the B0 netlist and B0's sign-off were not run on this
layout.


6 Directed tests in one run
===========================

With the latency run, A0's bench has eleven runs, and B0's list of A0's runs
and its two directed runs came to thirteen, one more than sign-off accepts.
issue_order and replay_flag now share one run, ``+test=issue_order
+test_next=replay_flag``. After issue_order the bench counts its missing
outputs as at the end of any run, holds both resets low as at power-up,
clears its own state and starts replay_flag. Errors and core cycles carry
over, so the run ends in BENCH PASS only when both tests pass. replay_flag
runs even after issue_order has failed, so that one run shows both results.

``make b0-bench`` passed all twelve runs. In the shared run, issue_order
ended at core cycle 1,283,453 and replay_flag at 44,380 with the same sweep
patterns, as each does when run alone. Sign-off's design and bench checks of
B0 (signoff/kex_engine_b0.toml with ``--only design,bench``) passed 14 of 14
and 16 of 16 items, with 12 runs against a limit of 12.

The shared run was also made to fail. In two of the B0 rows below, one
expectation was inverted in a copy of the bench, not in the patches. The
table gives the errors that each test reported.

.. table:: Shared run against a failing test

   ===========================================  ===========  ===========  ==========
   RTL and bench                                issue_order  replay_flag  Result
   ===========================================  ===========  ===========  ==========
   A0                                           1            55           BENCH FAIL
   A0 with ``+revision=A0``                     0            0            BENCH PASS
   B0, issue_order's probe order inverted       7            0            BENCH FAIL
   B0, one STATUS.REPLAY expectation inverted   0            1            BENCH FAIL
   B0                                           0            0            BENCH PASS
   ===========================================  ===========  ===========  ==========

The twelve runs took 97 s and 106 s in two runs of sign-off's bench check,
against the 40 s that sign-off advises for its gate-level and mutant checks,
and issue_order alone takes about 35 s of that. The shared run was not
simulated with the four-state simulator.


7 Change 1 through a registered flag, on run 21
===============================================

On layout run 21, with the busy counts beside the job masks, the ECO of
section 5 still missed setup by 356.5 ps (TNS -48.5 ns). The path ran from
busy_count[1][3] through six levels of spare x1 gates, 630 ps in all, into
the select, which A0's own path from the 64-input OR of keygen_wait reaches
at 804 ps with 35 to 47 ps of slack.

Change 1 now registers its decision. The compare of every lane's busy count
feeds a spare scan flop, lanes_crowded, so it has a whole cycle, and the
flop's output joins the select through two gates. The RTL patch, the
interface (section 7.1) and the ECO stage changed with it, and the flop is
found by query beside the busy counts, on a clk_core leaf and in a chain,
like the replay flag's. The stage was run with ``make b0-layout b0-netlist
b0-equiv`` on a copy of run 21 at four threads.

.. table:: ECO of B0 on run 21 with the registered flag

   ========  ======  =====  ============================================
   Change    Gates   Flops  Levels
   ========  ======  =====  ============================================
   1         15      1      4 from the busy counts to the flop's D, 2
                            from the flop into A0's logic
   2         9       1      as in section 5
   ========  ======  =====  ============================================

The flag's own paths pass: +139.5 ps of setup and +54.3 ps of hold at the
flop's D, and +49.0 ps from its output to the select. B0's worst setup is
-30.4 ps (TNS -393.6 ps over 37 endpoints), and hold stays at +5.1 ps. The
misses are A0's own issue paths, which now pass the spare gate that merges
the flag: the select's inputs read -30.4, -12.6 and -8.4 ps, where A0 left
60.0, 43.8 and 46.8 ps. The nearest spare AO22 or AOI22 stands 9 to 12 um
from the select and is an x1 RVT cell, which costs 40 to 70 ps with its wire
and slows A0's drivers by another 10 to 15 ps with its load. Six ways of
merging the flag were tried, from -59.5 ps to the -30.4 ps kept.

The function check matched every rewired input and reader over all its
patterns, and two miswired copies (a busy count bit swapped, and the flop's
inverted output fed to the select) stopped at that check. ``make b0-equiv``
proved the B0 netlist equivalent to the patched RTL, with spare_203_10
paired with lanes_crowded and spare_128_10 with the replay flag. The B0
bench passed all its runs. Its probes stand about 250 cycles apart, so it
passes with or without the register, and only the equivalence proof holds
the one-cycle delay.

Change 1 cannot close by metal alone on these layouts. A0 must leave more
slack at the select's inputs, or place a spare group with a faster AO22
beside the select, before B0 is cut for sign-off.
