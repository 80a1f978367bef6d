# kex_engine

kex_engine is the responder side of the connection handshake of a
confidential-computing RDMA NIC. It takes a ClientHello on a 64-bit
AXI4-Stream, rejects replayed client nonces, draws an ephemeral X25519 key
from the entropy port, answers with a ServerHello, computes the shared secret,
hashes the transcript with SHA-384, derives the traffic keys with HKDF and
installs them into the NIC's connection table over a 512-bit port. A host
programs it over AHB-Lite. It is one flat block in ASAP7, clocked at 1.35 GHz.

![kex_engine after placement, three lanes, units coloured](runs/placed_run18.png)

The picture shows layout run 18 of runs/runs.rst after placement, with the
power grid hidden and each unit's cells in its own colour: the nonce and
transcript bank columns, the hash unit and the handshake control in the west,
the three lane tiles (each a full-height column of four banks beside its
channel) with the scheduler strip between lanes 0 and 1, where the staging
registers that cross the die also stand, and install staging at the east
edge. The routed layout of the same run is in runs/routed_run18.png.

**The design is not signed off.** LANES is 3. Layout run 18 routes with no
router violation and meets setup and hold on the flow's extracted parasitics.
The whole sign-off run on it ended in SIGNOFF OPEN (23 checks passed, none
failed outside the pending list), with setup missed by
1.5 ps on one scan input path, slew over on 66 pins, 7.2% of static drop
against 3%, the mutant draw at 83.3% against 85%, and the clock skew budget
missed (89.4 ps against 30 ps). signoff/pending lists each miss with its
figure.

## Targets and results

The table gives the specification's targets against the measured figures of
layout run 18 (runs/runs.rst, runs/clock_structure.rst), which is CI's clean
checkout of commit 'Clock trunk nets named apart from their buffers; the
scheduler's job masks and slot pointer placed mid-die' at eight threads, and
of the whole sign-off run on that layout (runs/clock_structure.rst, section
7). Revision B0 has been cut only as a trial (runs/b0_trial.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Multiplier lanes | 4 planned, 2 to 5 accepted | 3, the most that fit sign-off's capacity: four synthesize to 121,438 cells | runs/cell_budget.rst |
| SRAM macros | 30 at four lanes | 26 at three lanes | floorplan |
| Synthesized cells | at most about 110,000 for sign-off | 100,448 | sign-off's size check, run 18 |
| Placed cells | about 84,000 | 117,106 after placement, 126,305 after routing and repair, taps and fill excluded | layout run 18 |
| Handshake throughput | cycles x lanes at most 180,000 | 55,716 x 3 = 167,148 | bench run workload |
| Setup, clk_core 740.7 ps at SS | met | -1.5 ps on 1 of 45,299 endpoints, a scan input's path (sign-off); +7.6 ps in the flow after repair | sign-off's slack check and layout run 18 |
| Hold at SS and FF, both modes | met | met | sign-off's slack check, run 18 |
| Slew, capacitance | Liberty and SDC limits | slew over on 66 pins at SS (16 at FF), worst 383 ps against 320 | sign-off's electrical check, run 18 |
| Router violations | 0 | 0 | layout run 18 |
| DRC and LVS | no class beyond a stock block's; met | both pass | sign-off's drc and lvs checks, run 18 |
| Starting utilization | 57% | 57.0% | check-floorplan, run 18 |
| Outline | 1:2 | core 395.4 x 197.6 um (2.001), die 399.8 x 202.0 um | check-floorplan, run 18 |
| SLVT share | at most 28% | 7.0% | check-floorplan, run 18 |
| Spare cells | about 2%, a group within 15 um | 2,964 cells, 2.5%, every cell within 15 um | check-floorplan, run 18 |
| Scan chains | 16, none crossing domains | 15 on clk_core (1,367 to 1,368 flops), 1 on clk_fab (98), all flushed | check-floorplan and check-scan, run 18 |
| Equivalence | the final netlist equal to the RTL | equal | equiv-final and sign-off's equiv and rtl checks, run 18 |
| Bench, coverage, mutants | sign-off's bars | bench and coverage pass; mutants 25 of 30 (83.3%, bar 85%) | sign-off, run 18 |
| Static IR drop | 3% a rail | VDD 7.20%, VSS 7.17% | sign-off's ir check, run 18 |
| Port skew | within sign-off's clocks check | passes | sign-off's clocks check, run 18 |
| Clock skew budget | 30 ps | 89.4 ps at SS, 63.7 ps at FF, both modes | check-clocks on run 18 with sign-off's parasitics |
| SRAM clocks ahead of the registers | every SRAM early | 26 SRAMs 62 to 139 ps ahead at SS, 19 to 96 ps at FF | check-clocks on run 18 |
| Revision B0, each change | at most 30 spare gates | 15 gates (change 1); 9 gates and a spare flop (change 2) | ECO trial on run 18, runs/b0_trial.rst |
| Revision B0, base layers | no change below M1 | 35 layers below M1 equal | ECO trial on run 18 |
| Revision B0, timing | A0's targets | setup -430.0 ps through change 1 on the flow's extraction | ECO trial on run 18 |

## RTL freeze

The RTL and the bench are frozen again at commit 'Bench: a late session that
runs alone in its context at the end', at three lanes. Revision B0 changes
them only through the patches in eco/. The outline for the locked limits is
a core of 395.44 x 197.64 um and a die of 399.76 x 201.96 um.

## Status

Closed: the specification, the review table and the integration notes
(doc/), two Murphi protocol models, the reference model, the whole RTL at
full size and three lanes, twelve unit benches, the top-level bench with ten
runs at three lanes (and at two and four with make bench BENCH_LANES=N),
constraints for the modes func and shift, and a flow that takes the design
to GDS with scan, spare cells, the M7 track reservation, the power grid, a
clock tree built from the data flow, a repair stage on extracted parasitics
and the hand-off views (GDS, LEF, Liberty for SS, FF and TT, netlist, SPEF
and SDC). Revision B0's RTL and bench patches, its twelve bench runs, its
metal-only ECO stage and its check of the layers below M1.

Open: the items of signoff/pending (setup, slew, static IR drop, the mutant
draw, the lane and macro counts, the placed cell count and the clock skew
budget), and for revision B0 the timing of change 1, whose select stands
far from the busy counts, the equivalence proof of the B0 netlist, B0's
sign-off, and release 1.0.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the team's implementation tools, which are listed with their versions and
their steps in tools/README.rst. Build results go to build/, which is not
part of the repository.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants checks and the unit benches beside the flow at full size through the finish stage, the early sign-off run, equivalence of the synthesized and the final netlists, and the floorplan, bump, reset and scan checks |
| `make bench` | every bench run on the RTL in Verilator (`BENCH_LANES=N` at another lane count) |
| `make placement-picture` | the placement picture with each unit's cells in its own colour |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make place`, `make route`, `make eco`, `make finish` | the flow up to a stage |
| `make gds`, `make views` | the GDS, and the LEF, Liberty, netlist, SPEF and SDC views |
| `make congestion` | the open global router's congestion map and overflow of the clock tree stage |
| `make b0-bench` | revision B0's RTL and bench patches applied to copies, and B0's twelve bench runs |
| `make b0-layout`, `make b0-gds`, `make b0-xor` | revision B0's metal-only ECO on A0's final database, its GDS, and the comparison of every layer below M1 with A0's |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off (`SIGNOFF_ARGS` passes options such as `-j 4 --record`) and the project's own checks (`make checks`) |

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
  clock tree and the power grid trials (clock_structure.rst) and the first
  ECO trials of revision B0 (b0_trial.rst)
