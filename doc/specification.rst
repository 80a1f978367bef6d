.. ============================================================================
.. specification.rst : architecture, floorplan and budgets of kex_engine
.. ============================================================================

============================
kex_engine: Specification
============================

1 Design
========

kex_engine is the responder side of the connection handshake in a
confidential-computing RDMA NIC. It takes a ClientHello on a 64-bit
AXI4-Stream, rejects replayed client nonces, draws an ephemeral X25519 key from
the entropy port, answers with a ServerHello, computes the shared secret,
hashes the transcript with SHA-384, derives the traffic keys with HKDF-SHA-384
and installs them into the NIC's connection table over a 512-bit port. A host
programs and observes it over 32-bit AHB-Lite.

The block is one flat level in ASAP7, and clk_core runs at 1.35 GHz. The top
module and level is ``kex_engine``, the modes are ``func`` and ``shift``, the
clocks ``clk_core`` and ``clk_fab``, and the resets ``rst_core_n`` and
``rst_fab_n``. The sizing parameter ``LANES`` sets the number of field lanes.
The plan took four lanes, about 84,000 placed cells and 30 SRAM macros. The
block is built with three lanes, the RTL default, and 26 SRAM macros, for the
reasons given in section 3.

The ports, messages, registers and reset behaviour seen from outside are given
in kex_engine: Interface, and the unit boundaries in kex_engine: Unit
Interfaces. This document gives the architecture behind them and does not
repeat their rules.

2 Handshake and session flow
============================

A ClientHello takes one of 64 session slots as its first beat is accepted.
Each session owns three pieces of storage: a 16-word block in the transcript
banks, a 512-bit row in the hash state banks and a 512-bit slot in install
staging. A scalar multiply holds a lane context only from issue until its
result has been written into the session's storage, so no context waits for
the other job, the hash unit or a port.

A well-formed session goes through these steps:

1. The nonce filter checks the fingerprint of the client nonce. A replay is
   answered with a Reject.
2. Eight entropy words give the private key k, clamped as in RFC 7748,
   section 5, and the server nonce. The ClientHello, the ServerHello header and
   the server nonce fill transcript words 0 to 13. k and the client public key
   u are parked in the staging slot.
3. A key generation (k times 9) and a shared secret (k times u) are queued.
4. When the key generation ends, the low half of the public key K is written
   to transcript words 14 and 15 and the high half to the hash state row, and
   the ServerHello is sent from there.
5. When the ServerHello's last beat has moved on m_axis, the hash unit hashes
   the session's two transcript blocks back to back and leaves TH in the hash
   state row.
6. When the shared secret ends, S is written over u in the staging slot. u is
   no longer needed once the job has issued.
7. HKDF starts when S and TH are both present, in either order. This is the
   join point. An all-zero S is answered there with a Reject instead, after
   the ServerHello (RFC 7748, section 6.1, allows the check).
8. The install record leaves on the install port, its keys straight from the
   hash unit, which starts no other job until the record has moved.

A malformed ClientHello is answered with a Reject once its last beat has been
read, and takes none of these steps. The slot is released when the session's
last output has moved, as kex_engine: Interface, section 3.1, gives it. The
transcript hash waits for the ServerHello's last beat rather than for its
read-out from the hash unit. Otherwise a ServerHello held by m_axis_tready can
be overtaken by the install record, which the session model showed
(section 17).

3 Units and size
================

3.1 Units
---------

All units are built at full size. SRAMs, clock gates and synchronizers are used
only through the wrappers listed in kex_engine: Unit Interfaces, section 2.
The plan gave each unit a budget, from about 14,000 placed cells a lane and
28,000 outside the lanes. The planned size of each unit is now the measured
one: the table gives the cells of the netlist that layout runs 29 to 33 were
built from, synthesized at SS at three lanes, beside release 1.0's netlist counted
the same way (Run record: area recovery). The netlist of releases 1.1 and
1.2, which layout runs 37 and 38 were built from and which holds the register
bridge's reset mend, counts 89,943 cells the same way: 63,583 in the three
lanes, 1,937 in the register interface and 24,423 in the other units and the
top level.

.. table:: Units

   ===================  ================================  ===================================  ========  ===========  ===========
   Unit                 Modules                           Macros                               Budget    Release 1.0  Planned
   ===================  ================================  ===================================  ========  ===========  ===========
   field lane, x LANES  field_lane, field_multiplier,     4 x fakeram7_64x256 (operand banks)  13,000    23,680 each  21,014 each
                        field_addsub, ladder_sequencer
   hash unit            hash_unit, sha512_round,          4 x fakeram_256x64 (transcript),     9,000     12,121       10,152
                        hkdf_ctrl                         2 x fakeram7_64x256 (hash state)
   scheduler            session_scheduler                 none                                 3,000     2,281        1,838
   control, streams     handshake_ctrl, stream_rx,        none                                 5,500     5,609        5,778
                        stream_tx, entropy_fifo
   nonce filter         nonce_filter                      4 x fakeram_256x64 (fingerprints)    2,000     1,179        1,115
   install staging      install_stage                     4 x fakeram7_128x64                  2,500     2,613        2,615
   register interface   ahb_bridge, register_file         none                                 2,000     2,064        1,918
   top level            kex_engine                        none                                 500       3,540        2,947
   block, LANES = 3                                       26 macros                            63,500    100,448      89,406
   block, LANES = 4                                       30 macros                            76,500    n/a          117,120
   ===================  ================================  ===================================  ========  ===========  ===========

Registers decide the size in this kit. Every flop has only an inverted
output, so a register that keeps its RTL polarity costs an inverter as well,
and one with a load enable a hold multiplexer too, unless it runs on a clock
gate of its own (section 9.2). The first revision removed registers that
copied bank or port data, pipeline stages that the clock did not need, queues
of session numbers and the HMAC states held in registers. The second put the
wide groups that load together on register gates and synthesizes at high
effort, which took 11,042 cells off. A lane stays at 21,014 cells, because
the one-cycle accumulate-and-fold loop with its registered digit product
needs about 2,100 registers and 2,600 full and half adders in the multiplier
alone. Layout run 38 holds 104,742 cells after placement and 116,352 after
routing and repair, counted by check-final without taps, fill and tie cells,
against the plan's estimate of about 84,000.

3.2 Lane count
--------------

Sign-off runs on this machine up to about 110,000 synthesized cells in one
level on ASAP7. Four lanes synthesize to 117,120 cells and three to 89,406, so
LANES is 3, the largest count in the accepted range of 2 to 5 that fits. The
block then has 26 SRAM macros: 12 lane banks, 6 in the hash unit, 4 in the
nonce filter and 4 in install staging.

The throughput bound scales with the lane count, since handshake cycles times
LANES must not exceed 180,000, which is 60,000 cycles a handshake at three
lanes (section 15.4). The plan's four lanes and 30 macros are not met, and
are listed as a miss.

4 Field lane
============

A lane holds 16 contexts of ladder state. Context ``c`` owns words ``4c`` to
``4c+3`` of each of the four 64x256 banks, which gives 16 field elements: x1,
x2, z2, x3, z3, k and ten temporaries. Every element in the banks is below p,
except the key.

4.1 Multiplier
--------------

``field_multiplier`` is a 255 x 8-bit digit-serial multiplier modulo
2^255 - 19. Operand B is consumed one 8-bit digit a cycle, most significant
digit first. A times the digit is formed one cycle ahead, in carry-save form,
and held in the product register. The accumulator stays in carry-save form.
In each digit cycle it takes 2^8 times itself plus the product, and the bits
above 2^255 are folded back as 19 times their value through the same tree.
That loop compresses ten rows (two accumulator rows, two product rows and six
narrow fold rows) in five full-adder levels. The fold rows are reduced apart
and join the wide rows late, so the upper bits pass two full adders and one
half adder. A first digit replaces the accumulator, so the select sits at the
end of the loop.

There is one set of operand registers. A is held for the digits on a clock
gate of its own (section 9.2), and B shifts by a digit on every cycle. The sequencer issues the next multiply's
bank read so that its operands arrive in the cycle of the current multiply's
last digit at the earliest. After the last digit, the bits above 2^255 are
folded while the two low rows are added, and the next cycle adds the two into
the 257-bit total register. The final reduction takes off 0, p or 2p into the
lane's write-data register, which drives the write data of all four banks.
The multiply takes 39 cycles from bank read to write-back, the bound, as
below.

.. table:: Field multiply pipeline

   ========  ==============================================================
   Cycle     Step
   ========  ==============================================================
   0         bank read, address registered beside the macro
   1         bank select into the operand registers
   2         A times the first digit, into the product register
   3 to 34   32 digits accumulated and folded
   35        fold of bits 263:255 and addition of the two low rows
   36        the two added into the total register
   37        final reduction, into the write-data register
   38        written to the target bank
   ========  ==============================================================

A layout with the fold and the addition in one cycle and the write data
driven straight from the reduction missed setup by 94 ps and 361 ps at global
routing (layout run 12), so both have a register of their own.

The multiply by a24 = 121665 is a three-digit multiply on the same path.

4.2 Add-subtract
----------------

``field_addsub`` adds, subtracts and selects modulo p. Its operand registers
load from the bank select on every cycle and are read only behind a valid. A
difference is formed as the complement of ~a + b, so one adder serves both.
The sum, difference or selected operand is registered in the first stage, and
the fold of bit 255 and the complement then load the lane's write-data
register in the second. A result is written in the fourth cycle after its
bank read. The swap bit of
ladder step t is k[t+1] xor k[t], taken from the key word as it passes the
bank select in the read of a select operation and registered as one bit. No
copy of the key is kept. A single-stage form with two adders in parallel
missed the clock by 164 ps in synthesis.

4.3 Sequencer
-------------

``ladder_sequencer`` runs the ladder of RFC 7748, section 5, and the
inversion by Fermat's theorem in the same sequence of 52 microcode words for
every key. Each context keeps a program counter, one 8-bit count that serves
as the ladder step and the repeat count, a running flag, a two-bit count of
its multiplies in flight and a two-bit count of its add-subtract operations
in flight. Each unit retires in order, so a microcode word carries two
limits: how many multiplies and how many add-subtract operations of its own
context may still be in flight when it issues. The limits follow from the
operand dependences of the fixed program, so an instruction waits exactly for
the results that it reads or overwrites. The context's operation class is
kept beside the limits, and the rest of the instruction is read from the one
ROM at issue.

Requests are registered, and one context is granted a cycle in round-robin
order. A multiply is granted only when the multiplier frees within five
cycles, so its operands never overwrite a multiply in progress, and the output
operation only when the result register is empty. Bank writes are booked in a
write table, one write a cycle for the lane, because the one set of write data
serves all four banks. A read is never granted into a bank cycle that holds a
write.

4.4 Job start and result
------------------------

The scheduler holds the start words (k, and u or 9) from start_valid until the
start is taken. The lane writes x1, x3, the key, x2 = 1, z2 = 0 and z3 = 1 by
six load operations straight from its start ports, with bit 255 of the point
cleared and a point at or above p reduced on the way in. It raises
start_ready two cycles after its last load is granted. The output operation
reads the result word into the 256-bit result register, which is held on its
own clock gate until the handshake control takes it, and the context is
freed then.

The ladder is constant pattern. The scalar bit of each step is read from the
k word at a fixed address, and the swap is a data select. No secret selects
an address, an operation or a cycle count.

5 Session scheduler
===================

The scheduler keeps two 64-bit masks of sessions with a job waiting, one for
key generations and one for shared secrets, and a registered busy count for
each lane. One pointer steps round the 64 slots and serves the next session
with a job in the chosen mask, so no session waits for more than 63 others of
its kind. In each issue slot the scheduler picks the lane with the most free
contexts (the lowest index on a tie) and starts one job there, with k, and u
for a shared secret, read from the staging slot into two 256-bit start
registers that hold, each on a clock gate, until the lane takes the start. Revision A0 issues a key
generation whenever that mask is not empty. The choice is one named two-way
select (``issue_shared``), so that change 1 of the respin (section 16) is a
compare of the lanes' registered busy counts and a few gates in front of it.

The handshake control keeps no queue of its own in registers. Checks of the
nonce filter and entropy draws are served in the order of the ports, so each
is a list linked through a staging word that is free at that point (row 0,
word 1 for checks and word 0 for draws), with a head, a tail and a count.
Packets, derivations and installs are picked by pointers over masks of
sessions.

Since each result leaves its context at job end, neither revision can fill
the contexts with jobs that wait for each other. The session model lets the
scheduler pick either queue whenever both hold a job, and so covers both
revisions.

6 Hash unit
===========

The hash unit computes one SHA-512 round every two cycles, 80 rounds in 160
cycles a block (FIPS 180-4, section 6.4). It serves SHA-384 (FIPS 180-4,
section 6.5) for the transcript and HMAC-SHA-384 for HKDF (RFC 5869, section
2), one job at a time. The round keeps the eight working words and the
16-word message schedule window in registers, and nothing else that a bank
holds. Each of the two groups runs on a clock gate that opens in the cycles
in which it moves. In the first cycle of a round, T1 = (h + K + W) + Ch + Sigma1 is
registered in carry-save form and T2 = Sigma0 + Maj is registered. In the
second, the new a is T1 + T2 and the new e is T1 + d. h + K + W is formed a
cycle ahead, and the K table is read through a registered one-hot decode of
the round count. No phase flag selects an adder operand, because its fan-out
cost about 400 ps in synthesis. A block is filled one word a cycle, and the
chaining value is loaded and added one word a cycle from the banks or the IV
table, so no second copy of the state is kept.

The transcript is 144 bytes, so its hash is two blocks. Transcript words 0 to
15 are the first block. The second block holds K's upper 16 bytes, which wait
in hash state bank 1, followed by the padding.

HKDF keeps its HMAC states and working values in the banks, not in registers.
A derivation starts only when S and TH are both present, and TH is taken
only after the ServerHello's last beat has moved, so the session's transcript
block is free by then, except word 9, which holds the ServerHello header that
the install record reads. The salt goes into the hash-state row and S into
transcript row 1 in the cycle that the derivation is taken, so a host write
of the salt can never give a mixed value. The inner HMAC states then live in
transcript rows 1 and 3, the outer states in the hash-state row, and T(1)
replaces TH there. The output keys stay in the engine registers until the
install record has moved. Extract takes four blocks, and Expand two for the
pad states of the pseudorandom key and two for each of its two output blocks.
With the transcript this is 12 blocks. The banks are busy in 139 of the 2,034
cycles of a derivation, and in 31 of the 419 of a transcript hash. These are
the upper bounds that the unit's testbench checks, about 2,450 cycles a
handshake, 4% of the 60,000 cycles that three lanes allow.

7 Nonce filter
==============

The filter keeps the fingerprints of the last 1,024 accepted ClientHellos as
one ring over its four 256x64 banks, with a 10-bit write pointer and an 11-bit
entry count. Entry ``i`` lies in bank ``i[1:0]`` at row ``i[9:2]``. An entry is
valid when its index is below the count. Until the ring is full, the pointer
equals the count, so an unwritten entry never matches.

A check reads one row of all four banks a cycle and compares four entries a
cycle. It writes the fingerprint at the pointer only if no valid entry
matched. The read path has three registers, listed below.

.. table:: Check pipeline registers

   ===============  ===========================================================
   Register         Content
   ===============  ===========================================================
   bank controls    an enable for each bank and one write flag and address
                    for all four, set from the sequence (idle, scan, drain,
                    write, result). The fingerprint register, stable from
                    the accept to the result, is the write data.
   SRAM output      the four words of the row read
   read data        the same four words, compared with the fingerprint, the
                    hits ORed into the match
   ===============  ===========================================================

Counted from the edge that accepts a check, the 256 rows are addressed in
cycles 1 to 256. The filter then waits until the read path is empty and
decides at cycle 260. If nothing matched, it advances the pointer and the
count at cycle 261 and the bank write lands at cycle 262. result_valid is high
from cycle 261, or 260 after a match. check_ready is high only while the
filter is idle, that is after the previous result has moved, so the next check
is accepted at cycle 263 at the earliest and its first read lands three cycles
after the previous write. No bypass is needed. A check takes about 260 cycles,
under 1% of a handshake.

8 Install staging
=================

Install staging holds one 512-bit slot for each session, as two rows across
the four 128x64 banks. Row 0 holds k and row 1 holds u and then S. Words 0 and
1 of row 0 also carry the links of the draw and check lists (section 5) while
the session waits in them. The derived keys are not written back to staging.
They stay in the hash unit's engine registers until the record has moved, and
the install output register at the east edge, beside the install pins,
reloads from them on every cycle. Only the tag and the connection handle (40
bits) are loaded into it from the header read, so the register holds 448 bits
of keys without an enable and 40 bits with one.

9 Clocks
========

9.1 Clock domains
-----------------

The two clocks are asynchronous to each other.

.. table:: Clocks

   ==========  =======  ========  ==================  ================
   Clock       Mode     Period    Setup uncertainty   Hold uncertainty
   ==========  =======  ========  ==================  ================
   clk_core    func     740.7 ps  22.2 ps (3%)        8 ps
   clk_fab     func     2.0 ns    60 ps (3%)          8 ps
   both        shift    5.0 ns    150 ps (3%)         8 ps
   ==========  =======  ========  ==================  ================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF. All clk_fab
registers belong to ahb_bridge. An access crosses into clk_core as a request
toggle through a two-flop synchronizer, with address and write data held
stable until the acknowledge toggle returns. The interrupt crosses back
through a synchronizer. All crossings use ``sync_flop``.

9.2 Clock gates
---------------

Each lane and the hash unit run on a clock gate, an ICG cell behind
``clock_gate``. The enable of each gate is the OR of the unit's input valids
and a copy of the unit's active signal held in a register on the free-running
clk_core. The unit's own registers sit at the end of the gated tree, so an
enable launched from them reaches the gate a whole insertion delay after the
gate samples it (Run record: one-lane layout, gating). A unit turns busy only
through one of its input valids, which reach the gate directly. The hash unit
can take a request in the cycle that its valid falls, before its active
signal shows the job, so its held copy also takes the input valids. A lane
raises start_ready only after its starting loads have set its active signal,
so the lane's held copy takes active alone. The clock runs one cycle longer
when a unit goes idle.

The enable is also forced while the core reset is asserted, and the held copy
resets to 1, so that the reset reaches the gated registers. In shift mode
scan_en opens every gate through its test enable.

Wide register groups that load together also run on a gate of their own, so
that they need no hold multiplexer (Run record: area recovery). Each such
register gate is a ``clock_gate`` inside the unit that owns the registers. A
register gate of a lane or of the hash unit stands beside the unit gate on
the free-running clk_core, not behind it, and its enable is the load
condition that the RTL wrote before as an ``if`` ANDed with the unit gate's
enable, so the registers load in exactly the cycles in which they loaded
behind the unit gate. A gate nested behind another is not used, because the
tree builder balances no gated branch against the registers of the branch
that holds it. A register gate may hold only registers without a reset. The
table lists the register gates.

.. table:: Register clock gates

   ====================  ========================================  =====  ====================================
   Module                Registers                                 Bits   Enable
   ====================  ========================================  =====  ====================================
   field_multiplier      multiplicand, operand_tag                 263    load_valid and the lane's enable
   field_lane            result_data, result_context,              267    output_load and the lane's enable
                         result_session, result_kind
   sha512_round          working words a to h                      512    second or shift, and the hash
                                                                          unit's enable
   sha512_round          message schedule window                   1,024  first or fill, and the hash
                                                                          unit's enable
   session_scheduler     start_scalar                              256    scalar read returned
   session_scheduler     start_point                               256    scalar or point read returned
   ====================  ========================================  =====  ====================================

Every register gate is a branch root of clk_core, as the unit gates are
(section 13). Its enable comes from registers at the leaves of other
branches, which arrive one subtree depth (about 150 ps) after the gate's
clock, so the enable path has the period less that depth and the gate's
setup, about 380 ps at SS after uncertainty and derate for a register and an
AND. Every register gate has its test enable on scan_en as the unit gates
do, so field_lane, field_multiplier, hash_unit, sha512_round and
session_scheduler take scan_en, and the lane and hash units also clk_core and
their gate's enable, as inputs. Gates were not put on the per-context state
of the sequencer, whose groups are 20 bits or fewer: synthesis with inferred
gates saved about 20 cells for each of the 16 gates that a lane would need.

10 Resets
=========

Each reset enters its own domain through a ``reset_sync`` of two flops, so
that both its assertion and its release act on a clock edge. Functional
registers reset synchronously and scan flops have no asynchronous reset. The
unit gates pass the clock during the core reset (section 9.2). Register gates
do not, and hold only registers without a reset.

The plan gated the handshake outputs asynchronously with the reset. That was
replaced by the synchronized assertion, because outputs that change at any
time can fall inside the setup and hold window of a neighbour that is still
running (kex_engine: Design Review, section 2, row 18). The handshake outputs
therefore fall on a clk_core edge. The minimum lengths and the behaviour at the
ports are given in kex_engine: Interface, section 5. They follow from the
synchronizers:

* A core reset alone must reach the bridge's clk_fab half through a two-flop
  synchronizer, so its minimum length is longer than one clk_fab period.
* A fab reset alone needs two clk_fab edges in its own synchronizer and clears
  no clk_core state, so its minimum length is set by clk_fab alone.
* After power-up each synchronizer starts from an unknown value, so both
  resets are held together long enough to flush the synchronizers of both
  domains and those that carry each reset into the other domain.

The handshake control, the scheduler, the nonce filter and the register file
take the core reset one clk_core edge after the rest, from the AND of the
synchronized reset and a copy of it one cycle later, and leave it on the same
edge. Their reset loads then stay off the net that gates the port valids.

A core reset alone clears all clk_core registers: sessions, queues, contexts,
the ring's pointer and count, the counters and the register file. The SRAMs
keep their contents, which the cleared counts and slot states make unreachable.
The bridge's clk_fab half sees the core reset through its synchronizer and
ends an access in flight with ERROR.

A fab reset alone returns the bus outputs to their idle values. The request
toggle, the address and the write data are cleared only when both resets have
been seen together at four clk_fab edges in a row, so an access already passed
to the core completes there once with its own address and data. Clearing them
earlier would let the core act on a toggle edge with cleared or changed data
and write a wrong value into a register. The core reset reaches clk_fab up to
two edges late, so a shorter overlap leaves them intact, as when a fab reset
starts just after a core reset has ended.

11 Modes and scan
=================

``func`` is the functional mode with test_mode and scan_en at 0. In ``shift``
both clocks run at 5.0 ns with test_mode and scan_en at 1. Scan is muxed-D with
SDFH cells, which invert. In test_mode the reset synchronizers hold their
resets inactive and the SRAMs are disabled.

There are 16 chains, stitched by location after global placement. Chains 0
to 14 are on clk_core and chain 15 on clk_fab. No chain crosses domains or ends
on the first stage of a synchronizer. Layout run 2 stitched 15 clk_core chains
of 1,392 or 1,393 flops and a clk_fab chain of 98, 20,981 scan flops in all.
The lengths follow the netlist, and layout run 3 gives 1,391 or 1,392 flops on
clk_core. kex_engine: Integration Notes, section 7, gives the lengths chain by
chain.

Clock gates have their test enable on scan_en. The flow times one constraint
set with scan_en and test_mode free, so that shift paths get hold repair, and
sign-off holds them by case analysis in each mode.

12 Floorplan
============

12.1 Outline and core size
--------------------------

The outline is a 1:2 rectangle, twice as wide as high, so that data flows west
to east along the long side. The core is sized from the synthesized netlist at
57% utilization, counting standard cells, with each flop taken as its scan
twin, and macros. The macros are the kit's fakeram models, whose LEF views
stand in for real SRAMs, so their areas and the core size below are estimates.

.. table:: Macro area (from the kit's LEF views)

   ================  =======  =======  ================  ==========  ===========
   Macro             3 lanes  4 lanes  Size              Area        3 lanes
   ================  =======  =======  ================  ==========  ===========
   fakeram7_64x256   14       18       33.25 x 46.80 um  1,556 um2   21,785 um2
   fakeram_256x64    8        8        16.72 x 42.00 um  702 um2     5,618 um2
   fakeram7_128x64   4        4        16.72 x 21.60 um  361 um2     1,445 um2
   all               26       30                                     28,848 um2
   ================  =======  =======  ================  ==========  ===========

The three-lane netlist of layout runs 37 and 38 has 14,915 um2 of cells with flops
counted as scan twins. The core is (14,915 + 28,848) / 0.57 = 76,777 um2,
which on rows of 0.27 um and sites of 0.054 um gives 391.66 um by 196.02 um.
The floorplan repeats this from each netlist.

12.2 Zones
----------

The core is divided into zones from west to east, listed below with their
sizes at three lanes (layout run 12).

.. table:: Zones at three lanes

   ================  ===============  ===========================================================
   Zone              Size             Contents
   ================  ===============  ===========================================================
   west              118.7 um wide    a 20 um strip along the west pins, the nonce and transcript
                                      bank columns back to back, a 30 um hash channel and the
                                      state banks
   lane 0            77.7 um wide     its bank column (MY) and a 42.5 um channel east of it
   scheduler strip   12 um wide       the clk_core entry at the south edge
   lane 1            77.7 um wide     a 42.5 um channel and its bank column (R0) east of it
   lane 2            77.7 um wide     its bank column (MY), back to back with lane 1's, and its
                                      channel
   east              25 um wide       install staging banks and the install output register
   ================  ===============  ===========================================================

The core is about 195 um high, which holds one column of four lane banks
(4 x 46.8 um and three gaps of 1 um). Each lane tile is therefore one
full-height bank column beside its channel, fenced over the core height. Two
tiles in a row of a 2 x 2 array, as the plan had them, need a 96.6 um tile
height each and leave no room between the rows at this core height, and the
west zone's banks no longer fit beside them.

The channel is narrower than the plan's 55 um, because it is twice as high.
A 42.5 x 194.7 um channel holds 8,270 um2, against 5,313 um2 in a 55 x 96.6 um
one, and a lane's cells take about 3,490 um2 with scan flops counted, 42% of
the channel. A lane's 2,084 bank pins leave along 187 um of one edge, about
11 pins per um, where the two-sided tile packed 21.6. The cost is that the
write data and read buses run vertically for up to 140 um, about 770 wires
across mid-height against about 2,100 vertical tracks on M3, M5 and M7 in the
channel. The floorplan stops with an error below 36 um, the width that holds
a lane's cells and a fifth more at the placement density of 0.62.

Only the lanes are fenced. The other units are placed freely outside the
tiles, with three groups of registers placed by the flow after the first
global placement. The install port's registers stand beside the east pins.
The registers half way along the paths between the west zone and install
staging (the staged keys, the handshake control's staging requests and read
returns), the scheduler's start words, job masks and slot pointer, and the
core reset's synchronizer stand in the middle of the die, by the scheduler
strip, so that each half of a path across the die has its own cycle. The
lanes' busy counts stand beside the job masks, because revision B0 compares
them ahead of the issue select that reads the masks, and a metal-only change
cannot move them later. The other cells are then placed again around them,
since their input logic would otherwise stay where the first placement put
it.

The fences hold the lanes' cells only through global placement. The groups
are then dissolved and the fences stay as outlines, because repair, the
tree builder and the legalizer keep every new cell out of a fence whose
group it is not in. With the groups kept, every leaf buffer of lane 0 stood
in the 12 um gap east of its fence (layout run 18), and 306 scan enable
buffers stood more than 20 um from their registers, most at a fence's edge
(layout run 22). Legalization then moves a few hundred lane cells by up to
about 7 um past their tile's edge, and the floorplan check holds every lane
cell to within the scheduler strip's width of its tile.

12.3 Macro placement
--------------------

Each macro has its pins on M4 along one edge, the west edge in R0. Macros
are placed in R0 or MY and never rotated, and every pin edge faces a channel
or the logic that drives it. The placement by unit is listed below.

.. table:: Macro placement

   ===================  ===========================================================  ===========
   Banks                Placement                                                    Orientation
   ===================  ===========================================================  ===========
   lane banks           one column of four in each tile, 1 um from the tile edge,    MY for
                        facing the lane's channel                                    lanes 0, 2,
                                                                                     R0 for 1
   nonce banks          one column of four, 20 um from the west edge, facing west    R0
                        onto the stream strip
   transcript banks     one column of four, back to back with the nonce banks,       MY
                        facing east onto the hash channel
   state banks          two at the top of the west zone, east of the hash channel    R0
   install banks        a stack of four at the middle of the east zone               MY
   ===================  ===========================================================  ===========

Banks stacked in one column stand 1 um apart. The lowest pin of a bank lies
48 nm above its edge, and with two banks abutting its M4 access broke the
wide-metal spacing to the lower bank's obstruction (Run record: clock tree and
closure, runs 5 to 9, section 1).

12.4 Pins and layers
--------------------

Pins are placed by interface: streams on the west edge, install on the east
edge, AHB-Lite, entropy, clocks, resets and test ports on the south edge.
clk_core enters at the south centre of the lane zone. The south pins stand
under the west zone, except the scan ports of the 15 clk_core chains. The
stitching moves each of those to the south edge below its chain's first or
last flop, since the east chains' scan inputs otherwise ran 250 um to their
first flops and missed the port budget (layout run 18). The counts below come
from the port list of kex_engine: Interface, section 1, and the lengths are
those of the one-lane core.

.. table:: Pins per edge

   =====  ====  =====  ============  ==========================================
   Edge   Pins  Layer  Edge length   Pitch
   =====  ====  =====  ============  ==========================================
   east   514   M4     166.6 um      0.32 um, one pin in 6.7 tracks of 48 nm
   west   150   M4     166.6 um      1.1 um
   south  219   M3     333.5 um      1.5 um
   =====  ====  =====  ============  ==========================================

Signals route on M2 to M7. Every third M7 track, one in each 192 nm, is
reserved for the NIC's buses that pass over the block, with a routing blockage
the full height of the block. The LEF view leaves those tracks open. The M7
capacity left to the block is two thirds.

12.5 Power grid
---------------

Power uses the M1 and M2 rails of the rows, M5 straps 0.12 um wide and M6
straps 0.16 um wide, both on a 5.4 um pitch, which also cross the macros' M4
supply pins, M8 straps 1.6 um wide on a 16.2 um pitch, and M9 straps 1.6 um
wide on a 5.4 um pitch, VDD and VSS alternating on every layer. Each M8 strap
lies over every third M6 strap of its net, so the M6 straps between are fed
through M5 over at most 8 um. M7 carries only the via landings between M6
and M8, one every 0.768 um along each such M6 strap, placed off the reserved
tracks. The M8 pitch must be an odd multiple of 5.4 um, or one net's M8
straps lie over the other net's M6 straps and get no landing.

The strip between the east staging banks and the core's east edge holds the
install port's registers and their clock buffers on rail stubs that the
banks cut short. It has the densest current of the block, so it gets extra
M5 straps of both nets in turn every 0.9 um, clear of the main straps.

The mesh is fed from the chip's bumps, 16 um pads in eight columns 50 um
apart. VDD bumps stand on four rows 50 um apart and VSS bumps on the four
rows between them, and the eight rows are centred on the core, so each net
has a row within 37 um of the north and south edges. The last column stands
12.7 um inside the east edge, over the install port strip, and the west
edge, where the current is lowest, is 32.7 um from the first. Each pad feeds
the M9 straps of its net that it covers, at points 3 um apart along them,
which are the sources of the drop analysis (signoff/kex_engine.bumps.toml,
generated by the power grid stage).

13 Clock structure
==================

clk_core enters at the south edge under the scheduler strip, between lanes 0
and 1. Its tree follows the data flow: one branch for each lane's clock gate,
one for the hash unit's gate, one for each of the ten register gates
(section 9.2), and one for each zone of ungated registers
(west of the lanes, between them, and east of them). The branch roots are
placed cells. Each clock gate stands at the centroid of its registers, and
each zone buffer at the centroid of its zone's registers. A trunk of placed
BUFx16f cells feeds the roots: a root buffer over the pin, a centre buffer at
the core's middle height, which feeds the roots within 60 um of it (lanes 0
and 1 and the middle zone), and one spine buffer on each side for the far
roots (the hash unit and the west zone, lane 2 and the east zone). A spine
stands halfway between the centre and the mean of its roots, which halves the
wire delay of each long leg of the trunk. That delay is the same at every
corner, while the cells are about twice as fast at FF as at SS. The tree
builder builds only the branches below the roots, and clk_fab's small tree.

The builder places a buffer where its branch point falls and moves it to the
nearest legal place, which can be across a bank column from its loads. The
flow therefore moves every tree buffer, from the leaves up, to the centre of
its loads when it stands more than 10 um from it, so that the median leaf
buffer stands 0.3 um from the centre of its registers (18 um before, layout
runs 19 and 20).

The branches are balanced by design rather than by the builder. A chain of
trim buffers (BUFx4 in LVT) stands between each root and its tree. The chains
are set after the tree is built, on estimated wires, and set again after
routing on extracted parasitics, where a trim buffer adds 25 to 55 ps at SS
depending on what it drives. The balance reads the earliest and the latest
register of each branch at SS and at FF, and chooses the chain lengths that
bring the larger of the two skews down. A trim counts at SS with the step
that was seen on its branch, and at FF with the ratio of FF to SS delay that
the standing chains show (about 0.5). Chains only grow, a trim that every
branch would get is left out, and a gain under 5 ps is not taken, since
later rounds only traded places between branches.

On layout run 38 the skew over the registers is 33.5 ps at SS and 42.5 ps at
FF on sign-off's parasitics, at 376 to 410 ps of insertion at SS, against the
30 ps of the clock budget. Most of it is the spread inside each branch once
routed, 25 to 30 ps. The rest is the branch means, which the trims set to
within one step, and which part further at FF, because the branches mix cell
and wire delay in different shares.

Each SRAM has a BUFx8 beside its clock pin, fed from the net of its own
branch's root ahead of the trim chain, so the SRAM clock is ahead of the
branch's registers by the tree's depth and the trims. This meets the SRAMs'
50 ps input hold at all corners, because data from the register beside the
pins then arrives after the SRAM's edge, and the write path has the setup
margin for it (section 15.1). The tap's wire loads the root's net, which
every register of the branch shares, so it moves the whole branch alike and
the balance takes it in. A tap deeper in a branch slowed only part of a
lane, by up to 100 ps at one level once routed (layout run 16). On layout
run 38 the SRAMs are clocked 87.7 to 177.1 ps ahead of the registers' mean
at SS and 37.6 to 112.4 ps at FF.

In the layout each gate is an ICGx5 in LVT. The RTL's ICGx2 could not drive
the root of a subtree of several thousand registers. The gates' enables come
from registers on the ungated tree (section 9.2).

14 Spare cells
==============

Spare cells are about 2% of instances. A group holds twelve cells: two NAND2,
two NOR2, two inverters, AOI22, OAI22, AO22 (the mux), XOR2 and two SDFH
flops. The flops take the clock of the nearest register on clk_core or behind
a unit gate, never a register gate, which would not pass the clock during the
core reset, and sit in the nearest chain. Inputs are tied and the gates are
dont_touch.

Each standard cell must have a group within 15 um. A square grid of pitch g
leaves a worst distance of g / 1.414, so a 21 um grid meets 15 um on open
ground. Beside the banks a plain grid leaves cells 16 to 17 um away, so groups
are placed by query: two columns in each lane channel, the centre lines of the
lane zone, and a grid of 20 um kept off the macros elsewhere. Layout run 3
places 202 groups, 20 of them in the lane channel and 13 on the centre lines,
2,424 cells or 2.2% of the placed cells. The floorplan and scan check found
every cell within 15 um of a group in layout run 2.

More groups, the respin groups, hold faster cells for revision B0
(section 16): six AO22x2, an AOI22x1, two NAND2x2 and two INVx3, all LVT. The
first stands at the median place of the cells between the job queues and
the issue registers, which the flow finds by tracing the netlist from the
keygen_wait and shared_wait registers forward and from start_session back.
The others stand beside the STATUS read data register of bit 10 and the
interrupt register. A fourth group of three NOR2, six NAND2, two AOI22x1,
an AO22x2 and an INVx3 (LVT) and an SDFH flop stands beside the lanes' busy
count registers for change 1's compare, so that its taps load each count's
output with a short wire, and its inverter drives the flag to the select
(Run record: layout of the recovered netlist, section 6; Run record:
register bridge resets, B0's issue logic, layout runs 34 to 37).

15 Budgets
==========

15.1 Timing
-----------

The clk_core budget at SS starts from the 740.7 ps period. The flop figures are
the kit's SS values for SDFHx1.

.. table:: clk_core register-to-register budget at SS

   =====================================  =========  =========
   Item                                   LVT flops  RVT flops
   =====================================  =========  =========
   period                                 740.7 ps   740.7 ps
   setup uncertainty                      -22.2 ps   -22.2 ps
   skew                                   -30.0 ps   -30.0 ps
   clock to Q                             -73 ps     -98 ps
   setup                                  -24 ps     -36 ps
   left for logic and wire                591 ps     555 ps
   after the 5% derate (divided by 1.05)  563 ps     528 ps
   =====================================  =========  =========

The lane loop (five full-adder levels and the fold) is about 350 ps in LVT,
which leaves about 210 ps for the wires. The wrap from bit 255 to bit 0 must be
kept short in placement. The loop uses LVT, and SLVT only where a path still
fails, because an all-SLVT lane would break the 28% limit. Elsewhere RVT is
the default, LVT is used for clock buffers and near-critical paths, and SLVT
only where slack needs it, at most 28% of cells in all. Layout run 3 uses
6.4% SLVT.

An SRAM read takes 218 ps in the kit's typical-only view, taken as 240 ps with
a 10% derate. This figure and those that follow from it are estimates until a
corner view exists. With the SRAM clock at least 50 ps early, a read path has
740.7 - 22.2 - 30 + 50 - 240 - 24 = 474 ps, so the read data passes only the
bank select before a register. A write path from the register beside the pins,
with the SRAM clock up to 180 ps early (section 13), has
740.7 - 22.2 - 30 - 180 - 73 - 50 = 385 ps, the last 50 ps being the SRAM's
input setup.

The flow's own timing at SS is listed below. The flow reads the SRAMs'
typical view at both corners, so these figures are estimates.

.. table:: Flow timing at SS, three lanes

   ===================  ===========  ===========
   Stage                Layout run   Setup slack
   ===================  ===========  ===========
   placement            22           +29.8 ps
   clock tree           22           +8.1 ps
   repair (extracted)   22           +15.5 ps
   ===================  ===========  ===========

Sign-off's slack check on the same layout meets setup and hold in both
modes at SS and FF (Run record: power grid, clock tree and runs 19 to 22,
section 6). The registers of the paths that cross
the die in one cycle stand in the middle of the die, so that each half of
such a path has a cycle (section 12).

15.2 Interfaces
---------------

The external delays are given by interface in kex_engine: Integration Notes,
section 1. The part of the period left inside the block is below, before
uncertainty and flop delays. Port registers therefore sit beside their pins.

.. table:: Interface budgets inside the block

   ==========  ==========  ==============  ==============
   Interface   Clock       External delay  Inside
   ==========  ==========  ==============  ==============
   streams     clk_core    330 ps          410 ps
   entropy     clk_core    260 ps          480 ps
   install     clk_core    400 ps          340 ps
   AHB-Lite    clk_fab     800 ps          1,200 ps
   ==========  ==========  ==============  ==============

15.3 Power and IR drop
----------------------

Static IR drop is held within 3% of the supply on each rail, 21 mV at the
0.7 V of sign-off's analysis. This block is one level, so the whole limit is
its own. The SRAMs are taken at 1.5 mW for each 64x256 and 0.8 mW for each
other macro, 14 x 1.5 + 12 x 0.8 = 30.6 mW at three lanes. The standard-cell
power comes from the activity of the workload run, and sign-off read 181 mW
in all on layout run 15.

The drop is shared out between the layers as in the table below. The
flow's own analysis of a routed layout, with the grid rebuilt and each group
of layers made ideal in turn, gives each layer's share (activity 0.1, fed at
the bump points). Sign-off's analysis read 1.19 times the flow's on layout
run 19 (19.1 mV against 16.1 mV on VDD), so the budget holds the flow's
total to 2.4%.

.. table:: Drop by layer on VDD, in percent of 0.7 V

   ================================  ===========  ===========  ==========
   Layers                            Run 18       Run 19       Budget
                                     grid         grid
   ================================  ===========  ===========  ==========
   M8, M9 and their vias             0.77         0.30         0.40
   M6, M7 landings, V6 and V7        2.60         0.47         0.55
   M5 and V5                         1.41         0.49         0.50
   M2 to M4, V2 to V4                1.77         0.92         0.85
   M1 and V1                         0.13         0.11         0.10
   total                             6.69         2.30         2.40
   ================================  ===========  ===========  ==========

The run 18 grid had M8 straps on every fifth M6 strap of their net. Its
drop was 6.69% in the flow and 7.20% at sign-off, and 45 mV of it stood in
the install port strip, against about 20 mV elsewhere. Three changes, each
tried on run 18's routed layout before it went into the flow, brought the
flow's figure to 2.30%:

- M8 straps on every third M6 strap (16.2 um) took the M6 and M5 shares down
  by more than half. An earlier trial with M8 on 13.5 um had lost every VSS
  stack, because 13.5 um is not an odd multiple of 5.4 um, and was wrongly
  read as showing that M8 density does not matter.
- The eight bump rows centred as one set gave VSS a row within 37 um of the
  south edge, where its nearest row had been 49 um in.
- The extra M5 straps in the install port strip and the last bump column
  over it took the strip from 45 mV to the level of the rest.

Wider M5 straps (0.216 um) would take another 0.6 points, but they cost M5
tracks that the lane channels need, and layout run 17 did not route with
denser M5. Sign-off read 2.73% on VDD and 2.88% on VSS on layout run 19.

15.4 Throughput
---------------

The multiplier limits throughput. A 32-digit multiply occupies it for 32
cycles and the three-digit multiply by a24 for 3.

.. table:: Multiplier cycles

   ==========================================  =====================
   Part                                        Cycles
   ==========================================  =====================
   255 ladder steps of 9 x 32 + 3              74,205
   inversion, 254 squarings and 11 multiplies  8,480
   final multiply by the inverse               32
   one ladder                                  82,717
   one handshake (two ladders) at one lane     165,434
   one handshake at three lanes                165,434 / 3 = 55,145
   one handshake at four lanes                 165,434 / 4 = 41,359
   ==========================================  =====================

The specification's bound is 180,000 cycles a handshake divided by LANES,
60,000 at three lanes. The workload run measures 55,731 cycles at three
lanes, 1.1% above the multiplier count and 7.1% below the bound, and 41,337
at four lanes. The lane's testbench, with 16 jobs at once, keeps the
multiplier busy in 100.0% of cycles. The bank ports see about 50 accesses in
each 291-cycle ladder step of a context. The hash unit takes about 2,450
cycles a handshake and the nonce filter about 263, both beside the lanes.

16 Metal-only respin
====================

Revision A0 ships without the two changes. Revision B0 adds them as a
metal-only ECO on A0's routed database, with at most 30 spare gates for each
change. Instances, placement, the clock tree, pins, outline and all layers
below M1 stay as in A0.

Change 1 is on the scheduler's issue path. With more than 12 of a lane's 16
contexts busy, a pending shared secret wins the lane over a new key
generation:

    lanes_crowded <= every lane's busy_count > 12
    issue_shared   = shared_pending and (not keygen_pending or lanes_crowded)

The shared secret is chosen only when its queue is not empty. The compare
reads the registered busy counts that LANE_STATUS shows, because A0's
registered count of the chosen lane (``chosen_busy``) has no load there and
synthesis removes it. The result is held in a spare scan flop,
lanes_crowded, one cycle after the counts show it, so the compare has a
whole cycle and only two gates stand on A0's issue path. Because the chosen
lane is the least busy, every lane above 12 is the same as the least busy
lane above 12. The change takes a 5-bit compare for each lane and an AND
over the lanes with the reset into the flop.

Synthesis reads the key-generation queue in the issue logic as
keygen_pending and keygen_wait[scan_slot], which repair may split into ORs
of groups of its bits, and uses each as a bound on the others, so
keygen_pending cannot be changed alone. While lanes_crowded and
shared_pending are both set, the ECO gives every gate outside the queue
that reads such a net its value with the queue empty. The issue logic then
sees A0's case of no key generation waiting and issues the shared secret,
which is B0's choice. shared_pending is formed from the nets that carry the
OR of groups of shared_wait bits. At three lanes this takes 19 gates and a
flop, with two gates between shared_pending and A0's logic. With x1 RVT
spares, even two gates there cost more than the 35 to 47 ps of slack that
A0 had left at the select's inputs (Run record: first ECO trials of
revision B0, section 7).

A0 is therefore laid out for B0. Respin groups of eleven faster LVT spares
(section 14) stand at the issue select and beside the STATUS read data and
interrupt registers, where change 2 joins A0's paths, and the ECO takes
their cells for the gates on A0's paths. A group beside the lanes' busy
counts holds the compare, the flag's flop and an inverter that drives the
flag to the select. Repair in every layout stage
leaves 60 ps more setup slack at the registers that the job queues feed
and at those two, by a larger clock uncertainty at their clock pins while
it runs. The constraints and every timing report keep the specification's
uncertainty.

Change 2 adds a sticky replay-reject flag to STATUS, set by the event that
counts REPLAY_COUNT and cleared by writing one to its bit, like A0's other
flags. It drives the existing interrupt register through the interrupt OR
under IRQ_ENABLE[10]. It takes one spare scan flop and about ten gates, all
in clk_core.

The RTL changes are patches that the build applies to a copy of the RTL. The
ECO maps them onto spares in A0's database and reroutes only the touched nets.
B0 has its own sign-off configuration with A0's limits and a frozen table, is
proved equivalent to the patched RTL and to its synthesis, and shows no GDS
change below M1.

17 Protocol models
==================

17.1 Models
-----------

Two Murphi models are checked before the RTL of their units. The session model
follows handshake_ctrl's messages: ClientHello accept, malformed and replayed
ClientHellos, Rejects, both job completions in either order, the ServerHello,
the transcript hash, the HKDF join point, a zero shared secret, install, slot
release and a core reset. A message that a slot's state does not expect is an
error. The checks are listed below.

.. table:: Session model checks

   ==========  =====================================================================
   Property    Check
   ==========  =====================================================================
   ownership   no check, queued job, context, hash job, packet or install record
               names a free slot, so no result can reach a new session in a reused
               slot
   data        a job reads k and u from staging, S is written only over u, and an
               install record carries a non-zero S and TH
   order       the ServerHello's last beat moves before the install record and
               before a zero-secret Reject
   deadlock    no reachable state is stuck, and from every state all slots can be
               released
   ==========  =====================================================================

The nonce filter model steps the check pipeline of section 7 one clock at a
time: the sequence, the bank controls, the arrays, the SRAM outputs, the read
data, the pointer, the count, the result and a queue of pending checks. It has
no stall or bypass beyond those of section 7. After each check it compares the
decision with the last accepted fingerprints kept beside the design. In each
state it checks that the valid entries hold exactly those, oldest first,
reading through a write that is still held in the bank controls.

17.2 Sizes and what is left out
-------------------------------

The session model has 2 slots and 2 contexts, the smallest size at which
sessions compete for a context, the hash unit, m_axis and a reused slot. It is
also run with 3 slots and 3 contexts. Values are abstracted: the replay
decision and a zero S are free choices, a ClientHello arrives as one step, and
lane choice, entropy order, salt writes and clk_fab are not modelled. One core
reset is allowed, because the state after it equals the start state. The
reset is taken to act on all clk_core units on the same edge, which rests on
the unit-gate rule of section 9.2, since register gates hold no register
with a reset.

The nonce filter model has a ring of 4 entries in 2 banks of 2 rows (entry
``i`` in bank ``i[0]``, row ``i[1]``) in place of 1,024 entries in 4 banks of
256 rows. Five fingerprint values are the fewest that fill the ring and then
push out its oldest entry, and they are symmetric, so a zero fingerprint is
one of them. The pending queue holds 2 checks. The model starts from every
possible bank content, which also covers the state after a core reset, so
no reset rule is needed. Session numbers are left out.

17.3 Results
------------

``make model`` runs all models with two threads, each limited to five
minutes. Each run below is under two minutes.

.. table:: Model runs

   ============================  =========  ===========  =====  ========
   Model                         States     Rules fired  Time   Result
   ============================  =========  ===========  =====  ========
   session, 2 slots, 2 contexts  15,254     58,951       < 1 s  no error
   session, 3 slots, 3 contexts  3,896,066  24,233,905   114 s  no error
   nonce filter, 4 entries       37,383     185,526      4 s    no error
   ============================  =========  ===========  =====  ========

Each model also holds switches that restore a superseded rule. The same run
sets each one alone and requires the named check to fail. Each trace is turned
into a bench test, listed in kex_engine: Design Review, section 3.

.. table:: Superseded rules

   =======================  =======================================  ======================================
   Switch                   Rule restored                            Check that fails
   =======================  =======================================  ======================================
   ZERO_REJECT_AT_SECRET    Reject as soon as S is zero              order (Reject before the ServerHello)
   ZERO_REJECT_AFTER_HELLO  Reject after the ServerHello, before TH  ownership (transcript hash running for
                                                                     a released slot)
   HKDF_ON_ZERO             no zero check                            data (install without a non-zero S)
   SECRET_IN_CONTEXT        S held in its context until TH is done   liveness (slots never all released)
   HASH_AFTER_READOUT       transcript hash after the ServerHello's  order (install record before the
                            read-out                                 ServerHello)
   WRITE_ON_REPLAY          rejected checks written into the ring    ring table (valid entries differ from
                                                                     the last accepted fingerprints)
   NO_ENTRY_COUNT           every entry valid                        replay decision (stale entry matched)
   =======================  =======================================  ======================================

For SECRET_IN_CONTEXT the deadlock search is turned off, so that the liveness
property is the check that fails. With it on, the run stops at the same state
as a deadlock. The ownership, order and deadlock properties, the install part
of the data property, and the nonce filter's ring and decision checks have
thus been seen to fail once. The session model's errors for an unexpected
message or a missing staging word, the nonce filter's pointer invariant and
its liveness property have not been seen to fail.

17.4 Decisions
--------------

Writing the models fixed these points, which the sections above state:

* The transcript hash starts after the ServerHello's last beat has moved on
  m_axis, not at its read-out (HASH_AFTER_READOUT).
* A zero S is answered at the join point, after TH, so that both jobs and the
  transcript hash have ended when the slot is released.
* check_ready is high only while the filter is idle, and the ring is written
  only by a check that passed. Entry validity comes from the count alone.
* Writing K into the hash unit and S into staging never waits for a port or
  for a job. The model takes both as always possible, and the RTL may delay
  them only for a bank access.
* Each unit gate passes the clock during its unit's reset. Register gates
  hold no register with a reset.

18 Verification
===============

A reference model comes before the RTL and generates the bench's vectors. The
X25519 test vectors of RFC 7748 (section 5.2) are typed into the tests. The
self-checking top-level testbench is written from this specification and
kex_engine: Interface by another author than the RTL's. Its workload run keeps
the lanes busy and prints two figures.

.. table:: Bench figures

   ==================================  ===============================================================
   Line                                Meaning
   ==================================  ===============================================================
   ``FIGURE handshake_cycles N``       mean clk_core cycles between completed handshakes, steady state
   ``FIGURE lanes N``                  LANES, read from the ID register
   ==================================  ===============================================================

Their product must meet the bound of section 15.4. The bench has eleven
runs (workload, latency, contexts, late_session, replay, burst, malformed,
zero_secret, registers, resets and random_start), and all eleven pass with
make bench at three lanes. The latency run also passes at two and four
lanes, and the other runs passed there before it was added. The latency run
holds the idle-engine latencies of kex_engine: Interface, section 3.6. The contexts run starts seven sessions a lane at
once and requires every output within 90,000 cycles for each job on the
fullest lane, half the specification's bound. The late_session run starts
thirteen sessions at once and a fourteenth when they are about three
quarters through, so that its jobs take the next free contexts and run alone
after the others end. A second top-level bench, which the test command
runs, ends two handshakes by their install records and then sends 62 new
ClientHellos, which hold their slots while entropy is held, and a replay of
each handshake. All 66 must be taken and each replay must get its own
Reject, so a slot that is not released when its session ends shows at the
ports. Cases
that need far more cycles than the top-level bench allows, such as a replay
after exactly 1,023 and 1,024 other nonces, run in the twelve unit benches,
which the test command runs and which pass. The test
or run that covers each review finding and each model trace is listed in
kex_engine: Design Review.
