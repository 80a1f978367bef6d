.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

============================
kex_engine: Design Review
============================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each fault found was
shown with a failing case, and the plan was fixed. The decisions that later
changed the interface were reviewed in the same way. The tables keep each
finding with its severity, its fix and the test or run that covers it.

A status of "not yet run" means that the test is specified here but has no
result. The bench run names are those of the top-level testbench, and the
unit benches are named after their module.

1 Review of the plan
====================

The findings of the review of the plan are listed below.

.. table:: Findings on the plan

   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | No. | Failing case                             | Severity | Fix                                    | Covered by                       | Status           |
   +=====+==========================================+==========+========================================+==================================+==================+
   | 1   | 64 ClientHellos back to back with        | high     | Each result leaves its context at job  | burst (m_axis_tready low for a   | not yet run      |
   |     | m_axis_tready low. A freed               |          | end into the session's own storage. K  | long stretch, all outputs        |                  |
   |     | key-generation context is reused while   |          | goes to transcript words 14 and 15 and | checked against the model),      |                  |
   |     | staging still holds k and u, and the     |          | to the hash state row, the two         | hash_unit_tb                     |                  |
   |     | 16-word transcript block has room for    |          | transcript blocks are hashed back to   |                                  |                  |
   |     | only two of K's four words, so K or the  |          | back, and the ServerHello is sent from |                                  |                  |
   |     | whole ServerHello is lost.               |          | these buffers.                         |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 2   | The shared secret ends first (B0 at      | high     | S is written over u in staging and the | session model (both orders,      | model run, no    |
   |     | saturation, or A0 with an empty          |          | context is freed. HKDF starts when S   | either queue may issue), burst   | error. Bench not |
   |     | key-generation queue), so HKDF could     |          | and TH are both present, in either     | at LANES = 2 on A0 and B0        | yet run.         |
   |     | start without TH. With S held in its     |          | order.                                 |                                  |                  |
   |     | context, 64 ClientHellos at LANES = 2    |          |                                        |                                  |                  |
   |     | under B0 fill all contexts with waiting  |          |                                        |                                  |                  |
   |     | secrets and s_axis_tready stays low.     |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 3   | CONTROL is written, then rst_core_n      | high     | The clk_fab half sees the core reset   | resets_core, reset_sweep (each   | not yet run      |
   |     | pulses alone. The core half of the       |          | through a synchronizer and ends an     | cycle of a register transfer,    |                  |
   |     | bridge clears its acknowledge while the  |          | access in flight with ERROR, and the   | then an access in the first      |                  |
   |     | request toggle stays 1, so the write is  |          | reset clears its effect. A fab reset   | cycle after release),            |                  |
   |     | done again after the reset. An access    |          | alone is covered by row 17.            | ahb_bridge_tb                    |                  |
   |     | answered with ERROR during the reset is  |          |                                        |                                  |                  |
   |     | also done afterwards.                    |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 4   | A set-associative filter of 256 sets of  | high     | One ring of 1,024 fingerprints over    | nonce filter model,              | model run, no    |
   |     | 4 ways. Four nonces of one set evict a   |          | the four banks with a write pointer    | nonce_filter_tb (replay after    | error. Benches   |
   |     | victim's fingerprint, which is replayed  |          | and an entry count. A check scans all  | exactly 1,023 other nonces       | not yet run.     |
   |     | five handshakes later. At random about   |          | 256 rows and then writes. Checks are   | rejected, after 1,024 accepted,  |                  |
   |     | 57% of nonces are forgotten within       |          | taken one at a time.                   | with colliding low bits), replay |                  |
   |     | 1,024.                                   |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 5   | The first ClientHello after reset is     | medium   | The entry count makes all unwritten    | nonce filter model (all start    | model run, no    |
   |     | compared with unwritten words. The       |          | entries invalid. Models that overwrite | contents), four-state reset      | error.           |
   |     | decision is X in four-state simulation,  |          | stand behind each SRAM wrapper.        | simulation with a ClientHello in | Simulation and   |
   |     | and zeroed banks would reject a nonce    |          |                                        | the first cycle after reset,     | bench not yet    |
   |     | whose words XOR to zero. The kit's macro |          |                                        | replay (words XOR to zero)       | run.             |
   |     | models OR their writes or hold nothing.  |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 6   | rst_core_n falls 100 ps after an edge    | medium   | Replaced by row 18. The handshake      | resets_core (rst_core_n in       | not yet run      |
   |     | while s_axis_tready is 1. The registers  |          | outputs fall on a clock edge, a        | mid-packet on each interface)    |                  |
   |     | still show tready at the next edge, so a |          | transfer on the edge at which the      |                                  |                  |
   |     | beat enters logic that is going into     |          | reset asserts completes and counts for |                                  |                  |
   |     | reset, and m_axis ends a packet early.   |          | the cleared state, and an outgoing     |                                  |                  |
   |     |                                          |          | packet is cut short without tlast.     |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 7   | The host reads STATUS for one flag, a    | medium   | Sticky flags are write-one-to-clear,   | registers (STATUS written in the | not yet run      |
   |     | replay is then flagged, and the host's   |          | and a set in the cycle of its clear    | cycle an event sets a flag, on   |                  |
   |     | write to STATUS clears all flags. The    |          | wins. Change 2 uses the same form.     | A0 and B0)                       |                  |
   |     | new event and ahb_irq are lost.          |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 8   | The budget took 50 ps clock to Q and 20  | high     | A times the digit is formed in         | placed timing at SS with scan    | not yet run      |
   |     | ps setup, where the kit's SS figures for |          | carry-save form a cycle ahead, so the  | flops, clock gates, OCV and      |                  |
   |     | SDFHx1 are 98 and 36 ps (RVT) and 73 and |          | loop compresses at most ten rows in    | uncertainty, within 5% of the    |                  |
   |     | 24 ps (LVT). The planned loop was about  |          | five levels. LVT in the loop, SLVT     | period before the first full     |                  |
   |     | 260 ps over in RVT and tight in LVT, and |          | only where a path fails. The budget is | run, and the SLVT share check    |                  |
   |     | an all-SLVT loop breaks the 28% limit.   |          | restated in the specification, section |                                  |                  |
   |     |                                          |          | 15.                                    |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 9   | A plain 21 um spare grid without the     | high     | Spare groups are placed by query in    | spare-distance check on the      | not yet run      |
   |     | points over macros leaves cells at a     |          | each region: two columns in each lane  | placed and final databases (each |                  |
   |     | lane channel's edge 16 to 17 um from a   |          | channel, the cross's centre line and a | cell within 15 um of a group)    |                  |
   |     | group, and cells in the scheduler's      |          | grid off the macros elsewhere, about   |                                  |                  |
   |     | cross 16.3 um away. Change 1 lands in    |          | 145 groups of 12.                      |                                  |                  |
   |     | that cross.                              |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 10  | A 45 um lane channel holds at least      | medium   | Channel of at least 55 um, lane tile   | first placement run              | not yet run      |
   |     | 4,600 scan flops' worth of registers and |          | about 125 um by 100 um. Zones are      | (global-route overflow and       |                  |
   |     | 5,500 more cells at 62% to 78% local     |          | resized from the first synthesis.      | congestion map, in runs/)        |                  |
   |     | density, while escaping 2,084 macro pins |          |                                        |                                  |                  |
   |     | on M4.                                   |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 11  | The cell table counted spares twice and  | medium   | Bank outputs go through the bank       | first synthesis and placement    | not yet run      |
   |     | left out 8% to 24% of growth from scan   |          | select straight into the operand       | cell counts with the LANES       |                  |
   |     | netlist to routing. The register list    |          | registers, and one result register     | decision, in runs/               |                  |
   |     | gives 14,300 to 19,000 cells a lane, so  |          | writes all banks. LANES is set from    |                                  |                  |
   |     | LANES = 4 lands near 100,000 placed      |          | the first synthesis and placement      |                                  |                  |
   |     | cells.                                   |          | counts.                                |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 12  | In shift mode scan_en is 1 by case       | medium   | The flow times one constraint set with | sign-off timing in mode shift at | not yet run      |
   |     | analysis and drives all clock gates'     |          | scan_en and test_mode free. Sign-off's | FF, hold                         |                  |
   |     | test enables, so the flow times no edge  |          | modes set them by case analysis.       |                                  |                  |
   |     | through the gates and never repairs      |          |                                        |                                  |                  |
   |     | shift hold. A QN to SI pair with 30 ps   |          |                                        |                                  |                  |
   |     | of skew fails hold at FF.                |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 13  | The cycle count left out the final       | low      | Corrected in the specification,        | field_lane_tb (cycles of one     | not yet run      |
   |     | multiply by the inverse. A ladder takes  |          | section 15.4.                          | ladder), workload (FIGURE        |                  |
   |     | 82,717 cycles and a handshake 41,359 at  |          |                                        | handshake_cycles)                |                  |
   |     | four lanes.                              |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 14  | Change 1's "greater than 12" term ORed   | low      | The shared secret is chosen only when  | burst on B0 with an empty        | not yet run      |
   |     | into the select could pop an empty       |          | its queue is not empty.                | shared-secret queue and a lane   |                  |
   |     | shared-secret queue.                     |          |                                        | above 12                         |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+

2 Review of the interface decisions
===================================

The second review covered reset assertion, the bridge's behaviour under a fab
reset alone, the zero shared secret and the writing of the nonce ring. Its
findings are listed below.

.. table:: Findings on the interface decisions

   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | No. | Failing case                             | Severity | Fix                                    | Covered by                       | Status           |
   +=====+==========================================+==========+========================================+==================================+==================+
   | 15  | A ClientHello whose u gives an all-zero  | high     | A zero S is answered at the HKDF join  | session model (ownership, order  | model run, no    |
   |     | S. If the Reject is sent as soon as S is |          | point with a Reject after the          | and data), zero_secret           | error. Bench not |
   |     | known and the slot released, the Reject  |          | ServerHello. HKDF does not run and     |                                  | yet run.         |
   |     | can precede the ServerHello, a key       |          | nothing is installed. The slot is      |                                  |                  |
   |     | generation or transcript hash still      |          | released after the Reject has moved    |                                  |                  |
   |     | running reaches the next session in the  |          | and both jobs have ended.              |                                  |                  |
   |     | reused slot, or HKDF runs on S = 0 and   |          |                                        |                                  |                  |
   |     | keys are installed.                      |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 16  | A rejected replay is written into the    | high     | The ring is written only when the      | nonce filter model,              | model run, no    |
   |     | ring. One ClientHello repeated 1,024     |          | check passes.                          | nonce_filter_tb, replay          | error. Benches   |
   |     | times fills the ring with its own        |          |                                        |                                  | not yet run.     |
   |     | fingerprint, and any recent nonce can    |          |                                        |                                  |                  |
   |     | then be replayed.                        |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 17  | rst_fab_n alone while a register write   | high     | A fab reset alone clears only the      | resets_fab (rst_fab_n in each    | not yet run      |
   |     | is in flight. If the fab half clears its |          | bus-side state. The toggle, address    | cycle of a register write, then  |                  |
   |     | request toggle, address and write data,  |          | and data stay, so the access completes | a read back), reset_sweep,       |                  |
   |     | the core can act on a toggle edge with   |          | once in the core with its own address  | ahb_bridge_tb                    |                  |
   |     | cleared or changed data and write a      |          | and data, its response is dropped, and |                                  |                  |
   |     | wrong value into a core register.        |          | the next access waits for it.          |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+
   | 18  | rst_core_n asserts asynchronously and    | high     | The assertion is synchronized through  | resets_core, reset_sweep         | not yet run      |
   |     | gates s_axis_tready, m_axis_tvalid,      |          | reset_sync, so the handshake outputs   | (rst_core_n at every phase of    |                  |
   |     | entropy_ready and install_valid at any   |          | change only on a clk_core edge, two    | clk_core), random_start,         |                  |
   |     | time, inside the setup and hold window   |          | edges after rst_core_n falls.          | four-state reset simulation      |                  |
   |     | of a neighbour that is still running.    |          |                                        |                                  |                  |
   +-----+------------------------------------------+----------+----------------------------------------+----------------------------------+------------------+

3 Model traces as bench tests
=============================

The protocol models (specification, section 17) pass with the rules of the
specification. Each superseded rule that the models hold as a switch gives a
trace, and each trace becomes a bench test, listed below.

.. table:: Bench tests from model traces

   +--------------------------+------------------------------------------------------+------------------------------------------------------+--------------+
   | Model run                | Trace                                                | Bench test                                           | Status       |
   +==========================+======================================================+======================================================+==============+
   | session,                 | The shared secret ends first with S = 0, and the     | zero_secret: u = 0 for a session whose shared secret | not yet run  |
   | ZERO_REJECT_AT_SECRET    | Reject moves before the ServerHello.                 | ends before its key generation. The ServerHello must |              |
   |                          |                                                      | come first.                                          |              |
   +--------------------------+------------------------------------------------------+------------------------------------------------------+--------------+
   | session,                 | S = 0, the ServerHello moves, the Reject is sent     | zero_secret: all slots busy and a ClientHello        | not yet run  |
   | ZERO_REJECT_AFTER_HELLO  | while the transcript hash runs, and the slot is      | waiting, so the freed slot is reused at once. The    |              |
   |                          | released while the hash still runs.                  | next session's outputs must match the model.         |              |
   +--------------------------+------------------------------------------------------+------------------------------------------------------+--------------+
   | session, HKDF_ON_ZERO    | HKDF runs on S = 0 and the install record moves.     | zero_secret: no install record for the tag,          | not yet run  |
   |                          |                                                      | INSTALL_COUNT unchanged, STATUS.ZERO_SECRET set.     |              |
   +--------------------------+------------------------------------------------------+------------------------------------------------------+--------------+
   | session,                 | Both shared secrets end first and hold both contexts | burst: 64 ClientHellos at LANES = 2 on B0. Each      | not yet run  |
   | SECRET_IN_CONTEXT        | while both key generations wait for one.             | session must be answered.                            |              |
   +--------------------------+------------------------------------------------------+------------------------------------------------------+--------------+
   | session,                 | The ServerHello is read out but its last beat waits  | backpressure: m_axis_tready low on a ServerHello's   | not yet run  |
   | HASH_AFTER_READOUT       | on m_axis_tready, and the transcript hash, HKDF and  | last beat for more than 2,000 cycles with            |              |
   |                          | install go first.                                    | install_ready high. No install record for that tag   |              |
   |                          |                                                      | may move first.                                      |              |
   +--------------------------+------------------------------------------------------+------------------------------------------------------+--------------+
   | nonce filter,            | Each rejected check writes its fingerprint, which    | nonce_filter_tb: accept a and b, replay b 1,024      | not yet run  |
   | WRITE_ON_REPLAY          | the ring check catches at once. Without that check:  | times, then a must be rejected. replay: the same at  |              |
   |                          | a and b are accepted, a is replayed until all        | the top level.                                       |              |
   |                          | entries hold a, and b is then accepted again.        |                                                      |              |
   +--------------------------+------------------------------------------------------+------------------------------------------------------+--------------+
   | nonce filter,            | The banks hold an old fingerprint after reset, and   | nonce_filter_tb: accept fingerprints, reset the      | not yet run  |
   | NO_ENTRY_COUNT           | the first check with it is rejected.                 | core, and check one of them again. It must be        |              |
   |                          |                                                      | accepted.                                            |              |
   +--------------------------+------------------------------------------------------+------------------------------------------------------+--------------+
