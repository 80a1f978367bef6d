.. ============================================================================
.. reset_and_b0_fixes.rst : register bridge resets and B0's issue logic
.. ============================================================================

===================================================================
Run record: register bridge resets, B0's issue logic, layout run 34
===================================================================

Two reset faults of the register bridge lost register writes, and B0 of
release 1.1, cut from layout run 33, did not follow the patched RTL. The
bridge faults change A0's RTL, so the design was laid out again as layout
run 34, and B0 was cut from it with a mended ECO stage.

1 Access in the last edges of a fab reset
=========================================

The bridge's fab state machine stayed in FAB_IDLE while rst_fab, the output
of its two-flop reset synchronizer, was high. An AHB-Lite manager may start a
transfer in the first cycle after rst_fab_n rises, while rst_fab is still
high for two more clk_fab edges. Such an address phase was ignored, and since
ahb_hreadyout is decoded from FAB_IDLE, its data phase ended at once with
OKAY and the access was never performed.

The state machine now takes an address phase during the reset into FAB_HOLD,
which keeps ahb_hreadyout low and launches once rst_fab has fallen, as
FAB_LAUNCH does. A transfer under way when the reset asserts is still ended,
and an ERROR response runs its second cycle.

The bridge's unit bench drives a read and a write of HKDF_SALT2 with the
address phase on the first, second and third clk_fab edge after rst_fab_n
rises, at release offsets of 100 to 1,900 ps: 114 cases. Each must be
performed once, after at least one wait state, and a read must return the
stored value.

2 Request cleared after a core reset ends
=========================================

The request toggle, address and write data were cleared under rst_fab &
core_reset_fab. core_reset_fab reaches clk_fab through a two-flop
synchronizer, so it still shows a core reset for up to two clk_fab edges
after the core has left it. A fab reset that started just after a core reset
ended could clear a request that the core was about to perform. The core
then read word 0 instead of writing, and the cleared toggle counted as a
second request.

The clear now needs both resets seen at four clk_fab edges in a row. The
core was then in reset well after the last launch, and has dropped that
request unperformed. A three-bit history register holds the condition of
the last three edges.

The unit bench launches a write of HKDF_SALT0 at the edge after its address
phase, with rst_core_n rising 3 ns before that edge and rst_fab_n falling
300 ps after, for nine clk_fab cycles. It sweeps the clk_core phase over a
whole period in 25 ps steps (30 cases) and checks that exactly one access
reached the core, the write with its own address and data.

.. table:: The two new tests of the bridge's unit bench

   ==============================  ==================  ==================
   Test                            Old bridge          New bridge
   ==============================  ==================  ==================
   access after a fab reset        76 of 114 missed    0 missed
   request across both resets      19 of 30 missed     0 missed
   bench                           BENCH FAIL          BENCH PASS
   ==============================  ==================  ==================

On the old bridge every miss of the first test is an address phase on the
first or second edge after the release. In the second test the write is
lost at clk_core phases of 525 to 725 ps, and at 250 to 500 ps it is
performed and followed by an extra read of word 0. Both tests also pass
at four other clk_fab phases. All unit benches pass on the new RTL
(scripts/units.sh, 14 benches).

3 B0's issue logic
==================

B0 of release 1.1 failed sign-off's rtl and gatesim checks on run 33 (Run
record: layout of the recovered netlist, section 9). The layout of run 33's
commit was rebuilt and its netlist read. The issue logic reads the
key-generation queue through two nets: keygen_pending, the OR of the 64
keygen_wait registers, and keygen_wait[scan_slot], the queue's bit at the
slot pointer. One gate computes the complement of issue_shared from
keygen_pending. Two others combine keygen_pending, keygen_wait[scan_slot]
and terms of shared_wait and the pointer into the issue candidate and the
pops, and synthesis was free to build them on the fact that
keygen_wait[scan_slot] is 0 whenever keygen_pending is 0. The ECO fed
keygen_pending & ~lanes_crowded to all three readers. With the flag set and
a key generation waiting, these gates saw keygen_pending at 0 beside a
waiting bit, which A0 never shows them, and with no shared secret waiting
the key generation was never issued, as the gate-level contexts run showed.

The ECO stage now values the cone of the keygen_wait and scan_slot
registers and finds every net at its edge that depends on keygen_wait and
is read outside it. Each must be keygen_pending or keygen_wait[scan_slot],
in either polarity, and constant with the queue empty, or the stage stops.
At those readers alone, each such net is replaced by its value with the
queue empty whenever lanes_crowded & shared_pending. The issue logic then
sees A0's case of no key generation waiting, which issues the shared
secret, as B0's rule does. The keygen_wait registers' own next state still
reads the bits themselves. No net carries shared_pending whole, so the
stage forms it from the fewest nets that each carry the OR of a group of
shared_wait bits, two on runs 33 and 34.

The stage's first version of this took, for the complemented
keygen_wait[scan_slot], an inverter on a net that had matched it over the
sampled patterns. That net was a different function, and sign-off's equiv
found it. The gates now read the very net that each reader read in A0.

::

   run 33's ECO, on the rebuilt run 33:
   FAIL  equiv   fail registers: ... u_session_scheduler.issue_lane, issue_state,
                 keygen_wait (64), scan_slot (6), start_session (6), start_context,
                 start_kind, stage_valid: 86 scheduler registers differ
   first version, on run 34:
   FAIL  equiv   fail registers: 76 of 20372 registers' next states differ from the
                 synthesised netlist: u_session_scheduler.issue_lane[0], ...
   final version, on run 34:
   PASS  equiv   6 of 6 items passed, 115 s

The run 33 line was read with the patched RTL of the bridge mend, so 47
bridge registers differed there as well, and three registers had no partner.
These are left out of the count above.

On run 34 change 1 takes 16 gates and a flop (15 in release 1.0), with two
gate levels between the flag and A0's logic, and change 2 takes 9 gates and
a flop.

4 B0's sign-off configuration
=============================

B0's configuration named its own routed netlist as files.synth. Sign-off's
equiv proves the final netlist against files.synth, so B0's check compared
the netlist with itself and passed on run 33 while 85 registers differed
from the RTL. It now names the synthesis of the patched RTL, which make
signoff builds. The lines of section 3 are that check.

5 Layout run 34
===============

Run 34 is the layout of the mended RTL, with the flow unchanged since run
33, at eight threads.

.. table:: Layout runs 33 and 34 on the flow's extraction at SS

   ==========================  ==========  ==========
   Figure                      Run 33      Run 34
   ==========================  ==========  ==========
   synthesized cells           89,406      89,265
   placed setup (ps)           +10.1       +10.6
   routed setup (ps)           +15.0       +15.0
   hold (ps)                   +6.1        +6.3
   global overflow (tracks)    20          26
   router violations           0           0
   cells after placement       104,672     104,052
   cells of the final layout   114,230     114,060
   SLVT share, final           9.9%        9.6%
   spare cells                 2,833       2,809
   B0 setup (ps)               +2.2        +10.5
   B0 hold (ps)                n/a         +6.7
   ==========================  ==========  ==========

The outline is that of runs 29 to 33 (core 391.50 x 196.02 um), and the
project's floorplan check passes all 30 items on the placed and the final
database. B0's ECO routed 65 nets again with no router violation, and its
instances, masters, places and clock nets equal A0's.
