# kex_engine

kex_engine is the responder side of the connection handshake of a
confidential-computing RDMA NIC. It takes a ClientHello on a 64-bit
AXI4-Stream, rejects replayed client nonces, draws an ephemeral X25519 key
from the entropy port, answers with a ServerHello, computes the shared secret,
hashes the transcript with SHA-384, derives the traffic keys with HKDF and
installs them into the NIC's connection table over a 512-bit port. A host
programs it over AHB-Lite. It is one flat block in ASAP7, clocked at 1.35 GHz.

![kex_engine after detailed routing, one lane](runs/routed_run11.png)

The picture shows layout run 11 of runs/runs.rst after detailed routing: the
hash, nonce-filter and control zone in the west, the lane tile with its two
facing bank columns in the centre and install staging at the east edge.

**The design is not signed off.** The whole sign-off run on layout run 11
ended SIGNOFF FAIL: 26 checks passed, the port skew of two port registers
failed sign-off's clocks check, and the static IR drop is open
(runs/signoff.rst). signoff/pending lists each miss with its figure.

## Targets and results

The table gives the specification's targets against the measured figures,
from layout run 11 (runs/runs.rst) and the whole sign-off run on it
(runs/signoff.rst). Layout run 11 was made by the flow of commit 'Power
grid: dense M9 mesh and bumps centred on the core', and a clean checkout of
commit 'Power grid script back among the layout stages' inputs; feed points
on drawn straps' rebuilt it in CI with the same figures. The bench and
coverage figures are those of the RTL of the freeze. Power on the workload
is 115.3 mW at TT.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, clk_core 740.7 ps at SS, 0.63 V, 100 C | met | met, +26.2 ps | whole sign-off run, layout run 11 |
| Hold at SS and FF, both modes | met | met, +4.1 ps at FF | whole sign-off run, layout run 11 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met | whole sign-off run, layout run 11 |
| Port skew (sign-off's clocks check) | within 5% of the period | 42.7 ps on 2 of 1,098 port registers, against 37.0 | whole sign-off run, layout run 11 |
| Static IR drop | 3% a rail | VSS 5.6%; VDD not measured (17.4% on run 9) | whole sign-off runs, runs/signoff.rst |
| Router and sign-off routing violations | 0 | router 0; sign-off's routing check met | layout run 11 |
| DRC, LVS | no error beyond a stock block's | DRC met (no marker beyond the stock rules); LVS met | whole sign-off run, layout run 11 |
| Placed cells | about 84,000 | 124,188 at one lane (112,792 after placement) | whole sign-off run, layout run 11 |
| SRAM macros | 30 at four lanes | 18 at one lane | floorplan |
| Multiplier lanes | 4 planned, 2 to 5 accepted | 1 (see below) | runs/trial_synthesis.rst |
| Handshake throughput | cycles x lanes at most 180,000 | 167,849 x 1 | bench run workload |
| Starting utilization | 57% | 57.0% | check-floorplan, layout run 11 |
| Outline | 1:2 | 333.4 x 166.6 um core (2.000) | check-floorplan, layout run 11 |
| SLVT share | at most 28% | 7.3% | check-floorplan, layout run 11 |
| Spare cells | about 2%, a group within 15 um | 2.1%, every cell within 15 um | check-floorplan, layout run 11 |
| Scan chains | 16, none crossing domains | 15 on clk_core (1,391 to 1,392), 1 on clk_fab (98) | check-floorplan and check-scan, layout run 11 |
| Clock skew budget | 30 ps | 79.6 ps at SS, 72.7 ps at FF | check-clocks, layout run 11 |
| Bench, coverage, mutants | sign-off's bars | pass; 99.1% lines, 97.2% branches, 29 of 30 and 17 of 20 mutants | whole sign-off run |

The first synthesis at four lanes gave 223,000 cells, about 40,000 a lane, so
two lanes come to about 140,000 cells, above the 110,000 that sign-off can run
on this machine. LANES is 1 for that reason, as the specification allows, and
the throughput goal scales with it. Bringing the lane to the plan's size is
open work (runs/trial_synthesis.rst).

## RTL freeze

The RTL (rtl/) is frozen as it stands since commit 'Rename the layout
procedures file and reword three comments', at LANES = 1. From here on an RTL
change needs a reason from a report, a review or a failing test, and the
change and its reason are recorded in its commit. The outline is fixed with
it: a core of 333.4 um by 166.6 um in a die of 337.7 um by 170.9 um.

## Status

Closed: the specification, the review table and the integration notes
(doc/), two Murphi protocol models, the reference model, the whole RTL at
full size, twelve unit benches, the top-level bench with eight runs,
constraints for the modes func and shift, and a flow that takes the design
to GDS with scan, spare cells, the M7 track reservation, the power grid, a
repair stage on extracted parasitics and the hand-off views (GDS, LEF,
Liberty for SS, FF and TT, netlist, SPEF and SDC).

Open: the items of signoff/pending (the static IR drop, the port skew of two
port registers, the lane count, the placed cell and macro counts, the clock
skew budget and one SRAM clocked after the registers' mean), and the
metal-only respin (revision B0).

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the team's implementation tools, which are listed with their versions and
their steps in tools/README.rst. Build results go to build/, which is not
part of the repository.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants checks and the unit benches beside the flow at full size through the finish stage, the early sign-off run, equivalence of the synthesized and the final netlists, and the floorplan, bump, reset and scan checks |
| `make bench` | every bench run on the RTL in Verilator |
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
  something
