# kex_engine

kex_engine is the responder side of the connection handshake of a
confidential-computing RDMA NIC. It takes a ClientHello on a 64-bit
AXI4-Stream, rejects replayed client nonces, draws an ephemeral X25519 key
from the entropy port, answers with a ServerHello, computes the shared secret,
hashes the transcript with SHA-384, derives the traffic keys with HKDF and
installs them into the NIC's connection table over a 512-bit port. A host
programs it over AHB-Lite. It is one flat block in ASAP7, clocked at 1.35 GHz.

![kex_engine after placement, three lanes, units coloured](runs/placed_run15.png)

The picture shows layout run 15 of runs/runs.rst after placement, with the
power grid hidden and each unit's cells in its own colour: the nonce and
transcript bank columns, the hash unit and the handshake control in the west,
the three lane tiles (each a full-height column of four banks beside its
channel) with the scheduler strip between lanes 0 and 1, and install staging
at the east edge. The routed layout of the same run is in
runs/routed_run15.png.

**The design is not signed off.** The units were revised to about a third of
their first size, and LANES is 3. The last layout, run 15, routes with no
router violation but misses setup by 78.1 ps on extracted parasitics, on
paths that cross the die in one cycle. No whole sign-off run has been made
on the three-lane design; the last one, on the one-lane layout of run 11,
is in runs/signoff.rst. signoff/pending lists each miss with its figure.

## Targets and results

The table gives the specification's targets against the measured figures of
layout run 15 (runs/runs.rst, runs/three_lane_layout.rst), made by the flow
of commit 'Install port registers moved beside the east pins after
placement' at eight threads, and of the bench and synthesis of that commit's
RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Multiplier lanes | 4 planned, 2 to 5 accepted | 3, the most that fit sign-off's capacity: four synthesize to 121,438 cells | runs/cell_budget.rst |
| SRAM macros | 30 at four lanes | 26 at three lanes | floorplan |
| Synthesized cells | at most about 110,000 for sign-off | 100,474 | synthesis, run 15 |
| Placed cells | about 84,000 | 115,685 after placement, 134,480 after routing and repair, taps and fill excluded | layout run 15 |
| Handshake throughput | cycles x lanes at most 180,000 | 55,716 x 3 = 167,148 | bench run workload, commit 'Bench: a late session that runs alone in its context at the end' |
| Setup, clk_core 740.7 ps at SS | met | -63.3 ps on 121 of 45,305 endpoints, outputs -28.8 ps (sign-off); -78.1 ps in the flow after repair; +12.5 ps after placement | sign-off's slack check and layout run 15 |
| Hold at SS and FF, both modes | met | met | sign-off's slack check, run 15 |
| Slew, capacitance | Liberty and SDC limits | slew over on 86 pins at SS, worst 590 ps against 320 | sign-off's electrical check, run 15 |
| Router violations | 0 | 0 | layout run 15 |
| Starting utilization | 57% | 57.0% | check-floorplan, run 15 |
| Outline | 1:2 | core 395.4 x 197.6 um (2.001), die 399.8 x 202.0 um | check-floorplan, run 15 |
| SLVT share | at most 28% | 6.6% | check-floorplan, run 15 |
| Spare cells | about 2%, a group within 15 um | 3,000 cells, 2.6%, every cell within 15 um | check-floorplan, run 15 |
| Scan chains | 16, none crossing domains | 15 on clk_core (1,368 to 1,369 flops), 1 on clk_fab (98), all flushed | check-floorplan and check-scan, run 15 |
| Equivalence | the final netlist equal to the RTL | equal | equiv-final, run 15 |
| Bench, coverage, mutants | sign-off's bars | bench and coverage pass; mutants 25 of 30 (83.3%, bar 85%) and 18 of 20 | sign-off's source checks on commit 'Bench: a late session that runs alone in its context at the end' |
| Static IR drop | 3% a rail | not measured at three lanes (one lane: VSS 5.6%) | runs/signoff.rst |
| Port skew (sign-off's clocks check) | within 5% of the period | not measured at three lanes (one lane: 42.7 ps against 37.0) | runs/signoff.rst |
| Clock skew budget | 30 ps | 96.4 ps at SS, 89.5 ps at FF, both modes | check-clocks on run 15 with sign-off's parasitics |
| SRAM clocks ahead of the registers | every SRAM early | 26 SRAMs 44 to 341 ps ahead at SS, 4 to 201 ps at FF | check-clocks on run 15 |

## RTL freeze

The freeze of the one-lane RTL was lifted for the revision of the units and
the return to several lanes (runs/cell_budget.rst). The revised RTL is not
frozen yet, because the setup misses of layout run 15 lie on paths that
cross the die in one cycle and need register stages, and the outline will
join the locked limits when it is frozen.

## Status

Closed: the specification, the review table and the integration notes
(doc/), two Murphi protocol models, the reference model, the whole RTL at
full size and three lanes, twelve unit benches, the top-level bench with
nine runs at three lanes (and at two and four with make bench BENCH_LANES=N),
constraints for the modes func and shift, and a flow that takes the design
to GDS with scan, spare cells, the M7 track reservation, the power grid, a
repair stage on extracted parasitics and the hand-off views (GDS, LEF,
Liberty for SS, FF and TT, netlist, SPEF and SDC).

Open: the items of signoff/pending (setup and slew on the three-lane
layout, the mutant draw, the lane and macro counts, the placed cell count,
the clock skew budget, and the static IR drop and port skew, which are not
yet measured at three lanes), a whole sign-off run of the three-lane design,
and the metal-only respin (revision B0).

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
  (cell_budget.rst) and the three-lane layouts (three_lane_layout.rst)
