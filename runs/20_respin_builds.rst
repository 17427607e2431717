Run 20: release 1.2 builds
==========================

Release 1.2 is the whole flow of release 1.1's RTL with spare cells, decap
cells and a clock non-default rule (plan, "Release 1.2: base-layer
respin"). This run built it five times, each from synthesis to the views
of the ECO round, in about 15 minutes a build, after the fifth review.
Release 1.1 was rebuilt from commit b63b914 in ``build/release_1.1`` by
``make release_1.1`` in 16 minutes 32 seconds, and its DEF matched run
19's checksum::

  build/release_1.1/build/aurillac_vpr/eco_serial/final.def: OK

Both bad inputs of that rule were run once in a clone. With
``RELEASE_1_1`` set to a commit that does not exist it stopped with
"release 1.1 (commit 1111...) is not in this checkout". With
``RELEASE_1_1_DEF_SHA256`` set to zeros, on a copy of the build whose
final database had been removed, it stopped with "the rebuilt release 1.1
differs from run 19's layout" and deleted the database that it had
written again.

Pins
----

The first floorplan of release 1.1's RTL, with the pin placer as in
release 1.0, put 1,068 of 1,419 pins elsewhere than release 1.1 (fifth
review, V1). The floorplan now places every pin from
``flow/aurillac_vpr/pins.csv``, which ``scripts/pin_table.py`` wrote from
release 1.1's DEF. The floorplan DEF's pins equal the table's, and the
floorplan check (``--pin-table``) finds the 1,068 moved pins in the old
floorplan DEF of run 19's build.

Builds
------

========================================= ========= ========= ========= =========
figure                                    A         B         D         E
========================================= ========= ========= ========= =========
clock rule                                3x space  builder   2x space  builder
                                          M4 to M7  2x, all   M4 to M7  2x, all
                                          after     layers    at the    layers,
                                          repair              tree      detours
global route, gcell edges over capacity   445       492       445       492
hold buffers, tree stage                  5,959     5,959     5,959     5,959
hold buffers, global route repair         6,131     2,365     6,131     2,365
hold buffers at the end (share of area)   13,734    9,387     stopped   9,384
                                          (8.95%)   (6.24%)             (6.24%)
func setup at SS after the ECO round, ps  +3.0      +4.0      stopped   +4.0
register clock skew at SS, ps             42.3      68.6                43.7
port register from the mean at SS, ps     18.8      49.5                22.5
========================================= ========= ========= ========= =========

Release 1.0's build of run 17 took 4,828 hold buffers at the tree stage,
1,659 in the repair on global routes, and 7,956 in all (5.46%).

Build A gave every upper-level clock net (811) three times the spacing
on M4 to M7, set by the flow after the tree's repair. Global routing was
less crowded than release 1.0's (445 gcell edges over the adjusted
capacity against 846), but the repair on global routes found 2,243 hold
ends against 619 and took 6,131 hold buffers, so the block ended at
8.95% of cell area against the limit of 8%. The sign-off command's
checks of this layout that ran (22 asked; the run was stopped in sdc)
passed, drc and lvs with the decaps and routing with the rule among them.
Builds C (twice the spacing on M4 to M7, after repair, stopped at its
global route) and D (the same rule set as soon as the tree stood) routed
globally and repaired exactly as A did, so the spacing factor and the
moment of setting it were not the cause.

Build B let the tree builder set its own rule (twice the spacing at the
least width on every layer, ``-apply_ndr full``) on every level above the
registers. Its global route differed, and the repair on global routes
found 1,010 hold ends and took 2,365 buffers: 6.24% at the end. But the
lane 5 egress registers behind one gate took their clock 49.5 ps after
the mean at SS, against the 30 ps allowed at a port register::

  clkbuf_2_0__f__015654_/Y (BUFx12f_ASAP7_75t_L)    24.5  1271.4
  clkbuf_leaf_0__015654_/Y (BUFx4f_ASAP7_75t_L)     62.5  1333.9
  g_lane[5].u_egress.entry1[73]$_DFF_P_/CLK          0.6  1334.6

The net between those two buffers was routed for 206.2 um over a span of
58.5 um: up M7 to the north edge, across on M6 at y = 84.1 um and back.
The lane ports' band had no M6 track with room for the rule between x =
183 and 220 um. One more ruled net, of 811, took such a detour (113.3 um
for 43.1 um). Build A had routed the same net in 70.3 um.

Build E is B with a step after the detailed route (``flow/lib/route.tcl``,
"CLOCK DETOURS"): a ruled net routed over twice its span and 20 um loses
the rule and is routed again. It found the two nets, left no detour, and
the port registers came to 22.5 ps from the mean. Its ECO round met every
margin in its first round. The back-end checks passed on it (hold
buffers 6.24%, SLVT 4.78%, clock report, spare check), as did the test-mode
checks on build B's netlist, and the sign-off command's early run on its
placed DEF. E's flow is commit a28f21b, which release 1.2 builds.

Spares and decaps
-----------------

From the spare check on build E's final DEF (``make backend_checks``):
30 clusters, 480 spare cells and 30 tie cells, 62.55 um2, 0.52% of the
cell area; every row site within 40.46 um of a cluster centre (the
farthest at the south edge below the thinned column, limit 45 um). 33,450
decap cells, 5,955 um2, 51.9% of the free area. Placed utilization is
55.73% without spares and decaps, 55.97% with spares (as sign-off counts
it) and 78.83% with spares and decaps. The decap count of the route stage
and of the final DEF are equal in build A (32,734 each), so the ECO round
kept them (fifth review, V2).

Worst paths of build E
----------------------

From the ECO round's own timing at SS and FF (sign-off's figures are in
the release run's record)::

  func setup at SS   +4.0 ps  lane_out_ready[3] (port) to g_lane[3].u_egress.u_gate2.group1.u_icg (clock gate enable)
  func setup at SS   +9.2 ps  g_lane[0].u_ingress.head_tag[3] to g_lane[5].u_ingress.head_data[30]
  func hold at FF   +11.8 ps  lane_out_ready[1] (port) to g_lane[1].u_egress.valid0

The worst setup path is a port budget into a clock gate's enable, whose
clock comes early at the gate. Release 1.1's worst was +28.8 ps, in the
reduction tree. The new netlist's own placement and tree, and the hold
buffers that scan hops between clock gates took (4,491 against 3,188),
take the rest. Nothing here was tuned to recover it.

Not run
-------

The sign-off command ran in full only on the release build (run 21).
The causes of the different global routes of A and B were not found
beyond the rule's layers: the global router and the estimates are the
tool's own.
