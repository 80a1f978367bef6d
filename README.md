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

**The design is not signed off.** No whole sign-off run has been made yet,
and the open items are listed in signoff/pending.

## Targets and results

The table gives the specification's targets against the latest measured
figures. Every figure comes from commit 'Clock gate enables from registers
on the free-running clock' or its successors, which change no RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 740.7 ps | -0.7 ps setup, -3.1 ps hold (flow estimate) | layout run 3, global route |
| Router violations | 0 | 8 | layout run 3 |
| Placed cells | about 84,000 | 112,377 at one lane | layout run 3, placement |
| SRAM macros | 30 at four lanes | 18 at one lane | floorplan |
| Multiplier lanes | 4 planned, 2 to 5 accepted | 1 (see below) | trial synthesis record |
| Handshake throughput | cycles x lanes at most 180,000 | 167,849 x 1 | bench run workload |
| Starting utilization | 57% | 57.0% | floorplan check |
| Outline | 1:2 | 333.5 x 166.6 um core (2.002) | floorplan check |
| SLVT share | at most 28% | 6.4% | placement |
| Spare cells | about 2%, within 15 um | 2.2%, all cells within 15 um | floorplan check |
| Static IR drop | 3% a rail | not measured | |
| Hold at SS and FF | met | not measured by sign-off | |

The first synthesis at four lanes gave 223,000 cells, about 40,000 a lane, so
two lanes come to about 140,000 cells, above the 110,000 that sign-off can run
on this machine. LANES is 1 for that reason, as the specification allows, and
the throughput goal scales with it. Bringing the lane to the plan's size is
open work (runs/trial_synthesis.rst).

## Status

Closed: the specification, the review table and the integration notes
(doc/), two Murphi protocol models, the reference model, the whole RTL at
full size, unit benches of every unit, the top-level bench with eight runs
that pass in sign-off's bench check, constraints for the modes func and
shift, and a flow that takes the design through detailed routing with scan,
spare cells, the M7 track reservation and the power grid.

Open: router violations and the last few ps of setup and hold, the first
whole sign-off run, hand-off views, coverage and mutants at their bars, the
RTL freeze, and the metal-only respin (revision B0). signoff/pending lists
each with its figure.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the team's implementation tools, which are listed with their versions and
their steps in tools/README.rst. Build results go to build/, which is not
part of the repository.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench and mutants checks beside the flow at full size, the early sign-off run on the placed design and the floorplan check |
| `make bench` | every bench run on the RTL in Verilator |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make place`, `make route` | the flow up to a stage |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |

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
