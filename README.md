# kex_engine

kex_engine is the responder side of the connection handshake of a
confidential-computing RDMA NIC. It takes a ClientHello on a 64-bit
AXI4-Stream, rejects replayed client nonces, draws an ephemeral X25519 key
from the entropy port, answers with a ServerHello, computes the shared secret,
hashes the transcript with SHA-384, derives the traffic keys with HKDF and
installs them into the NIC's connection table over a 512-bit port. A host
programs it over AHB-Lite. It is one flat block in ASAP7, clocked at 1.35 GHz.

![kex_engine after detailed routing, one lane](runs/routed_lanes1.png)

The picture shows layout run 3 of runs/runs.rst after detailed routing: the
hash, nonce-filter and control zone in the west, the lane tile with its two
facing bank columns in the centre and install staging at the east edge.

**The design is not signed off.** The first whole sign-off run
(runs/first_signoff.rst) leaves slack, routing, LVS, grid, IR drop,
electrical and clock checks open, and signoff/pending lists each with its
figure.

## Targets and results

The table gives the specification's targets against the latest measured
figures. The layout figures come from layout run 3 (runs/runs.rst), made at
commit 'Clock gate enables from registers on the free-running clock', and
its sign-off from the first whole sign-off run on that layout. The current
RTL differs only in the reset of m_axis_tlast, and its CI layout (run 4)
routes with 6 router violations and -43.9 ps of setup in the flow's estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, clk_core 740.7 ps at SS, 0.63 V, 100 C | met | met, +14.6 ps | first sign-off run |
| Hold at SS and FF | met | SS +2.5 ps; FF -1.8 ps on one path | first sign-off run |
| Router and sign-off routing violations | 0 | 8 markers and one short, at SRAM pins | first sign-off run |
| Placed cells | about 84,000 | 112,377 at one lane | layout run 3 |
| SRAM macros | 30 at four lanes | 18 at one lane | floorplan |
| Multiplier lanes | 4 planned, 2 to 5 accepted | 1 (see below) | runs/trial_synthesis.rst |
| Handshake throughput | cycles x lanes at most 180,000 | 167,849 x 1 | bench run workload |
| Starting utilization | 57% | 57.0% | check-floorplan |
| Outline | 1:2 | 333.5 x 166.6 um core (2.002) | check-floorplan |
| SLVT share | at most 28% | 6.4% | placement |
| Spare cells | about 2%, a group within 15 um | 2.2%, every cell within 15 um | check-floorplan |
| Scan chains | 16, none crossing domains | 15 on clk_core (1,391 to 1,392), 1 on clk_fab (98) | check-scan |
| Clock skew budget | 30 ps | 76.5 ps at SS, 53.1 ps at FF | check-clocks |
| Static IR drop | 3% a rail | not measured: no power sources given yet | first sign-off run |
| Bench, coverage, mutants | sign-off's bars | pass; 99.1% lines, 29 of 30 and 17 of 20 mutants | sign-off |

The first synthesis at four lanes gave 223,000 cells, about 40,000 a lane, so
two lanes come to about 140,000 cells, above the 110,000 that sign-off can run
on this machine. LANES is 1 for that reason, as the specification allows, and
the throughput goal scales with it. Bringing the lane to the plan's size is
open work (runs/trial_synthesis.rst).

## Status

Closed: the specification, the review table and the integration notes
(doc/), two Murphi protocol models, the reference model, the whole RTL at
full size, twelve unit benches, the top-level bench with eight runs that
pass in sign-off's bench check, constraints for the modes func and shift,
a flow that takes the design to GDS with scan, spare cells, the M7 track
reservation and the power grid, and the project's floorplan, clock,
four-state reset and scan flush checks.

Open: the sign-off items above, hand-off views (LEF, Liberty, SPEF, SDC
from make), the RTL freeze, and the metal-only respin (revision B0).
signoff/pending lists each miss with its figure.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the team's implementation tools, which are listed with their versions and
their steps in tools/README.rst. Build results go to build/, which is not
part of the repository.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench and mutants checks and the unit benches beside the flow at full size through the finish stage, the early sign-off run, equivalence of the synthesized netlist, and the floorplan, reset and scan checks |
| `make bench` | every bench run on the RTL in Verilator |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make place`, `make route` | the flow up to a stage |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks (`make checks`) |

CI runs `.ci/run`, which installs what it uses and runs `make test`.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and
  the derived sizes and margins
- doc/interface.rst: ports, messages, registers and resets, for verification
- doc/units.rst: unit boundaries
- doc/integration.rst: integration notes
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of layout runs and a record of each run that decided
  something
