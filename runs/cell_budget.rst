.. ============================================================================
.. cell_budget.rst : cells and registers by module at four lanes
.. ============================================================================

=============================================
Run record: where the cells go at four lanes
=============================================

The RTL of the one-lane freeze (commit 'README names the commit behind layout
run 11') was synthesized once at LANES = 4 with the project's synthesis
script, changed only in the lane count. The netlist keeps each module's
instance path in its cell names, so the cells were counted by path. The run
gave 214,790 cells, 39,441 of them registers, and missed the 740.7 ps clock by
59 ps in synthesis's own layout estimate. This is 8,600 cells fewer than the
trial synthesis of the first pass (Run record: trial synthesis, LANES), since
the RTL changed in between.

1 Cells by module
=================

The table gives the cells, the registers and the full and half adders of each
module. The lane figures are for one lane (a quarter of the four).

.. table:: Cells by module, LANES = 4, before the revision

   ==================================  ========  =========  ======  ========
   Module                              Cells     Registers  FA, HA  Budget
   ==================================  ========  =========  ======  ========
   field_multiplier                    16,795    2,921      2,351   7,500
   field_addsub                        6,743     1,322      324     2,000
   ladder_sequencer                    7,520     787        1       1,800
   field_lane's bank paths, wrappers   7,078     1,229      3       1,700
   **one lane**                        38,136    6,259      2,679   13,000
   sha512_round                        15,969    2,507      967     6,000
   hkdf_ctrl                           7,263     2,512      0       1,500
   hash_unit's own logic and wrappers  6,202     1,176      0       1,500
   handshake_ctrl with queues,         13,999    3,000      6       4,000
   pickers
   session_scheduler with queues       5,295     1,453      44      3,000
   install_stage                       2,321     1,093      0       2,500
   nonce_filter                        2,173     684        0       2,000
   stream_rx, stream_tx                2,795     957        6       1,000
   entropy_fifo                        944       394        0       500
   register_file                       1,277     492        0       1,300
   ahb_bridge and synchronizers        678       136        0       700
   top level                           3,330     1          0       500
   **outside the lanes**               62,246    14,405     1,023   24,500
   **block**                           214,790   39,441     11,739  76,500
   ==================================  ========  =========  ======  ========

The compressor trees do map to the kit's full adder: each lane's multiplier
holds 2,351 FAx1 cells against about 2,400 full-adder positions in its trees.
The arithmetic is therefore not where the cells go. The netlist holds 39,397
flops, 47,096 inverters and 34,168 AO32 cells. Every flop is a DFFHQNx1,
whose only output is inverted, so a register that keeps its RTL polarity
costs an inverter as well, and a register with a load enable costs an AO32
hold multiplexer too. A register with an enable is therefore about three
cells, and registers account for more than half of the block.

2 Causes
========

Each unit over its budget has one or more of the causes below, found in its
register list and RTL.

.. table:: Causes of the excess

   ==================  ===========================================================
   Module              Cause
   ==================  ===========================================================
   field_multiplier    Double-buffered operands (two A and two B registers,
                       1,022 bits, with their load and select multiplexers), and
                       three registered stages after the accumulator (final
                       fold in carry-save form, 514 bits, then the 257-bit sum),
                       where one stage meets the clock.
   field_addsub        A 255-bit copy of the key word that serves one swap bit,
                       and three registered stages of 256 bits for an operation
                       that fits two adders in parallel and one stage.
   ladder_sequencer    The microcode ROM is decoded once for each of the 16
                       contexts, from each context's own program counter, and
                       each context forms its own request with the bank checks.
   field_lane          job_scalar and job_point (512 bits) copy the start words
                       that the scheduler already holds until the start is taken.
   sha512_round        About 1,000 bits of registers beside the 16-word schedule
                       window and the eight state words: partial sums, copies of
                       the round key and state words, a staged feed.
   hkdf_ctrl           HMAC inner and outer states, the key, the secret, the
                       transcript hash and the output words are held in 2,512
                       registers, though the session's transcript block,
                       hash-state row and staging slot can hold them.
   hash_unit           Staged bank write data (512 and 256 bits) and a 256-bit
                       load buffer beside the banks' own registers.
   handshake_ctrl,     Four queues of 64 session numbers (410 registers each),
   session_scheduler   five round-robin pickers over 64 sessions, and 256-bit
                       copies of stage, result and secret words.
   install_stage,      Staged copies of bank read data (256 bits each) in front
   nonce_filter        of registers that hold the same words.
   ==================  ===========================================================

3 Clock gates inferred by synthesis
===================================

The same RTL was synthesized once more with clock gates inferred for register
banks of eight bits or more (ICGx5 in LVT). That run gave 190,730 cells with
1,416 inferred gates, 24,060 cells fewer, almost all of them AO32 hold
multiplexers. Registers that load on every cycle need neither, so the revision
first removes registers and enables, and the gates are weighed against the
clock tree once the revised RTL is synthesized.

4 Revision
==========

The budgets of the table come from the specification's figures of about
14,000 placed cells a lane and 28,000 outside the lanes, with the spare cells
and about 8% of growth in placement taken off. The revised microarchitecture
is in kex_engine: Specification, sections 3 to 8. A review of the revised
sections, recorded in kex_engine: Design Review, section 4, recomputed these
budgets from the register and adder lists and showed that a lane cannot come
below about 16,000 cells with this datapath. The budgets stand as targets, and
the misses are given below.

The revised RTL was synthesized with the project's script at LANES = 3 and at
LANES = 4, unchanged but for the lane count. The table gives each module
before and after the revision. Lane figures are for one lane.

.. table:: Cells by module, before and after the revision

   ==================================  ========  =========  ========  =========  ========
   Module                              Before    Before     After     After      Budget
                                       cells     registers  cells     registers
   ==================================  ========  =========  ========  =========  ========
   field_multiplier                    16,795    2,921      11,705    1,857      7,500
   field_addsub                        6,743     1,322      3,290     794        2,000
   ladder_sequencer                    7,520     787        2,673     523        1,800
   field_lane's bank paths, wrappers   7,078     1,229      5,384     464        1,700
   **one lane**                        38,136    6,259      23,052    3,638      13,000
   sha512_round                        15,969    2,507      8,475     2,012      6,000
   hkdf_ctrl                           7,263     2,512      26        9          1,500
   hash_unit's own logic and wrappers  6,202     1,176      2,854     155        1,500
   handshake_ctrl with its picker      13,999    3,000      2,863     575        4,000
   session_scheduler                   5,295     1,453      2,177     689        3,000
   install_stage                       2,321     1,093      1,637     768        2,500
   nonce_filter                        2,173     684        1,098     377        2,000
   stream_rx, stream_tx                2,795     957        711       248        1,000
   entropy_fifo                        944       394        159       66         500
   register_file                       1,277     492        1,345     492        1,300
   ahb_bridge and synchronizers        678       136        665       136        700
   top level                           3,330     1          3,404     2          500
   **outside the lanes**               62,246    14,405     25,414    5,529      24,500
   **block, LANES = 3**                176,654   33,182     94,567    16,443     63,500
   **block, LANES = 4**                214,790   39,441     121,438   20,090     76,500
   ==================================  ========  =========  ========  =========  ========

The "before" figures at three lanes are the four-lane figures with one lane
taken off. The top level holds the inverters that restore the polarity of the
units' output registers, which synthesis places outside the units, so its
count does not shrink with its RTL.

Units outside the lanes came within 4% of their budget in all. The lane missed
its budget by 77%, the multiplier by 56%. In the multiplier, 1,857 registers
(one operand set, the digit-product register that timing needs, the
accumulator and the total) cost about 4,500 cells with their inverters, the
eight partial-product rows 2,040 gates, and the trees 2,282 full and half
adders. The budget of 7,500 would need a datapath with fewer registers than
the one-cycle loop and its product register allow.

5 Lane count
============

Four lanes synthesize to 121,438 cells, 10% above the 110,000 that sign-off
runs on this machine, and miss the clock by 35 ps in synthesis's estimate.
Three lanes synthesize to 94,567 cells and meet it with 10 ps to spare. LANES
is therefore 3, the largest count in 2 to 5 that fits. The block then has 26
SRAM macros, and its throughput bound is 180,000 / 3 = 60,000 cycles a
handshake. The 30 macros and the four lanes of the plan are a listed miss.

6 What was not run
==================

The synthesis with clock gates inferred (section 3) was repeated on the
revised RTL at four lanes: 113,347 cells with 404 inferred gates, still above
110,000, and the clock missed by 50 ps. Inferred clock gates are therefore
not used. Booth recoding of the digit and an add-subtract without operand
registers were estimated at about 500 and 280 cells a lane and not built.
