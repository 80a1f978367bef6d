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

