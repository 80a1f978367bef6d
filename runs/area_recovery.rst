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
