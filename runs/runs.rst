.. ============================================================================
.. runs.rst : table of layout runs of kex_engine
.. ============================================================================

=======================
kex_engine: Layout runs
=======================

Each run below was made at full size with the flow in flow/ and the
synthesis script in tools/. Slack is the flow's own figure at SS (0.63 V,
100 C) with the flow's constraints, in ps, after the stage's repair: on
estimated wires at global routing up to run 5, and on extracted parasitics
after the repair stage (eco) from run 6 on. Hold is the worst hold slack at
the last stage reached. Overflow is the global router's total overflow in
tracks after repair. DRC is the router's violation count after detailed
routing. Area is the core area. Figures of sign-off itself are in the run
records, not here.

.. table:: Layout runs

   ===  ===========================  ========  =======  =========  ==========  ========  ======  ==============  ===========================
   No.  Run                          Stage     WNS      TNS        Hold        Overflow  DRC     Area (um2)      Record
   ===  ===========================  ========  =======  =========  ==========  ========  ======  ==============  ===========================
   1    four lanes, first flow       route     -643.9   n/a        -427.6      10,386    2,041   484 x 242       trial_synthesis.rst
   2    one lane                     route     -40.7    -1,494     +1.8        45        6       334 x 167       one_lane_layout.rst
   3    one lane, gate enables held  route     -0.7     -0.7       -3.1        69        8       334 x 167       one_lane_layout.rst
   4    m_axis_tlast reset (CI)      route     -43.9    n/a        -2.8        n/a       6       334 x 167       this table
   5    macro gaps, skew bound       route     -198.1   -7,710.3   -37.4       134       0       334 x 167       timing_closure.rst
   6    extraction rules, eco stage  eco       -32.9    -43.6      +5.2        n/a       0       334 x 167       timing_closure.rst
   6a   trial: no tree rule          eco       +21.4    0          +9.0        n/a       n/a     334 x 167       timing_closure.rst
   6c   trial: gate cloning asked    eco       +10.6    0          +4.8        n/a       n/a     334 x 167       timing_closure.rst
   7    ICGx5 gates, no tree rule    eco       +6.2     0          +8.5        33        0       334 x 167       timing_closure.rst
   8    gate balancing               eco       +15.5    0          +6.6        33        0       334 x 167       timing_closure.rst
   9    scan input buffers           eco       +15.0    0          +7.2        36        0       334 x 167       signoff.rst
   10   M8 and M9 straps 5.4 um      eco       -3.6     -70.5      +5.2        22        0       334 x 167       signoff.rst
   11   M9 straps 5.4 um, bumps      eco       +20.4    0          +5.9        32        0       334 x 167       signoff.rst
        centred
   12   three lanes, first pass      route     -293.8   n/a        -2.8        169       57      389 x 195       three_lane_layout.rst
   13   SRAM input registers         eco       -379.0   -46,775    +5.8        1,301     0       389 x 195       three_lane_layout.rst
   14   register fences              route     n/a      n/a        n/a         failed    n/a     395 x 198       three_lane_layout.rst
   15   install port registers east  eco       -78.1    -2,920     +6.6        102       0       395 x 198       three_lane_layout.rst
   16   designed clock tree,         eco       -19.6    -337       +5.0        83        0       395 x 198       clock_structure.rst
        staging registers mid-die
   17   denser M5 and M6 straps      route     n/a      n/a        n/a         4,143     162     395 x 198       clock_structure.rst
   18   job masks mid-die (CI)       eco       +7.6     0          +5.1        n/a       0       395 x 198       clock_structure.rst
   19   grid, scan ports, busy       eco       +14.5    0          +9.5        210       0       395 x 198       closure.rst
        counts, groups dissolved
   20   leaves moved, slew margins   eco       -3.6     -3.6       +9.0        151       0       395 x 198       closure.rst
   21   tree moved from the leaves   eco       +15.0    0          +5.1        240       0       395 x 198       closure.rst
        up, balance stop
   22   run 21's flow (CI)           eco       +15.5    0          +5.1        187       0       395 x 198       closure.rst
   23   groups end at global         eco       +17.9    0          +9.6        243       0       395 x 198       closure.rst
        placement, slew rounds,
        respin group
   24   respin margin at the         eco       +15.1    0          +9.9        52        0       395 x 198       closure.rst
        queues' registers
   25   respin groups for change 2,  eco       +15.5    0          +9.8        339       0       395 x 198       closure.rst
        second router call
   26   run 25's flow (CI)           eco       +15.5    0          +9.8        339       0       395 x 198       closure.rst
   27   slew margin in the repair    eco       +15.5    0          +9.8        339       0       395 x 198       closure.rst
        stage (CI)
   28   trial: busy counts in the    eco       -24.4    -24.4      +9.5        26        0       395 x 198       closure.rst
        respin margin, six threads
   29   recovered netlist, register  eco       -0.2     -0.2       +10.4       65        0       392 x 196       recovered_layout.rst
        gates
   30   scan columns, reset gate     eco       +8.9     0          +9.7        28        0       392 x 196       recovered_layout.rst
        beside its synchronizer
   31   run 30, nets over the slew   eco       +8.7     0          +9.7        28        0       392 x 196       recovered_layout.rst
        limit routed again
   32   spare flops off register     eco       +15.2    0          +5.9        16        0       392 x 196       recovered_layout.rst
        gates
   33   change 1's compare group     eco       +15.0    0          +6.1        20        0       392 x 196       recovered_layout.rst
        beside the busy counts
   34   register bridge resets,      eco       +15.0    0          +6.3        26        0       392 x 196       reset_and_b0_fixes.rst
        first mend
   35   second bridge mend           eco       +15.2    0          +9.5        n/a       0       392 x 196       reset_and_b0_fixes.rst
   36   eleven fast spares at the    eco       +15.2    0          +5.2        114       0       392 x 196       reset_and_b0_fixes.rst
        select
   37   lane cells back in their     eco       +15.0    0          +10.3       137       0       392 x 196       reset_and_b0_fixes.rst
        tiles
   38a  trial: trims behind the      eco       +15.1    0          +10.3       96        0       392 x 196       clock_offset.rst
        roots
   38b  trial: trims for both        eco       +15.4    0          +7.2        114       0       392 x 196       clock_offset.rst
        corners' skew
   38c  trial: 38b, via resistance   eco       +15.4    0          +7.2        114       0       392 x 196       clock_offset.rst
        set for extraction
   38   spines halfway out           eco       +15.2    0          +9.9        119       0       392 x 196       clock_offset.rst
   ===  ===========================  ========  =======  =========  ==========  ========  ======  ==============  ===========================

Run 16's figures are those of its last step (runs/clock_structure.rst), and
CI's clean checkout of commit 'Specification: revision B0's issue order and
replay flag, the outcome where requests meet, and the clock structure as
built' gave the same figures. Run 17 was stopped in detailed routing; its
DRC figure is the router's count after eight rounds.

Run 1 was made on an earlier version of the flow scripts and is not
repeated. Its TNS was not recorded. Run 3 was also judged by the first
whole sign-off run (first_signoff.rst): setup met at every corner, +14.6 ps
at SS, and hold -1.8 ps at FF on one path.

Run 4 is the CI run of a clean checkout at commit 'Bench: install order
check and a denser burst answer two surviving mutants', whose RTL differs
from run 3 only in the reset of m_axis_tlast. The small change moved
placement enough to cost 43 ps at global routing in the flow's estimate,
which shows how little margin the flow's own timing has. Its TNS and
overflow were not read.

Runs 5 to 11 were made on the RTL of the freeze. Trials 6a and 6c took
run 6's placement through the clock tree, routing and repair stages with
BUFx8 tree buffers, 6a without the tree builder's wide-spaced rule and 6c
with it and the gate cloning option, which changed nothing; their overflow
and router counts were not read. Run 6's overflow was not
read before the next run replaced its logs. Run 7 is given after its repair
stage was rerun with the constraints read again on the extracted
parasitics (+7.5 ps before). Run 9 was judged by a whole sign-off run
that stopped at its IR drop (signoff.rst); a rerun that only renamed its
gate delay nets gave the same figures. Runs 10 and 11 change the power grid
alone. Run 11 is the layout of the whole sign-off run in signoff.rst. Its
list of IR feed points was written before the power grid stage kept the
points to the drawn extent of the M9 straps, which the generator trims past
the last M8 strap. The committed list, 133 VDD points shorter, comes from
the CI run of a clean checkout of the same flow.

Runs 12 to 14 are the first layouts at three lanes, on the revised RTL
(cell_budget.rst). Run 12 stopped at its repair stage, because extraction
refused the router's 57 violations. Run 13's overflow is the global
router's count after repair; its detailed routing ended clean. Run 14's
global routing stopped after a degenerate clock tree, so its later figures
do not exist.

Run 35's overflow was not read before run 36 replaced its logs.

Trials 38a to 38c and run 38 start from run 37's placement. Trial 38c's
extracted parasitics are byte-equal to 38b's, so its figures are 38b's.
