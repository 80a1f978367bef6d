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

The revision of the units to bring the block back to several lanes was
reviewed in the same way, from the requirements and the revised sections
alone (section 4). Clock-gate enables held on the free-running clock have not
had such a review.

The bench run names are those of the top-level testbench, whose eleven
runs pass at three lanes. The unit benches are named after
their module and pass in two-state simulation on the current RTL, as the test
command runs them. ahb_bridge_tb also passes at one lane at three clock
phases, and field_lane_tb with 16 jobs at once. A status of "not yet run"
means that the test is specified here but has no result. "Fixed in the
design" means that a design decision removes the failing case.

1 Review of the plan
====================

The findings of the review of the plan are listed below.

.. table:: Findings on the plan

   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | No. | Failing case                             | Severity | Fix                                    | Covered by                               | Status                     |
   +=====+==========================================+==========+========================================+==========================================+============================+
   | 1   | 64 ClientHellos back to back with        | high     | Each result leaves its context at job  | burst (64 ClientHellos with              | burst and hash_unit_tb     |
   |     | m_axis_tready low. A freed               |          | end into the session's own storage. K  | m_axis_tready and install_ready held and | pass. A burst of 64 full   |
   |     | key-generation context is reused while   |          | goes to transcript words 14 and 15 and | entropy starved, 2 of them full          | handshakes is not yet run. |
   |     | staging still holds k and u, and the     |          | to the hash state row, the two         | handshakes, the rest replays and         |                            |
   |     | 16-word transcript block has room for    |          | transcript blocks are hashed back to   | malformed, all outputs checked against   |                            |
   |     | only two of K's four words, so K or the  |          | back, and the ServerHello is sent from | the model), hash_unit_tb                 |                            |
   |     | whole ServerHello is lost.               |          | these buffers.                         |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 2   | The shared secret ends first (B0 at      | high     | S is written over u in staging and the | session model (both orders, either queue | Model run, no error. burst |
   |     | saturation, or A0 with an empty          |          | context is freed. HKDF starts when S   | may issue), burst at LANES = 2 on A0 and | passes on A0 at one lane.  |
   |     | key-generation queue), so HKDF could     |          | and TH are both present, in either     | B0                                       | LANES = 2 and B0 not yet   |
   |     | start without TH. With S held in its     |          | order.                                 |                                          | run.                       |
   |     | context, 64 ClientHellos at LANES = 2    |          |                                        |                                          |                            |
   |     | under B0 fill all contexts with waiting  |          |                                        |                                          |                            |
   |     | secrets and s_axis_tready stays low.     |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 3   | CONTROL is written, then rst_core_n      | high     | The clk_fab half sees the core reset   | resets (CONTROL written, core reset      | resets and ahb_bridge_tb   |
   |     | pulses alone. The core half of the       |          | through a synchronizer and ends an     | alone in mid-traffic, then the first     | pass.                      |
   |     | bridge clears its acknowledge while the  |          | access in flight with ERROR, and the   | access, and each reset in each of 24     |                            |
   |     | request toggle stays 1, so the write is  |          | reset clears its effect. A fab reset   | cycles of a register transfer),          |                            |
   |     | done again after the reset. An access    |          | alone is covered by row 17.            | ahb_bridge_tb (core reset swept across a |                            |
   |     | answered with ERROR during the reset is  |          |                                        | write transfer at minimum length, 276    |                            |
   |     | also done afterwards.                    |          |                                        | cases)                                   |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 4   | A set-associative filter of 256 sets of  | high     | One ring of 1,024 fingerprints over    | nonce filter model, nonce_filter_tb (a   | Model run, no error.       |
   |     | 4 ways. Four nonces of one set evict a   |          | the four banks with a write pointer    | nonce replayed after exactly 1,023 other | nonce_filter_tb and replay |
   |     | victim's fingerprint, which is replayed  |          | and an entry count. A check scans all  | nonces is rejected and after 1,024       | pass.                      |
   |     | five handshakes later. At random about   |          | 256 rows and then writes. Checks are   | accepted, the others sharing its low     |                            |
   |     | 57% of nonces are forgotten within       |          | taken one at a time.                   | bits), replay                            |                            |
   |     | 1,024.                                   |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 5   | The first ClientHello after reset is     | medium   | The entry count makes all unwritten    | nonce filter model (all start contents), | Model run, no error.       |
   |     | compared with unwritten words. The       |          | entries invalid. Models that overwrite | nonce_filter_tb (zero fingerprint first  | nonce_filter_tb and replay |
   |     | decision is X in four-state simulation,  |          | stand behind each SRAM wrapper.        | after reset), replay (two nonces whose   | pass. check-reset (four-   |
   |     | and zeroed banks would reject a nonce    |          |                                        | words XOR to zero), four-state reset     | state, a ClientHello from  |
   |     | whose words XOR to zero. The kit's macro |          |                                        | simulation with a ClientHello in the     | the first cycle after      |
   |     | models OR their writes or hold nothing.  |          |                                        | first cycle after reset                  | reset) passes in CI.       |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 6   | rst_core_n falls 100 ps after an edge    | medium   | Replaced by row 18. The handshake      | resets (core reset with a ServerHello in | resets passes.             |
   |     | while s_axis_tready is 1. The registers  |          | outputs fall on a clock edge, a        | progress and with a ClientHello half in, |                            |
   |     | still show tready at the next edge, so a |          | transfer on the edge at which the      | the four handshake outputs checked at 0  |                            |
   |     | beat enters logic that is going into     |          | reset asserts completes and counts for | while the internal reset is active)      |                            |
   |     | reset, and m_axis ends a packet early.   |          | the cleared state, and an outgoing     |                                          |                            |
   |     |                                          |          | packet is cut short without tlast.     |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 7   | The host reads STATUS for one flag, a    | medium   | Sticky flags are write-one-to-clear,   | registers (a write-one-to-clear of       | registers passes on A0. B0 |
   |     | replay is then flagged, and the host's   |          | and a set in the cycle of its clear    | STATUS swept across the event that sets  | not yet built.             |
   |     | write to STATUS clears all flags. The    |          | wins. Change 2 uses the same form.     | the flag), on A0 and B0                  |                            |
   |     | new event and ahb_irq are lost.          |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 8   | The budget took 50 ps clock to Q and 20  | high     | A times the digit is formed in         | placed timing at SS with scan flops and  | Sign-off on layout run 11: |
   |     | ps setup, where the kit's SS figures for |          | carry-save form a cycle ahead, so the  | clock gates, and the SLVT share check    | setup +26.2 ps at SS, hold |
   |     | SDFHx1 are 98 and 36 ps (RVT) and 73 and |          | loop compresses at most ten rows in    | (kex_engine: Layout runs)                | +4.1 ps at FF, in func and |
   |     | 24 ps (LVT). The planned loop was about  |          | five levels. LVT in the loop, SLVT     |                                          | shift. SLVT 7.3%. Met.     |
   |     | 260 ps over in RVT and tight in LVT, and |          | only where a path fails. The budget is |                                          |                            |
   |     | an all-SLVT loop breaks the 28% limit.   |          | restated in kex_engine: Specification, |                                          |                            |
   |     |                                          |          | section 15.1.                          |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 9   | A plain 21 um spare grid without the     | high     | Spare groups are placed by query: two  | floorplan and scan check (each cell      | Passes on the placed       |
   |     | points over macros leaves cells at a     |          | columns in each lane channel, the      | within 15 um of a group) on the placed   | database of layout run 11, |
   |     | lane channel's edge 16 to 17 um from a   |          | centre lines of the lane zone and a    | and final databases                      | 2,424 spare cells (2.1%).  |
   |     | group, and cells in the scheduler's      |          | grid off the macros elsewhere. Layout  |                                          | Final database not         |
   |     | cross 16.3 um away. Change 1 lands in    |          | run 3 places 202 groups of 12.         |                                          | checked.                   |
   |     | that cross.                              |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 10  | A 45 um lane channel holds at least      | medium   | Channel of at least 55 um. The centre  | global-route overflow and congestion     | runs/congestion.rst        |
   |     | 4,600 scan flops' worth of registers and |          | zone takes the lanes' share of area,   | picture (Run record: routing             | (layout run 5): no         |
   |     | 5,500 more cells at 62% to 78% local     |          | at least what the channel needs, so    | congestion), router violations of layout | overflow in OpenROAD's     |
   |     | density, while escaping 2,084 macro pins |          | the one-lane tile is 123.5 by 151.6    | runs 1 to 9 (kex_engine: Layout runs)    | global route, 134 tracks   |
   |     | on M4.                                   |          | um.                                    |                                          | in the flow's router, most |
   |     |                                          |          |                                        |                                          | at the west face of the    |
   |     |                                          |          |                                        |                                          | lane banks. No router      |
   |     |                                          |          |                                        |                                          | violation since run 5,     |
   |     |                                          |          |                                        |                                          | once stacked macros stood  |
   |     |                                          |          |                                        |                                          | apart. Met at one lane.    |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 11  | The cell table counted spares twice and  | medium   | Bank outputs go through the bank       | first synthesis and placement counts     | Synthesis and placement    |
   |     | left out 8% to 24% of growth from scan   |          | select straight into the operand       | (Run record: trial synthesis, LANES)     | run. A lane is about       |
   |     | netlist to routing. The register list    |          | registers, and one result register     |                                          | 40,000 cells and four      |
   |     | gives 14,300 to 19,000 cells a lane, so  |          | writes all banks. LANES is set from    |                                          | lanes 223,416. LANES is 1, |
   |     | LANES = 4 lands near 100,000 placed      |          | the first synthesis counts, at 1       |                                          | with 112,377 placed cells  |
   |     | cells.                                   |          | (kex_engine: Specification, section    |                                          | and 18 macros against      |
   |     |                                          |          | 3.2).                                  |                                          | 84,000 and 30. Not met,    |
   |     |                                          |          |                                        |                                          | open.                      |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 12  | In shift mode scan_en is 1 by case       | medium   | The flow times one constraint set with | sign-off timing in mode shift at FF,     | Sign-off on layout run 11, |
   |     | analysis and drives all clock gates'     |          | scan_en and test_mode free. Sign-off's | hold                                     | mode shift at FF: hold     |
   |     | test enables, so the flow times no edge  |          | modes set them by case analysis.       |                                          | +4.1 ps, the same path as  |
   |     | through the gates and never repairs      |          |                                        |                                          | in func (Run record: whole |
   |     | shift hold. A QN to SI pair with 30 ps   |          |                                        |                                          | sign-off runs). Met.       |
   |     | of skew fails hold at FF.                |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 13  | The cycle count left out the final       | low      | Corrected in kex_engine:               | field_lane_tb (cycles of one ladder),    | field_lane_tb passes with  |
   |     | multiply by the inverse. A ladder takes  |          | Specification, section 15.4.           | workload (FIGURE handshake_cycles)       | about 82,720 cycles a job  |
   |     | 82,717 cycles and a handshake 41,359 at  |          |                                        |                                          | at 16 jobs at once.        |
   |     | four lanes.                              |          |                                        |                                          | workload passes with       |
   |     |                                          |          |                                        |                                          | 167,849 cycles at one      |
   |     |                                          |          |                                        |                                          | lane.                      |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 14  | Change 1's "greater than 12" term ORed   | low      | The shared secret is chosen only when  | burst on B0 with an empty shared-secret  | not yet run, B0 not yet    |
   |     | into the select could pop an empty       |          | its queue is not empty.                | queue and a lane above 12                | built                      |
   |     | shared-secret queue.                     |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+

2 Review of the interface decisions
===================================

The second review covered reset assertion, the bridge's behaviour under a fab
reset alone, the zero shared secret and the writing of the nonce ring. Its
findings are listed below.

.. table:: Findings on the interface decisions

   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | No. | Failing case                             | Severity | Fix                                    | Covered by                               | Status                     |
   +=====+==========================================+==========+========================================+==========================================+============================+
   | 15  | A ClientHello whose u gives an all-zero  | high     | A zero S is answered at the HKDF join  | session model (ownership, order and      | Fixed in the design. Model |
   |     | S. If the Reject is sent as soon as S is |          | point with a Reject after the          | data), zero_secret (u = 0 and u = 1,     | run, no error. zero_secret |
   |     | known and the slot released, the Reject  |          | ServerHello. HKDF does not run and     | then the slots reused)                   | passes.                    |
   |     | can precede the ServerHello, a key       |          | nothing is installed. The slot is      |                                          |                            |
   |     | generation or transcript hash still      |          | released after the Reject has moved    |                                          |                            |
   |     | running reaches the next session in the  |          | and both jobs have ended.              |                                          |                            |
   |     | reused slot, or HKDF runs on S = 0 and   |          |                                        |                                          |                            |
   |     | keys are installed.                      |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 16  | A rejected replay is written into the    | high     | The ring is written only when the      | nonce filter model, nonce_filter_tb (a   | Fixed in the design. Model |
   |     | ring. One ClientHello repeated 1,024     |          | check passes.                          | captured nonce replayed 1,124 times,     | run, no error.             |
   |     | times fills the ring with its own        |          |                                        | then an older entry still rejected),     | nonce_filter_tb and replay |
   |     | fingerprint, and any recent nonce can    |          |                                        | replay (the same at the top level after  | pass.                      |
   |     | then be replayed.                        |          |                                        | 1,030 replays)                           |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 17  | rst_fab_n alone while a register write   | high     | A fab reset alone clears only the      | ahb_bridge_tb (fab reset swept across a  | Fixed in the design.       |
   |     | is in flight. If the fab half clears its |          | bus-side state. The toggle, address    | write transfer at minimum length, 276    | ahb_bridge_tb and resets   |
   |     | request toggle, address and write data,  |          | and data stay, so the access completes | cases at each of three clock phases, and | pass.                      |
   |     | the core can act on a toggle edge with   |          | once in the core with its own address  | with a slow core), resets (fab reset at  |                            |
   |     | cleared or changed data and write a      |          | and data, its response is dropped, and | minimum length during traffic and a      |                            |
   |     | wrong value into a core register.        |          | the next access waits for it.          | register read, then the first access)    |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 18  | rst_core_n asserts asynchronously and    | high     | The assertion is synchronized through  | resets (the four handshake outputs       | Fixed in the design.       |
   |     | gates s_axis_tready, m_axis_tvalid,      |          | reset_sync, so the handshake outputs   | checked at 0 while the internal reset is | resets and random_start    |
   |     | entropy_ready and install_valid at any   |          | change only on a clk_core edge, two    | active, core reset at minimum length),   | pass. check-reset passes   |
   |     | time, inside the setup and hold window   |          | edges after rst_core_n falls.          | random_start, four-state reset           | in CI.                     |
   |     | of a neighbour that is still running.    |          |                                        | simulation                               |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+

3 Model traces as bench tests
=============================

The protocol models (kex_engine: Specification, section 17) pass with the
rules of the specification. Each superseded rule that the models hold as a
switch gives a trace, and each trace becomes a bench test, listed below.

.. table:: Bench tests from model traces

   +--------------------------+----------------------------------------------+------------------------------------------------------+--------------------------+
   | Model run                | Trace                                        | Bench test                                           | Status                   |
   +==========================+==============================================+======================================================+==========================+
   | session,                 | The shared secret ends first with S = 0, and | zero_secret: u = 0 and u = 1 give S = 0, and each    | zero_secret passes. The  |
   | ZERO_REJECT_AT_SECRET    | the Reject moves before the ServerHello.     | ServerHello must come before its Reject. The trace's | trace's order is not yet |
   |                          |                                              | order, a shared secret ending before its key         | covered.                 |
   |                          |                                              | generation, is not forced.                           |                          |
   +--------------------------+----------------------------------------------+------------------------------------------------------+--------------------------+
   | session,                 | S = 0, the ServerHello moves, the Reject is  | zero_secret: the zero-secret slots are reused once   | zero_secret passes. All  |
   | ZERO_REJECT_AFTER_HELLO  | sent while the transcript hash runs, and the | SESSIONS shows them free, and the next sessions must | slots busy is not yet    |
   |                          | slot is released while the hash still runs.  | match the model. All slots busy with a ClientHello   | covered.                 |
   |                          |                                              | waiting is not part of it.                           |                          |
   +--------------------------+----------------------------------------------+------------------------------------------------------+--------------------------+
   | session, HKDF_ON_ZERO    | HKDF runs on S = 0 and the install record    | zero_secret: no install record for the tag,          | zero_secret passes.      |
   |                          | moves.                                       | INSTALL_COUNT unchanged, STATUS.ZERO_SECRET set.     |                          |
   +--------------------------+----------------------------------------------+------------------------------------------------------+--------------------------+
   | session,                 | Both shared secrets end first and hold both  | burst: 64 ClientHellos at LANES = 2 on B0. Each      | not yet run, LANES is 1  |
   | SECRET_IN_CONTEXT        | contexts while both key generations wait for | session must be answered.                            | and B0 not yet built     |
   |                          | one.                                         |                                                      |                          |
   +--------------------------+----------------------------------------------+------------------------------------------------------+--------------------------+
   | session,                 | The ServerHello is read out but its last     | m_axis_tready low on a ServerHello's last beat for   | not yet run              |
   | HASH_AFTER_READOUT       | beat waits on m_axis_tready, and the         | more than 2,000 cycles with install_ready high. No   |                          |
   |                          | transcript hash, HKDF and install go first.  | install record for that tag may move first. No bench |                          |
   |                          |                                              | run holds this case.                                 |                          |
   +--------------------------+----------------------------------------------+------------------------------------------------------+--------------------------+
   | nonce filter,            | Each rejected check writes its fingerprint,  | nonce_filter_tb: accept an older and a captured      | nonce_filter_tb and      |
   | WRITE_ON_REPLAY          | which the ring check catches at once.        | fingerprint, replay the captured one 1,124 times,    | replay pass.             |
   |                          | Without that check: a and b are accepted, a  | then the older one must be rejected. replay: the     |                          |
   |                          | is replayed until all entries hold a, and b  | same at the top level with 1,030 replays.            |                          |
   |                          | is then accepted again.                      |                                                      |                          |
   +--------------------------+----------------------------------------------+------------------------------------------------------+--------------------------+
   | nonce filter,            | The banks hold an old fingerprint after      | nonce_filter_tb: accept a fingerprint, reset the     | nonce_filter_tb and      |
   | NO_ENTRY_COUNT           | reset, and the first check with it is        | filter in mid-traffic, and check it again. It must   | resets pass.             |
   |                          | rejected.                                    | be accepted. resets: a nonce accepted again after    |                          |
   |                          |                                              | each core reset.                                     |                          |
   +--------------------------+----------------------------------------------+------------------------------------------------------+--------------------------+

4 Review of the revised units
=============================

The units were revised to about a third of their first size, and the lane
count was set again from the synthesized cells (Run record: where the cells
go at four lanes). Two reviews worked cases through the revised sections of
the specification and the requirements, with the budgets recomputed. The
first reviewer's report was cut off after its third finding, and a second
reviewer was then told those three and asked for the others. Rows 30 and 31
come from integration and from the hash unit's testbench, and rows 32 to 37
are findings on the design as it had landed before the revision. The
findings are listed below.

.. table:: Findings on the revised units

   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | No. | Failing case                             | Severity | Fix                                    | Covered by                               | Status                     |
   +=====+==========================================+==========+========================================+==========================================+============================+
   | 19  | A multiply's result and an add-subtract  | high     | The write table books one write a      | field_lane_tb (1, 2 and 16 jobs), the    | Fixed in the design.       |
   |     | result booked for different banks load   |          | cycle for the lane, whatever the bank, | lane's one-write assertion in every      | field_lane_tb passes.      |
   |     | the lane's one set of write data in the  |          | and an assertion allows one write      | bench run                                |                            |
   |     | same cycle. One result is lost and the   |          | source a cycle.                        |                                          |                            |
   |     | other is written to both banks.          |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 20  | HKDF reuses the transcript block while   | high     | A derivation starts only when S and TH | burst (m_axis_tready held low over       | Fixed in the design. burst |
   |     | the ServerHello is still being sent from |          | are both present, and TH is taken only | ServerHellos), hash_unit_tb (word 9      | and hash_unit_tb pass.     |
   |     | it, or starts Extract on S alone before  |          | after the ServerHello's last beat has  | checked at every derivation result)      |                            |
   |     | the transcript is hashed, and corrupts   |          | moved. Word 9, which the install       |                                          |                            |
   |     | the transcript or sends key material as  |          | record reads, is never written.        |                                          |                            |
   |     | ServerHello beats.                       |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 21  | The budgets cannot be met from the       | high     | The datapath is kept. LANES is chosen  | Run record: where the cells go at four   | Miss listed: a lane is     |
   |     | register and adder lists: a lane is at   |          | from the synthesized count, and the    | lanes                                    | 23,052 cells, and LANES is |
   |     | least about 16,000 cells with this       |          | misses are listed.                     |                                          | 3.                         |
   |     | datapath, against 13,000.                |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 22  | The request rule checks operands and     | high     | A multiply is granted only when the    | field_lane_tb (16 jobs at once), the     | Fixed in the design.       |
   |     | bank ports but not the multiplier or the |          | multiplier frees within five cycles,   | multiplier's operand assertion           | field_lane_tb passes.      |
   |     | result register. A second multiply       |          | and an output only when the result     |                                          |                            |
   |     | reloads the one operand set in the       |          | register is empty.                     |                                          |                            |
   |     | middle of the first, or an output        |          |                                        |                                          |                            |
   |     | overwrites a result not yet taken.       |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 23  | Back-to-back multiplies: the accumulator | low      | A first digit replaces the             | field_multiplier_tb (400 products, back  | Fixed in the design.       |
   |     | still holds the previous total when the  |          | accumulator.                           | to back, with a24)                       | field_multiplier_tb        |
   |     | next first digit arrives.                |          |                                        |                                          | passes.                    |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 24  | The one-cycle final fold with the        | medium   | The add-subtract is two stages (one    | Placed timing at SS of the next layout   | Met at SS in the sign-off  |
   |     | 257-bit carry-propagate addition, the    |          | stage missed by 164 ps in synthesis).  | run                                      | runs of layout run 27      |
   |     | one-cycle add-subtract and the reduction |          | After layout run 12 missed by 94 ps on |                                          | (release 1.0), which       |
   |     | do not close at SS within the SLVT       |          | the multiplier's total, the fold and   |                                          | signed off A0 and B0. A0's |
   |     | share.                                   |          | the addition have a stage each, and a  |                                          | worst setup is +20.0 ps,   |
   |     |                                          |          | multiply takes 39 cycles.              |                                          | on a stream port path, so  |
   |     |                                          |          |                                        |                                          | the fold and add-subtract  |
   |     |                                          |          |                                        |                                          | stages keep at least that. |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 25  | The key is loaded unclamped, so RFC 7748 | low      | The handshake control clamps k as it   | workload and unit benches with the RFC   | Fixed in the design.       |
   |     | vector 1 gives a different result.       |          | is drawn (section 2).                  | 7748 vectors                             | Benches pass.              |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 26  | The first check after reset reads        | medium   | An entry count limits the compare to   | nonce_filter_tb, four-state reset        | Fixed in the design. Both  |
   |     | unwritten fingerprints, and the reject   |          | written entries (section 7).           | simulation (check-reset)                 | pass.                      |
   |     | flag goes unknown.                       |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 27  | Secrets stay in scan flops after use and | medium   | None in this revision. Clearing each   | none                                     | Open, listed as a          |
   |     | after a reset (result register, operand  |          | register costs a gate a bit. Access to |                                          | weakness.                  |
   |     | set, hash working words), and scan shift |          | scan belongs to the chip's test        |                                          |                            |
   |     | unloads them.                            |          | security.                              |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 28  | In A0 nothing reads chosen_busy, so      | medium   | B0 compares every lane's registered    | Gate count of the respin's ECO           | Closed. Change 1 takes 15  |
   |     | synthesis removes it, and change 1 would |          | busy count with 12, which equals the   |                                          | spare gates and 1 spare    |
   |     | need a 5-bit multiplexer of spare gates. |          | chosen lane's compare because the      |                                          | flop (lanes_crowded),      |
   |     |                                          |          | least busy lane is chosen.             |                                          | within the specification's |
   |     |                                          |          |                                        |                                          | 30, and B0 is signed off   |
   |     |                                          |          |                                        |                                          | on layout run 27 (release  |
   |     |                                          |          |                                        |                                          | 1.0).                      |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 29  | HKDF's bank time is understated, because | low      | The figures are taken from the unit's  | hash_unit_tb cycle bounds                | Fixed in the               |
   |     | the chaining value is read again for the |          | testbench: 2,034 cycles a derivation,  |                                          | specification.             |
   |     | final addition.                          |          | banks busy in 139.                     |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 30  | Found at integration: on the derivation  | high     | Handshake control raises kd_valid with | workload, burst, zero_secret, resets     | Fixed in the design. All   |
   |     | port each side waited for the other,     |          | the grant of the S read and waits for  |                                          | eight runs pass.           |
   |     | handshake control for kd_ready and the   |          | th_ready, and an assertion holds       |                                          |                            |
   |     | hash unit for kd_valid, so no key was    |          | kd_ready to the return of S.           |                                          |                            |
   |     | ever installed.                          |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 31  | Found by the hash unit's testbench: with | low      | The input valids also enter the held   | hash_unit_tb with the top level's gate   | Fixed in the design.       |
   |     | the input valids out of the hash unit's  |          | copy in the top level.                 | model (latency bounds)                   |                            |
   |     | active, the held copy that opens its     |          |                                        |                                          |                            |
   |     | clock gate is one cycle late after a     |          |                                        |                                          |                            |
   |     | request is taken from idle.              |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 32  | Found on the landed design: the README's | low      | A placement picture with the grid      | The README's pictures                    | Fixed. The README shows    |
   |     | layout picture shows mostly the power    |          | hidden, the macros and fences outlined |                                          | both.                      |
   |     | mesh, so no macro, unit or lane can be   |          | and each unit's cells in its own       |                                          |                            |
   |     | told apart.                              |          | colour (make placement-picture),       |                                          |                            |
   |     |                                          |          | beside the routed one.                 |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 33  | Found on the landed design: placed and   | medium   | The placement target keeps 5% of the   | Placed timing of each layout run (runs/) | Layout run 27 placed at    |
   |     | synthesized figures move by about 40 ps  |          | period (37 ps). Synthesis's own        |                                          | +15.3 ps, short of the 37  |
   |     | with small netlist changes, so a         |          | estimate is read with the same margin. |                                          | ps target. Routing and     |
   |     | placement that just meets the clock can  |          |                                        |                                          | repair still ended at      |
   |     | miss later.                              |          |                                        |                                          | +15.5 ps, and A0's         |
   |     |                                          |          |                                        |                                          | sign-off read +20.0 ps     |
   |     |                                          |          |                                        |                                          | (release 1.0). Closed on   |
   |     |                                          |          |                                        |                                          | the routed result.         |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 34  | Found on the landed design: the AHB-Lite | low      | One shared bench file holds them for   | make bench, check-reset, check-scan      | Fixed.                     |
   |     | master tasks and clocks were written     |          | the top-level, reset and scan benches. |                                          |                            |
   |     | three times in the benches.              |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 35  | Found on the landed design: the clock    | low      | One shared procedure reads the cell    | check-clocks                             | Fixed. check-clocks reads  |
   |     | check reads the cell Liberty with a loop |          | and macro Liberty of one corner, into  |                                          | the same figures on layout |
   |     | of its own instead of a shared           |          | a named analysis corner where one is   |                                          | run 27 as before the       |
   |     | procedure.                               |          | given. The clock check, the views, the |                                          | change (skew 48.4 ps at SS |
   |     |                                          |          | congestion picture and the stages'     |                                          | and 51.3 ps at FF, SRAMs   |
   |     |                                          |          | opening use it.                        |                                          | 46.2 to 118.1 ps early at  |
   |     |                                          |          |                                        |                                          | SS).                       |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 36  | Found on the landed design: the input    | low      | The lane and the hash unit no longer   | make bench, hash_unit_tb with the gate   | Fixed.                     |
   |     | valids were ORed twice into the clock-   |          | put their input valids into active;    | model                                    |                            |
   |     | gate enables, once in the units' active  |          | the top level ORs them once (row 31    |                                          |                            |
   |     | and once in the top level.               |          | for the hash unit's held copy).        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 37  | Found on the landed design: a mutant     | medium   | The bench checks the spread of jobs    | make bench BENCH_LANES=2 (in the unit    | Fixed: three lane-choice   |
   |     | that breaks the lane choice survived     |          | over the lanes against the scheduler's | run), sign-off's mutants                 | mutants fail at two lanes; |
   |     | because the bench ran one lane.          |          | rule, and runs at 2 and 4 lanes as     |                                          | a tie-order mutant         |
   |     |                                          |          | well as the default 3.                 |                                          | survives at two lanes and  |
   |     |                                          |          |                                        |                                          | fails at four.             |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 38  | Found in the ECO trial of revision B0 on | high     | A0 places the busy counts beside the   | Timing of the ECO stage on A0's final    | Respin groups of faster    |
   |     | layout run 15: change 1 reads the lanes' |          | job masks that the select reads (run   | database                                 | spares and a 60 ps repair  |
   |     | busy counts in the scheduler strip and   |          | 19), and B0 holds the decision in a    |                                          | margin where B0 joins A0's |
   |     | drives the issue select, whose gates     |          | spare flop, lanes_crowded, so that two |                                          | paths (runs 23 to 25):     |
   |     | stand about 200 um away in the south-    |          | gates stand on A0's issue path.        |                                          | +11.0 ps at sign-off on    |
   |     | west, so the new term crosses the die    |          |                                        |                                          | run 27 (+0.2 ps on the     |
   |     | through x1 spare gates and setup misses  |          |                                        |                                          | flow's extraction). B0     |
   |     | by 417.5 ps.                             |          |                                        |                                          | signed off: closed.        |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 39  | Found on run 15's layout: the SRAM clock | high     | The clock tree is built from the data  | check-clocks on the final layout         | Insertion 376 to 410 ps at |
   |     | taps took any tree net whose arrival     |          | flow: a placed trunk, one branch for   |                                          | SS, skew 33.5 ps at SS and |
   |     | suited them, and the gate balance moved  |          | each gate and register zone, SRAM taps |                                          | 42.5 ps at FF against 30   |
   |     | gate inputs to nets up to 148 um away,   |          | on their branch's root net and trim    |                                          | ps (run 38, sign-off's     |
   |     | so upper clock nets ran across the die   |          | chains between the roots and their     |                                          | parasitics): open.         |
   |     | and insertion reached 665 ps.            |          | trees.                                 |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 40  | Found on run 18's layout: the lanes'     | high     | The lanes' groups end with global      | check-clocks, and the leaf distances in  | Leaves fixed (median 0.3   |
   |     | exclusive fences kept every cell outside |          | placement (run 23), and the clock tree | the run record of runs 19 to 22          | um). Scan enable buffers   |
   |     | a lane's group out of the lane, so the   |          | stage moves each tree buffer, from the |                                          | beside their loads. No     |
   |     | tree builder, which legalizes its        |          | leaves up, to the centre of its loads. |                                          | slew miss at sign-off on   |
   |     | buffers as it goes, put all 217 leaf     |          |                                        |                                          | run 27 (runs/closure.rst,  |
   |     | buffers of lane 0 in the gap east of its |          |                                        |                                          | section 10).               |
   |     | fence, up to 80 um from their registers. |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+


The reviewers also recomputed, and found sound, the ladder's 82,717 multiplier
cycles, the accumulator bound below 2^264 and the final total below 3p, the
ten-row loop in five full-adder levels, the SRAM read path into the operand
registers, the round-robin bound of 63 waits in the scheduler, and the hash
unit's and nonce filter's share of a handshake.

5 Review of the register clock gates
====================================

The area recovery put ten wide register groups on clock gates of their own
(kex_engine: Specification, section 9.2; Run record: area recovery). A
reviewer who had no part in it read the revised sections of the
specification and the requirements alone, worked cases through them, and
reported the three findings below. Rows 41 and 43 were fixed in the
specification before the RTL changed. The reviewer also found sound that
each enable gives exactly the old loads, that the result register's full
flag keeps its reset, that the gated groups hold only data behind reset
valids, the clock-gating hold and setup margins, scan shift and capture, and
that neither respin change touches a gated enable.

.. table:: Findings on the register clock gates

   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | No. | Failing case                             | Severity | Fix                                    | Covered by                               | Status                     |
   +=====+==========================================+==========+========================================+==========================================+============================+
   | 41  | A register gate nested behind the lane   | high     | Every register gate stands beside its  | Branch means of each layout run after    | Fixed in the design.       |
   |     | or hash unit gate: the tree builder      |          | unit gate on the free-running          | the tree and after routing (runs/);      | Layout run 30: the ten     |
   |     | builds the gate's own branch apart and   |          | clk_core, as a branch root of its own  | sign-off setup and hold in both modes;   | register gates are branch  |
   |     | balances no gated branch against the     |          | with a trim chain, and its enable is   | equivalence of the synthesized netlist   | roots, and after routing   |
   |     | registers of the branch that holds it,   |          | the load condition ANDed with the unit | with the RTL                             | all branch means lie       |
   |     | so the 530 gated registers of a lane and |          | gate's enable, so the registers load   |                                          | within 24.0 ps, under one  |
   |     | the round's 1,536 arrive a gate delay    |          | in the same cycles as behind the unit  |                                          | trim step.                 |
   |     | and a subtree (about 150 ps) after the   |          | gate (kex_engine: Specification,       |                                          |                            |
   |     | rest of their unit, against the 30 ps    |          | section 9.2).                          |                                          |                            |
   |     | skew budget.                             |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 42  | A spare flop whose nearest clock leaf is | medium   | Spare flops take their clock only from | Sign-off's equiv check of A0; B0's ECO   | Fixed in the flow. On      |
   |     | behind a register gate (the scheduler's  |          | registers on clk_core or behind a unit | report (free spare flops passed over on  | layout run 31, 78 spare    |
   |     | start words stand in the scheduler       |          | gate, which the core reset holds open  | a gated clock)                           | flops hung on register     |
   |     | strip, beside change 1's flop) clocks    |          | (placement stage), and the respin's    |                                          | gates, and sign-off's      |
   |     | only when its gate opens and keeps its   |          | ECO passes over any spare flop behind  |                                          | equiv check left 47 of     |
   |     | value through a core reset, and the      |          | a gate.                                |                                          | them undecided. On layout  |
   |     | frozen tree cannot move it.              |          |                                        |                                          | run 32 every spare flop is |
   |     |                                          |          |                                        |                                          | on clk_core (138) or       |
   |     |                                          |          |                                        |                                          | behind a lane or hash unit |
   |     |                                          |          |                                        |                                          | gate (330), and sign-off's |
   |     |                                          |          |                                        |                                          | equiv check passed 6 of 6  |
   |     |                                          |          |                                        |                                          | items, as on run 33.       |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 43  | Sections 10 and 17 said that every clock | low      | The text says unit gates, and section  | kex_engine: Specification, sections 9.2, | Fixed in the               |
   |     | gate passes the clock during the core    |          | 9.2 allows only registers without a    | 10 and 17; bench runs resets and         | specification. The bench   |
   |     | reset, which the register gates do not.  |          | reset behind a register gate.          | random_start; four-state reset           | runs pass; check-reset not |
   |     | A register with a reset added behind a   |          |                                        | simulation (check-reset)                 | yet run on the revision.   |
   |     | register gate would never reset.         |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+


6 Findings on releases 1.0 and 1.1
==================================

The review of release 1.0 found rows 44 to 46 on the signed-off design, and
B0's sign-off of release 1.1 found row 47. A check of the register bridge
against the AHB-Lite reset rules found rows 48 and 49, a reading of B0's
sign-off configuration row 50, and check-clocks on release 1.1's layout row
51.

.. table:: Findings on releases 1.0 and 1.1

   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | No. | Failing case                             | Severity | Fix                                    | Covered by                               | Status                     |
   +=====+==========================================+==========+========================================+==========================================+============================+
   | 44  | Release 1.0: a lane synthesizes to       | high     | Area recovery by cause with the        | Synthesis by module and kind before and  | Open: 89,406 cells at      |
   |     | 23,680 cells against 13,000, and four    |          | function unchanged: register clock     | after each change (Run record: area      | three lanes and a lane at  |
   |     | lanes to above the 110,000 cells that    |          | gates on ten wide groups and synthesis | recovery); the top-level and unit        | 21,014 (target 19,000);    |
   |     | sign-off runs in one level. Flop         |          | at high effort; the other causes       | benches, mutants and equivalence; the    | 117,120 at four lanes      |
   |     | inverters and hold multiplexers are 21%  |          | measured and recorded.                 | four-lane synthesis                      | (target 105,000).          |
   |     | of the block.                            |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 45  | Rows 24, 28 and 33 read 'Open' with the  | low      | Each status is brought to its final    | This table; check-clocks on layout run   | Fixed.                     |
   |     | figures of runs 12 to 15 after both      |          | run, and one procedure reads a         | 27 before and after                      |                            |
   |     | revisions were signed off, and check-    |          | corner's Liberty (row 35).             |                                          |                            |
   |     | clocks read the Liberty with a loop of   |          |                                        |                                          |                            |
   |     | its own.                                 |          |                                        |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 46  | B0's setup margin rests on sign-off's    | medium   | A group of change 1's compare gates    | The ECO stage's timing on the flow's     | Layout run 33: +2.2 ps on  |
   |     | extraction: +11.0 ps there, +0.2 ps on   |          | and the flag's flop beside the busy    | extraction; B0's sign-off                | the flow's extraction      |
   |     | the flow's, at a busy count's path to    |          | counts, so that the compare loads a    |                                          | (-0.9 ps on run 32 without |
   |     | context_found.                           |          | count's output with a short wire.      |                                          | the group), and B0's       |
   |     |                                          |          |                                        |                                          | sign-off passed slack. The |
   |     |                                          |          |                                        |                                          | path is launched 71 ps     |
   |     |                                          |          |                                        |                                          | after its capture clock,   |
   |     |                                          |          |                                        |                                          | about 38 ps of it the      |
   |     |                                          |          |                                        |                                          | derate. Layout run 38:     |
   |     |                                          |          |                                        |                                          | +40.6 ps on the path in    |
   |     |                                          |          |                                        |                                          | B0's sign-off, whose worst |
   |     |                                          |          |                                        |                                          | setup is +13.1 ps          |
   |     |                                          |          |                                        |                                          | elsewhere, and which ends  |
   |     |                                          |          |                                        |                                          | in SIGNOFF PASS (Run       |
   |     |                                          |          |                                        |                                          | record: SRAM clock offset  |
   |     |                                          |          |                                        |                                          | and clock skew, layout run |
   |     |                                          |          |                                        |                                          | 38, section 4).            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 47  | B0 on the recovered netlist: the ECO fed | high     | The ECO stage finds every net at the   | Sign-off's equiv against the synthesis   | Fixed in the flow. Layout  |
   |     | keygen_pending AND NOT lanes_crowded to  |          | edge of the keygen_wait cone that is   | of the patched RTL (row 50); B0's        | run 38: sign-off's equiv   |
   |     | every reader of the keygen_wait OR.      |          | read outside it, stops unless each is  | sign-off (rtl and gatesim checks);       | of B0 against the          |
   |     | Synthesis also reads                     |          | constant with the queue empty, and     | b0-equiv                                 | synthesis of the patched   |
   |     | keygen_wait[scan_slot] beside it and     |          | shows those readers the queue empty    |                                          | RTL passes 6 of 6 items    |
   |     | uses the one as a bound on the other, so |          | while lanes_crowded and shared_pending |                                          | and b0-equiv passes. B0's  |
   |     | with the flag set and no shared secret   |          | are set.                               |                                          | whole sign-off ends in     |
   |     | waiting a key generation was never       |          |                                        |                                          | SIGNOFF PASS, rtl 7 of 7   |
   |     | issued.                                  |          |                                        |                                          | and gatesim 24 of 24 items |
   |     |                                          |          |                                        |                                          | among its checks.          |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 48  | An AHB-Lite manager starts a transfer in | high     | An address phase taken while the       | The register bridge's unit bench: an     | Fixed in the RTL. The unit |
   |     | the first cycle after rst_fab_n rises,   |          | synchronized reset is high waits in    | access in the first three clk_fab edges  | bench's tests miss 76 of   |
   |     | while the bridge's synchronized reset is |          | one of two hold states with            | after the release (114 cases), power-up  | 114, 5 of 48 and 8 of 8    |
   |     | still high for two clk_fab edges. The    |          | ahb_hreadyout low and launches once    | from every fab state (48), an access     | cases on the earlier       |
   |     | state machine stays idle, the data phase |          | the reset has ended. One still held    | started in the reset (8)                 | bridges and none on this   |
   |     | ends OKAY at once and the write is lost  |          | after both ends with ERROR, so a hold  |                                          | one. A0's whole sign-off   |
   |     | (a salt word written right after reset). |          | state that the flops power up in       |                                          | on layout run 38 passes.   |
   |     |                                          |          | launches nothing (kex_engine:          |                                          |                            |
   |     |                                          |          | Interface, section 5.2).               |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 49  | A fab reset starts just after a core     | high     | The request registers are cleared only | The register bridge's unit bench: a      | Fixed in the RTL. The unit |
   |     | reset ends. core_reset_fab still shows   |          | when both resets were seen at four     | write across a core reset's end and a    | bench's test misses 19 of  |
   |     | the core reset, so the request registers |          | clk_fab edges in a row, so the core    | fab reset's start at 30 clk_core phases  | 30 clk_core phases on the  |
   |     | are cleared while the core is about to   |          | was in reset well after the last       |                                          | old bridge and none on the |
   |     | perform a launched write, which then     |          | launch (kex_engine: Specification,     |                                          | new one.                   |
   |     | reads word 0 instead.                    |          | section 10).                           |                                          |                            |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 50  | B0's sign-off configuration named B0's   | medium   | files.synth of B0 is the synthesis of  | Sign-off's equiv check of B0             | Fixed in the               |
   |     | routed netlist as its synthesized        |          | the patched RTL, which make signoff    |                                          | configuration. B0's equiv  |
   |     | netlist, so sign-off's equiv check       |          | builds.                                |                                          | fails on run 33's rewiring |
   |     | compared the netlist with itself and     |          |                                        |                                          | (86 scheduler registers)   |
   |     | passed on layout run 33 while 85         |          |                                        |                                          | and on a faulty first mend |
   |     | registers differed from the patched RTL. |          |                                        |                                          | (76), and passes on runs   |
   |     |                                          |          |                                        |                                          | 37 and 38.                 |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+
   | 51  | Release 1.1, layout run 37: at FF four   | medium   | The trim chains stand between each     | check-clocks with sign-off's parasitics, | Fixed in the flow. Layout  |
   |     | of the hash unit's six SRAMs were        |          | root and its tree, with the SRAM taps  | SRAM offset and skew items               | run 38: SRAMs 87.7 to      |
   |     | clocked 3.0 to 7.5 ps after the clk_core |          | ahead of them. The balance reads the   |                                          | 177.1 ps early at SS and   |
   |     | registers' mean. Their taps hung on the  |          | earliest and latest register of every  |                                          | 37.6 to 112.4 ps at FF;    |
   |     | hash gate's output by about 120 um of    |          | branch at SS and FF, and the trunk's   |                                          | skew 33.5 ps at SS and     |
   |     | unbuffered wire (35 ps at every corner), |          | spines stand halfway out (kex_engine:  |                                          | 42.5 ps at FF, open        |
   |     | and the trims stood ahead of the roots,  |          | Specification, section 13).            |                                          | against 30 ps (row 39; Run |
   |     | so an SRAM led its registers only by its |          |                                        |                                          | record: SRAM clock offset  |
   |     | branch's tree (70 ps at FF). The skew at |          |                                        |                                          | and clock skew, layout run |
   |     | FF rose to 46.0 ps.                      |          |                                        |                                          | 38).                       |
   +-----+------------------------------------------+----------+----------------------------------------+------------------------------------------+----------------------------+

