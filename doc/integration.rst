.. ============================================================================
.. integration.rst : notes for chip integration of kex_engine
.. ============================================================================

==============================
kex_engine: Integration Notes
==============================

kex_engine is a hard block with one flat level, about 420 um by 210 um of
core, placed between the packet engine on its west side and the path to the
connection table on its east side. Its function, ports and registers are given
in the interface specification (doc/interface.rst) and its architecture in the
specification (doc/specification.rst). These notes give what the chip needs to
place, connect, time and test it.

1 Ports and budgets
===================

Each interface has one budget, given below as the largest input and output
delay outside the block. Delays count from the mean clock arrival at the port
registers, and the smallest delays are 0. The part of the period left inside
the block is derived in the specification (section 15.2).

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

Each port register sits beside its pin. The streams follow the handshake of
the AMBA 4 AXI4-Stream Protocol Specification (chapter 2, Interface Signals),
and the register port is an AHB-Lite subordinate as in the AMBA 3 AHB-Lite
Protocol Specification (chapter 3, Transfers, and chapter 5, Slave Response
Signaling).

2 Clocks and reset sequencing
=============================

clk_core and clk_fab are asynchronous to each other, at the periods of the
specification (section 9). Both must run whenever either reset is asserted,
because both resets act on clock edges.

After power-up both resets are held low together for the length given in the
interface specification (section 5), and may then be released in either
order. The host then writes HKDF_SALT and sets CONTROL.ENABLE, and only then
does s_axis_tready rise.

Either reset may later be pulsed alone. A core reset takes the handshake
outputs low on a clk_core edge, and a ServerHello or Reject in progress on
m_axis ends without tlast. The packet engine must drop such a packet. A fab
reset alone does not disturb the streams or the install port.

3 M7 reservation
================

Every third M7 track over the block, one in each 192 nm, is reserved for the
NIC's buses that pass over it. The block routes on M2 to M7 and leaves those
tracks empty over its whole height. The LEF view shows the block's M7 as an
obstruction with those tracks open, and the chip's router may use only them.
M8 and M9 over the block carry the block's power mesh and no chip signals.

4 Power hook-up
===============

The block has one supply, VDD, and ground, VSS, with no power domains and no
switches. Its M8 and M9 mesh is fed from the chip's bumps on a 50 um grid,
about 8 by 4 sites over the block, half VDD and half VSS. The static IR drop
limit of 3% on each rail is used up inside the block, measured from the bump
points, so the bumps must land on the block's M9 stripes at those sites. A
drop above the bumps is the chip's.

5 Install port
==============

The install port is on the east edge, with its 514 pins spread along the full
edge and the 512-bit output register beside them. The connection table is far
to the east, so the 400 ps output budget covers the chip's wire to it and its
input register. kex_engine raises install_valid without waiting for
install_ready, and holds the record until it moves.

6 Interrupt
===========

ahb_irq is a level output in clk_fab, driven from a register. It is high while
any enabled sticky STATUS flag is set, as the interface specification gives it
(section 4), and goes to the NIC's interrupt controller in the clk_fab domain.
Revision B0 adds a flag that drives the same output.

7 Test mode and scan
====================

test_mode and scan_en are static in functional use and both 0. In test mode
the reset synchronizers hold their resets inactive and the SRAMs are disabled,
so the SRAM arrays are not tested through scan. The block has no memory
built-in self-test. Shift runs at 200 MHz on both clocks.

There are 16 chains, scan_in[i] to scan_out[i], of SDFH flops, which invert.
The chain lengths and polarities come from the stitched netlist and are
entered here when it is built.

.. table:: Scan chains

   =========  ========  ===============  ========================
   Chains     Clock     Length           Output polarity
   =========  ========  ===============  ========================
   0 to 14    clk_core  not yet built    not yet built
   15         clk_fab   not yet built    not yet built
   =========  ========  ===============  ========================

8 Hand-off views
================

The views below are built from a clean checkout by make, for revision A0 and
for revision B0. Liberty models cover the slow (SS) and fast (FF) corners in
the functional mode. Figures in them that rest on the SRAMs' typical-only
views are estimates.

.. table:: Hand-off views

   ===========================  ===============  ============================================
   View                         Make target      Content
   ===========================  ===============  ============================================
   GDS                          ``gds``          merged layout of the block
   LEF                          ``lef``          abstract with pins, obstructions and the
                                                 open M7 tracks
   Liberty, per corner          ``liberty``      timing model of the block's ports
   netlist                      ``netlist``      routed Verilog netlist
   SPEF                         ``spef``         parasitics of the routed block
   SDC                          ``sdc``          constraints of both modes
   all of the above             ``handoff``      all views of one revision
   ===========================  ===============  ============================================

The revision is chosen with ``REV=A0`` or ``REV=B0``.
