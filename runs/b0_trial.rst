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
