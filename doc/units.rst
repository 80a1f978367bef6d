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

The parameter ``LANES`` (1 to 5, default 1) is the number of field lanes. Lane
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
   start_ready       out           the lane takes the job in this cycle
   start_context     in    4       context to use; must be free in context_busy
   start_session     in    6       session slot, returned with the result
   start_kind        in            0 key generation, 1 shared secret; returned with the result
   start_scalar      in    256     k, already clamped
   start_point       in    256     u; bit 255 is ignored
   result_valid      out           a job has ended
   result_ready      in
   result_session    out   6
   result_kind       out
   result_data       out   256     X25519(k, u), fully reduced, little endian
   context_busy      out   16      bit c set from the cycle after start until the result moves
   active            out           any context busy, a start or a result pending
   ================  ====  ======  ===============================================================

The sequence of bank accesses, multiplies and add-subtracts that a context
makes is the same for every k and u. The time between its operations may vary
only with the other contexts' activity. The multiply takes 39 cycles from bank
read to write-back and starts a new multiply every 32 cycles, as the
specification's lane pipeline gives.

4 Session scheduler
===================

``session_scheduler`` keeps the key-generation queue and the shared-secret
queue, reads each lane's ``context_busy``, registers the busy count of every
lane, and picks in each issue slot the lane with the most free contexts (the
lowest index on a tie). Revision A0 issues a key generation whenever that queue
is not empty, else a shared secret. The registered busy count of the chosen
lane (``chosen_busy``, 5 bits) and the single select between the two queues
(``issue_shared``) are named signals, so that the respin can change the choice
to

    issue_shared = shared_pending and (not keygen_pending or chosen_busy > 12)

At issue, the scheduler reads k and, for a shared secret, u from install
staging and drives the lane's start port.

5 Hash unit
===========

``hash_unit`` owns the four transcript banks (sram_256x64) and the two hash
state banks (sram_64x256), and runs one job at a time: a transcript hash, or an
HKDF derivation through ``hkdf_ctrl``. ``sha512_round`` computes one round in
two cycles. Session ``s`` keeps word ``w`` of its transcript block in bank
``w[1:0]`` at address ``{s, w[3:2]}``; state bank 0 row ``s`` holds state words 0
to 3 and bank 1 row ``s`` words 4 to 7.

.. table:: hash_unit ports

   ================  ====  ======  ===============================================================
   Port              Dir   Width   Function
   ================  ====  ======  ===============================================================
   clk, rst          in            clock (gated) and reset
   test_mode         in
   tw_valid          in            transcript word write
   tw_ready          out
   tw_session        in    6
   tw_word           in    4       0 to 8 ClientHello beats, 9 ServerHello header, 10 to 13 nonce
   tw_data           in    64
   kw_valid          in            public key write: K[127:0] to words 14 and 15, K[255:128] to
                                   state bank 1
   kw_ready          out
   kw_session        in    6
   kw_data           in    256
   sh_valid          in            read ServerHello beat sh_index of session sh_session
   sh_ready          out
   sh_session        in    6
   sh_index          in    4       0 to 8
   sh_data_valid     out           one cycle, some cycles after the request moved
   sh_data           out   64
   th_valid          in            start the transcript hash of a session whose ServerHello
                                   has left on m_axis, last beat included
   th_ready          out
   th_session        in    6
   th_done           out           one-cycle pulse: TH is in the session's state row
   th_done_session   out   6
   kd_valid          in            start HKDF for a session whose TH is done
   kd_ready          out
   kd_session        in    6
   kd_secret         in    256     S, little endian
   kd_salt           in    384     HKDF_SALT bytes 0 to 47, byte 0 in bits 7:0
   kd_done_valid     out           OKM is ready
   kd_done_ready     in
   kd_done_session   out   6
   kd_okm            out   448     OKM bytes 0 to 55, byte 0 in bits 7:0
   active            out           a job, a write or a read in progress
   ================  ====  ======  ===============================================================

6 Control
=========

``handshake_ctrl`` keeps the state of the 64 session slots and moves every
word between the units: ClientHello beats from ``stream_rx`` to the transcript
and install staging, the fingerprint to ``nonce_filter``, entropy words from
``entropy_fifo`` to staging (k, clamped) and to the transcript (server nonce),
jobs to ``session_scheduler``, lane results to the hash unit (K) or to staging
(S), ServerHellos and Rejects to ``stream_tx``, HKDF results to staging and
install records to the install port. ``install_stage`` owns the four
sram_128x64 banks (session ``s`` row 0 at address ``2s``, row 1 at ``2s+1``,
64-bit word ``i`` of a row in bank ``i``) and the 512-bit install output
register. Row 0 holds k and row 1 holds u and then S, until the install record
overwrites both.

``nonce_filter`` owns the four sram_256x64 fingerprint banks. Entry ``i`` of the
ring lies in bank ``i[1:0]`` at row ``i[9:2]``. Checks are taken one at a time,
in the order offered.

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
