.. ============================================================================
.. integration.rst : notes for chip integration of kex_engine
.. ============================================================================

==============================
kex_engine: Integration Notes
==============================

kex_engine is a hard block with one flat level, built with three field lanes.
Its core is 395.4 um by 197.6 um (layout run 18), and the die adds 2.16 um on
each side. The outline is not frozen yet. The core
size rests on the SRAMs' LEF views and is an estimate until real macros
replace them (kex_engine: Specification, section 12.1). The block sits between
the packet engine on its west side and the path to the connection table on
its east side. Its function, ports and registers are given in kex_engine:
Interface and its architecture in kex_engine: Specification. These notes give
what the chip needs to place, connect, time and test it.

1 Ports and budgets
===================

Each interface has one budget, given below as the largest input and output
delay outside the block. Delays count from the mean clock arrival at the port
registers, and the smallest delays are 0. The part of the period left inside
the block is derived in kex_engine: Specification, section 15.2.

.. table:: Port budgets

   ==========  ==========================================  ========  ===========  =====
   Interface   Ports                                       Clock     Max delay    Edge
   ==========  ==========================================  ========  ===========  =====
   stream in   s_axis_tdata, _tkeep, _tlast, _tvalid,      clk_core  330 ps       west
               _tready
   stream out  m_axis_tdata, _tkeep, _tlast, _tvalid,      clk_core  330 ps       west
               _tready
   entropy     entropy_data, entropy_valid, entropy_ready  clk_core  260 ps       south
   install     install_data, install_valid, install_ready  clk_core  400 ps       east
   register    ahb_* (AHB-Lite subordinate), ahb_irq       clk_fab   800 ps       south
   test        test_mode, scan_en, scan_in, scan_out       shift     set in the   south
                                                                     shift-mode
                                                                     constraints
   clocks      clk_core, clk_fab                                                  south
   resets      rst_core_n, rst_fab_n                       async                  south
   ==========  ==========================================  ========  ===========  =====

Each port register sits beside its pin. clk_core enters at the south edge
under the scheduler strip between lanes 0 and 1, about 207 um from the die's
west edge. The streams follow the
handshake of the AMBA 4 AXI4-Stream Protocol Specification (chapter 2,
Interface Signals), and the register port is an AHB-Lite subordinate as in
the AMBA 3 AHB-Lite Protocol Specification (chapter 3, Transfers, and
chapter 5, Slave Response Signaling).

2 Clocks and reset sequencing
=============================

clk_core and clk_fab are asynchronous to each other, at the periods of
kex_engine: Specification, section 9.1. Both must run whenever either reset is
asserted, because both resets act on clock edges.

After power-up both resets are held low together for the length given in
kex_engine: Interface, section 5, and may then be released in either order.
The host then writes HKDF_SALT and sets CONTROL.ENABLE, and only then does
s_axis_tready rise.

Either reset may later be pulsed alone. A core reset takes the handshake
outputs low on a clk_core edge, and a ServerHello or Reject in progress on
m_axis ends without tlast. The packet engine must drop such a packet. A fab
reset alone does not disturb the streams or the install port.

3 M7 reservation
================

Every third M7 track over the block, one in each 192 nm, is reserved for the
NIC's buses that pass over it. The block routes on M2 to M7 and leaves those
tracks empty over its whole height. The LEF view is to show the block's M7 as
an obstruction with those tracks open, and the chip's router may use only
them.
M8 and M9 over the block carry the block's power mesh and no chip signals.

4 Power hook-up
===============

The block has one supply, VDD, and ground, VSS, with no power domains and no
switches. Its M8 and M9 mesh is fed from the chip's bumps, 16 um pads in seven
columns 50 um apart centred on the core (eight at three lanes), VDD on four
rows and VSS on the three rows between, 56 sites in all at three lanes. The static IR drop limit of 3% on each rail is
used up inside the block, measured from the bump points, so the bumps must
land on the block's M9 straps at those sites. The feed points that sign-off
uses are listed in signoff/kex_engine.bumps.toml, generated from the layout.
A drop above the bumps is the chip's.

5 Install port
==============

The install port is on the east edge, with its 514 pins spread along the full
edge at a pitch of about 0.32 um and the 512-bit output register beside them.
The connection table is far to the east, so the 400 ps output budget covers
the chip's wire to it and its input register. kex_engine raises install_valid
without waiting for install_ready, and holds the record until it moves.

6 Interrupt
===========

ahb_irq is a level output in clk_fab, driven from a register. It is high while
any enabled sticky STATUS flag is set, as kex_engine: Interface, section 4,
gives it, and goes to the NIC's interrupt controller in the clk_fab domain.
Revision B0 adds a flag that drives the same output.

7 Test mode and scan
====================

test_mode and scan_en are static in functional use and both 0. In test mode
the reset synchronizers hold their resets inactive and the SRAMs are disabled,
so the SRAM arrays are not tested through scan. The block has no memory
built-in self-test. Shift runs at 200 MHz on both clocks.

There are 16 chains, scan_in[i] to scan_out[i], of SDFH flops, which invert.
Each scan_out is driven by a buffer, so a chain of odd length inverts its data
and a chain of even length does not. The lengths follow the netlist. The table
gives them for layout run 18. They are restated from the stitched netlist of
the revision that is handed off.

.. table:: Scan chains, layout run 18

   =====================================  ========  ============  =========================
   Chain                                  Clock     Flops         Inverting
   =====================================  ========  ============  =========================
   0, 3, 6, 9, 12                         clk_core  1,367         yes
   1, 2, 4, 5, 7, 8, 10, 11, 13, 14       clk_core  1,368         no
   15                                     clk_fab   98            no
   =====================================  ========  ============  =========================

check-scan shifts a pattern through every chain of the final netlist of run 18
in simulation, and every chain delivers it.

8 Hand-off views
================

The views below are built from a clean checkout by ``make gds`` and
``make views``, into the build folder's views/ directory, for revision A0.
Revision B0 will get the same set. Each Liberty model and SPEF file is
written in a session of its own with only its corner's libraries loaded, so
no corner's delays leak into another's model. The models are written from
the functional mode's constraints without the port driving cells, so that a
driver's delay is not counted into every arc, and they carry the block's 5%
derates (10% on the SRAMs), so a top level must not derate them again. The
model leaves out the path exceptions between clk_core and clk_fab, which
makes those arcs tighter than the block. Figures that rest on the SRAMs'
typical-only views are estimates. The extraction rules have one model, so
the three SPEF files hold the same parasitics. The SRAM cells of the GDS are
empty, because the kit's fakeram models have no layout.

.. table:: Hand-off views

   ===========================  ===============  ============================================
   View                         Make target      Content
   ===========================  ===============  ============================================
   GDS                          ``gds``          merged layout of the block
   LEF                          ``views``        abstract with pins and obstructions, every
                                                 reserved M7 track open and the block's own
                                                 M7 tracks blocked (``make check-lef``)
   Liberty, SS, FF and TT       ``views``        timing model of the block's ports, mode func
   netlist                      ``views``        routed Verilog netlist, with and without
                                                 supply pins
   SPEF, SS, FF and TT          ``views``        parasitics of the routed block
   SDC, func and shift          ``views``        constraints of both modes as read on the
                                                 final layout at SS
   ===========================  ===============  ============================================
