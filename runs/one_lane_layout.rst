.. ============================================================================
.. one_lane_layout.rst : first layouts at one lane, clock gate enables
.. ============================================================================

=====================================
Run record: one-lane layout, gating
=====================================

The one-lane netlist (99,940 cells at synthesis, see the trial synthesis
record) was taken through floorplan, placement, clock tree and routing.

Run 2 placed 112,568 cells (taps and fill excluded) at 60% utilization, with
2.2% spare cells, 6.7% SLVT and 16 scan chains of 1,392 to 1,393 flops on
clk_core and 98 on clk_fab. The floorplan and scan check passed its 25
items. Setup slack was +12.6 ps after placement repair, -31.8 ps after the
clock tree and -40.7 ps after global routing. The router left 6 violations,
all M4 spacing at SRAM pins.

The worst path ran into the lane clock gate's enable::

    572.93 source latency g_lane[0].u_field_lane.u_sequencer.start_pending/CLK
   -105.95 target latency g_lane[0].u_gate.u_icg/CLK
    475.61 setup skew

The enable was launched by the lane's own registers, at the end of the gated
tree, and captured at the gate near the root, so the path lost the whole
gated tree's insertion delay. The same held for the hash unit's gate.

The fix (run 3) holds each unit's active signal in a register on the
free-running clock and ORs it with the unit's input valids at the gate. A
unit turns busy only through an input valid, so the held copy is never a
cycle late, and the clock runs one cycle longer when the unit goes idle. The
bench passed all eight runs with the change.

.. table:: Before and after the gate fix

   ===========================  ========  ========
   Figure                       Run 2     Run 3
   ===========================  ========  ========
   Placement setup, ps          +12.6     -3.4
   Clock tree setup, ps         -31.8     +0.5
   Clock tree hold, ps          +4.1      -1.7
   Global route setup, ps       -40.7     -0.7
   Global route hold, ps        +1.8      -3.1
   Global route overflow        45        69
   Router violations            6         8
   ===========================  ========  ========

Run 3's remaining router violations are six M4 spacing markers at SRAM pins
(lane banks, a hash state bank and install staging) and two shorts. Its hold
misses of a few ps are left to the routed repair of the next stage of work.
Neither run was judged by sign-off, whose extraction and corners differ from
the flow's estimate.
