# kex_engine

kex_engine is the responder side of the connection handshake of a
confidential-computing RDMA NIC. It takes a ClientHello on a 64-bit
AXI4-Stream, rejects replayed client nonces, draws an ephemeral X25519 key
from the entropy port, answers with a ServerHello, computes the shared secret,
hashes the transcript with SHA-384, derives the traffic keys with HKDF and
installs them into the NIC's connection table over a 512-bit port. A host
programs it over AHB-Lite. It is one flat block in ASAP7, clocked at 1.35 GHz.

![kex_engine after placement, three lanes, units coloured](runs/placed_run37.png)

The picture shows the placement of layout run 37, which layout run 38 keeps,
with the power grid hidden and each unit's cells in its own colour: the nonce
and transcript bank columns, the hash unit and the handshake control in the
west, the three lane tiles (each a full-height column of four banks beside
its channel) with the scheduler strip between lanes 0 and 1, and install
staging at the east edge. The routed layout of run 38 is in
runs/routed_run38.png.

## Release 1.2

Release 1.2 is layout run 38, with revision B0 cut on it by the metal-only
ECO. One `make signoff` from a clean checkout of commit 'Clock tree: SRAM
taps ahead of the trims, trims set for both corners' skew, spines halfway
out' rebuilt run 38 and B0, and sign-off ended in **SIGNOFF PASS** for A0
(27 checks passed) and for B0 (28 checks passed). B0's own checks passed
too (runs/clock_offset.rst, section 4). The design is still **not signed
off**, because the project's check-clocks fails in the same run on the clock
skew budget, so `make signoff` ends in FAIL. The hand-off folders of both
revisions were filled from that run (`make handoff`, kex_engine: Integration
Notes, section 8).

Against release 1.1 (commit 'Release 1.1: layout run 37, A0 and B0 in
SIGNOFF PASS, hand-off folders of both revisions', which still builds it),
release 1.2 changes only the clock tree and the balance of its branches
after routing, on the same netlist and placement: each SRAM's clock tap
stands ahead of its branch's trim chain, so every SRAM is clocked ahead of
the registers at every corner, the trims are set for the skew at SS and FF
together, and the trunk's spines stand halfway out (runs/clock_offset.rst).
No ECO script or patch of release 1.1 became unneeded. Release 1.1 recovered
area with the function unchanged (runs/area_recovery.rst) and mended two
reset faults of the register bridge and B0's ECO stage
(runs/reset_and_b0_fixes.rst).

Some targets stand open in signoff/pending with their best figures: LANES
is 3 against the 4 planned, so the block has 26 SRAM macros against 30, and
four lanes still synthesize above sign-off's capacity; the final layout
holds 116,352 cells against about 84,000; the clock skew budget of 30 ps is
missed; and five mutants survive the locked top-level bench.

The SRAM macros have only typical timing and power views, which every
corner reads. The timing, power and IR drop figures below rest on them, so
they are estimates.

## Targets and results

The table gives the specification's targets against the figures of layout
run 38 (runs/runs.rst) and of the `make signoff` run named above. Cells are
counted by check-final and b0-final without taps, fill and tie cells.

| Target | Specification | A0 | B0 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS and the project's checks | PASS, 27 checks passed; check-clocks fails (open) | PASS, 28 checks passed; b0-checks pass | sign-off, both configurations, `make checks`, `make b0-checks` |
| Multiplier lanes | 4 planned, 2 to 5 accepted | 3, the most that fit sign-off's capacity (open) | 3 | runs/area_recovery.rst |
| SRAM macros | 30 at four lanes | 26 at three lanes (open) | 26 | floorplan |
| Synthesized cells | at most 126,000 (sign-off's size bar) | 89,761 | 90,188, the synthesis of the patched RTL | sign-off's size check, buffers and ties aside |
| Cells of the final layout | about 84,000 | 104,742 after placement, 116,352 final (open) | 116,352, 30 of them spares now in use | check-final, b0-final |
| Handshake throughput | cycles x lanes at most 180,000 | 55,716 x 3 = 167,148 | 55,716 x 3 = 167,148 | sign-off's goals check, bench run workload |
| Setup, clk_core 740.7 ps at SS (estimate) | met in func and shift | +13.1 ps | +13.1 ps | sign-off's slack check |
| Hold at SS and FF (estimate) | met in func and shift | +25.6 ps at SS, +9.7 ps at FF | +25.6 ps at SS, +9.7 ps at FF | sign-off's slack check |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst slew 297.4 ps against 320 ps | met; worst slew 297.4 ps against 320 ps | sign-off's electrical check |
| Router violations | 0 | 0 | 0, with 67 nets routed again | route and ECO stages |
| Routing, DRC and LVS | no class of error beyond a stock block's | routing, drc and lvs pass | routing, drc and lvs pass | sign-off |
| Starting utilization | 57% | 57.0% | frozen | check-floorplan |
| Outline | 1:2 | core 391.66 x 196.02 um (1.998), die 395.98 x 200.34 um (79,331 um2) | frozen | check-floorplan, sign-off's frozen check |
| SLVT share | at most 28% | 9.4% after placement, 9.3% final | 9.3% | check-floorplan, check-final, b0-final |
| Spare cells | about 2%, a group within 15 um | 2,843 cells, 2.4%, every cell within 15 um | 30 used, 2,813 left, every cell within 15 um | check-final, b0-final, B0 ECO report |
| Scan chains | 16, none crossing domains | 15 on clk_core (1,365 to 1,366 flops), 1 on clk_fab (101), all flushed | the same, flushed in B0's netlist | check-scan, b0-scan |
| Equivalence | the final netlist equal to the RTL | equal | equal to the patched RTL | sign-off's equiv and rtl checks, equiv-final, b0-equiv |
| Bench, coverage, mutants | sign-off's bars | pass; mutants 27 of 30 (bar 85%) and 18 of 20 in control logic (bar 70%) | pass; mutants 27 of 30 and 18 of 20 in control logic, drawn on the patched RTL | sign-off |
| Static IR drop (estimate) | 3% a rail | VDD 2.60%, VSS 2.62% | VDD 2.60%, VSS 2.62% | sign-off's ir check |
| Port skew (estimate) | within sign-off's clocks check | 16.1 ps at SS against 37.0 ps | 16.1 ps at SS against 37.0 ps | sign-off's clocks check |
| Clock skew budget | 30 ps | 33.5 ps at SS, 42.5 ps at FF, both modes (open) | the same tree | check-clocks with sign-off's parasitics |
| SRAM clocks ahead of the registers (estimate) | every SRAM early | 87.7 to 177.1 ps at SS, 37.6 to 112.4 ps at FF | the same tree | check-clocks with sign-off's parasitics |
| Power, TT, workload (estimate) | no limit | 170.9 mW | 170.9 mW | sign-off's power check |
| Spare gates of each change | at most 30 | none used | 19 gates and a flop (change 1), 9 gates and a flop (change 2) | B0 ECO report |
| Layers below M1 | no change from A0 | | 35 layers equal | b0-xor |
| clk_core minimum period of the SS, TT and FF models (estimate) | for information | 725.6, 595.1 and 565.1 ps | 726.9, 595.1 and 565.1 ps | `make views`, `make b0-views`, on the flow's extraction |

Sign-off's rtl check passes on both revisions, but 4 of its 65,851 compare
points on A0 and 5 of 65,855 on B0 (the scheduler's lane load counters) rest
on 20,000 random cycles and not on a proof. The project's proofs of the
final netlists against the RTL cover them: equiv-final, which CI runs on
A0's, and b0-equiv on B0's.

Release 1.0's figures are in runs/closure.rst, section 13. Its netlist had
100,448 synthesized cells in sign-off's record of figures (runs/signoff.csv
of that release), which counts 89,943 for releases 1.1 and 1.2, and its
final layout 120,939 cells.

## RTL freeze

The RTL of releases 1.1 and 1.2 is frozen at commit 'Register bridge: an
access held in the fab reset ends with ERROR after two edges, so no hold
state outlives the reset'. It holds the area recovery (commit 'Register
clock gates: ten wide register groups load through the clock_gate wrapper
instead of hold multiplexers') and the mend of the register bridge's two
reset faults. The top-level bench is unchanged, and the unit benches changed
only where the ports of their units did, and for the bridge's new tests. The
outline follows from the cell area at the same 57%: a core of 391.66 x
196.02 um and a die of 395.98 x 200.34 um (79,331 um2, against the
specification's goal of at most 80,736 um2). Revision B0 changes the RTL and
the bench only through the patches in eco/, which apply to the new RTL as
they are. Release 1.0's RTL and bench were frozen at commit 'Bench: a late
session that runs alone in its context at the end'.

## Status

Closed: the specification, the review table and the integration notes
(doc/), two Murphi protocol models, the reference model, the whole RTL at
full size and three lanes, twelve unit benches, the top-level bench with
eleven runs at three lanes and a second top-level bench for the release of
session slots, constraints for the modes func and shift, and a
flow that takes the design to GDS with scan, spare cells, the M7 track
reservation, a power grid sized from its drop budget, a clock tree built
from the data flow and a repair stage on extracted parasitics. Releases 1.0,
1.1 and 1.2: sign-off's SIGNOFF PASS for A0 and B0 and the hand-off folders
of both revisions.

Open, in signoff/pending with what limits each: the lane and macro counts,
the cell count as placed, the clock skew budget, and the mutants that
survive the locked bench. The project's check-clocks fails on the skew, so
the design is not signed off.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the team's implementation tools, which are listed with their versions and
their steps in tools/README.rst. Build results go to build/, which is not
part of the repository.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the unit benches and the slot-release bench beside the flow at full size through the finish stage, the early sign-off run, equivalence of the synthesized and the final netlists, and the floorplan checks on the placed and final layouts, and the bump, reset and scan checks |
| `make bench` | every bench run on the RTL in Verilator (`BENCH_LANES=N` at another lane count) |
| `make placement-picture` | the placement picture with each unit's cells in its own colour |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make place`, `make route`, `make eco`, `make finish` | the flow up to a stage |
| `make gds`, `make views` | the GDS, and the LEF, Liberty, netlist, SPEF and SDC views |
| `make congestion` | the open global router's congestion map and overflow of the clock tree stage |
| `make b0-bench` | revision B0's RTL and bench patches applied to copies, and B0's twelve bench runs |
| `make b0-layout`, `make b0-gds`, `make b0-xor` | revision B0's metal-only ECO on A0's final database, its GDS, and the comparison of every layer below M1 with A0's |
| `make b0-equiv` | the proof of B0's netlist against the patched RTL, with stages from a synthesis of the patched RTL (`make b0-synth`) |
| `make b0-scan`, `make b0-final` | B0's netlist flushed through every chain, and the final layout targets (spare cells and chains among them) read on B0's database |
| `make b0-checks` | b0-xor, b0-equiv, b0-scan and b0-final |
| `make b0-views` | revision B0's views, from B0's final database |
| `make handoff` | each revision's views, DEF, GDS and sign-off reports, one folder a revision (handoff/A0 and handoff/B0 in the build folder) |
| `make signoff` | both revisions from a clean checkout to GDS, B0 through its metal-only ECO, then the whole sign-off of A0 and of B0 (`SIGNOFF_ARGS` passes options such as `-j 4 --record` to both), the project's own checks (`make checks`) and B0's (`make b0-checks`) |

CI runs `.ci/run`, which installs what it uses and runs `make test`.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and
  the derived sizes and margins
- doc/interface.rst: ports, messages, registers and resets, for verification
- doc/units.rst: unit boundaries
- doc/integration.rst: integration notes and hand-off views
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of layout runs and a record of each run that decided
  something, among them the cells by module before and after the revision
  (cell_budget.rst), the cells by kind and the area recovery of release 1.1
  (area_recovery.rst), the layout of the recovered netlist
  (recovered_layout.rst), the register bridge's reset faults, B0's issue
  logic and layout runs 34 to 37 (reset_and_b0_fixes.rst), the SRAM clock
  offset and clock skew of layout run 38 with the sign-off of release 1.2
  (clock_offset.rst), the four-lane synthesis and placement trial
  (four_lane_trial.rst), the three-lane layouts (three_lane_layout.rst), the
  clock tree and the first power grid trials (clock_structure.rst), the grid,
  tree, slew and respin work of runs 19 to 28 with the whole sign-off runs of
  runs 22, 26 and 27 (closure.rst)
  and the ECO trials of revision B0 (b0_trial.rst)
