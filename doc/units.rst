.. ============================================================================
.. units.rst : unit boundaries and internal interfaces
.. ============================================================================

===========================
kex_engine: Unit Interfaces
===========================

This document fixes the boundaries between the units of kex_engine, so that
each unit can be built and tested on its own. Port names in the tables are the
SystemVerilog names. Widths of 1 are left blank.

1 Conventions
=============

Every clk_core module has the ports ``clk`` and ``rst``. ``rst`` is active high
and synchronous: a module resets its state on a rising edge of ``clk`` at which
``rst`` is 1. No functional register has an asynchronous reset. Handshakes use
``*_valid`` and ``*_ready``: a transfer happens on an edge at which both are 1,
and a raised valid stays up with its payload unchanged until it moves. Unless a
table says otherwise, outputs are driven from registers or from simple logic
on registers, and no input is passed combinationally to an output of the same
handshake in the reverse direction (no ready depends on the same valid through
more than a few gates).

handshake_ctrl, session_scheduler, nonce_filter and register_file enter the
core reset one edge after the other clk_core modules and leave it on the same
edge. Their ``rst`` is the synchronized core reset ANDed with a copy of itself
delayed by one flop, which keeps their state off the reset net that gates the
valids at the block's ports. These four modules are therefore reset only by a
core reset that lasts at least two edges.

The parameter ``LANES`` (1 to 5, default 3) is the number of field lanes. Lane
``l`` of ``LANES`` has index ``l``.

2 Wrappers
==========

Memories, clock gates and synchronizers are only ever instantiated through
these wrappers. The macro models behind the SRAM wrappers write by overwrite,
read with one cycle of latency, return the old word on a write cycle, and hold
rd_out while ce_in is 0. A design may rely on read data only in the cycle after
a read.

.. table:: Wrapper ports

   ============  ===================================================================================
   Module        Ports
   ============  ===================================================================================
   sram_64x256   clk, test_mode, ce, we, addr[5:0], wdata[255:0], rdata[255:0]  (fakeram7_64x256)
   sram_256x64   clk, test_mode, ce, we, addr[7:0], wdata[63:0], rdata[63:0]    (fakeram_256x64)
   sram_128x64   clk, test_mode, ce, we, addr[6:0], wdata[63:0], rdata[63:0]    (fakeram7_128x64)
   clock_gate    clk, enable, test_enable, gclk                                 (ICGx2 cell)
   sync_flop     parameter WIDTH; clk, d[WIDTH-1:0], q[WIDTH-1:0]                (two flops a bit)
   reset_sync    clk, rst_n_async, test_mode, rst                                (two flops, rst active high)
   ============  ===================================================================================

``ce`` and ``we`` are active high. In test_mode the macro's ce_in is 0.
reset_sync samples ``~rst_n_async`` through two flops, so both the assertion and
the release of its ``rst`` follow a clock edge, and holds ``rst`` at 0 while
test_mode is 1.

3 Field lane
============

``field_lane`` holds 16 contexts and computes one X25519 scalar multiply in
each busy context. It contains field_multiplier, field_addsub,
ladder_sequencer and four sram_64x256 banks. Context ``c`` owns words ``4c`` to
``4c+3`` of every bank, 16 field elements.

.. table:: field_lane ports

   ================  ====  ======  ===============================================================
   Port              Dir   Width   Function
   ================  ====  ======  ===============================================================
   clk, rst          in            clock (the lane's gated clock) and reset
   test_mode         in            to the SRAM wrappers
   start_valid       in            start a job
   start_ready       out           high for one cycle, two cycles after the last starting load
                                   is granted
   start_context     in    4       context to use, free in context_busy
   start_session     in    6       session slot, returned with the result
   start_kind        in            0 key generation, 1 shared secret, returned with the result
   start_scalar      in    256     k, already clamped
   start_point       in    256     u, bit 255 ignored, a value of p or more reduced at the load
   result_valid      out           a job has ended
   result_ready      in
   result_session    out   6
   result_kind       out
   result_data       out   256     X25519(k, u), fully reduced, little endian
   context_busy      out   16      bit c set from the cycle after the start moves until the
                                   result moves
   active            out           a context busy, starting loads under way or a result
                                   pending (start_valid is added at the top)
   ================  ====  ======  ===============================================================

A job begins with six loads, which write x1 and x3 (both u), k, x2 = 1, z2 = 0
and z3 = 1 into the context straight from start_scalar and start_point. The
lane grants them ahead of every context, from the cycle after start_valid
rises, so start_ready comes eight cycles after start_valid at the earliest.
start_context, start_scalar and start_point must therefore hold from the rise
of start_valid until the start moves. start_session and start_kind are taken
when it moves.

The sequence of bank accesses, multiplies and add-subtracts that a context
makes is the same for every k and u. The time between its operations may vary
only with the other contexts' activity. A multiply takes 39 cycles from bank
read to write-back, both cycles counted, and the multiplier can start a new
multiply every 32 cycles.

Inside the lane, ladder_sequencer grants one operation a cycle and gives
``start_fire`` in the cycle in which the start moves. field_multiplier and
field_addsub announce each result on ``retire_valid`` and ``retire_tag`` ({context,
element}) ahead of it, two cycles for a multiply and one for an add-subtract,
and every retired result has its write booked in the sequencer's table. Results
and load values enter one write-data register, which drives the write data of
the four banks, and the bank enables, write flags and addresses are registered
in the same cycle, so the write follows one cycle later. For a select, the lane reads the k word
beside the two operands, forms the swap bit of the ladder step and passes it to
field_addsub as ``load_swap``.

4 Session scheduler
===================

``session_scheduler`` keeps the waiting jobs, chooses a lane and a context,
reads k and u from install staging and drives the start port of the chosen
lane. Its ports are listed below.

.. table:: session_scheduler ports

   ==================  ====  =========  ==========================================================
   Port                Dir   Width      Function
   ==================  ====  =========  ==========================================================
   clk, rst            in
   job_valid           in               both jobs of a session, once its key is staged
   job_ready           out              always 1
   job_session         in    6
   lane_context_busy   in    16*LANES   context_busy of lane l in bits 16l+15:16l
   lane_start_valid    out   LANES      start_valid of each lane, at most one bit set
   lane_start_ready    in    LANES
   start_context       out   4          start fields, common to all lanes and held until the
   start_session       out   6          start moves
   start_kind          out
   start_scalar        out   256
   start_point         out   256        u for a shared secret, 9 for a key generation
   stage_valid         out              staging read
   stage_ready         in
   stage_row           out   7          {session, row}, row 0 for k and row 1 for u
   stage_read_valid    in               the read has returned
   stage_read_data     in    256
   lane_busy_count     out   5*LANES    registered busy count of lane l in bits 5l+4:5l
   ==================  ====  =========  ==========================================================

The waiting jobs are two 64-bit masks with one bit a session, one for key
generation and one for the shared secret, and a push sets the session's bit in
both. One pointer steps round the 64 slots and rests on a slot whose bit is set
in the selected mask until that job issues, so jobs of one kind issue in the
order of the pointer rather than in the order of the pushes.

The scheduler registers the busy count of every lane and picks the lane with
the most free contexts (the lowest index on a tie), and in it the lowest free
context. Revision A0 issues a key generation whenever that mask is not empty,
else a shared secret. The registered busy counts of the lanes
(``busy_count``, 5 bits each) and the single select between the two masks
(``issue_shared``) are named signals, so that the respin can change the choice
to

    issue_shared = shared_pending and (not keygen_pending or every busy_count > 12)

The registered count of the chosen lane (``chosen_busy``) has no load in A0,
so synthesis removes it, and the respin cannot use it.

At issue, the scheduler reads k from staging row 0 and, for a shared secret, u
from row 1, raises start_valid of the chosen lane and holds the start fields
until the lane takes them. The next issue waits two more cycles, because the
registered busy counts show a start two cycles late.

5 Hash unit
===========

``hash_unit`` owns the four transcript banks (sram_256x64) and the two hash
state banks (sram_64x256), and runs one job at a time, a transcript hash or an
HKDF derivation. A job is a fixed program of steps that feeds ``sha512_round``
one 64-bit word a cycle. ``hkdf_ctrl`` keeps the derivation's step count and
drives kd_ready and kd_done_valid. Session ``s`` keeps word ``w`` of its
transcript in bank ``w[1:0]`` at address ``{s, w[3:2]}``. Once TH is done, state
bank 0 row ``s`` holds state words 0 to 3 and bank 1 row ``s`` words 4 to 7.
Before that, bank 1 row ``s`` holds K[255:128] in its words 0 and 1. Word 9, the
ServerHello header, is kept until the session ends. The session's other
transcript words and its state row are scratch for its own jobs once its
ServerHello has left.

.. table:: hash_unit ports

   ================  ====  ======  ===============================================================
   Port              Dir   Width   Function
   ================  ====  ======  ===============================================================
   clk, rst          in            clock (gated) and reset
   test_mode         in
   tw_valid          in            transcript word write
   tw_ready          out           registered, high for one cycle
   tw_session        in    6
   tw_word           in    4       0 to 8 ClientHello beats, 9 ServerHello header, 10 to 13 nonce
   tw_data           in    64
   kw_valid          in            public key write: K[127:0] to words 14 and 15, K[255:128] to
                                   state bank 1
   kw_ready          out           registered, high for one cycle
   kw_session        in    6
   kw_data           in    256
   sh_valid          in            read ServerHello beat sh_index of session sh_session
   sh_ready          out
   sh_session        in    6
   sh_index          in    4       0 to 8
   sh_data_valid     out           one cycle, three cycles after the request moved
   sh_data           out   64      valid only while sh_data_valid is high
   th_valid          in            start the transcript hash of a session whose ServerHello
                                   has left on m_axis, last beat included
   th_ready          out
   th_session        in    6
   th_done           out           one-cycle pulse: TH is in the session's state row
   th_done_session   out   6
   kd_valid          in            start HKDF for a session whose TH is done
   kd_ready          out           one cycle, two cycles after the unit commits to the job
   kd_session        in    6
   kd_secret         in    256     S, little endian, sampled only while kd_ready is high
   kd_salt           in    384     HKDF_SALT bytes 0 to 47, byte 0 in bits 7:0, sampled only
                                   while kd_ready is high
   kd_done_valid     out           OKM is ready
   kd_done_ready     in
   kd_done_session   out   6
   kd_okm            out   448     OKM bytes 0 to 55, byte 0 in bits 7:0, valid while
                                   kd_done_valid is high
   active            out           a job or its result, a bank access, a port write or a read
                                   return in progress (the input valids are added at the top)
   ================  ====  ======  ===============================================================

The job's steps never wait for the ports. The unit chooses a waiting write in
a cycle in which the job uses no bank, a public key before a transcript word,
and raises its ready in the next cycle, in which the bank takes the data from
the port. sh_ready is high in such a free cycle when no write waits and the
job does not use the feed register. A port access therefore never delays a
job.

th_ready is high while the unit is idle, unless a derivation is offered and
has the turn. When both jobs are offered, they take turns. The unit commits to
a derivation in a cycle in which it is idle and kd_valid is high. kd_valid must
then stay high, and S and the salt are written from kd_secret and kd_salt in
the kd_ready cycle. handshake_ctrl relies on this. It raises kd_valid with the
grant of its staging read of S, only after th_ready has shown the unit idle,
and the read returns in the kd_ready cycle.

th_done rises at most 419 cycles after the edge that takes th_valid, and
kd_done_valid at most 2,034 cycles after the edge that takes kd_valid. The
hash unit's testbench fails any job that takes longer. While kd_done_valid is
high no job starts, and the OKM stays in the engine registers, on kd_okm, until
kd_done_ready. handshake_ctrl gives kd_done_ready only after the install record
has moved (section 6).

``sha512_round`` computes one round in two cycles, 80 rounds a block. It takes
its words and commands through the ports below.

.. table:: sha512_round ports

   ================  ====  ======  ===============================================================
   Port              Dir   Width   Function
   ================  ====  ======  ===============================================================
   clk, rst          in
   fill              in            word enters the message schedule, block words 0 to 15 in order
   shift             in            b to h take the values of a to g, and a takes word
   add               in            with shift, a takes word plus h
   word              in    64
   start             in            run the 80 rounds of the block in the schedule
   busy              out           rounds running, while fill, shift and start must stay 0
   done              out           one-cycle pulse after the last round
   state             out   448     working variables a to g, a in bits 63:0
   ================  ====  ======  ===============================================================

Eight shifts, word 7 first, load a chaining value, and eight shifts with add
add one to the working variables.

6 Control
=========

``handshake_ctrl`` keeps the state of the 64 session slots and moves every
word between the units:

* ClientHello beats from ``stream_rx`` to the transcript, and the ServerHello
  header as word 9
* u (beats 5 to 8) and the fingerprint to install staging, and the fingerprint
  from there to ``nonce_filter``
* entropy words from ``entropy_fifo``, words 0 to 3 to staging (k, clamped) and
  words 4 to 7 to the transcript (server nonce)
* jobs to ``session_scheduler``, lane results to the hash unit (K) or to staging
  (S), and S from staging to the hash unit
* ServerHellos and Rejects to ``stream_tx``
* the tag and handle of the install record to ``install_stage``

Sessions wait in linked lists and in 64-bit masks. Checks keep the order in
which the ClientHellos ended, in a list linked through word 1 of each waiting
slot's staging row 0. A check reads the head's row 0, which returns the
fingerprint in word 0 and the next slot in word 1. Sessions that passed draw
their entropy in the order of their check results, in a second list linked
through word 0 of row 0, which the check no longer needs. Slots waiting for a
packet, and slots that have both S and TH, are bits of 64-bit masks, each
served by a pointer that steps round the slots and rests on a waiting slot
until it is served. Lane results are taken in turn.

A ServerHello is offered only after the previous one has handed its transcript
hash to the hash unit. S is read twice, once for the zero check and once into
the hash unit (section 5). For the install record, handshake_ctrl reads the
ServerHello header (transcript word 9) through stream_tx and passes its tag
and handle to install_stage. The OKM goes from the hash unit straight to the
install output register.

``install_stage`` owns the four sram_128x64 banks (session ``s`` row 0 at
address ``2s``, row 1 at ``2s+1``, 64-bit word ``i`` of a row in bank ``i``) and
the 512-bit install output register. Row 0 holds the fingerprint and the two
list links, then k. Row 1 holds u and then S. Its ports are listed below.

.. table:: install_stage ports

   ======================  ====  ======  ======================================================
   Port                    Dir   Width   Function
   ======================  ====  ======  ======================================================
   clk, rst                in
   test_mode               in
   control_valid           in            access from handshake_ctrl
   control_ready           out           always 1
   control_write           in            1 write, 0 read of the whole row
   control_row             in    7       {session, row}
   control_mask            in    4       banks written
   control_data            in    256     word i in bits 64i+63:64i
   control_tag             in    3       returned with the read
   control_read_valid      out           read_data holds a control read
   control_read_tag        out   3
   scheduler_valid         in            read from session_scheduler
   scheduler_ready         out           high while control_valid is low
   scheduler_row           in    7       {session, row}
   scheduler_read_valid    out           read_data holds a scheduler read
   read_data               out   256     valid only while one of the two read valids is high
   record_valid            in            tag and handle of an install record, one cycle
   record_ready            out           install output register empty
   record_identity         in    40      tag in bits 39:24, handle in bits 23:0
   record_okm              in    448     kd_okm of the hash unit
   install_moved           out           one-cycle pulse, the cycle after a record moved on the
                                         install port
   install_data            out   512     install port, as kex_engine: Interface, section 2.2,
   install_valid           out           gives it
   install_ready           in
   ======================  ====  ======  ======================================================

A request moves in the cycle in which it is made. A write lands at the end of
the next cycle. A read returns in the second cycle after the request, and
read_data is valid in that cycle only. The output register takes tag and
handle when a record moves and reloads the OKM from record_okm in every cycle,
so the hash unit must hold kd_okm while install_valid is high. install_valid
falls with the core reset. handshake_ctrl starts the header read only while
record_ready is high and is the only writer of the register, so a record_valid
of one cycle always moves.

``nonce_filter`` owns the four sram_256x64 fingerprint banks. Entry ``i`` of the
ring lies in bank ``i[1:0]`` at row ``i[9:2]``. Checks are taken one at a time,
in the order offered. handshake_ctrl offers a check for one cycle only, and
only while check_ready is high.

.. table:: nonce_filter ports

   ==================  ====  ======  ==========================================================
   Port                Dir   Width   Function
   ==================  ====  ======  ==========================================================
   clk, rst            in
   test_mode           in
   check_valid         in            a fingerprint to check
   check_ready         out
   check_session       in    6       returned with the result
   check_fingerprint   in    64      XOR of the four nonce words
   result_valid        out           the check has ended, and the ring is written if it passed
   result_ready        in
   result_session      out   6
   result_replay       out           1: the fingerprint matched a valid entry
   ==================  ====  ======  ==========================================================

stream_rx, stream_tx and entropy_fifo each hold one beat or word. stream_rx
keeps a ClientHello beat in its port register until handshake_ctrl takes it,
and entropy_fifo keeps one entropy word. Their readies are registered and are
low in the cycle after a beat or word moves. stream_tx has one read out to the
hash unit at a time, reads a beat only while its output register is empty, and
gives a header read for the install record precedence over the beats.

7 Register file and bridge
==========================

``register_file`` (clk_core) holds the registers of the interface
specification. ``ahb_bridge`` holds every clk_fab register, and a core half
that hands one access at a time to the register file.

.. table:: register_file ports

   =================  ====  ========  ==========================================================
   Port               Dir   Width     Function
   =================  ====  ========  ==========================================================
   clk, rst           in
   reg_valid          in              one-cycle access strobe from the bridge
   reg_write          in
   reg_addr           in    10        word address, haddr[11:2]
   reg_wdata          in    32
   reg_rdata          out   32        read data for the access strobed in this cycle
   event_replay       in              one-cycle pulses from handshake_ctrl
   event_malformed    in
   event_zero_secret  in
   event_install      in
   sessions_in_use    in    7
   lane_busy_count    in    5*LANES   lane l in bits 5l+4:5l
   enable             out             CONTROL.ENABLE
   salt               out   384       HKDF_SALT bytes 0 to 47
   irq                out             interrupt, clk_core
   =================  ====  ========  ==========================================================

The interrupt is the OR of the sticky STATUS flags, each ANDed with its
IRQ_ENABLE bit, as one named OR so that the respin can add an input to it.
