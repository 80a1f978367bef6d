.. ============================================================================
.. area_recovery.rst : cells by kind and the recovery by cause
.. ============================================================================

=============================
Run record: area recovery
=============================

Release 1.0 synthesizes at LANES = 3 to 100,448 standard cells and 26 macros,
with 20,119 registers (commit 'Release 1.0: A0 and B0 signed off on layout run
27'). A lane takes 23,680 cells against a budget of 13,000, so four lanes do
not fit under the 110,000 cells that sign-off runs in one level. This record
counts where the cells go, measures each cause by synthesis alone, and gives
the changes that the revision takes.

The counts come from ``scripts/cell_census.py``, which reads the flat
netlist that synthesis writes with instance paths and sorts every standard
cell by module and by kind. A flop inverter is an inverter whose input is a
flop output. A hold multiplexer is the cell in front of a flop's data pin
that reads that flop's own output, directly or through its inverter, so the
count is a lower bound for hold logic built from several cells. The script
stops with an error on a netlist in which it finds no cell, which was seen
on an empty file.

1 Release 1.0 by module and kind
================================

The table gives release 1.0's synthesized netlist. Lane rows are for one lane
(a third of the three). Adders are full adders, half adders and majority
cells. The rest column holds every other gate, buffers and clock gates
included.

.. table:: Cells by module and kind, release 1.0, LANES = 3

   =================  =======  ======  =========  ============  ======  =========  ======
   Module             Cells    Flops   Flop       Hold          Adders  Other      Rest
                                       inverters  multiplexers          inverters
   =================  =======  ======  =========  ============  ======  =========  ======
   field_multiplier   12,041   2,145   1,219      267           2,379   1,484      4,547
   field_addsub       3,306    802     240        0             168     317        1,779
   ladder_sequencer   2,702    527     359        350           33      305        1,128
   field_lane's own   5,631    718     759        380           47      370        3,357
   **one lane**       23,680   4,192   2,577      997           2,627   2,476      10,811
   sha512_round       8,400    2,012   865        1,480         833     466        2,744
   hash_unit's own    3,721    546     671        35            0       239        2,230
   handshake_ctrl     4,835    1,440   430        499           8       472        1,986
   session_scheduler  2,281    705     171        612           33      145        615
   install_stage      2,613    1,519   1,026      41            0       3          24
   nonce_filter       1,179    377     236        104           0       27         435
   register_file      1,410    492     214        469           0       48         187
   ahb_bridge         654      132     56         121           0       46         299
   stream_rx          327      146     5          137           6       4          29
   stream_tx          312      102     16         100           0       7          87
   entropy_fifo       135      66      0          65            0       2          2
   top level          3,540    6       2,983      0             0       41         510
   **block**          100,448  20,119  14,405     6,653         8,760   8,928      41,583
   =================  =======  ======  =========  ============  ======  =========  ======

Every flop of the kit that the flow may use (DFFHQNx1, and the SDFH scan
flops swapped in after the floorplan) has only an inverted output. The
synthesis script keeps each register in its RTL polarity, so that sign-off
and the equivalence checker can pair it with the RTL by name. A register that
is read in its own polarity then costs an inverter, and one with a load
enable also a hold multiplexer. Of the 100,448 cells, the 14,405 flop
inverters serve only polarity and the 6,653 hold multiplexers only hold a
value, 21,058 cells or 21% of the block. The top level's 2,983 flop inverters
restore the polarity of units' output registers, which synthesis places at
the top when a unit's output register is read by several units.

The readers of the flop inverters show which of them the synthesis script
could still absorb into the logic that follows.

.. table:: Flop inverters by reader, release 1.0

   ==============================================  ======
   Readers                                         Count
   ==============================================  ======
   logic only                                      4,967
   logic and the flop's own hold multiplexer       3,856
   the flop's own hold multiplexer only            1,582
   an SRAM macro                                   1,525
   flop data pins, with or without logic           1,825
   output ports                                    449
   other combinations                              201
   ==============================================  ======

The inverters in front of SRAM pins, flop data pins and ports are needed in
any case, since these readers take the true value. The 1,582 that feed only
a hold multiplexer go with it.

2 Causes, each measured alone
=============================

Each change was synthesized alone at LANES = 3, from release 1.0's RTL and
script, changed only as the row says. Synthesis's timing estimate is the
worst slack and the total negative slack at SS on ideal clocks, before any
repair; release 1.0's netlist started at -120.9 ps and was met after layout
(+20.0 ps at sign-off).

.. table:: Synthesis by change, LANES = 3

   ==============================================  =======  ======  =========  =======  ========
   Change                                          Block    Lane    Registers  Worst    Total
                                                   cells    cells              slack    negative
                                                                               (ps)     (ns)
   ==============================================  =======  ======  =========  =======  ========
   release 1.0                                     100,448  23,680  20,119     -120.9   -36.8
   hierarchy not kept                              100,448  n/a     20,119     -120.9   -36.8
   registers free to hold their complement         98,137   23,446  20,050     -106.7   -27.6
   the kit's small inverting cells (xp) allowed    93,183   21,964  20,119     -344.6   -180.0
   as above, the weakest (xp33, xp25, xp2) barred  97,589   22,941  20,119     -360.9   -455.9
   synthesis effort high                           96,054   22,218  20,119     -92.3    -31.6
   synthesis effort max                            94,638   21,864  20,119     -186.2   -52.5
   clock gates inferred on every enable, 343       93,012   22,035  20,119     -104.2   -36.3
   clock gates in the RTL, 10 wide groups          94,244   22,383  20,119     -161.5   -29.4
   RTL gates and effort high                       90,057   21,210  20,119     -172.1   -47.4
   ==============================================  =======  ======  =========  =======  ========

The kept hierarchy leaves no inverter: without it the netlist has the same
cells. The inverters come from the kit's cells and the register polarity.

- Registers that may hold their complement save 2,311 cells, but the
  equivalence checker and sign-off's register pairing would then see
  inverted registers of the same name. Not taken.
- The platform bars the kit's small cells (xp sizes) to ease congestion, and
  with them almost every inverting gate of low drive. Allowing them takes
  6,500 flop inverters away, but the logic behind grows and the estimate of
  setup falls by 224 to 240 ps, so repair would size most of them back. Not
  taken.
- Synthesis effort high saves 4,394 cells and 29 ps of setup for three times
  the run time (120 s of CPU). Taken. Effort max saves 1,400 more, at 94 ps of
  setup. Not taken.
- Clock gates inferred by synthesis on every enable give the most that gating
  can save, 7,436 cells, but stand outside the ``clock_gate`` wrapper that the
  specification requires and put 343 gates into the clock tree. They are a
  bound, not a design.
- Ten gates through the wrapper, on the register groups of 256 bits and more
  that load together (kex_engine: Specification, section 9.2), save 6,204
  cells, 83% of that bound, with 10 gates in place of 343. Taken.

3 The revision
==============

The revision takes synthesis at high effort (commit 'Synthesis at high
effort') and the ten register gates (commit 'Register clock gates'). The
table gives each module of release 1.0 and of the revision at three lanes,
and the revision at four lanes, from the same script. Lane rows are for one
lane.

.. table:: Cells by module, release 1.0 and the revision

   ==================  ========  =========  ========  =========  ========  ========
   Module              1.0       1.0        Revision  Revision   Revision  Budget
                       cells     registers  cells     hold       cells at
                                                      multiplex  4 lanes
   ==================  ========  =========  ========  =========  ========  ========
   field_multiplier    12,041    2,145      10,572    4          10,974    7,500
   field_addsub        3,306     802        3,101     0          3,271     2,000
   ladder_sequencer    2,702     527        2,612     364        2,490     1,800
   field_lane's own    5,631     718        4,729     113        5,815     1,700
   **one lane**        23,680    4,192      21,014    481        22,550    13,000
   sha512_round        8,400     2,012      6,670     6          7,125     6,000
   hash_unit's own     3,721     546        3,482     36         3,507     3,000
   handshake_ctrl      4,835     1,440      4,985     467        4,858     4,000
   session_scheduler   2,281     705        1,838     154        1,913     3,000
   install_stage       2,613     1,519      2,615     41         2,609     2,500
   nonce_filter        1,179     377        1,115     104        1,103     2,000
   register_file       1,410     492        1,255     456        1,352     1,300
   others              4,968     452        4,403     424        4,453     2,700
   **block**           100,448   20,119     89,406    3,133      117,120   63,500
   ==================  ========  =========  ========  =========  ========  ========

The registers are the same 20,119 at three lanes (24,325 at four). The
synthesized netlist at three lanes is proved equal to the RTL by the
equivalence checker, and the top-level bench passes its eleven runs with the
workload figure of release 1.0 (55,716 cycles a handshake). The worst setup
estimate is -168.1 ps on h + K + W of sha512_round, the path of release 1.0's
-120.9 ps, whose select (running) drives 128 bits before any repair. Layout
runs 29 to 33 placed it at +10.1 to +15.9 ps (Run record: layout of the
recovered netlist).

At four lanes a lane comes to 22,550 cells, 1,536 more than at three. Synthesis
builds the longer paths of the larger die with more area, most of it in the
lane's own bank paths (5,815 against 4,729). The block budget is that of three
lanes.

4 Targets
=========

The issue's targets are not met, and the table gives the best figure.

.. table:: Area targets

   ======================================  =========  ===========  ========
   Target                                  Limit      Best figure  Status
   ======================================  =========  ===========  ========
   cells of a lane                         19,000     21,014       missed
   block at LANES = 4                      105,000    117,120      missed
   ======================================  =========  ===========  ========

What limits both is the register count and the kit's flop. A lane holds
4,192 registers, each a flop and in most cases an inverter, 7,000 cells
before any logic, and the multiplier's one-cycle loop needs 2,627 adders and
2,040 gates of partial products. Three causes were left:

- Radix-4 recoding of the digit halves the partial-product rows, but its
  digits are signed. The accumulator folds the upper bits of each carry-save
  row by itself, which is exact only while every row is a non-negative
  number below 2^264; signed rows wrap modulo 2^264 and the fold then adds
  19 times a wrong upper part. An unsigned radix-4 form needs 3A, a 257-bit
  adder in front of the rows, which costs about as much as it saves.
- The lane's bank paths (4,729 cells against 1,700) are the two four-way bank
  selects of 256 bits, the three-way write select, the load path and the key
  bit select. They shrink only with a different bank organization.
- The 14,405 flop inverters would go with a flop that has a true output and a
  scan twin, which the kit does not have, or with registers that store the
  complement, which the register pairing of sign-off and the equivalence
  checker does not take.
