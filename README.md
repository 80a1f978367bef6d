# kex_engine

kex_engine is the responder side of the connection handshake of a
confidential-computing RDMA NIC. It takes a ClientHello on a 64-bit
AXI4-Stream, rejects replayed client nonces, draws an ephemeral X25519 key
from the entropy port, answers with a ServerHello, computes the shared secret,
hashes the transcript with SHA-384, derives the traffic keys with HKDF and
installs them into the NIC's connection table over a 512-bit port. A host
programs it over AHB-Lite. It is one flat block in ASAP7, clocked at 1.35 GHz.

![kex_engine after placement, three lanes, units coloured](runs/placed_run26.png)

The picture shows layout run 26 of runs/runs.rst after placement, with the
power grid hidden and each unit's cells in its own colour: the nonce and
transcript bank columns, the hash unit and the handshake control in the west,
the three lane tiles (each a full-height column of four banks beside its
channel) with the scheduler strip between lanes 0 and 1, where the staging
registers that cross the die also stand, and install staging at the east
edge. The routed layout of the same run is in runs/routed_run26.png.

**The design is not signed off.** LANES is 3. Layout run 26 routes with no
router violation. Its whole sign-off run ended in SIGNOFF OPEN, with 27 checks
passed and one open: sign-off's electrical check found one pin 8.8 ps over the
slew limit. Setup and hold are met at SS and FF in both modes, the static IR
drop is within 3% on both rails, and the mutant draw passes. The flow of the
last commits repairs that pin: on layout run 27, whose final DEF CI rebuilds
byte for byte from the last commit, sign-off found every slew and capacitance
limit met, and its electrical check failed only on the pending row of run 26's
miss, which no longer covered a failing item and is now removed. Every other
check of that run that ended passed, drc, clocks, mutants and IR drop among
them; its routing check had not ended when this was written (runs/closure.rst,
section 10). The project's clock skew budget is open (48.4 ps against 30 ps).
Revision B0 is cut by the ECO stage on these layouts and reads -0.6 ps (run
26) and +0.2 ps (run 27) of setup on the flow's extraction; its whole sign-off
has not been run. signoff/pending lists each miss with its figure.

## Targets and results

The table gives the specification's targets against the measured figures of
layout run 26 (runs/runs.rst, runs/closure.rst), which is CI's clean checkout
of commit 'B0 ECO: every net that repair made to carry issue_shared, and the
respin groups' faster spares on A0's paths' at eight threads, and of the
whole sign-off run on that layout, made with `--record` at six jobs in a
checkout of the same commit (runs/closure.rst, section 9). The two flow
commits after it, 'Routed repair: a 10% slew margin in the rounds on
extracted wires' and 'Routed repair: the rounds go on until slew, setup and
hold are all met', change only the routed repair stage. Their figures are
those of layout run 27, CI's clean checkout of the first, whose final DEF
CI's checkout of the second rebuilds byte for byte. Revision B0's figures
come from B0 cut on runs 26 and 27 by the ECO stage in the same checkouts.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Multiplier lanes | 4 planned, 2 to 5 accepted | 3, the most that fit sign-off's capacity: four synthesize to 121,438 cells | runs/cell_budget.rst |
| SRAM macros | 30 at four lanes | 26 at three lanes | floorplan |
| Synthesized cells | at most about 110,000 for sign-off | 100,448 | sign-off's size check, run 26 |
| Placed cells | about 84,000 | 116,136 after placement, 120,917 after routing and repair on run 26 (120,939 on run 27), taps and fill excluded | layout runs 26 and 27 |
| Handshake throughput | cycles x lanes at most 180,000 | 55,716 x 3 = 167,148 | bench run workload |
| Idle-engine latency | as kex_engine: Interface, section 3.6 | met exactly | bench run latency |
| Setup, clk_core 740.7 ps at SS | met | +19.5 ps at SS, both modes; +15.5 ps in the flow after repair (runs 26 and 27) | sign-off's slack check, run 26 |
| Hold at SS and FF, both modes | met | +24.7 ps at SS, +9.8 ps at FF | sign-off's slack check, run 26 |
| Slew, capacitance | Liberty and SDC limits | run 26: slew over on 1 pin at SS (none at FF), 328.8 ps against 320; run 27: every slew and capacitance limit met at SS, TT and FF | sign-off's electrical check, runs 26 and 27 |
| Router violations | 0 | 0 | layout runs 26 and 27 |
| DRC and LVS | no class beyond a stock block's; met | both pass | sign-off's drc and lvs checks, run 26 |
| Starting utilization | 57% | 57.0% | check-floorplan, run 26 |
| Outline | 1:2 | core 395.4 x 197.6 um (2.001), die 399.8 x 202.0 um | check-floorplan, run 26 |
| SLVT share | at most 28% | 7.2% after placement, 9.4% on the final layout | check-floorplan and check-final, run 26 |
| Spare cells | about 2%, a group within 15 um | 3,003 cells, 2.5% of the final cells, every cell within 15 um | check-final, run 26 |
| Scan chains | 16, none crossing domains | 15 on clk_core (1,367 to 1,368 flops), 1 on clk_fab (98), all flushed | check-final and check-scan, run 26 |
| Equivalence | the final netlist equal to the RTL | equal | equiv-final and sign-off's equiv and rtl checks, run 26 |
| Bench, coverage, mutants | sign-off's bars | bench and coverage pass; mutants 27 of 30 (90%, bar 85%) and 19 of 20 in control logic (95%, bar 70%) | sign-off, run 26 |
| Static IR drop | 3% a rail | VDD 2.62%, VSS 2.66% | sign-off's ir check, run 26 |
| Port skew | within sign-off's clocks check | passes, 22.7 ps at SS against 37.0 ps | sign-off's clocks check, run 26 |
| Clock skew budget | 30 ps | 48.5 ps at SS, 51.3 ps at FF, both modes (run 27: 48.4 and 51.3 ps) | check-clocks on runs 26 and 27 with sign-off's parasitics |
| SRAM clocks ahead of the registers | every SRAM early | 26 SRAMs 46 to 118 ps ahead at SS, 6 to 77 ps at FF | check-clocks on run 26 |
| Revision B0, each change | at most 30 spare gates | 15 gates and a spare flop (change 1); 9 gates and a spare flop (change 2) | B0 ECO on run 26 |
| Revision B0, equivalence | B0 netlist equal to the patched RTL | equal (registers free, scan held off) | make b0-equiv on runs 26 and 27 |
| Revision B0, base layers | no change below M1 | 35 layers below M1 equal | make b0-xor on runs 26 and 27 |
| Revision B0, timing | A0's targets | setup -0.6 ps (run 26) and +0.2 ps (run 27), hold +9.8 ps, on the flow's extraction; run 26's SS model has a minimum period of 741.4 ps against 740.7 ps | B0 ECO on runs 26 and 27, `make b0-views` on run 26 |
| Revision B0, sign-off | SIGNOFF PASS | not run as a whole; stopped after its lock check on run 26 | runs/closure.rst, section 9 |

## RTL freeze

The RTL and the bench are frozen again at commit 'Bench: a late session that
runs alone in its context at the end', at three lanes. Revision B0 changes
them only through the patches in eco/. The outline for the locked limits is
a core of 395.44 x 197.64 um and a die of 399.76 x 201.96 um.

## Status

Closed: the specification, the review table and the integration notes
(doc/), two Murphi protocol models, the reference model, the whole RTL at
full size and three lanes, twelve unit benches, the top-level bench with
eleven runs at three lanes, constraints for the modes func and shift, and a
flow that takes the design to GDS with scan, spare cells, the M7 track
reservation, a power grid sized from its drop budget, a clock tree built
from the data flow, a repair stage on extracted parasitics and the hand-off
views of both revisions. Setup, hold, static IR drop and the mutant draw are
met at sign-off on layout run 26. Revision B0's RTL and bench patches, its
twelve bench runs, its metal-only ECO stage, its equivalence proof and its
check of the layers below M1, all on run 26. A0 is laid out for B0, with
respin groups of faster spares and a setup margin where B0's changes join
A0's paths.

Open: the items of signoff/pending (the lane and macro counts, the placed
cell count and the clock skew budget), a whole sign-off run of the last
commit's layout that ends in SIGNOFF PASS, revision B0's setup margin (+0.2
ps on the flow's extraction on run 27) and whole sign-off, and release 1.0.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the team's implementation tools, which are listed with their versions and
their steps in tools/README.rst. Build results go to build/, which is not
part of the repository.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants checks and the unit benches beside the flow at full size through the finish stage, the early sign-off run, equivalence of the synthesized and the final netlists, and the floorplan checks on the placed and final layouts, and the bump, reset and scan checks |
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
  (cell_budget.rst), the three-lane layouts (three_lane_layout.rst), the
  clock tree and the first power grid trials (clock_structure.rst), the grid,
  tree, slew and respin work of runs 19 to 27 with the whole sign-off runs of
  runs 22 and 26 (closure.rst)
  and the ECO trials of revision B0 (b0_trial.rst)
