.. ============================================================================
.. closure.rst : layout runs 19 to 28, grid, tree and sign-off
.. ============================================================================

=====================================================
Run record: power grid, clock tree and runs 19 to 28
=====================================================

1 Layout run 19
===============

Run 19 took the flow of commit 'Clock tree stage: the SRAM offsets' list
named for what it holds' (layout run 18) with four changes, each aimed at a
miss of run 18's whole sign-off:

- The power grid of section 4, for the IR drop of 7.20% and 7.17%.
- The scan ports of the 15 clk_core chains moved along the south edge to
  their chains' first and last flops, for the 1.5 ps setup miss at
  scan_in[14], whose first flop stood 250 um from the port.
- The lanes' busy counts placed beside the scheduler's job masks, for
  revision B0's issue order (runs/b0_trial.rst, section 5).
- The lanes' groups dissolved when the clock tree stage opens, for the
  clock tree (section 2).

The stages ran at eight threads from run 18's synthesis. Placement read
+29.8 ps, the clock tree stage +8.1 ps, and the repair stage +14.5 ps with
hold at +9.5 ps. Global routing kept 210 tracks of overflow and detailed
routing ended with no violation.

Sign-off's slack, electrical and IR checks were run alone on run 19 (four
jobs). Setup and hold were met at SS and FF in both modes. The IR drop
passed. Slew was over on 32 pins.

.. code-block:: text

   pass  drop/VDD: 2.7261 % (at most 3), 19.1 mV at u_install_stage.g_bank[1].u_sram.u_macro
   pass  drop/VSS: 2.8764 % (at most 3), 20.1 mV at clkbuf_4_0__f__04773_ (211.626, 2.7)
   fail  slew/func/SS: 32 pins over; worst u_install_stage._2358_/A 0.3865 ns (at most 0.32)
   figures: period_ns=0.7407 setup_slack_ns=0.012453 hold_slack_ns=0.009403

check-clocks on sign-off's parasitics of run 19 read 57.0 ps of skew over
the registers at SS and 50.9 ps at FF, against 89.4 and 63.7 ps on run 18.
At FF one SRAM stood 1.5 ps after the register mean, where the specification
wants every SRAM ahead of it.

2 Why the lanes' leaves stood outside the lanes
===============================================

On run 18, all 217 leaf buffers of lane 0's clock gate stood in the 12 um
gap between the fences of lanes 0 and 1, and none inside a fence. The tree
builder and repair legalize their new cells as they go, and they kept every
cell that was not in a lane's group out of that lane's exclusive fence. The
flow's join step, which adds cells inside a fence to its group, came too late
to catch them. A first attempt at run 19 made the fences inclusive after
global placement, which changed nothing, since the legalizer keeps
non-members out of any fence; it was stopped after its clock tree stage,
which read -32.1 ps. The same stage with the groups removed put the leaves
inside the lanes and read +8.9 ps, so the clock tree stage now dissolves the
lanes' groups and keeps the fences as outlines (layout run 19 and later).

Even without groups, the builder left leaf buffers far from their registers.
It places a buffer where its branch point falls, and a point over a bank
column goes to the nearest legal place, which could be on the far side of
the column. The table gives the distance from each leaf buffer to the centre
of its registers after the clock tree stage.

.. table:: Leaf buffer to the centre of its registers, 1,244 leaves

   ===========================================  ========  ========  ========  =============
   Clock tree stage                             Median    90%       Largest   Over 10 um
   ===========================================  ========  ========  ========  =============
   run 19, groups dissolved                     18.1 um   47.4 um   83.1 um   728
   run 20, leaves moved                         0.3 um    3.9 um    28.2 um   6
   ===========================================  ========  ========  ========  =============

3 Runs 20 and 21
================

Run 20 moved each leaf buffer farther than 10 um from its registers to their
centre. Its leaves' parents stayed where the builder had put them, so the
nets above the moved leaves grew, and lane 0's south leaves came out 40 ps
after the rest on the flow's extraction. The routed branch balance then added
trims in each of its four rounds, because the latest branch changed from
round to round, and the branch means rose from 414 ps to 490 ps. The repair
stage ended at -3.6 ps, and the skew read 74.9 ps on the flow's extraction.

Run 21 moves the tree buffers from the leaves up, each to the centre of its
loads, and the branch balance stops once the branch means lie within one trim
step (25 ps). The balance made one round, which left the means within
18.6 ps. The repair stage ended at +15.0 ps with hold at +5.1 ps, with no
router violation, and the skew read 38.7 ps on the flow's extraction, at an
insertion of 417 to 456 ps. Most registers fell within 420 to 450 ps; the
spread within each branch was 25 to 30 ps, which is now the larger part of
the skew.

A trial on run 19's placement set the tree builder's skew bound to 12 ps in
place of 25 ps (tools/tools.mk). It read 42.7 ps against 46.7 ps for the same
flow with 25 ps, which is within the spread between runs (38.7 ps on run 21
with the same placement), so the bound stays at 25 ps.

.. table:: Runs 19 to 21, flow's figures at SS

   ====  ===========================================  =======  =======  =========================
   Run   Change                                       Setup    Hold     Skew, flow's extraction
   ====  ===========================================  =======  =======  =========================
   19    grid, scan ports, busy counts, groups        +14.5    +9.5     54.2 ps
         dissolved
   20    leaves moved, slew margins at global          -3.6    +9.0     74.9 ps
         routing
   21    tree buffers moved from the leaves up,       +15.0    +5.1     38.7 ps
         balance stops within a trim step
   ====  ===========================================  =======  =======  =========================

4 Power grid trials
===================

The grid was redesigned on run 18's routed database with the flow's own
analysis, as in runs/clock_structure.rst, section 6: the grid was removed,
built again by the power grid script with the settings of each trial, and
analysed with the bump points as sources at an activity of 0.1. Each trial
took about 20 seconds. The figures are the worst drop in mV.

.. table:: Grid trials on run 18's database, flow's analysis

   ======  ============================================================  ======  ======
   Trial   Settings                                                      VDD     VSS
   ======  ============================================================  ======  ======
   base    run 18's grid                                                 46.8    44.9
   e1      one extra M5 pair in the install port strip                   30.6    36.4
   e2      M6 straps 0.288 um                                            40.8    37.3
   e3      M5 straps 0.216 um                                            37.2    34.0
   f2      rows centred, strip pair, M5 0.216 um                         22.2    29.1
   f3      as f2, five strip straps                                      21.1    27.1
   f5      as f3 with three strip straps, columns 10 um east             22.0    23.0
   f8      as f5, M8 on 5.4 um                                           8.4     9.0
   f9      as f5, M8 on 16.2 um                                          14.4    13.0
   f11     as f9 with M5 0.12 um                                         18.5    16.9
   f14     as f11, bumps in a checkerboard                               18.0    17.1
   f16     as f11, M6 0.288 um                                           17.0    15.3
   ======  ============================================================  ======  ======

Over most of the die the drop was 10 to 20 mV. In the install port strip, the
rows between the east staging banks and the core edge, it rose to 45 mV. The
strip holds the install port's registers and their leaf buffers on rail stubs
that the banks cut short, and its rails reached only one M5 strap of each
net. With M8, M9 and the layers under them made ideal in turn, the strip's
drop came mostly from M6 and from M8 and M9, which feed it from the last bump
column 23 um west of it.

M8 on the M6 pitch (f8) gave the lowest drop, but run 10 had shown that it
covers most of M7 with metal and cost 80 ps of clock insertion. M8 on every
third M6 strap (f9, f11) keeps a fifth of M7 under M8. An earlier trial with
M8 on 13.5 um had seemed to show that M8 density does not matter; 13.5 um is
not an odd multiple of 5.4 um, so it had left VSS without a single M6 to M8
stack. Wider M5 straps (e3, f9) take M5 tracks that the lanes need, since run
17 did not route with denser M5, and f11 was taken. The checkerboard of f14
changed nothing and was not taken.

The flow's analysis of f11 on run 18's database read 18.5 mV and 16.9 mV.
Built into run 19, it read 16.1 mV and 16.8 mV in the flow and 19.1 mV and
20.1 mV at sign-off. Specification section 15.3 gives the share of each layer.

5 Layout run 22
===============

Run 22 is CI's clean checkout of commit 'Hand-off views of both revisions,
hand-off folders, and make signoff on A0 and B0', the flow of run 21 with
the balance stop also in the clock tree stage. .ci/run passed 17 of 17. The
repair stage read +15.5 ps with hold at +5.1 ps, no router violation, and
187 tracks of global-route overflow before detailed routing. The clock tree
stage's trial of section 3 with the 25 ps bound gave the same figures. The
skew read 46.7 ps on the flow's extraction, at an insertion of 390 to 437 ps.

6 Whole sign-off run on run 22
==============================

A whole ``signoff run`` with ``--record`` was made on layout run 22, in a
checkout of the same commit beside the project's other folders (six jobs,
about 110 minutes). A first attempt stopped its power and IR checks when the
disk filled and was started again. The run ended in SIGNOFF OPEN with 27
checks passed and nothing failed outside the pending list. The lock check
passed. The lines of the checks named in the table below are these, with
the pending text cut off.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 31 pins over; worst g_lane[0]...operand_a[17]/SE 0.3657 ns (at most 0.32)
           fail slew/func/FF: 17 pins over; worst g_lane[0]...operand_a[17]/SE 0.3373 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF OPEN kex_engine (not signed off): 27 passed; open: electrical;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the checks are given in the table below, against run 18's
whole sign-off run (runs/clock_structure.rst, section 7).

.. table:: Whole sign-off runs 18 and 22

   ==================================  ===========================  ===========================
   Item                                Run 18                       Run 22
   ==================================  ===========================  ===========================
   setup at SS, func                   -1.5 ps, 1 endpoint          +19.4 ps
   hold at FF                          met                          +2.7 ps
   slew over the limit, SS             66 pins, worst 383 ps        31 pins, worst 366 ps
   IR drop, VDD and VSS                7.20% and 7.17%              2.63% and 2.66%
   mutants, all and control            25 of 30, passed             27 of 30 and 19 of 20
   power                               181.5 mW                     178.0 mW
   verdict                             OPEN: mutants, ir, slack,    OPEN: electrical
                                       electrical
   ==================================  ===========================  ===========================

check-clocks on the sign-off parasitics of this run:

.. code-block:: text

   FAIL  func/SS/clk_core/skew: 50.9 ps over the registers, limit 30.0 ps
   pass  func/SS/clk_core/sram_offset: 26 SRAMs 63.3 to 124.7 ps ahead of the register mean
   FAIL  func/FF/clk_core/skew: 52.3 ps over the registers, limit 30.0 ps
   pass  func/FF/clk_core/sram_offset: 26 SRAMs 18.3 to 84.4 ps ahead of the register mean

Shift mode reads the same figures. clk_fab's skew is 2.3 ps at SS.

7 Layout runs 23 to 25
======================

Run 23 made three changes, each from a cause read on run 22.

The lanes' groups now end right after global placement. On run 22, 306 of
the 773 buffers that drive only scan enable pins stood more than 20 um from
the middle of their loads, most of them at a fence's edge, because the
legalizer kept every buffer that joins no group out of the fences. One of
them, west of lane 0's bank column, reached its 17 registers through 136 um
of wire round the banks, which gave the 17 scan enable misses at sign-off.
With the groups gone before repair, 17 such buffers stand that far (run 23's
placed design). Legalization then moves lane cells past their tile's edge,
222 to 229 of them by at most 4.8 to 6.5 um, and the floorplan check now
holds every lane cell to within the 12 um scheduler strip of its tile, on
the placed and the final layout. It was seen to fail with one lane register
moved 20 um further out.

The routed repair stage now repairs slew on the extracted wires, in rounds
that each reroute only what they touched. Run 22's 46 pins over the limit on
the flow's extraction lay on nets with two to three times their span in
wire, round the bank columns, which the estimates at global routing do not
see. A first trial on run 22's routed database with one round left 12 pins,
on the new buffers' own nets, and four rounds left 2, at equal setup and
hold.

The third change prepares revision B0 (section 8).

.. table:: Layout runs 22 to 25, flow's extraction after the repair stage

   ============================  =========  =========  =========  ==========  ==========
   Item                          Run 22     Run 23     Run 24     Run 25      Unit
   ============================  =========  =========  =========  ==========  ==========
   setup, worst                  +15.5      +17.9      +15.1      +15.5       ps
   hold, worst                   +5.1       +9.6       +9.9       +9.8        ps
   pins over the slew limit      46         0          1          0
   global-route overflow         187        243        52         339         tracks
   router violations             0          0          0          0
   placed cells                  116,362    116,412    115,991    116,136
   SLVT at placement             10.0%      9.1%       8.3%       7.2%
   B0 setup on the flow's        -48.7      -47.1,     -14.5      +0.4        ps
   extraction                               -9.5
   ============================  =========  =========  =========  ==========  ==========

Run 25's first detailed routing call left 44 violations, with end-of-line
spacing on M4 and M6 scattered over the die, and stopped because the count
no longer fell. A second call from its wires left none, so the route stage
now calls the router up to three times while violations are left.

8 Revision B0 on the new layouts
================================

B0's change 1 missed setup by 48.7 ps on run 22. The merging spare, an x1
RVT AO22 beside the select, took 68 ps and slowed A0's driver. Three things
changed in A0:

- A respin group of faster LVT spares stands at the issue select. The flow
  finds the select as the cells between the job queues' registers and the
  start_session registers, 151 to 283 cells, and takes their median place.
- The ECO takes the nearest faster spare first for the gates that join A0's
  paths. On run 23 this moved the merge from the x1 RVT AO22 to an x2 LVT
  one and B0 from -47.1 to -9.5 ps.
- Repair in every stage leaves 60 ps more setup slack at the registers that
  the job queues feed, 152 of them in the scheduler, by a larger
  uncertainty at their clock pins while it runs. Reports keep the
  specification's uncertainty. On run 23 the margin was first set at the
  issue registers by name only, and the worst B0 path then ended at
  stage_valid, which the list missed, so the registers are now found by
  tracing the netlist.

On run 24 change 1 passed, and the only miss was change 2's read data of
STATUS[10], -14.5 ps, from the busy counts mid-die through an x1 RVT AO22
in front of the bridge's response register. Run 25 adds respin groups
beside that register and the interrupt register, with the same margin. B0
on run 25 meets setup on the flow's extraction at +0.4 ps with hold at
+9.8 ps; change 1's paths through the merge gates keep 32 ps or more.

The ECO stage also had to learn that repair can compute issue_shared more
than once. On run 23 two AND3s computed it from the same three inputs and a
NAND3 its complement, and the stage, which expected one such net, stopped.
The loads of every such net now take the AO22 or the AOI22.

9 Layout run 26 and its whole sign-off run
==========================================

Run 26 is CI's clean checkout of commit 'B0 ECO: every net that repair made
to carry issue_shared, and the respin groups' faster spares on A0's paths',
the flow of run 25 with the second router call in the route stage. .ci/run
passed 18 of 18. The route stage's first call left 44 violations and the
second none, and the repair stage read +15.5 ps of setup and +9.8 ps of
hold with no pin over the slew limit on the flow's extraction.

``make signoff`` with ``-j 6 --record`` was started in a checkout of the
same commit beside the project's other folders. It cut B0 first, then ran
A0's whole sign-off, which took 128 minutes. B0's sign-off was stopped after
its lock check, because the electrical miss below asked for a new A0 layout
and B0 must be signed off on the A0 that ships. The lines of the checks in
the table below are these, with the pending text cut off.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 4442 s
           fail slew/func/SS: 1 pins over; worst rebuffer21356/A 0.3283 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer21356/A 0.3283 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 4451 s
   PASS  clocks       16 of 16 items passed, 6662 s
   PASS  mutants      2 of 2 items passed, 6764 s
   PASS  ir           2 of 2 items passed, 6804 s
   PASS  routing      6 of 6 items passed, 7689 s
   SIGNOFF OPEN kex_engine (not signed off): 27 passed; open: electrical;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Whole sign-off runs 22 and 26

   ==================================  ===========================  ===========================
   Item                                Run 22                       Run 26
   ==================================  ===========================  ===========================
   setup at SS, func                   +19.4 ps                     +19.5 ps
   hold at FF                          +2.7 ps                      +9.8 ps
   slew over the limit, SS             31 pins, worst 366 ps        1 pin, 328.8 ps
   slew over the limit, FF             17 pins                      none
   IR drop, VDD and VSS                2.63% and 2.66%              2.62% and 2.66%
   mutants, all and control            27 of 30 and 19 of 20        27 of 30 and 19 of 20
   power                               178.0 mW                     176.0 mW
   port skew, clk_core at SS           passed                       22.7 ps, limit 37.0 ps
   verdict                             OPEN: electrical             OPEN: electrical
   ==================================  ===========================  ===========================

The one pin left is the input of an inverter at the end of a 77 um hop in
install staging, driven by an x2 inverter through 33 fF of wire. The flow's
extraction read it at 313.1 ps, under the limit, so the repair stage's
rounds, which repaired only what the flow's extraction put over the limit,
left it. Sign-off's extraction read the net's wire 4% heavier.

10 Layout run 27
================

The routed repair stage now keeps a 10% slew margin in its rounds. Tried on
run 26's routed database, the first round took 28 nets instead of the few
over the limit. After three rounds no pin was over the limit on the flow's
extraction, and rebuffer21356/A had fallen to 233.5 ps, with setup and hold
unchanged at +15.5 ps and +9.8 ps.

Run 27 is CI's clean checkout of commit 'Routed repair: a 10% slew margin in
the rounds on extracted wires'. .ci/run passed 18 of 18, with +15.5 ps of
setup, +9.8 ps of hold and no router violation. CI's clean checkout of the
next commit, which lets the repair rounds go on while setup or hold fail,
gave a final DEF byte-equal to run 27's, since run 27 meets all three after
its third round.

A whole sign-off run of run 27, with ``--record`` at six jobs in a checkout
of the same commit, found no pin over the slew or capacitance limits at SS,
TT or FF, in either mode. Its electrical check still ended in FAIL, with 13
of 14 items passed, because the pending row of the run 26 miss no longer
covered a failing item:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 4979 s
           fail pending/*: nothing fails under the pending row kex_engine:electrical: remove the row
   PASS  slack        36 of 36 items passed, 4990 s

The row is removed. Every other check that ended passed, drc, clocks,
mutants and ir among them. The routing check had not ended when this record
was written, after 7,322 s of the run, and the run was stopped with it.

11 Trial run 28: the busy counts' readers in the respin margin
==============================================================

B0 reads -0.6 ps on run 26 and +0.2 ps on run 27 on the flow's extraction.
The worst B0 path runs from a busy count, whose output change 1 loads with a
spare gate, to the scheduler's context_found register, which the respin
margin did not cover. Trial run 28 added the busy counts to the registers
whose readers get the margin (175 registers instead of 154), on the flow of
run 27 at six threads, in a scratch copy of the scripts that was not
committed.

The trial showed a weakness of the routed repair stage instead. After the
first round setup read +15.0 ps, after the second -45.5 ps, and the stage
stopped after the third at -24.4 ps because slew was met. The rounds now go
on until slew, setup and hold are all met. On run 28's routed database the
fourth round read +15.0 ps again, but left one pin 11.9 ps over the slew
limit, and four more rounds did not move it: the pin is the input of a
buffer east of lane 0's west bank column whose driver stands west of it,
with 40 fF of wire for a 37 um span. Repair places its buffers on estimated
wires that cross the bank columns, and the router takes such nets round
them. B0 was not cut on run 28.

12 What was left after trial run 28
===================================

A0's only open sign-off item on run 26 was the one slew pin, which run
27's flow repairs, and sign-off's electrical check of run 27 met every limit
(section 10). A whole sign-off run of run 27's layout, with the pending row
removed, has yet to end in SIGNOFF PASS. Repair buffers placed across a
bank column from their loads are the cause of every slew miss since run 22;
placing them by the routed path, or keeping repair off the bank columns'
far side, would remove the cause rather than repair its nets (section 11).

The clock skew is the spread inside each branch, 25 to 30 ps once routed,
and the branch means, which the 25 ps trim steps set only to within a step.
On run 26 it reads 48.5 ps at SS with sign-off's parasitics. A finer trim,
or a balance of the subtrees inside each branch after routing, is the next
step; a tighter bound for the tree builder gave nothing (section 3), and the
router's own tree balance, tried on run 25's routed database with and
without timing, changed no cell.

Revision B0 on run 26 reads -0.6 ps on the flow's extraction, on a path from
a busy count, which change 1 now also loads with a spare gate, to the
scheduler's context_found register. That path reads 6.9 ps better on
sign-off's parasitics than on the flow's in A0, so B0's sign-off may pass
it, but the margin is thin. Adding the busy counts to the registers whose
readers get the respin margin was tried (section 11) and awaits a layout
that meets timing with it.

13 Whole sign-off of layout run 27, revisions A0 and B0
========================================================

``make signoff`` with ``-j 6 --record`` ran in CI's clean checkout of commit
'Routed repair: the rounds go on until slew, setup and hold are all met',
brought up to commit 'Run 27's sign-off: every check that ended passed,
apart from the removed pending row; routing had not ended'. The commits
between them change only documents, runs/ and signoff/pending, so the make
rebuilt no stage of the flow. The final DEF is run 27's, byte for byte. The
make cut B0 on it, signed off A0 and then B0, and ran the project's checks.

A0's whole run took 139 minutes and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 4522 s
   PASS  slack        36 of 36 items passed, 4537 s
   PASS  drc          3 of 3 items passed, 6391 s
   PASS  clocks       16 of 16 items passed, 7079 s
   PASS  mutants      2 of 2 items passed, 7350 s
   PASS  ir           2 of 2 items passed, 7486 s
   PASS  routing      6 of 6 items passed, 8349 s
   SIGNOFF PASS kex_engine: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record

B0's whole run followed and took 177 minutes. Partial runs of B0's
configuration, each with its own output folder, shared the machine with
A0's whole run and with the first hour of B0's. B0's run ended in SIGNOFF
PASS:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 656 s
   PASS  slack        36 of 36 items passed, 4652 s
   PASS  drc          3 of 3 items passed, 9749 s
   PASS  routing      6 of 6 items passed, 9862 s
   SIGNOFF PASS kex_engine_b0: 29 passed; not applicable: antenna, rebuilt,
           levels, faults, record

The frozen check found no change to the placement, base layers, clock tree,
pins or outline. It counts 92 nets whose wiring changed, where the ECO stage
routed 62 again, because the router also moved wires of nets beside them.
B0's worst slew pin is an input of one of change 1's spare AOI22 gates.

The sign-off figures of both revisions are given in the table below.

.. table:: Whole sign-off runs of layout run 27

   ==================================  ===========================  ===========================
   Item                                A0                           B0
   ==================================  ===========================  ===========================
   setup at SS, func                   +20.0 ps                     +11.0 ps
   worst setup path                    s_axis_tvalid to a stream    a busy count to the
                                       register                     scheduler's context_found
   hold at SS and at FF                +24.7 ps and +9.8 ps         +24.7 ps and +9.8 ps
   worst slew, SS                      279.2 ps, limit 320 ps       307.4 ps, limit 320 ps
   IR drop, VDD and VSS                2.62% and 2.66%              2.62% and 2.66%
   mutants, all and control            27 of 30 and 19 of 20        27 of 30 and 18 of 20
   power, TT, workload                 176.0 mW                     176.0 mW
   port skew, clk_core at SS           22.6 ps, limit 37.0 ps       22.6 ps, limit 37.0 ps
   verdict                             PASS                         PASS
   ==================================  ===========================  ===========================

B0's setup path is the one that the flow's extraction read at +0.2 ps
(section 11). Sign-off's parasitics read it 10.8 ps better, as they read
the same path in A0 6.9 ps better on run 26.

Sign-off's rtl check passes on both revisions with a note that 5 of 65,894
compare points, the lane load counters of the scheduler, rest on 20,000
random cycles rather than on a proof. The project's own proofs of the final
netlists against the RTL (``make equiv-final`` for A0 and ``make b0-equiv``
for B0) leave no point unproved.

The project's checks that ``make signoff`` runs after the two sign-off runs
gave these results:

.. code-block:: text

   FAIL  func/SS/clk_core/skew: 48.4 ps over the registers, limit 30.0 ps
   pass  func/SS/clk_core/sram_offset: 26 SRAMs 46.2 to 118.1 ps ahead of the register mean
   FAIL  func/FF/clk_core/skew: 51.3 ps over the registers, limit 30.0 ps
   pass  func/FF/clk_core/sram_offset: 26 SRAMs 6.0 to 77.2 ps ahead of the register mean
   FAIL signoff: project checks

check-floorplan, check-final, check-bumps, check-reset and check-scan
passed, and check-clocks failed only on the clk_core skew, at 48.4 ps at SS
and 51.3 ps at FF in both modes, as on run 27's earlier reading. The make
of this run predates ``make b0-checks``. Run by hand on the same B0, in a
checkout of the commit that adds them to ``make signoff``, b0-xor found
the 35 layers below M1 equal, b0-equiv proved B0's netlist equal to the
patched RTL, b0-scan flushed all 16 chains of B0's netlist and b0-final
passed 30 of 30 layout targets.

14 What is left
===============

Both revisions are signed off. Three targets of the specification stay
open in signoff/pending, each with its best figure: LANES at 3 against the
4 planned (26 SRAM macros against 30), 120,939 cells in the final layout
against about 84,000, and the clock skew budget at 48.4 ps against 30 ps.
The skew row lists three attempts. What limits the skew is the spread
inside each branch, 25 to 30 ps once routed, and the branch means, which
the 25 ps trim steps set only to within a step. A finer trim, or a balance
of the subtrees inside each branch after routing, would be the next
attempt, and any such change needs a new layout and both sign-off runs.
