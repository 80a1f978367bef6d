.. ============================================================================
.. recovered_layout.rst : layout runs 29 to 33 of the recovered netlist
.. ============================================================================

===========================================
Run record: layout of the recovered netlist
===========================================

Layout runs 29 to 33 lay out the netlist of the area recovery (Run record:
area recovery): 89,406 cells at three lanes, with ten register clock gates,
synthesized at high effort. The RTL is frozen again at commit 'Register clock
gates', because the recovery changed it after release 1.0, and the outline
follows from the new cell area at the same 57% starting utilization.

1 Outline
=========

The floorplan sizes the core from the synthesized cell area and the macros.
The cells take 14,897 um2 against release 1.0's 15,699, because most of the
cells that went are small inverters and AO32 multiplexers.

.. table:: Outline

   ================  ==========================  ==========================
   Figure            Release 1.0 (run 27)        Runs 29 to 33
   ================  ==========================  ==========================
   cell area         15,699 um2                  14,897 um2
   core              395.44 x 197.64 um          391.50 x 196.02 um
   die               399.76 x 201.96 um          395.82 x 200.34 um
   die area          80,736 um2                  79,298 um2
   lane tile         79.92 x 197.64 um           78.60 x 196.02 um
   ================  ==========================  ==========================

The die is 1.8% smaller, within the goal of at most 80,736 um2.

2 Run 29
========

Run 29 placed at +13.9 ps and ended its repair stage at -0.2 ps, with two
pins over the 320 ps slew limit, after the four rounds that the stage allows.

The failing path runs from the core reset synchronizer to install_valid,
against the install port's 400 ps budget.

::

   u_core_reset.stage2$_DFF_P_/QN  (SDFHx4)   481.3
   _09647_/Y (NOR2x2)                          524.9
   rebuffer16584 ... rebuffer41853 (INV)       646.8
   remap41689/Y (AND2x4)                       676.0
   install_valid (out)                         698.0   slack -0.2

On run 27 the same path had +55.1 ps. The synchronizer is held in the middle
of the die, but the gate behind it (stage2 AND NOT test_mode), which drives
every register's reset, was left to the placer. It followed the west half's
many reset loads to x = 116 um, 82 um west of the synchronizer, so the east
port's gating ran back across the whole die. The placement stage now moves
the gates behind the synchronizer's last stage beside it and holds them
while the rest is placed again.

Both slew misses were repair buffers on nets that cross the two bank
columns between lanes 1 and 2, with the driver at the east edge of lane 1's
channel (x = 251 um) and the load at the west edge of lane 2's (x = 326 um).
One was a scan input. The stitching cut the clk_core flops into 15 strips
of equal count and ran each strip north on its west half and south on its
east half. A strip across a lane border held flops on both sides of the
banks at the same heights, and sorting a half by height alternated between
them: 460 scan hops spanned 30 to 90 um, 240 of them 70 to 80 um. Each strip
now runs north and south in turn through an even number of columns about
10 um wide. At placement 2 hops are left above 30 um.

3 Run 30
========

Run 30 placed at +15.9 ps and routed with 28 tracks of global overflow (65
on run 29) and no router violation. The repair stage ended at +8.9 ps with
one pin over the slew limit:

::

   load_slew53380/A     320.00  328.45  -8.45 (VIOLATED)

The net is a 2-pin net from a BUFx16f at x = 253 um to a BUFx2 at x = 326
um, on a start word's way from the scheduler to lane 2. Its route ran 15 um
west along the channel on M2, with many jogs, before it climbed to cross
the banks, and the incremental router kept that detour in each round. A
first attempt at run 30 stopped at global routing, because a moved scan
port landed on an AHB pin (GRT-0080); scan ports now keep 1 um from every
other south pin.

4 Run 31
========

Run 31 takes run 30's routing. After the repair rounds, the stage routes the
nets that are still over the slew limit again from scratch, and the one net
took the upper layers at once.

5 Run 32
========

Sign-off's equivalence check of run 31 left 47 registers undecided, all of
them spare flops:

::

   ERROR equiv        5 of 6 items passed, 225 s
           error registers: 47 of 20390 registers' next states are undecided:
           spare_115_11, spare_118_11, spare_130_10, spare_130_11, ...

The placement stage gave each spare flop the clock of the nearest clk_core
register, and 78 of them hung on register gates. A register gate opens only
when its group loads, so such a flop keeps its value through a core reset,
unlike a flop on clk_core or behind a unit gate, which the reset holds open.
Spare flops now take their clock only from registers on
clk_core or behind a unit gate: on run 32, 138 are on clk_core and 330
behind the lane and hash unit gates, and none behind a register gate.

6 Run 33
========

B0 cut on run 32 read -0.9 ps on the flow's extraction, on the path from
busy_count[0][0] to context_found, which has +34.9 ps in A0. Change 1's
compare took spares 12 to 14 um from the busy counts, and its taps loaded the
count's output with 3.4 fF more (4.8 fF in all, 70.8 ps of slew), which cost
the flop 21.6 ps and the inverter behind it 12.3 ps. Run 33 places a group of
three NOR2, six NAND2 and a scan flop beside the 15 busy count registers.
The ECO takes the whole compare and the flag's flop from it, 0.7 to 3.7 um
from the counts, and B0 reads +2.2 ps. Its worst path is now busy_count[0][4]
to context_found, launched at 416.6 ps and captured at 345.6 ps. About 38 ps
of the 71 ps between them is the 5% derate on both sides of a 383 ps tree,
and the rest the skew between the two registers.

7 B0 on run 33
==============

B0's ECO on run 33 uses 13 spare gates and a flop for change 1 and 9 gates
and a flop for change 2, routes 60 nets and leaves no router violation. Its
checks on B0's database:

.. table:: B0 checks on run 33

   ============  ==================================================================
   Check         Result
   ============  ==================================================================
   b0-xor        pass, 35 layers below M1 equal
   b0-scan       pass, 16 chains flushed in B0's netlist
   b0-final      pass, 30 of 30 layout targets
   b0-equiv      FAIL: the proof ended without an answer (INCONCLUSIVE, exit 2)
   ============  ==================================================================

The equivalence checker found no relation between the registers of B0's
netlist and of the patched RTL: random runs made paired registers differ
without a difference at a port, and the four reset-gated port valids
(entropy_ready, install_valid, m_axis_tvalid, s_axis_tready) head its list
of 1,101 differing points. Neither a synthesis of the patched RTL that
follows A0's choices (synthesize -like) nor a job that names the resets
(rst_core_n and rst_fab_n held low for 8 cycles, 1,500 s) gave an answer.
A0's own proof on run 33 passes (equiv-final, and sign-off's equiv check),
and release 1.0's B0 proof passed with the same script, so the cause lies in
what B0 adds to the recovered layout and is not found yet.

8 Sign-off of A0 on run 33
==========================

A whole sign-off run of A0 on layout run 33 (`signoff run
signoff/kex_engine.toml -j 10 --record`, from commit 'Spares: a group for
change 1's compare beside the lanes' busy counts', with documents changed
after it) ended in SIGNOFF PASS in 79 minutes:

::

   PASS  slack        36 of 36 items passed, 2571 s
   PASS  electrical   13 of 13 items passed, 2559 s
   PASS  ir           2 of 2 items passed, 3935 s
   PASS  mutants      2 of 2 items passed, 3260 s
   PASS  drc          3 of 3 items passed, 2895 s
   PASS  lvs          7 of 7 items passed, 1462 s
   SIGNOFF PASS kex_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: A0 sign-off, release 1.0 against release 1.1

   ==============================  ============================  ============================
   Figure                          Release 1.0 (run 27)          Release 1.1 (run 33)
   ==============================  ============================  ============================
   setup at SS, func               +20.0 ps                      +15.9 ps
   hold at SS and FF               +24.7 ps, +9.8 ps             +25.9 ps, +3.8 ps
   worst slew                      279.2 ps                      305.2 ps (limit 320)
   IR drop VDD, VSS                2.62%, 2.66%                  2.62%, 2.62%
   port skew at SS                 22.6 ps                       16.5 ps (limit 37.0)
   power, TT workload              176.0 mW                      172.7 mW
   mutants caught, all, control    27 of 30, 19 of 20            27 of 30, 18 of 20
   ==============================  ============================  ============================

The worst setup path runs inside the add-subtract (operand_b[39] to
stage1_sum[199] of lane 2), and the worst hold, +3.8 ps at FF, is a scan
path from start_scalar[235] to return_data[237]'s scan input. The
project's check-clocks reads the skew over the registers on sign-off's
parasitics at 37.6 ps at SS and 42.8 ps at FF (48.4 and 51.3 ps on run 27),
at 363 to 401 ps of insertion at SS, against its budget of 30 ps. Five
mutants survive the locked top-level bench and are listed in
signoff/pending.

9 Sign-off of B0 on run 33
==========================

A whole sign-off run of B0 on layout run 33 (`signoff run
signoff/kex_engine_b0.toml -j 12 --record`) ended in SIGNOFF FAIL kex_engine_b0
after 27 checks passed. Every layout check passed: frozen (5 of 5, 67 nets
rerouted), setup +15.9 ps at SS, hold +25.9 ps at SS and +3.9 ps at FF,
worst slew 309.2 ps, IR drop 2.62% on each rail, 172.7 mW. The mutants check
passed at 27 of 30 and 18 of 20 on the patched RTL. But B0's netlist does
not do what the patched RTL does:

::

   FAIL  gatesim      20 of 24 items passed, 4319 s
           fail final/test=contexts: ... every session in its multiplies: 41 of 42 jobs busy after 40000 cycles
           fail final/test=issue_order,test_next=replay_flag: ... probe 0 chose at 10 busy, jobs on lanes 0 and 1,
                key generation expected on lane 0; busy by lane 11 11 10
   FAIL  rtl          5 of 6 items passed, 4358 s
           fail registers: 85 of 20386 registers' next states differ from the RTL: u_session_scheduler.issue_lane[0],
                u_session_scheduler.issue_lane[1], u_session_scheduler.issue_lane[2], u_session_scheduler.issue_state[0],
                u_session_scheduler.keygen_wait[0] and 80 more

The registers that differ are the scheduler's issue registers and job
masks, behind change 1's select. The ECO stage takes every reader of the
net that carries keygen_pending (the OR of the 64 keygen_wait registers)
outside the OR, and feeds it keygen_pending AND NOT lanes_crowded. That is
exact only where a reader uses keygen_pending as the RTL does, through
issue_shared, and the stage checks only each rewired input against B0's
expression, which passed. The likely cause, not yet traced in the netlist,
is that synthesis of the recovered RTL also uses keygen_pending elsewhere
with the fact that no keygen_wait bit is set when it is low. A candidate
formed as keygen_pending ? keygen_wait[slot] : (shared_pending ?
shared_wait[slot] : 0), for example, loses the waiting key generation when
the gated term is low and no shared secret waits. Release 1.0's B0 passed
the same checks, and the
project's own b0-equiv gave no answer on run 33 (section 7). The stage must
find the nets that carry issue_shared, or check each rewired reader's whole
function, before B0 can be cut on the recovered netlist. runs/signoff.csv
now holds the figures that both runs recorded, B0's from this failed run.

10 Results
==========

The table gives each run on the flow's extraction at SS.

.. table:: Runs 29 to 33 on the flow's extraction at SS

   ==========================  ========  ========  ========  ========  ========  ========
   Figure                      Run 27    Run 29    Run 30    Run 31    Run 32    Run 33
   ==========================  ========  ========  ========  ========  ========  ========
   placed setup (ps)           +15.3     +13.9     +15.9     +15.9     +13.0     +10.1
   routed setup (ps)           +15.5     -0.2      +8.9      +8.7      +15.2     +15.0
   hold (ps)                   +9.8      +10.4     +9.7      +9.7      +5.9      +6.1
   pins over the slew limit    0         2         1         0         0         0
   nets routed again           n/a       n/a       n/a       1         5         1
   global overflow (tracks)    339       65        28        28        16        20
   router violations           0         0         0         0         0         0
   cells after placement       116,136   103,683   104,595   104,595   104,752   104,672
   B0 setup (ps)               +0.2      n/a       n/a       n/a       -0.9      +2.2
   ==========================  ========  ========  ========  ========  ========  ========

Placed setup is met on every run, so placed timing is within 5% of the
period as the area recovery requires, but short of the 37 ps that the
placement target of kex_engine: Design Review, row 33 keeps in hand.
Sign-off's own reading of run 30 was +13.6 ps setup and +9.7 ps hold, with
every electrical item met, the far buffer of section 3 included (`signoff
run --only slack,electrical`). A layout run from the floorplan to the
final database took about 8 minutes on eight threads.
