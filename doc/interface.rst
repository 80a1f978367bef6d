.. ============================================================================
.. interface.rst : ports, messages and registers of kex_engine
.. ============================================================================

========================
kex_engine: Interface
========================

kex_engine answers connection handshakes as the responder. It takes a
ClientHello from the packet engine, returns a ServerHello or a Reject, and
installs the derived traffic keys into the connection table. This document
gives what is seen at the ports and the registers, in enough detail to verify
the block from. Byte and word order is little endian throughout: byte ``i`` of
a 64-bit word is bits ``8i+7:8i``.

1 Ports
=======

The ports are listed below by interface. Every port but the resets, the clocks
and the test ports is synchronous to the clock given in its row.

.. table:: Port list

   ===================  =====  =====  ========  ==================================================
   Port                 Dir    Width  Clock     Function
   ===================  =====  =====  ========  ==================================================
   clk_core             in     1                core clock, 1.35 GHz
   rst_core_n           in     1      async     core reset, active low
   clk_fab              in     1                register interface clock, 500 MHz
   rst_fab_n            in     1      async     register interface reset, active low
   s_axis_tdata         in     64     clk_core  ClientHello beats
   s_axis_tkeep         in     8      clk_core  byte enables, all ones in a valid packet
   s_axis_tlast         in     1      clk_core  last beat of a packet
   s_axis_tvalid        in     1      clk_core
   s_axis_tready        out    1      clk_core
   m_axis_tdata         out    64     clk_core  ServerHello and Reject beats
   m_axis_tkeep         out    8      clk_core  always all ones
   m_axis_tlast         out    1      clk_core
   m_axis_tvalid        out    1      clk_core
   m_axis_tready        in     1      clk_core
   entropy_data         in     64     clk_core  random words
   entropy_valid        in     1      clk_core
   entropy_ready        out    1      clk_core
   install_data         out    512    clk_core  install record
   install_valid        out    1      clk_core
   install_ready        in     1      clk_core
   ahb_hsel             in     1      clk_fab   AHB-Lite subordinate select
   ahb_haddr            in     32     clk_fab   only bits 11:0 are decoded
   ahb_htrans           in     2      clk_fab
   ahb_hwrite           in     1      clk_fab
   ahb_hsize            in     3      clk_fab
   ahb_hburst           in     3      clk_fab   not used
   ahb_hprot            in     4      clk_fab   not used
   ahb_hmastlock        in     1      clk_fab   not used
   ahb_hwdata           in     32     clk_fab
   ahb_hready           in     1      clk_fab
   ahb_hreadyout        out    1      clk_fab
   ahb_hresp            out    1      clk_fab   0 OKAY, 1 ERROR
   ahb_hrdata           out    32     clk_fab
   ahb_irq              out    1      clk_fab   level interrupt
   test_mode            in     1      static    1 in scan test only
   scan_en              in     1      static    scan shift enable
   scan_in              in     16     scan      chain inputs
   scan_out             out    16     scan      chain outputs
   ===================  =====  =====  ========  ==================================================

The three streams follow AXI4-Stream, and the entropy and install ports use
the same valid and ready rules: a word moves on a rising clk_core edge at
which valid and ready are both 1, and valid, once raised, stays up with its
data unchanged until the word moves. kex_engine never waits for m_axis_tready
or install_ready before raising valid.

Each port has one word of buffering. s_axis_tready is low while an accepted
beat waits, so s_axis takes at most one beat every three cycles up to beat 9 of
a packet, and one every two cycles from beat 10 on. entropy_ready takes at most
one word every two cycles. m_axis_tvalid can be low for a few cycles between
the beats of a packet, as AXI4-Stream allows.

2 Messages
==========

Each message is one packet of 64-bit beats with tlast on its last beat. Beat 0
of every message is the header below.

.. table:: Message header (beat 0)

   =======  ===================  ===================================================
   Bits     Field                Value
   =======  ===================  ===================================================
   7:0      type                 0x01 ClientHello, 0x02 ServerHello, 0x03 Reject
   15:8     reason               Reject only: 0x01 replay, 0x02 malformed,
                                 0x03 zero shared secret; 0 in other messages
   31:16    session tag          chosen by the client, echoed in every answer
   55:32    connection handle    connection table entry, echoed and installed
   63:56    version              0x01
   =======  ===================  ===================================================

.. table:: Message bodies

   ============  ====  =====  ===========================================================
   Message       Dir   Beats  Beats 1 to 8
   ============  ====  =====  ===========================================================
   ClientHello   in    9      client nonce (beats 1 to 4, 32 bytes),
                              client public key u (beats 5 to 8, 32 bytes)
   ServerHello   out   9      server nonce (beats 1 to 4), server public key K (beats 5 to 8)
   Reject        out   1      none
   ============  ====  =====  ===========================================================

A ClientHello is well formed when it has exactly nine beats, tlast is set on
beat 8 alone, tkeep is 0xFF on every beat, and its header has type 0x01,
reason 0 and version 0x01. Any other packet is malformed. A packet longer than
nine beats is read up to its tlast before it is answered. Reject and
ServerHello headers copy the session tag and connection handle from beat 0 of
the ClientHello, whatever else that beat holds. m_axis_tkeep is always 0xFF.

2.1 Cryptography
----------------

The key exchange is X25519 as RFC 7748 gives it (section 5). The private
key k is the first four entropy words drawn for the session, clamped as in
section 5 of RFC 7748. The server nonce is the next four words. The public key
is K = X25519(k, 9) and the shared secret is S = X25519(k, u), both as 32-byte
little-endian strings. Bit 255 of u is ignored, and u need not be reduced.

The transcript hash TH is SHA-384 (FIPS 180-4, section 6.5) of the 144 bytes
of the ClientHello and the ServerHello as they crossed the ports, beat 0 of
the ClientHello first, each beat as its eight bytes in order.

The traffic keys come from HKDF with SHA-384 (RFC 5869, section 2). The salt
is the 48 bytes of HKDF_SALT, the input keying material is S, the info is TH,
and 56 bytes of output keying material OKM are drawn (the first two blocks of
HKDF-Expand, cut to 56 bytes).

2.2 Install record
------------------

A session that completes leaves one 512-bit record on install_data.

.. table:: Install record

   =========  ====================  ==============================
   Bits       Field                 Source
   =========  ====================  ==============================
   127:0      rx key                OKM bytes 0 to 15
   223:128    rx IV                 OKM bytes 16 to 27
   351:224    tx key                OKM bytes 28 to 43
   447:352    tx IV                 OKM bytes 44 to 55
   471:448    connection handle     header bits 55:32
   487:472    session tag           header bits 31:16
   511:488    reserved              0
   =========  ====================  ==============================

OKM byte ``i`` for ``i`` below 56 is bits ``8i+7:8i`` of the record.

3 Operation
===========

3.1 Sessions
------------

kex_engine holds up to 64 sessions. A ClientHello takes a free session slot
as its first beat is accepted, and s_axis_tready is low while CONTROL.ENABLE is
0 or every slot is taken. A slot is released when its session ends, which is
one of the following.

.. table:: How a session ends

   ==============================  ==============================================================
   Case                            Outcome
   ==============================  ==============================================================
   malformed ClientHello           Reject (malformed) is sent; MALFORMED_COUNT counts; STATUS.MALFORMED is set
   replayed client nonce           Reject (replay) is sent; REPLAY_COUNT counts
   zero shared secret              ServerHello, then Reject (zero shared secret); no install;
                                   STATUS.ZERO_SECRET is set
   normal                          ServerHello, then the install record; INSTALL_COUNT counts
   ==============================  ==============================================================

The slot is released when the last of these outputs has moved. For a zero
shared secret this is after the ServerHello and the Reject have both been sent
and both scalar multiplies have ended, so that no later result can reach a
new session in the same slot.

MALFORMED_COUNT, REPLAY_COUNT and their STATUS flags change after the
ClientHello's last beat and before its Reject moves, STATUS.ZERO_SECRET before
its Reject moves, and INSTALL_COUNT at the second clk_core edge after the
record moves.

3.2 Replay check
----------------

The fingerprint of a client nonce is the XOR of its four 64-bit words. The
nonce filter holds the fingerprints of the last 1,024 well-formed ClientHellos
that were not replays, as a ring. A ClientHello whose fingerprint equals a held
entry is a replay. Only a ClientHello that passes the check is written into the
ring, so a repeated replay never displaces older entries. After a core reset
the ring is empty, and a fingerprint of zero matches nothing until a zero
fingerprint has been written. Checks are made one at a time in the order in
which the ClientHellos ended, so two ClientHellos with the same nonce in flight
together are judged as first and replay.

3.3 Entropy
-----------

Each session that passes the replay check draws eight entropy words, in the
order in which sessions passed the check. Malformed and replayed ClientHellos
draw none. entropy_ready is high while the entropy buffer has room, and a
session waits while it is empty. Entropy words are consumed in the order in
which they moved.

3.4 Order of outputs
--------------------

Packets on m_axis are never interleaved. Within one session the ServerHello
always comes before the install record and before a zero-secret Reject. Across
sessions the order of ServerHellos, Rejects and install records is free: it
follows the order in which scalar multiplies and hashes end, which depends on
the load of the lanes. A test must match outputs to sessions by session tag.

A ServerHello is offered only after the hash unit has taken the transcript of
the previous ServerHello. Install records leave in the order in which their
derivations end. The keys of a record stay in the hash unit until the record
has moved, so while a record waits for install_ready the hash unit starts no
derivation and no transcript hash, and at most one more ServerHello is sent.

3.5 Throughput
--------------

The multiplier lanes limit throughput. With every lane busy, one handshake
takes about 165,400 cycles of clk_core divided by LANES, within the
specification's bound of 180,000 cycles divided by LANES: 60,000 at the
default three lanes.

3.6 Latency
-----------

On an idle engine a handshake takes a fixed number of cycles. The engine is
constant pattern, so the count is the same for every private key, nonce and
client public key. The figures below hold for the first ClientHello after a
core reset, under the following conditions.

- The beats of the ClientHello are offered back to back, with s_axis_tvalid
  at 1 from its first beat to its last.
- An entropy word is offered in every cycle (entropy_valid at 1).
- m_axis_tready and install_ready are held at 1, so the ServerHello header
  and the install record move on the edge at which their valid first reads 1.

Cycles are rising edges of clk_core, counted from the edge at which the
ClientHello beat named in the table moves. The scheduler's slot pointer steps
once a cycle from the core reset, and each job waits for it to reach the
session's slot. This adds a wait of w cycles, from 0 to 63, to the ServerHello
and the install record. With n the number of the clk_core edge that takes the
last ClientHello beat less that of the second edge after rst_core_n rises, w is
(20 - n) mod 64.

The latencies are given in the table below.

.. table:: Idle-engine latency

   ============================  ======================  ===============
   Event                         Counted from            clk_core cycles
   ============================  ======================  ===============
   last ClientHello beat moves   first ClientHello beat  35
   first ServerHello beat moves  last ClientHello beat   89,779 + w
   install record moves          last ClientHello beat   92,337 + w
   ============================  ======================  ===============

The figures were measured by the bench run latency on the frozen RTL, and
are the same at every lane count from two to five. The run checks them for two
handshakes with different keys and nonces, one with w at 0 and one with w at
63.

4 Registers
===========

The registers are 32 bits wide and are reached over AHB-Lite. Only word
accesses (ahb_hsize = 2) are defined; any other size ends with an ERROR
response and has no effect. Addresses not listed read as 0 and ignore writes.
Access types are RO (read only, writes ignored), RW, and W1C (write one to
clear).

.. table:: Register map

   =======  ================  ======  ============  ===============================================
   Offset   Name              Access  Reset         Content
   =======  ================  ======  ============  ===============================================
   0x000    ID                RO      see below     [7:0] LANES, [15:8] contexts per lane (16),
                                                    [23:16] session slots (64), [31:24] 0x01
   0x004    CONTROL           RW      0x0000_0000   [0] ENABLE: accept ClientHellos
   0x008    STATUS            RO/W1C  0x0000_0000   [0] BUSY (RO): a slot is in use;
                                                    [8] MALFORMED (W1C); [9] ZERO_SECRET (W1C);
                                                    [10] REPLAY (W1C, revision B0 only, 0 in A0)
   0x00C    IRQ_ENABLE        RW      0x0000_0000   [15:8] interrupt enables for STATUS[15:8]
   0x010    REPLAY_COUNT      RO      0             replayed ClientHellos rejected, wraps
   0x014    MALFORMED_COUNT   RO      0             malformed ClientHellos rejected, wraps
   0x018    INSTALL_COUNT     RO      0             records installed, wraps
   0x01C    SESSIONS          RO      0             [6:0] session slots in use
   0x020    LANE_STATUS0      RO      0             busy contexts of lanes 0 to 3, in
                                                    [4:0], [12:8], [20:16], [28:24]
   0x024    LANE_STATUS1      RO      0             [4:0] busy contexts of lane 4
   0x030    HKDF_SALT0        RW      0             salt bytes 0 to 3, byte 0 in [7:0]
   ...      ...               RW      0             HKDF_SALTn holds bytes 4n to 4n+3
   0x05C    HKDF_SALT11       RW      0             salt bytes 44 to 47
   =======  ================  ======  ============  ===============================================

Bits that the map does not list read 0 and ignore writes. Fields of absent
lanes read 0. In revision B0, STATUS.REPLAY is set by the same event that
counts REPLAY_COUNT. A sticky STATUS flag is set by its event and cleared by
writing 1 to its bit. When the event and the clearing write fall in the same
clk_core cycle, the flag stays set. ahb_irq is high while any STATUS bit from 8
to 15 is set together with its IRQ_ENABLE bit, and follows a change of those
bits within four clk_fab cycles.

A salt write takes effect for sessions whose HKDF starts after the write has
completed on the bus. Writing the salt while sessions are in flight is allowed,
and which salt such a session uses is free.

4.1 Bus transfers
-----------------

Every register access crosses into clk_core. A transfer is taken when ahb_hsel,
ahb_hready and ahb_htrans[1] are 1. At the rated clocks the data phase of a
word access holds ahb_hreadyout low for four to five clk_fab cycles, until the
core has answered. An ERROR response takes two cycles, as AHB-Lite requires:
ahb_hresp is 1 with ahb_hreadyout low, then with ahb_hreadyout high. IDLE and
BUSY transfers get a zero-wait OKAY. Bursts are served beat by beat.
ahb_hburst, ahb_hprot and ahb_hmastlock are ignored.

5 Resets
========

Both resets are asynchronous inputs, active low, and each enters its own clock
domain through a two-flop synchronizer, so that both its assertion and its
release act on a clock edge. Both clocks must run while a reset is asserted.
Either clock may stop while neither reset is asserted. A register access then
waits until both run.

.. table:: Minimum reset lengths

   ===============================  =================================================
   Reset                            Minimum length
   ===============================  =================================================
   rst_core_n alone                 4 cycles of clk_core
   rst_fab_n alone                  4 cycles of clk_fab
   both, after power-up             both low together for 8 cycles of clk_fab
   ===============================  =================================================

5.1 Core reset
--------------

Three clk_core edges after rst_core_n falls, every clk_core register is at
its reset value: sessions, lanes, queues, the nonce ring, the counters and the
register file. From the second edge s_axis_tready, m_axis_tvalid, entropy_ready
and install_valid are 0 until two edges after rst_core_n rises. A transfer on
the edge at which the synchronized reset asserts still completes, and counts
for the state that the reset then clears. A packet in progress on m_axis is cut
short without tlast. After the reset the first beat accepted on s_axis is taken
as beat 0 of a new packet.

A register access that reaches the core while it is in reset ends with an
ERROR response and has no effect. An access that the core had already
performed when its reset asserted can still end with OKAY, and the reset then
clears its effect. In both cases the register state after the reset is the
reset state. clk_fab state is not changed.

5.2 Register interface reset
----------------------------

At the third clk_fab edge after rst_fab_n falls, the transfer under way on the
AHB side is ended and the bus outputs return to ahb_hreadyout = 1 and
ahb_hresp = 0. The one exception is an ERROR response whose first cycle is
under way, which runs its second cycle first. A hold state that the bridge
powers up in, or one whose access still waits for an earlier one when the
reset asserts, first runs the two-cycle ERROR response, so the outputs are
then idle from the sixth clk_fab edge. A held access ends with that response
and has no effect. The power-up reset of 8 clk_fab cycles outlasts the
sequence.

A manager may start a transfer in the first cycle after rst_fab_n rises, while
the synchronized reset is still asserted for two more clk_fab edges. A word
access whose address phase is taken while the synchronized reset is asserted
is held with ahb_hreadyout low for up to two clk_fab edges. If the reset has
ended by then, the access is performed with its usual wait states, so every
address phase from the first clk_fab edge after rst_fab_n rises is served.
Otherwise the access was started while rst_fab_n was low, and it ends with
the two-cycle ERROR response and has no effect. Any other size gets the
two-cycle ERROR response as usual.

An access that had already been passed to the core completes there once, with
its own address and data, and its response is dropped. The next access waits
until it has. No clk_core state is changed.

The request toggle, address and write data, which carry an access to the core,
are cleared only when both resets have been seen together at four clk_fab
edges in a row, as after power-up. The core reset reaches clk_fab through a
two-flop synchronizer and lags by up to two clk_fab edges. A shorter overlap
does not clear them, so a fab reset that starts just after a core reset has
ended leaves an access passed to the core intact. A core reset that ends
within the last two of those four edges can see the cleared request as one
read of word 0 (ID), which has no effect.

ahb_irq is not reset by rst_fab_n and keeps following the flags.

6 Test mode
===========

With test_mode at 1 the reset synchronizers hold their resets inactive, the
SRAMs are disabled, and the clock gates pass the clock while scan_en is 1.
There are 16 scan chains, scan_in[i] to scan_out[i]. Chains 0 to 14 are clocked
by clk_core and chain 15 by clk_fab. Each chain holds flops that invert
between scan input and output, so a chain of odd length inverts its data. The
length and polarity of each chain are given in the integration notes, as built.
In functional use test_mode and scan_en are 0.

7 Revision B0
=============

Revision B0 is revision A0 with the two changes below, made in metal only.
Everything else in this document holds for both revisions. The ID register
reads the same in both.

7.1 Issue order
---------------

Each session queues two jobs: a key generation and a shared secret. In each
issue slot the scheduler takes the lane with the most free contexts (the
lowest lane on a tie) and starts one job there. Which job it starts is given
below, where *every lane above 12* means that the registered busy count of
each lane (the count that LANE_STATUS shows) was 13 or more in the cycle
before the issue cycle. This is the same as the least busy lane having had
more than 12 of its 16 contexts busy in that cycle. The scheduler holds the
condition in the register lanes_crowded, which the core reset clears.

.. table:: Job chosen in an issue slot

   ==================  ==================  ========================  ========================
   Key generations     Shared secrets      Revision A0               Revision B0
   waiting             waiting
   ==================  ==================  ========================  ========================
   none                none                no issue                  no issue
   some                none                key generation            key generation
   none                some                shared secret             shared secret
   some                some                key generation            shared secret if every
                                                                     lane is above 12, else
                                                                     key generation
   ==================  ==================  ========================  ========================

No job is started while the chosen lane has no free context. Within one kind,
jobs are served by a pointer that steps round the 64 session slots, so a
waiting job is passed by at most 63 others of its kind. Neither kind waits for
good. In A0 a shared secret waits only while key generations are queued, and a
key generation is queued only for a session that holds one of the 64 slots.
In B0 a key generation waits only while lanes_crowded is set and shared
secrets are queued, and at most 64 shared secrets can be queued, since each
belongs to a slot. The order of jobs is not visible at the ports except
through the order of outputs, which section 3.4 leaves free, and through
LANE_STATUS.

7.2 Replay flag
---------------

STATUS[10] (REPLAY) is a sticky flag in clk_core, as in the register map.

.. table:: STATUS.REPLAY

   ==============================================  ==========================================
   Event                                           Outcome
   ==============================================  ==========================================
   core reset                                      0
   a ClientHello rejected as a replay              1, in the cycle that REPLAY_COUNT counts
   STATUS written with bit 10 at 1                 0 in the next cycle
   STATUS written with bit 10 at 0                 unchanged
   replay and a write of 1 to bit 10, same cycle   stays 1
   register interface reset alone                  unchanged
   ==============================================  ==========================================

ahb_irq is high while STATUS[10] and IRQ_ENABLE[10] are both 1, or any other
STATUS bit from 8 to 15 is set with its enable, as in section 4. The flag
reaches ahb_irq through the same interrupt register and synchronizer as the
other flags. In A0, STATUS[10] reads 0 and IRQ_ENABLE[10] is a plain RW bit.
