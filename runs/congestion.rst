.. ============================================================================
.. congestion.rst : global route overflow and congestion, layout run 5
.. ============================================================================

============================================
Run record: routing congestion, layout run 5
============================================

Layout run 5 (one lane, full size) was routed globally by two routers. The
flow's router ran in the route stage, once on the clock tree database and
once after timing repair. OpenROAD's global router ran through
``make congestion`` on the clock tree stage's DEF of the same run, and drew
the congestion map of section 4. The lane channel carries the multiplier's
datapath and the escapes of the four lane banks, 521 signal pins each on M4,
about 2,080 pins in all, so the channel was the place to watch.

1 Runs
======

Both routers used the route stage's layers and adjustments, with the NIC's M7
tracks held by the floorplan's blockages. Each read the slow libraries and the
flow's constraints, so on the clock tree stage each found the 4,146 clock nets
and kept them on M4 to M7. The runs are listed below.

.. table:: Global routes of layout run 5

   ================================  ====================  ==========  ===========  =============
   Route                             Input                 Nets        Wire (um)    Overflow
   ================================  ====================  ==========  ===========  =============
   flow's router, first              clock tree database   125,928     1,605,788    111 tracks
   flow's router, after repair       repaired database     128,825     1,606,677    134 tracks
   OpenROAD, ``make congestion``     clock tree DEF        125,928     1,677,495    0
   OpenROAD, placed DEF              placement DEF         116,986     1,412,003    0
   ================================  ====================  ==========  ===========  =============

The flow's router took under 10 s a route. OpenROAD's router took 7 minutes
on one thread (``THREADS=1``) and the whole target about 8. The placed DEF
was routed only to see what the clock tree adds. Its 4 clock nets are the
roots before the tree is built, and the clock tree stage adds 8,942 nets and
19% of wire. A second run of the target on the clock tree DEF gave the same
summary and a picture identical byte for byte.

2 Overflow by layer
===================

The usage and the overflow of each layer are given below, the overflow in
tracks. The routers
derate capacity in their own ways (the flow's router counts 898,287 M2 tracks
and OpenROAD 940,290, while M5 is 1,558,402 against 1,385,732), so their
figures can be compared by place but not track for track.

.. table:: Overflow and usage by layer, layout run 5

   =====  =========  ==========  ==========  ===========  ==========  ==========
   Layer  Direction  Flow's      Flow's      Flow's       OpenROAD    OpenROAD
                     router,     router,     router,      usage       overflow
                     usage       first       repaired
   =====  =========  ==========  ==========  ===========  ==========  ==========
   M2     H          27.20%      37          54           44.55%      0
   M3     V          33.98%      3           4            44.04%      0
   M4     H          41.18%      26          20           38.08%      0
   M5     V          25.68%      0           0            27.50%      0
   M6     H          45.01%      39          56           32.80%      0
   M7     V          14.95%      6           0            10.40%      0
   Total             32.11%      111         134          34.02%      0
   =====  =========  ==========  ==========  ===========  ==========  ==========

The flow's router counts overflow against the derated capacity. Every
overflowing gcell edge of run 5 still had free tracks within the share that
the adjustments hold back, and detailed routing ended with no violation.
OpenROAD's router ended with none, as its own report shows::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              940290        418885           44.55%             0 /  0 /  0
   M6             1291924        423756           32.80%             0 /  0 /  0
   Total          7252027       2467211           34.02%             0 /  0 /  0

3 Hot spots
===========

Each overflow marker of the flow's router gives a gcell and a direction. The
markers are summed by place below, with x and y in um from the die origin.
All but 9 tracks of the first route are horizontal.

.. table:: Overflow of the flow's router by place, layout run 5

   ================================================  ======================  ======  ========
   Place                                             Extent (um)             First   Repaired
   ================================================  ======================  ======  ========
   west face of the west lane banks, fence side      x 187.5 to 189.8,       39      56
                                                     y 76 to 155
   lane bank pin faces at the channel                x 217.7 to 221.7 and    28      28
                                                     275.9 to 278.2
   state bank pin face, east side of hash channel    x 139.7 to 141.9        26      26
   transcript bank pin face, west side of channel    x 110.6 to 111.2        2       2
   hash channel between the pin faces                x 124 to 139.7          6       4
   outer edges of the hash columns                   x 94 and 170 to 174.4   3       12
   east edge of the lane tile above the east banks   x 309.5 to 310.1,       7       6
                                                     y 140 to 148
   all                                                                       111     134
   ================================================  ======================  ======  ========

OpenROAD's map gives, for each gcell of 0.57 um, the demand over the track
capacity of all layers in its busier direction, in percent. The make target
sums the map by zone, taking each gcell into the first zone of the table
below that holds its centre. The zones follow the floorplan of kex_engine:
Specification, section 12.2. The lane channel lies between the lane bank
columns (x 221.6 to 276.6 um), the bank sides are the rest of the lane tile
outside the banks, and the hash channel lies between the transcript column and
the state banks (x 111.3 to 141.3 um).

.. table:: OpenROAD's congestion map by zone, layout run 5

   ===================  ======  ==============  ==============  ==============  ==============
   Zone                 Gcells  Placed DEF,     Clock tree DEF  Clock tree DEF  Clock tree DEF
                                90% or more     mean            90% or more     100%
   ===================  ======  ==============  ==============  ==============  ==============
   SRAM macros          50,498  13,535          88.9%           24,836          318
   lane channel         25,632  213             73.2%           792             5
   lane tile, sides     12,688  124             78.9%           3,282           159
   south strip          5,616   0               58.2%           8               0
   install edge         8,484   7               53.3%           123             1
   hash channel         15,529  3,367           75.1%           3,299           34
   hash zone, columns   7,337   1,113           69.5%           1,069           13
   nonce zone           16,321  5               55.0%           3               0
   west strip           20,510  0               40.0%           0               0
   west zone, other     8,790   297             76.3%           1,290           8
   core edge            6,495   0               36.1%           65              0
   ===================  ======  ==============  ==============  ==============  ==============

The two routers agree on the places. Gcells that OpenROAD fills to 100% lie
over the transcript and state columns (x 95 to 160 um), over and north of the
west lane banks (x 185 to 222 um, most of them at y 140 to 169 um, above the
banks) and at the east banks' pin face (x 275 to 280 um). The hash channel is
as full in the placed DEF as in the clock tree DEF. The lane tile's sides and
the west zone between the hash columns and the lane fill up only once the
clock tree is in.

4 Congestion map
================

The map below was made by ``make congestion`` on the clock tree DEF of layout
run 5. Wires and tracks are hidden, and the colour runs from blue (empty) to
dark red (100%).

.. figure:: congestion.png
   :width: 100%

   Routing congestion of layout run 5 after the clock tree, from OpenROAD's
   global route. The hash and nonce banks are in the west zone, the lane tile
   with its two bank columns in the centre and the install banks at the east
   edge.

The banks block M1 to M4, so over them only M5 to M7 are left, and the map
shows every bank close to full. That is expected over macros and is not by
itself a hot spot.

5 Meaning for routing
=====================

The lane channel is not where routing is tightest at one lane. Its 2,080 M4
pin escapes show as 28 tracks of overflow at the two pin faces and a mean of
73% in OpenROAD's map, and detailed routing closed there. The tightest place
is the west side of the lane's west bank column. Signals between the west
zone and the lane must cross that column. Over its 94.6 um of banks the only
horizontal layer left is M6, apart from the 1 um gap between the two banks,
so the routes pile up at the fence edge or detour round the north end of the
column. The second place is the state banks' pin face on the east side of
the hash channel.

Run 5 routed with no violation, so these margins hold at one lane. At more
lanes every tile meets the same crossing. A wider gap in the west bank column
and a wider passage north of the banks are the layouts to try. Timing repair
raised the overflow from 111 to 134 tracks, most of it at the west face of
the lane banks (39 to 56), which was not traced to particular buffers.

6 Not checked
=============

OpenROAD's router was not run on the layout after timing repair. The DEF
that the route stage writes after repair had been replaced by a later layout
run before it was copied, so the repaired layout has the flow's router's
figures alone. OpenROAD's router ran with the platform's layer
resistance and capacitance and no parasitic estimate, so its choice of
timing-critical nets can differ from the flow's. The overflow markers of the
flow's router give a gcell and a direction but no layer. No run at more than
one lane was made.
