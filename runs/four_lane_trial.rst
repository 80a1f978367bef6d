.. ============================================================================
.. four_lane_trial.rst : synthesis and placement trial at four lanes
.. ============================================================================

===========================
Run record: four-lane trial
===========================

The recovered RTL (commit 'Register clock gates') was synthesized and placed
once at LANES = 4, in a checkout whose only change was the lane count in
rtl/kex_engine.sv. The trial gets no sign-off and changes no bench. It
records for the next job what four lanes cost on this flow.

1 Synthesis
===========

Four lanes synthesize to 117,120 standard cells and 30 macros, with 24,325
registers, against 89,406 cells at three lanes from the same script. A lane
comes to 22,550 cells, 1,536 more than at three lanes, and the total stays
above the 110,000 cells that sign-off runs in one level on this machine
(Run record: area recovery, section 3). Synthesis's worst setup estimate is
-97.2 ps.

2 Placement
===========

At the starting utilization of 57%, the floorplan stops:

::

   floorplan: 4 lanes in one row, west zone 118.69 um (stacked), lane zone 290.90 um, east zone 25.00 um
   floorplan: lane tile 66.73 x 217.35 um, channel 31.48 um, scheduler strip 12.00 um
   Error: floorplan.tcl, 128 floorplan: lane channel 31.48 um, below 36.00 um

Four lane tiles in one row of a 1:2 outline leave each lane a 31.5 um
channel between its bank columns, below the 36 um that the floorplan keeps
for the lane's datapath and the escape of its bank pins on M4. The trial was
therefore placed at a starting utilization of 52% (START_UTILIZATION=0.52),
which gives a 36.55 um channel. A utilization between 52% and 57% was not
tried.

.. table:: Four-lane placement trial at SS, on estimated wires

   ===============================  =====================================
   Figure                           Value
   ===============================  =====================================
   core                             454.90 x 227.61 um (1:2)
   cell and macro area              18,769 and 35,072 um2
   lane tile, channel               71.80 x 227.61 um, 36.55 um
   cells after placement            134,764, 6.9% SLVT
   global placement overflow        0.097
   worst setup after repair         -67.3 ps (9.1% of the period)
   total negative setup slack       -377.3 ps
   ===============================  =====================================

The worst endpoint is install_valid, whose gating by the core reset runs
from the synchronizer in the middle of the die to the east pins, now 227 um
away; the three-lane layout met it once the reset gate was held beside its
synchronizer (Run record: layout of the recovered netlist, section 2). Four
lanes thus need both fewer cells, to fit sign-off, and either a floorplan
with the lanes in two rows or a wider lane tile. The trial's core is
103,541 um2, against the three-lane die of 79,298 um2.
