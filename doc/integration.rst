.. ============================================================================
.. integration.rst : notes for chip integration of kex_engine
.. ============================================================================

==============================
kex_engine: Integration Notes
==============================

kex_engine is a hard block with one flat level, built with three field lanes.
Its core is 391.66 um by 196.02 um (releases 1.1 and 1.2), and the die adds
2.16 um on each side, 395.98 um by 200.34 um. B0 keeps A0's outline. The core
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
asserted, because both resets act on clock edges. Either clock may stop while
neither reset is asserted. A register access then waits until both run.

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
ahb_irq is not reset by rst_fab_n and keeps following the flags. Revision B0
adds a flag that drives the same output.

7 Test mode and scan
====================

test_mode and scan_en are static in functional use and both 0. In test mode
the reset synchronizers hold their resets inactive and the SRAMs are disabled,
so the SRAM arrays are not tested through scan. The block has no memory
built-in self-test. Shift runs at 200 MHz on both clocks.

There are 16 chains, scan_in[i] to scan_out[i], of SDFH flops, which invert.
Each scan_out is driven by a buffer, so a chain of odd length inverts its data
and a chain of even length does not. The lengths follow the netlist. The table
gives them for layout run 38. They are restated from the stitched netlist of
the revision that is handed off.

.. table:: Scan chains, layout run 38

   =====================================  ========  ============  =========================
   Chain                                  Clock     Flops         Inverting
   =====================================  ========  ============  =========================
   0 and 7                                clk_core  1,365         yes
   1 to 6 and 8 to 14                     clk_core  1,366         no
   15                                     clk_fab   101           yes
   =====================================  ========  ============  =========================

check-scan shifts a pattern through every chain of run 38's final netlist in
simulation, and b0-scan through B0's, and every chain delivers it in both.

8 Hand-off views
================

The block is handed off in two revisions, A0 and B0. ``make handoff`` gathers
each revision's views into a folder of its own in the build folder,
handoff/A0 and handoff/B0, once ``make signoff`` has built both revisions from
a clean checkout and signed them off. The two folders hold the same files
under the same names. The figures in this section come from layout run 38,
from B0 cut on it, and from the views of both made by ``make views`` and
``make b0-views`` on the databases that the ``make signoff`` run of release
1.2 built and signed off (Run record: SRAM clock offset and clock skew,
layout run 38, section 4).

8.1 Revisions
-------------

Revision B0 is revision A0 with the two changes of kex_engine: Interface,
section 7, the issue order and the replay flag. They are wired in metal into
spare cells that A0 already placed, tied and clocked, on A0's final database.
Every instance, master, place, clock net and pin, the outline and the layers
below M1 stay as in A0, so both revisions have one LEF, and B0 fits a chip
floorplan made for A0 without change. The table compares the two revisions.

.. table:: A0 and B0 on layout run 38

   ===============================  =======================  ==========================================
   Item                             A0                       B0
   ===============================  =======================  ==========================================
   Function                         as kex_engine:           the same, with the issue order and the
                                    Interface gives it       replay flag of its section 7
   Spare cells used                 none                     19 gates and a flop for the issue
                                                             order, 9 gates and a flop for the
                                                             replay flag
   Nets routed again                none                     67, with no router violation
   Placement, clock tree and pins   as built                 unchanged
   Outline and layers below M1      as built                 unchanged
   LEF                              as built                 equal to A0's, byte for byte
   clk_core minimum period, SS      725.6 ps                 726.9 ps
   clk_core minimum period, TT      595.1 ps                 595.1 ps
   clk_core minimum period, FF      565.1 ps                 565.1 ps
   scan_out[15] from clk_fab        as built                 up to 17.5 ps slower at SS, 11.6 ps at
                                                             TT and 8.5 ps at FF
   ahb_hwdata[8] setup and hold     as built                 within 6.7 ps of A0's at SS, 4.0 ps
                                                             at TT and 2.9 ps at FF
   Other arcs of the models         as built                 within 1.3 ps of A0's at SS, 0.7 ps
                                                             at TT and 0.6 ps at FF
   ===============================  =======================  ==========================================

The minimum periods are those of the timing models (section 8.3), on the
flow's extraction. The last flop of chain 15, the register bridge's req_write,
also drives a spare gate of the replay flag's write decode in B0, so
scan_out[15] is slower there, and B0's model gives its arcs at other load
points than A0's. Why B0's checks of ahb_hwdata[8] differ was not traced. The
model figures come from a comparison of the Liberty tables at equal index
points, made outside the project's scripts. scan_out is used only in shift
mode, which the chip times on the netlist (section 8.3). That the placement,
clock tree, pins, outline and layers below M1 are unchanged is sign-off's
frozen check of B0, and ``make b0-xor`` found the 35 layers below M1 equal.

8.2 Files
---------

Each folder holds the files below. The rules named for each revision write
them in the build folder, and ``make handoff`` copies them.

.. table:: Hand-off files

   ==================================  ========================================  ============  ============
   File                                Content                                   A0            B0
   ==================================  ========================================  ============  ============
   kex_engine.v, kex_engine_pg.v       routed netlist, without and with supply   ``views``     ``b0-views``
                                       ports
   kex_engine.def                      final layout                              ``finish``    ``b0-layout``
   kex_engine.gds                      merged layout, SRAM cells empty           ``gds``       ``b0-gds``
   kex_engine.lef                      abstract (section 8.5)                    ``views``     ``b0-views``
   kex_engine_SS.lib, _TT, _FF         timing model of mode func, one a corner   ``views``     ``b0-views``
   kex_engine_SS.spef, _TT, _FF        parasitics of the routed block            ``views``     ``b0-views``
   kex_engine_func.sdc, _shift.sdc     constraints of each mode, as read on the  ``views``     ``b0-views``
                                       final layout with the SS parasitics
   signoff/report.json                 verdict, figures and every check's items  ``signoff``   ``signoff``
                                       of the revision's whole sign-off run
   signoff/timing/MODE/CORNER/\*.rpt   setup, hold, slew, capacitance, fanout,   ``signoff``   ``signoff``
                                       skew, period and pulse width reports
   signoff/drc/violations.txt          places of the DRC markers                 ``signoff``   ``signoff``
   signoff/routing/violations.txt      places of the routing check's markers     ``signoff``   ``signoff``
   SHA256SUMS                          hash of every other file in the folder    ``handoff``   ``handoff``
   ==================================  ========================================  ============  ============

The SRAM cells of the GDS are empty, because the kit's SRAM models have no
layout.

``make handoff`` never runs sign-off. It takes A0's reports from
build/signoff/kex_engine and B0's from build/signoff/kex_engine_b0, where
``make signoff`` writes them, and fails if a report is missing, comes from a
partial run, or records other hashes for the DEF and GDS than those of the
files handed off. It also fails if B0's LEF differs from A0's or if either
LEF fails ``make check-lef`` (``make b0-check-lef`` for B0). On the layout
named above, ``make handoff`` filled both folders, each with 13 files and 51
sign-off reports of a run that ended in SIGNOFF PASS on the DEF and GDS
handed off, and found B0's LEF equal to A0's.

8.3 Timing models
-----------------

Each Liberty model is written in a session of its own with only its corner's
libraries loaded, so no corner's delays enter another's model. A model is
read at the chip's matching corner in place of the block. It holds the
checks of each input and the arcs of each output against the clock of the
port's budget (section 1), the clock tree delays from clk_core
and clk_fab to the registers, the minimum period and pulse width of both
clocks, and the pin capacitances and limits. It is written in mode func
without the ports' driving cells, so that a driver's delay is counted once,
at the chip. scan_en and test_mode are held at 0 in that mode and have no
arcs, nor have the inputs that the block ignores and the outputs that it
ties. Shift mode is timed at the chip on the netlist with the SPEF and
kex_engine_shift.sdc.

The models are written with the block's derates in force, 5% on cell and net
delays (0.95 early, 1.05 late) and 10% on the SRAM cells, and with the
clocks' uncertainties. The writer folds these into the checks of the model,
not into its delay arcs, as the table shows.

.. table:: Derates and uncertainty in the models

   ===========================================  ===========  =====================
   Model content                                Derate held  Uncertainty held
   ===========================================  ===========  =====================
   Setup and hold checks of the inputs          yes          no
   Minimum period of clk_core and clk_fab       yes          yes (setup)
   Minimum pulse width of clk_core and clk_fab  yes          no
   Clock to output arcs                         no           no
   Clock tree delays, minimum and maximum       no           no
   ===========================================  ===========  =====================

A chip must therefore derate the model's delay arcs as it derates its own
cells, and must not derate its checks again. The table was found by writing
A0's SS model of run 18 twice more in one session, once with the derates
removed and once with the uncertainties at 0 as well. The output and clock
tree tables came out unchanged. Without the derates, the setup check of
entropy_valid at the smallest slews fell from -117.8 ps to -160.7 ps, its
hold check from 379.9 ps to 343.3 ps, and clk_core's minimum period from
733.2 ps to 690.2 ps. Without the uncertainties that period fell to 668.0 ps,
and the input checks did not move.

The extraction rules have one model, so the three SPEF files hold the same
parasitics. The SDC files set each port's delay from a register's clock pin,
the one at the mean clock arrival, so they fit only the netlist of their own
revision (B0's name other registers than A0's). Figures that rest on the
SRAMs' typical-only views are estimates. The models have not been compared
with flat timing of the netlist at a chip.

8.4 Clock crossings at the chip
-------------------------------

No arc of a model crosses between clk_core and clk_fab. Every port with an
arc is related to its budget's clock alone, in all six models. The crossings
lie inside the block, under two exceptions of the block's constraints: a
maximum delay of one clk_core period (740.7 ps) without clock latency from
either clock to the other, and no hold check between them. The block's
sign-off times them. The model writer warns that it leaves out exceptions
that name an end point, which these two do, but no arc of the model depends
on them.

A chip that times the block with its models applies nothing for the
crossings, and its clocks at clk_core and clk_fab may be related or not. A chip that times the block flat, on the netlist and SPEF, must carry
both exceptions for the paths between the block's own registers, as the SDC
files give them. Written from clock to clock, as in the block, they would
also relax the chip's own paths between the same two clocks, so the chip
restricts them to the block's instance (for example to its registers' data
pins). If the chip declares the two clocks asynchronous, the crossings inside
the block go untimed there, and rest on the block's sign-off alone. The reset
inputs rst_core_n and rst_fab_n are asynchronous, with a maximum delay of one
period of their own clock and no hold check.

8.5 Abstract and power
----------------------

The LEF shows every layer that the block uses as an obstruction over the whole
die, except M7, where only the block's own tracks are blocked, over the full
height at wire width. The reserved tracks of section 3 are left open.
``make check-lef`` and ``make b0-check-lef`` read the LEF and check both. On
run 38, 2,063 reserved tracks are open, none is covered by an obstruction or
a pin, and all 4,124 of the block's own tracks are blocked. B0's ECO routes
under the same M7 blockages as A0, and B0's LEF is byte-equal to A0's, so the
same LEF serves B0.

VDD and VSS are pins of the LEF and carry the block's mesh from M1 to M9. The
chip connects to them only on the M9 straps, through the bumps of section 4,
and section 3 gives the layers that it may route over the block. The netlist
with supply ports (kex_engine_pg.v) gives VDD and VSS as ports of the block.
