.. ============================================================================
.. clock_structure.rst : whole sign-off of run 15, clock tree of run 16
.. ============================================================================

===================================================
Run record: sign-off of run 15 and the clock tree
===================================================

1 Whole sign-off run on run 15
==============================

A whole ``signoff run`` was made on layout run 15 (commit 'Run record:
sign-off's slack, electrical and clock report lines of run 15; README
sources', seven jobs, 101 minutes). It ended in SIGNOFF FAIL with 22 checks
passed. Its report lines for the checks that did not pass are below, with the
pending text cut off.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail constant_output: 24 constant outputs not listed under [[allow]]:
                install_data[488] ... install_data[511]
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 86 pins over; worst load_slew52287/A 0.5896 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
           fail setup/func/SS: -0.06332 ns, staged_okm[314] to install_okm[314];
                121 of 45305 endpoints miss
           fail output_setup/func/SS: -0.028805 ns, install_okm[305] to install_data[305]
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row kex_engine:clocks: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 7.7416 % (at most 3), 54.2 mV at clkbuf_0__04772_ (392.31, 103.95)
           fail drop/VSS: 7.2567 % (at most 3), 50.8 mV at clkbuf_leaf_232__04772_ (391.77, 88.02)
   FAIL  record       10 of 19 items passed
   SIGNOFF FAIL kex_engine (not signed off): 22 passed; failed: structure, clocks, record;
           open: mutants, ir, slack, electrical

LVS, DRC (no class beyond a stock block's), routing, grid, macros, gate-level
simulation, equivalence, crossings, coverage, the bench and the goal passed.
Sign-off's clocks check passed on its own items, port skew included, so its
pending row was removed. The 24 constant outputs are the install record's
reserved bits, which the interface fixes at 0; they are now listed. The
record check compares with the one-lane figures of the last recorded run and
fails until a run is recorded with ``--record``.

The static drop is 10 to 25 mV over most of the die and rises to 50 to 54 mV
in the strip east of the install banks (x above 385 um, y 50 to 150 um),
where the install port's 488 output registers and their port buffers stand.
M8 carries 8 straps of each net on a 27 um pitch, so the current of that
strip runs along 0.16 um M6 straps to the nearest M8 strap. This is the next
power grid work and was not changed here.

2 Why the tree of run 15 missed
================================

A trace of run 15's clock paths at SS on sign-off's parasitics showed 8
buffer levels between the pin and a register and 568 to 665 ps of insertion.
The tree builder's first buffer above the root stood 145 um north of the pin
and took 213 ps. Two of the flow's own steps made the upper nets long. The
SRAM clock taps chose any tree net whose arrival suited them, wherever it was,
and the repair stage moved the clock gates' inputs to tree nets up to 148 um
away to balance them. One upper net of run 15 ran from x = 20 um to x = 372
um and carried five such loads.

3 Run 16: a trunk and branches from the data flow
===================================================

Run 16 took run 15's netlist and floorplan through the later stages with a
clock tree designed from the data flow (specification section 13). Each lane
gate and the hash unit's gate stand at their registers' centroid, the
ungated registers form three zones, and placed trunk buffers feed the seven
branch roots. The builder builds only the branches. Chains of trim buffers
in front of the roots balance the branches, first on estimated wires and
again after routing. The stages were run one at a time, and each change
below was judged at the stage that it touched.

.. table:: Steps of run 16, SS, flow extraction after routing

   ====  ===========================================  ==========  ==========  ========  =========
   Step  Change                                       Clock tree  Routed      Repaired  Skew
   ====  ===========================================  ==========  ==========  ========  =========
   a     trunk and branches, spine at the mean        -2.2        n/a         n/a       n/a
   b     cells kept off the macros, centre feeds the  -81.4       -20.4       -158.6    98.6
         near roots
   c     registers moved mid-die, fan-in placed       +25.7       -20.4       -158.6    n/a
         again
   d     routed repair: setup and hold only           +25.7       -20.4       -23.3     98.6
   e     balance: chains only grow, mean step         +25.7       -20.4       -41.8     69.0
   f     reset synchronizer moved mid-die             +7.9        n/a         -19.6     62.3
   ====  ===========================================  ==========  ==========  ========  =========

Slack is in ps and skew is check-clocks over every register of clk_core at
SS, on the flow's extraction of the step's final layout. In step a the
legalizer moved the east spine buffer from the lane 2 bank column 57 um to
the east, so the east branches came out 70 ps late once routed; the clock
cells are now placed beside a macro that their spot falls on. In step b the
lanes' own trees spread by up to 100 ps once routed, because three SRAM taps
sat on the first net below each lane gate and lengthened it to 327 um; the
taps now hang on the gate's output net, which every register of the lane
shares.

Step c moved the staging registers between the west zone and install
staging (staged_okm, the handshake control's stage and return registers) and
the scheduler's start words to the middle of the die, and placed the rest
again around them, since their input logic had stayed half a die away.
Placed slack went from -14.6 ps to +11.0 ps.

Step d is the largest gain. Before the repair stage the routed design was
at -20.4 ps. The repair stage's slew repair came first and buffered the long
nets across the die, and the start words then missed by 158.6 ps, which the
setup repair did not win back. With slew repair between two setup repairs the
result was -96.3 ps, and without it -23.3 ps (TNS -32.8 ps, hold +5.2 ps).
Slew is now repaired only at global routing, and the flow's own report after
the repair shows 70 pins over the 320 ps slew limit, worst 437 ps.

Step e changed the balance. With a target taken from each branch's arrival
less its trims, a lane whose rerouted trim buffer read 56 ps pulled the
target back and the branches stayed 37 ps apart. Chains now only grow towards
the latest branch, and each branch takes the mean of the steps seen on it.
After four rounds the branch means lie within 17 ps, at a mean insertion of
453 ps.

Step f moved the core reset's synchronizer to the middle of the die, since
its second stage gates the port handshakes on both edges and install_valid
had missed by 41.8 ps from the south-west. Placed slack was +18.0 ps, the
clock tree stage +7.9 ps, and the repair stage -19.6 ps (TNS -337 ps, hold
+5.0 ps, 0 router violations). CI's clean checkout of the same flow gave the
same figures.

4 Run 18: the scheduler's job masks mid-die
============================================

Layout run 18 is CI's clean checkout of commit 'Clock trunk nets named apart
from their buffers; the scheduler's job masks and slot pointer placed
mid-die', at eight threads. Two things changed from run 16. The zone and spine
buffers had shared their names with their output nets, so the final netlist
held a cell and a wire of one name, and the whole sign-off run started on run
16 stopped with an error in every check that reads that netlist; the nets
now end in ``_out``. The scheduler's job masks and slot pointer, which feed
the issue select that revision B0 gates with the busy counts, were also
moved beside the busy counts in the middle of the die.

.. table:: Layout run 18, SS

   ================  ========  =========  ======  ==============================================
   Stage             Setup     TNS        Hold    Other
   ================  ========  =========  ======  ==============================================
   placement         +8.2      0          n/a     117,106 cells, 7.0% SLVT
   clock tree        -51.1     -1,083     +1.6    branch means within 14 ps on estimated wires
   repair (eco)      +7.6      0          +5.1    extracted parasitics, 0 router violations
   finish            n/a       n/a        n/a     126,305 cells, taps and fill excluded
   ================  ========  =========  ======  ==============================================

Setup is met on the flow's extraction for the first time at three lanes.
check-clocks on the flow's extraction reads 86.7 ps of skew at 510 to 597 ps
of insertion, with the SRAMs 64 to 135 ps ahead of the registers. The
branch balance did not settle: after its fourth round lane 0 stood 47.5 ps
early on the derated arrivals, because a trim buffer in front of a lane gate
read 29 to 55 ps from one round to the next, and that round's change is not
measured again before the repair.

5 What is left
==============

Skew over the registers is 62.3 ps on run 16 and 86.7 ps on run 18 against
the budget's 30 ps. Inside the lane branches the builder's leaf buffers stand
up to 54 um from their registers, because the lane channels are full and the
legalizer puts the buffers in the scheduler strip, and the balance of the
lane branches moves by a trim step from one routed round to the next. A
spare flop in lane 2's channel hangs on lane 1's clock.

6 Power grid trials
===================

The drop was studied with the flow's own analysis on run 16's final
database (commit 'Placement: the core reset's synchronizer moved to the
middle of the die'): the VDD and VSS grids were removed, built again by the
power grid script with other settings, and analysed with the bump feed
points as sources and an activity of 0.1 (171 mW). Each trial took about 30
seconds. On the grid as built the flow read 6.48% and 6.45%, against
sign-off's 7.74% and 7.26% on run 15.

.. table:: Grid trials, drop in percent of 0.7 V

   =====  ==================================================  =====  =====
   Trial  Settings changed                                    VDD    VSS
   =====  ==================================================  =====  =====
   base   none                                                6.48   6.45
   m8     M8 pitch 13.5 um                                    6.22   6.22
   m56w   M5 width 0.216 um, M6 width 0.288 um                4.56   4.03
   m5p    M5 pitch 2.7 um                                     3.93   3.85
   c1     M5 pitch 2.7 um, M6 width 0.288 um                  3.45   3.31
   c2     as c1, M5 width 0.216 um                            2.78   2.60
   c3     M5 and M6 pitch 2.7 um                              3.67   3.44
   c5     M5 pitch 2.7 um, M6 width 0.416 um                  3.33   3.14
   c6     as c5, M5 width 0.216 um                            2.69   2.49
   c7     M5 pitch 2.7 um, width 0.312 um, M6 width 0.288 um  2.50   2.32
   c8     as c7, M6 width 0.416 um                            2.41   2.21
   =====  ==================================================  =====  =====

A trial with M8 on 13.5 um and the M5 and M6 changes lost every M6 to M8
stack on VSS, because the stacks are only placed where an M8 strap overlies
an M6 strap of its net, and was not pursued. On c8 the layers were then made
ideal in turn (resistance 1e-7): M8 and M9 ideal gave 1.71%, M6 to M9 ideal
0.85%, M5 to M9 ideal 0.63%, and M2 to M9 ideal 0.11%, which gives the
shares of specification section 15.3. The same steps on the grid as built
gave 5.71%, 3.31%, 1.93% and 0.12%.

Layout run 17 took c8 through the flow of commit 'Placement: the core
reset's synchronizer moved to the middle of the die', stage by stage at four
threads. Placement read -15.4 ps against
+18.0 ps on the old grid, the clock tree stage -76.0 ps (TNS -4,479 ps), and
global routing kept 4,143 tracks of overflow after its extra rounds against
83 before. Detailed routing still had 162 to 181 violations after eight
rounds and was stopped. The straps of c8 take about a quarter of the M5 tracks
and a sixth of the M6 tracks, which the lane channels cannot spare. The grid
was put back, and the drop limit stays open. A grid that meets the budget
must win the M5 and rail shares with less of M5, for example by feeding the
M2 rails from M5 at the channels' edges only, or by straps on M3.

7 Whole sign-off run on run 18
==============================

A whole ``signoff run`` with ``--record`` was made on layout run 18, in CI's
clean checkout of commit 'Clock trunk nets named apart from their buffers;
the scheduler's job masks and slot pointer placed mid-die' (eight jobs, about
88 minutes). The checkout stands outside the project's shared
folder, so the lock check had nothing to compare there; it passes in the
project's own checkout. The lines of the checks that did not pass are below,
with the pending text cut off.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 66 pins over; worst g_lane[0]...accumulator_carry[124]/SE
                0.3831 ns (at most 0.32)
           fail slew/func/FF: 16 pins over; worst ... 0.3405 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.001513 ns (at least 0), scan_in[14] to
                g_lane[2]...product_carry[69]/SI; 1 of 45299 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 7.2039 % (at most 3), 50.4 mV at clock_trim_g_lane_2_u_gate_u_icg_1
                (391.635, 99.63)
           fail drop/VSS: 7.1739 % (at most 3), 50.2 mV at clkbuf_leaf_264__04772_ (392.04, 87.48)
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN kex_engine (not signed off): 23 passed; open: mutants, ir, slack, electrical;
           not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Structure, size, design, bench, coverage, crossings, equivalence, the RTL
check, LVS, power, the grid, parasitics, corners, gate-level simulation,
DRC (no class beyond a stock block's), macros, exceptions, constraints, the
SDC and sign-off's clocks check, port skew included, passed. Hold is met in
both modes at SS and FF. The one setup miss is a scan input's path into a
lane 2 flop's scan input, which the scan ports' 40% budget times at the
functional period.

check-clocks with the sign-off parasitics of this run:

.. code-block:: text

   FAIL  func/SS/clk_core/skew: 89.4 ps over the registers, limit 30.0 ps
   pass  func/SS/clk_core/sram_offset: 26 SRAMs 62.1 to 138.9 ps ahead of the register mean
   FAIL  func/FF/clk_core/skew: 63.7 ps over the registers, limit 30.0 ps
   pass  func/FF/clk_core/sram_offset: 26 SRAMs 18.8 to 96.3 ps ahead of the register mean
   pass  func/SS/clk_fab/skew: 1.6 ps over the registers, limit 30.0 ps

Shift mode reads the same figures.
