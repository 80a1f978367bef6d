.. ============================================================================
.. reset_and_b0_fixes.rst : register bridge resets and B0's issue logic
.. ============================================================================

==========================================================================
Run record: register bridge resets, B0's issue logic, layout runs 34 to 37
==========================================================================

Two reset faults of the register bridge lost register writes, and B0 of
release 1.1, cut from layout run 33, did not follow the patched RTL. The
bridge faults change A0's RTL, so the design was laid out again, and B0 was
cut from each layout with a mended ECO stage. Run 34 laid out the first
version of the bridge mend and run 35 the second. Runs 36 and 37 lay out
the same RTL with more fast spares for the mended ECO, and run 37 keeps
the lane cells in their tiles. Run 37 is the layout of release 1.1.

1 Access in the last edges of a fab reset
=========================================

The bridge's fab state machine stayed in FAB_IDLE while rst_fab, the output
of its two-flop reset synchronizer, was high. An AHB-Lite manager may start a
transfer in the first cycle after rst_fab_n rises, while rst_fab is still
high for two more clk_fab edges. Such an address phase was ignored, and since
ahb_hreadyout is decoded from FAB_IDLE, its data phase ended at once with
OKAY and the access was never performed.

The state machine now takes an address phase during the reset into a hold
state, which keeps ahb_hreadyout low and launches once rst_fab has fallen,
as FAB_LAUNCH does. A transfer under way when the reset asserts is still
ended, and an ERROR response runs its second cycle.

The first version of the mend had one hold state, kept for as long as the
reset lasted. Its flops can power up in that state, and the bridge would
then have launched an access with whatever address and data its registers
held once the reset ended. There are now two hold states, FAB_HOLD_FIRST
and FAB_HOLD_SECOND, because rst_fab stays high for two clk_fab edges after
the release. An access still held after both was started while rst_fab_n
was low, and ends with the two-cycle ERROR response, as does a hold state
that the flops power up in. The first version was laid out as run 34
before the fault was seen, and was not signed off.

The bridge's unit bench drives a read and a write of HKDF_SALT2 with the
address phase on the first, second and third clk_fab edge after rst_fab_n
rises, at release offsets of 100 to 1,900 ps: 114 cases. Each must be
performed once, after at least one wait state, and a read must return the
stored value. Two more tests start the bridge from each of its eight fab
state values with random register contents under the power-up reset (48
cases, in which no access may reach the core and every register keeps its
reset value), and start an access while rst_fab_n is low (8 cases, which
must end with ERROR and no effect).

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

   ==============================  ==================  ==================  ==================
   Test                            Old bridge          First mend          Second mend
   ==============================  ==================  ==================  ==================
   access after a fab reset        76 of 114 missed    0 missed            0 missed
   request across both resets      19 of 30 missed     0 missed            0 missed
   power-up from any fab state     not run             5 of 48 missed      0 missed
   access started in a fab reset   not run             8 of 8 missed       0 missed
   bench                           BENCH FAIL          BENCH FAIL          BENCH PASS
   ==============================  ==================  ==================  ==================

On the old bridge every miss of the first test is an address phase on the
first or second edge after the release. In the second test the write is
lost at clk_core phases of 525 to 725 ps, and at 250 to 500 ps it is
performed and followed by an extra read of word 0. Both tests also pass
at four other clk_fab phases. All unit benches pass on the new RTL
(scripts/units.sh, 14 benches). The top-level bench run latency, which
checks the idle latencies of kex_engine: Interface, section 3.6, also
passes at two, four and five lanes on it (`make bench BENCH_LANES=N` with
that run alone).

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

The mended stage values the cone of the keygen_wait and scan_slot
registers and finds every net at its edge that depends on keygen_wait and
is read outside it. Each must be keygen_pending or keygen_wait[scan_slot],
in either polarity, and constant with the queue empty, or the stage stops.
At those readers alone, each such net is replaced by its value with the
queue empty whenever lanes_crowded & shared_pending. The issue logic then
sees A0's case of no key generation waiting, which issues the shared
secret, as B0's rule does. The keygen_wait registers' own next state still
reads the bits themselves. No net carries shared_pending whole, so the
stage forms it from the fewest nets that each carry the OR of a group of
shared_wait bits, two on every run.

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
   mended version, on run 34:
   PASS  equiv   6 of 6 items passed, 115 s
   final version, on run 37:
   PASS  equiv   6 of 6 items passed, 90 s

Both of the stage's own stops were seen to fail on run 37 with a copy of
the stage changed on purpose. With some keygen_wait bits left set in the
valuation of the empty queue, it stopped at the first net that read
differently ("u_session_scheduler._0494_, read by remap40772, is not
constant with the key-generation queue empty"). Fed lanes_crowded's
complement instead of keep_view, as run 33's rewiring did, the check of
each rewired input stopped it ("u_session_scheduler._0495_ (pending) at
u_session_scheduler._1912_/B differs from B0's expression"). The same
check had stopped the run 34 version in the same way.

The project's own proof of B0's netlist against the patched RTL (`make
b0-equiv`), which gave no answer on run 33, passes on runs 34, 36 and 37.

The run 33 line was read with the patched RTL of the bridge mend, so 47
bridge registers differed there as well, and three registers had no partner.
These are left out of the count above.

On run 35 the stage stopped: repair had restructured the select, and it
also read ORs of groups of keygen_wait bits, which are neither
keygen_pending nor keygen_wait[scan_slot]. Such a net is as much a view of
the queue as keygen_pending, so the stage now takes every net at the edge
of the cone that depends on keygen_wait, and stops only where its value
with the queue empty is not a constant. A net that is 1 with the queue
empty is ORed with lanes_crowded & shared_pending, one that is 0 is ANDed
with the complement, each in one AO22.

That made six gates on A0's paths at the select, where the respin group
held five cells, and the flag crossed 117 um from the busy counts to the
select on an x1 RVT inverter. B0 missed setup on run 35:

::

   Startpoint: spare_150_9 (lanes_crowded)
     104.2  563.6 v spare_150_9/QN (SDFHx1_ASAP7_75t_R)
     238.7  802.3 ^ spare_204_4/Y (INVx1_ASAP7_75t_R)
     179.7  982.0 ^ spare_118_8/Y (AO22x1_ASAP7_75t_R)
     ...
    -112.5   slack (VIOLATED)   Endpoint: u_session_scheduler.shared_wait[45]

A flop beside the select instead put the long wire before its D, which the
late core reset also reaches, and missed by 190 ps there. Run 36 therefore
gives the respin group at the select eleven LVT cells (six AO22x2, two
NAND2x2, two INVx3 and an AOI22x1) and the compare group the AND over the
lanes and an INVx3 that drives the flag to the select. The flop stays
beside the busy counts. B0's setup on the flow's extraction came to +15.2
ps on run 36 and +15.1 ps on run 37.

On run 37 change 1 takes 19 gates and a flop (15 in release 1.0), and
change 2 takes 9 gates and a flop. shared_pending passes two gates on its
way into A0's logic.

4 B0's sign-off configuration
=============================

B0's configuration named its own routed netlist as files.synth. Sign-off's
equiv proves the final netlist against files.synth, so B0's check compared
the netlist with itself and passed on run 33 while 85 registers differed
from the RTL. It now names the synthesis of the patched RTL, which make
signoff builds. The lines of section 3 are that check.

5 Layout runs 34 to 37
======================

All four runs are at eight threads. Run 35 takes the second bridge mend,
run 36 the larger spare groups, and run 37 puts lane cells back into their
tiles before the last legalization in the placement stage: on run 36 a
flop of lane 0, whose D logic synthesis shares with lanes 1 and 2, stood
28.1 um into the next tile, past the 12 um scheduler strip, and the
floorplan check failed on the placed and the final database. On run 37 the
placement stage puts 228 lane cells back, and the check passes all 30
items on both.

.. table:: Layout runs 33 to 37 on the flow's extraction at SS

   ==========================  ==========  ==========  ==========  ==========  ==========
   Figure                      Run 33      Run 34      Run 35      Run 36      Run 37
   ==========================  ==========  ==========  ==========  ==========  ==========
   synthesized cells           89,406      89,265      89,969      89,969      89,969
   placed setup (ps)           +10.1       +10.6       not read    +17.4       +17.4
   routed setup (ps)           +15.0       +15.0       +15.2       +15.2       +15.0
   hold (ps)                   +6.1        +6.3        +9.5        +5.2        +10.3
   global overflow (tracks)    20          26          not read    114         137
   router violations           0           0           0           0           0
   cells after placement       104,672     104,052     not read    104,742     104,742
   cells of the final layout   114,230     114,060     not read    not read    114,485
   SLVT share, final           9.9%        9.6%        not read    not read    9.7%
   spare cells                 2,833       2,809       not read    2,843       2,843
   B0 setup (ps)               +2.2        +10.5       -104.8      +15.2       +15.1
   B0 hold (ps)                n/a         +6.7        +9.5        +5.3        +10.3
   ==========================  ==========  ==========  ==========  ==========  ==========

Run 35's B0 figures are those of the best of the ECO stage's tries on it,
before the spare groups grew. The floorplan sizes the core from the synthesized
cell area at 57%, so the outline moves with the RTL: on runs 35 to 37 the
core is 391.66 x 196.02 um and the die 395.98 x 200.34 um (79,331 um2,
within the goal of 80,736 um2). The power grid's bumps moved with it, and
the IR feed points were written again (`make bump-sources`), after CI's
check-bumps had failed on the old list. B0's ECO on run 37 routed 67 nets
again with no router violation, and its instances, masters, places and
clock nets equal A0's.

6 Sign-off of release 1.1
=========================

One `make signoff SIGNOFF_ARGS="-j 12 --record"` ran in a clean checkout
of commit 'Placement: lane cells that repair left outside their tile go
back into it before the last legalization', with an empty build folder and
an empty HOME, in 204 minutes. It rebuilt run 37's final DEF of A0 and of
B0 byte for byte. The checkout did not stand beside the lock folder, so
the lock check had nothing to compare there; `signoff lock` passes in the
project.

::

   SIGNOFF PASS kex_engine: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   FAIL  rtl          7 of 8 items passed, 1577 s
           fail pending/*: nothing fails under the pending row kex_engine_b0:rtl: remove the row
   FAIL  gatesim      24 of 25 items passed, 3474 s
           fail pending/*: nothing fails under the pending row kex_engine_b0:gatesim: remove the row
   SIGNOFF FAIL kex_engine_b0 (not signed off): 26 passed; failed: gatesim, rtl

Every other item of B0 passed, frozen 5 of 5 among them. The two rows,
with b0_equiv, were then removed from signoff/pending. B0 is therefore not
signed off yet, and a whole sign-off run of B0 without the rows is the next
step. The project's checks passed but for check-clocks, and B0's checks
(b0-xor 35 layers equal, b0-equiv, b0-scan, b0-final 30 of 30) passed.

.. table:: Sign-off figures of layout run 37 (timing, power and drop are estimates on the SRAMs' typical views)

   ================================  ==================  ==================
   Figure                            A0                  B0
   ================================  ==================  ==================
   synthesized cells (size check)    89,761              90,188
   setup at SS                       +20.0 ps            +19.3 ps
   hold at SS and FF                 +23.6 ps, +10.1 ps  +23.6 ps, +10.1 ps
   worst slew                        302.2 ps            302.2 ps
   IR drop, VDD and VSS              2.60%, 2.62%        2.60%, 2.62%
   port skew, clk_core               16.4 ps             16.4 ps
   power, TT workload                171.2 mW            171.2 mW
   mutants, all and control          27 of 30, 18 of 20  27 of 30, 18 of 20
   ================================  ==================  ==================

check-clocks on sign-off's parasitics gives a clk_core skew of 34.4 ps at
SS and 46.0 ps at FF against 30 ps, and at FF the SRAMs are -7.5 to 68.2 ps
ahead of the registers' mean, so one SRAM is late. Both stand in
signoff/pending. runs/signoff.csv holds the figures of both runs.

7 Whole sign-off of both revisions without the stale rows
==========================================================

With the rows of section 6 removed, one more ``make signoff
SIGNOFF_ARGS="-j 12 --record"`` ran in a clean checkout of commit 'README:
the synthesized cell count of release 1.1 is sign-off's, as in its table',
with an empty build folder and an empty HOME, in 183 minutes. The commits
after the run of section 6 change no stage's input, and the run rebuilt
run 37's final DEF of A0 and of B0 byte for byte. As before, the checkout
did not stand beside the lock folder, so the lock check was not applicable
there. Both sign-off runs passed::

   SIGNOFF PASS kex_engine: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed, 1382 s
   PASS  gatesim      24 of 24 items passed, 3238 s
   PASS  frozen       5 of 5 items passed, 537 s
   SIGNOFF PASS kex_engine_b0: 28 passed; not applicable: lock, antenna,
                rebuilt, levels, faults, record

B0's equiv check proved the final netlist against the synthesis of the
patched RTL (20,377 of 20,377 registers), and its rtl check proved 20,372
registers against the patched RTL, with the other five, the scheduler's
lane load counters, left to its random runs (0 differences in 64 runs of
20,000 cycles), as on A0. B0's checks passed: b0-xor found the 35 layers
below M1 equal, b0-equiv ended EQUIVALENT, b0-scan flushed all 16 chains
and b0-final passed 30 of 30 items. The ECO report gives 19 gates and a flop
for change 1 and 9 gates and a flop for change 2, and sign-off's frozen
check reads 88 rerouted nets against A0, where the ECO stage counts 67 nets
that it routed again. The difference between the two counts was not traced.

The project's checks passed but for check-clocks, whose figures did not
move, so ``make signoff`` ended in FAIL. The lines below are of mode func;
shift gives the same figures.

::

   FAIL  func/SS/clk_core/skew: 34.4 ps over the registers, limit 30.0 ps
   FAIL  func/FF/clk_core/skew: 46.0 ps over the registers, limit 30.0 ps
   FAIL  func/FF/clk_core/sram_offset: 26 SRAMs -7.5 to 68.2 ps ahead of the register mean

.. table:: Sign-off figures of layout run 37, second run (timing, power and drop are estimates on the SRAMs' typical views)

   ================================  ==================  ==================
   Figure                            A0                  B0
   ================================  ==================  ==================
   verdict                           SIGNOFF PASS        SIGNOFF PASS
   synthesized cells (size check)    89,761              90,188
   setup at SS                       +20.0 ps            +19.3 ps
   hold at SS and FF                 +23.6 ps, +10.1 ps  +23.6 ps, +10.1 ps
   worst slew                        302.2 ps            302.2 ps
   IR drop, VDD and VSS              2.60%, 2.62%        2.60%, 2.62%
   port skew, clk_core               16.4 ps             16.4 ps
   power, TT workload                171.2 mW            171.2 mW
   mutants, all and control          27 of 30, 18 of 20  27 of 30, 18 of 20
   ================================  ==================  ==================

Every figure equals that of section 6. runs/signoff.csv, which the run
writes, came out unchanged.
