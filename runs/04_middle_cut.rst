Run 04: global routing across the macro pairs, clock tree and grid vias
=======================================================================

The first run on the committed RTL (3354c91) stopped in global routing, after
the clock tree and repair had added about 7,000 hold buffers::

  [WARNING GRT-1285] 2736 nets must cross the edge of the area from (0.0, 0.0)
    to (205.2, 85.3) um, but at these settings the router counts 2166 tracks
    across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

The cut at x = 205 um runs through the lane 4 and 5 macro pair. M1 to M4 are
blocked there for 28 um of the 81 um height, so only M6 and the rows above
the pair carry wires east to west, and the flow held back a quarter of every
layer's tracks. We routed the placed database globally with less held back:

=========== ==================================================================
held back   global route of the placed database
=========== ==================================================================
0.25        fails after the tree and repair (above)
0.10        passes, 949 gcell edges over the reduced capacity, all with free
            tracks
0.00        passes with no edge over capacity
=========== ==================================================================

The flow now holds back 0.10. Placement with -routability_driven was tried at
the same time and did not remove the cut. Placement regions that keep each
lane's cells in its own eighth of the core were also tried, but the placer
closes every region to all other cells (GPL-0303), so a lane region of full
height leaves no room for the tree and port buffers. That idea was dropped.

Clock tree
----------

With the flow's 40 ps skew bound the tree spread 66 ps at SS, so port
registers stood 41.3 ps from the mean, and the macro gates, though all hung
on the earliest trunk net the ranking offered, left three macros short of the
45 ps lead at FF. The hang now always tries the trunk nets of the first two
levels, tries three gate cells on each net (ICGx5 in LVT and SLVT, ICGx8DC in
SLVT), aims at the middle of the SS window and charges a lead under 55 ps at
FF heavily. The skew bound is 20 ps.

==================================== ============= =============
after the tree, estimated wires       40 ps bound   20 ps bound
==================================== ============= =============
register skew SS / FF (ps)            66.4 / 61.8   43.9 / 48.8
mean insertion SS (ps)                330.8         390.0
port registers from the mean (ps)     41.3          23.6
least macro lead at FF (ps)           39.9          55.2
setup WNS SS (ps)                     2.9           12.7
clock report                          FAIL (5)      PASS
==================================== ============= =============

Grid vias
---------

The stacked vias from the M5 straps to the 2 um M8 straps spanned the whole
strap, which left M6 and M7 pads 1.9 um tall, over M6's 640 nm limit. They are
now held to 8 rows of cuts (a 600 nm pad). We checked the floorplan's grid
with the kit deck's rules for M5 to M9 and V5 to V8:

============ ================= =================
rule          full-strap stack  8 rows of cuts
============ ================= =================
M6.W.2        1,449             0
V7.M7.EN.1    0                 0
V5.M6.AUX.2   68                10
V7.M8.AUX.2   128               16
============ ================= =================

The two AUX rules are among those that stock blocks break too. The 29
V7.M7.EN.1 markers that sign-off had found on the earlier routed layout do not
show on a grid without signal wires, so this check cannot clear them.
Sign-off's own drc run on the routed layout is in the next
record.
