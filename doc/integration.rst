Aurillac-VPR integration notes
==============================

Aurillac-VPR is delivered as one hard block, placed between the lanes'
register-file slices to the south and the issue and load-store logic to the
north. These notes give what chip integration needs to place, connect, time
and test it. The ports and their rules are in the interface note. The
current release is 1.3, a metal-only change of release 1.2. Figures of
release 1.3 are those of run 23, and the other figures are those of run 21,
the sign-off of release 1.2 (commit d5a00f8), unless another run is named.

Changes in release 1.3
----------------------

Release 1.3 is a metal-only change of release 1.2. It adds one register
field for bring-up and mends the hold of the register port's inputs when
the chip drives them with no cell in between, with 36 of release 1.2's
spare cells and new wires only. Every cell stands where it stood in
release 1.2, with the same master.

- Register map: STATUS[3] (illegal_issue) is new. It is set when the issue
  port accepts issue_op 7, vrgatherei16 at SEW 8 with eight registers, or
  a non-reduction whose issue_vd is not aligned to its group, and a core
  reset clears it (interface note, "Illegal issue flag"). With legal
  traffic it stays 0 and the block behaves as release 1.2.
  ``make equiv-release-1.2`` proves release 1.3's RTL with the flag held at
  0 equal to release 1.2's RTL, register by register.
- Masks: the base layers, M7 to M9 and V6 to V8 are unchanged. M1 to M6
  and V1 to V5 change. M6 and V5 change where the router drew branches
  from the M6 runs of six input buffer outputs of the issue port (87 um of
  M6 and 11 V5 vias net). The chip's mask order therefore takes new M1 to
  M6 and V1 to V5, 11 masks (``make mask_changes``, figures below).
- Pins: unchanged. Ports, pin shapes, pin order and outline equal release
  1.2's (sign-off's frozen check in run 23), and so do the supply straps.
- Scan: the flag's flop is on chain 5, between issue_hold and
  bist_pending, which grows from 939 to 940 flops. An inverter after it
  keeps the chain's inversion. A load now takes 940 shift edges of each
  group, and test patterns must be generated again for chain 5.
- Port timing: every issue input still meets only buffers at its port.
  The decode takes most of its inputs behind release 1.2's input buffers,
  whose port loads are unchanged, and issue_lmul[0] and issue_vd[2] each
  gain a spare buffer or inverter on the port net, so their input
  capacitance grew (below). The register port's inputs meet hold without
  a port driver in every mode (see Models against the block).
- Views: every view is delivered again, from the ECO's layout. The GDS
  differs from release 1.2's in metal only.

Pin capacitance of the issue inputs, in the func model at SS (fF, the
views of run 23):

============= =========== ===========
port          release 1.2 release 1.3
============= =========== ===========
issue_valid   1.79        1.79
issue_op[0]   1.20        1.20
issue_op[1]   6.63        6.63
issue_op[2]   1.33        1.33
issue_op[3]   6.41        6.46
issue_sew[0]  1.66        1.66
issue_sew[1]  1.30        1.31
issue_lmul[0] 7.85        16.64
issue_lmul[1] 1.06        1.06
issue_vd[0]   1.86        1.77
issue_vd[1]   1.77        1.77
issue_vd[2]   6.57        14.72
============= =========== ===========

issue_lmul[0] and issue_vd[2] carry the spare buffer and inverter. The
other ports' nets are unchanged, and their figures move by up to 0.09 fF
with the coupling to the ECO's new wires nearby.

Wire that the ECO added and removed, by layer, from the two DEFs
(``scripts/mask_changes.py``, run 23). The nets are the 66 that the ECO
changed, 36 of them new:

====== ============ ============== ========== ============ ====
layer  wire added   wire removed   vias added vias removed nets
       um           um
====== ============ ============== ========== ============ ====
M1     0.0          0.0                                    65
V1                                 126        92           65
M2     71.2         41.4                                   66
V2                                 185        76           61
M3     85.1         23.7                                   61
V3                                 145        19           48
M4     727.4        48.2                                   48
V4                                 160        5            36
M5     193.6        5.4                                    36
V5                                 13         2            6
M6     141.3        54.3                                   6
M7-M9  0            0                                      0
V6-V8                              0          0            0
====== ============ ============== ========== ============ ====

M1 changes by the pads of the V1 vias only.

Changes in release 1.2
----------------------

Release 1.2 is a base-layer respin of release 1.1. The whole flow was run
again from release 1.1's RTL, which is unchanged, and three things were
added for the chip's later fixes and for its supply and clock: spare cell
clusters, decoupling cells in the free sites and a non-default rule on the
upper levels of the clock tree.

- Register map: unchanged. The RTL is release 1.1's, and sign-off proved
  the final netlist equal to it (run 21).
- Pins: unchanged. The ports, pin shapes, pin order and outline equal
  release 1.1's (sign-off's frozen check in run 21, against release 1.1's
  DEF rebuilt from commit b63b914, whose checksum matched run 19's). The
  macros stand where they stood, and the supply straps of the two DEFs are
  identical.
- Layout: every cell is placed anew. Against release 1.1 the frozen check
  counts 12,421 cells added, 10,100 removed, 43,278 resized and 70,890
  moved, and 88,622 nets routed again. Any placement, parasitics or timing
  that the chip kept from release 1.1 must be replaced.
- Scan: the chains are stitched again on the new placement. There are
  still 16 chains of 934 to 939 flops, with the lockup latches of group 3,
  but the order of the flops follows the new placement and no chain holds
  an inverter. Test patterns must be generated again from the delivered
  netlist.
- Views: every view is delivered again (GDS, LEF, netlist, SPEF, the three
  SDCs and the six Liberty models).
- Port timing: every port path moved (see the model check and the port
  budgets under Results). The worst functional setup path at SS now starts
  at a port, lane_out_ready[3] into the clock gate of lane 3's egress, with
  17.4 ps left. Release 1.1's worst port path had 44.9 ps, also from
  lane_out_ready (lane 7, into the scheduler). The worst lane
  output is lane_out_data[94] with 139.4 ps (release 1.1: 372.2 ps for the
  lane_out_data bus). In the model check at SS in func, issue_lmul[1] loses
  10.2 ps of setup slack and lane_out_data[511] 9.2 ps, and the hold slack
  of issue_ready falls by 46.9 ps and that of reg_addr[0] by 53.7 ps.
  The delay cells that release 1.1's ECO put on the register port's inputs
  are not in the new layout, and reg_addr[0] now meets hold in shift and
  capture only with a port driver (see Models against the block).
- Spare cells: 30 clusters of 16 spare cells and a tie cell, for metal-only
  fixes (see Spare cells).
- Decoupling cells: 33,450 cells in the free sites (see Decoupling cells).
- Clock rule: the upper levels of the clock tree are routed at twice the
  least spacing (see Clock tree).

Release 1.1 added one register bit for bring-up, MODE[1] (serial), which
runs one operation at a time (see the interface note). It was built as a
functional ECO on release 1.0's routed database. Its reset value is 0, and
with 0 the block behaves as release 1.0: release 1.1's RTL with the serial
register held at its reset value is proved equal to release 1.0's RTL,
register by register (``make equiv-release-1.0``, run 20). MODE[31:2] read as 0 and are ignored. Note
that software which wrote all ones to MODE on release 1.0 also sets serial
mode.

Views
-----

``make handoff`` collects the views of the routed block into
``build/aurillac_vpr/handoff/``, and ``make eco_status_checks`` those of
release 1.3 into ``build/aurillac_vpr/handoff_status/``, with the same
names:

=============================== ==============================================================
file                            contents
=============================== ==============================================================
aurillac_vpr.gds                layout, with the standard cells and the ten macros as instances
aurillac_vpr.lef                abstract: outline, pins, obstructions on M1 to M7, and the M8
                                and M9 straps as shapes of VDD and VSS
aurillac_vpr_MODE_CORNER.lib    timing model of each mode (func, shift, capture) at SS (slow)
                                and FF (fast), six in all
aurillac_vpr_MODE.sdc           constraints of each mode as sign-off times the block, three
                                in all
aurillac_vpr.v                  final netlist
aurillac_vpr_slow.spef,         extracted parasitics
aurillac_vpr_fast.spef
pin_order.csv                   every pin with its edge, layer and position, in order along
                                each edge (1,417 pins in run 21)
=============================== ==============================================================

Each SDC is the mode's constraint file read into the routed block after its
parasitics and written back in one file, with nothing sourced. Its port
budgets count from the clock pin of one register near the mean clock
arrival (``-reference_pin``), so it serves the block's own netlist, for
example in flat timing of the chip.

Each timing model is written from the routed database and its SPEF in a
session that holds only its corner and its mode, so the fast model never
takes the slow clock-to-output. The model's SDC is the mode's SDC without
the ``set_driving_cell`` lines, because the writer would count the port
driver into every arc. All three modes are delivered, since the chip times
its scan and capture paths to the block as well as its functional ones.
The chip uses the models as follows:

- The chip applies its own 5% derate to the models, as sign-off does to the
  block. The models' setup and hold checks already contain the block's
  derated paths, but their clock-to-output arcs are written without a
  derate.
- Every arc of every model is related to clk (or clk_reg for the register
  port in func). In shift, scan_in[4g+3:4g] and scan_out[4g+3:4g] of group
  ``g`` move only on the group's own edge, one test clock cycle in four, so
  the chip times them as multicycle paths of four test clock cycles (setup
  4, hold 3).
- The models count every arc from the block's clk pin, while the SDC's
  port budgets count from a register near the mean clock arrival. In run 21
  the mean arrival of clk in func was 314.6 ps after the clk pin at SS and
  189.9 ps at FF. A chip that times the block through its models needs no
  such offset.
- The models leave out the exceptions with ``-to``, which the chip gives
  again. In func these are the 1.0 ns bound on scan_out and the 700 ps
  bound on scan_phase, both from the clk pin.

Memory macros
~~~~~~~~~~~~~

The ten memories are the kit's fakeregfile_64x64 and fakeregfile_128x64
macros. They have no layout in the kit, so the GDS holds them as empty
instances of their LEF outline, and DRC and LVS take them as black boxes.
Their Liberty is typical only, and sign-off times them with a 10% derate
each way. Timing through the macros is therefore an estimate. Power and IR
drop are estimates too, because the macros' power is only what that Liberty
and the specification's 2.0 mW (64x64) and 2.5 mW (128x64) give.

A chip that uses real memories must replace the macros, run DRC and LVS
with their layout, and time the block and check its drop again. Hold at the
macro inputs is met by clocking each macro ahead of its registers, by at
least 45 ps at FF for the kit's 50 ps hold requirement. In run 21 the lead
was 50.0 to 69.9 ps at FF and 89.8 to 111.4 ps at SS (the flow's final
clock report of the released layout), against 56.8 to 66.9 ps and 88.0 to
105.2 ps in release 1.1. The least lead is now at the gather index macro
u_index.u_index_high. A real memory's hold requirement must be checked
against it.

Models against the block
~~~~~~~~~~~~~~~~~~~~~~~~

``make model_check`` (scripts/model_check.py, which ``make handoff`` runs)
times a few port paths in each mode and corner twice: on the routed block
with its SPEF and the model's SDC, and through the Liberty model in a
wrapper netlist whose ports take the same budgets from the clock port. The
block credits clock reconvergence between the launching register and the
budget's reference register, which the model cannot, so a model may read
short by up to that credit but never over. The credit is at most the
early-late spread of the reference register's clock path, so the check
fails where a model reads more than 1 ps above the block, or further below
it than that spread and 0.5 ps of rounding. In run 21 the spread was
49.4 ps at SS and 27.9 ps at FF in func and capture, and 50.3 ps and
28.5 ps in shift. The check must also fail with the fast functional model
in place of the slow one, which it did in run 21 (13 paths outside or
unmatched).

The figures below are those of the model check in run 21 (commit d5a00f8),
which passed with a largest difference of 49.1 ps (scan_phase[0] in shift
at SS). Slack in ps, func, without port drivers:

==================== ====== ======== ======== ======== ========
port                 check  block SS model SS block FF model FF
==================== ====== ======== ======== ======== ========
lane_in_data[0]      setup  363.0    363.0    489.4    489.4
lane_in_data[0]      hold   73.7     73.7     29.0     29.0
lane_out_data[511]   setup  392.5    390.3    505.2    504.0
lane_out_data[511]   hold   99.7     97.6     42.2     41.1
issue_lmul[1]        setup  127.6    127.6    296.0    296.0
issue_lmul[1]        hold   36.5     36.5     21.7     21.7
issue_ready          setup  289.7    282.5    406.6    402.1
issue_ready          hold   106.5    99.6     46.9     42.7
reg_addr[0]          setup  1852.1   1852.1   1907.1   1907.1
reg_addr[0]          hold   23.5     23.5     11.1     11.1
reg_rdata[0]         setup  1772.9   1748.5   1875.2   1863.6
reg_rdata[0]         hold   156.0    131.9    74.0     62.4
scan_in[4]           setup  1115.5   1115.5   1071.5   1071.5
scan_out[12]         setup  626.0    625.6    804.0    803.8
scan_phase[0]        setup  188.1    187.5    404.4    404.2
==================== ====== ======== ======== ======== ========

Model slack minus block slack in every mode, in ps, run 21 (the scan ports
have no hold check in func):

==================== ====== ======= ======= ======== ======== ========== ==========
port                 check  func SS func FF shift SS shift FF capture SS capture FF
==================== ====== ======= ======= ======== ======== ========== ==========
lane_in_data[0]      setup  0.0     0.0     0.0      0.0      0.0        0.0
lane_in_data[0]      hold   0.0     0.0     0.0      0.0      0.0        0.0
lane_out_data[511]   setup  -2.3    -1.2    -2.3     -1.2     -2.3       -1.2
lane_out_data[511]   hold   -2.1    -1.2    -2.1     -1.2     -2.1       -1.2
issue_lmul[1]        setup  0.0     0.0     0.0      0.0      0.0        0.0
issue_lmul[1]        hold   0.0     0.0     -15.0    -9.5     0.0        0.0
issue_ready          setup  -7.3    -4.4    -14.0    -9.0     -7.3       -4.4
issue_ready          hold   -6.9    -4.3    -13.6    -8.8     -6.9       -4.3
reg_addr[0]          setup  0.0     0.0     0.0      0.0      0.0        0.0
reg_addr[0]          hold   0.0     0.0     0.0      0.0      0.0        0.0
reg_rdata[0]         setup  -24.5   -11.6   -7.2     -4.5     -13.7      -8.9
reg_rdata[0]         hold   -24.1   -11.6   -6.8     -4.2     -13.4      -8.7
scan_in[4]           setup  0.0     0.0     0.0      0.0      0.0        0.0
scan_in[4]           hold                   0.0      0.0      0.0        0.0
scan_out[12]         setup  -0.4    -0.2    -2.5     -1.6     -13.8      -9.1
scan_out[12]         hold                   -2.1     -1.2     -13.4      -8.7
scan_phase[0]        setup  -0.6    -0.3    -49.1    -27.9    -7.4       -4.5
scan_phase[0]        hold                   -48.9    -27.8    -7.2       -4.5
==================== ====== ======= ======= ======== ======== ========== ==========

Without a port driver, reg_addr[0] misses hold in the test modes on the
block and in the model alike: -9.0 ps at SS and -4.9 ps at FF in shift,
and -6.6 ps and -3.8 ps in capture. Sign-off times every input with its
BUFx2_ASAP7_75t_R driver and measures 33.4 ps (SS) and 13.0 ps (FF) in
shift at that input. Release 1.1's ECO had put delay cells on three of the
address inputs. The new layout has none, and its repair, like sign-off,
times the inputs with that driver. The chip must therefore time the
register port's inputs in shift and capture with its own driver and wire,
and pad them if they come from a flop close by.

Release 1.3 mends that. Its model check (``make eco_status_checks``, run
23) times every register and issue input without a port driver in each
mode at SS and FF, and fails unless every register input meets hold. Hold
slack in ps; reg_wdata[31:2] drive nothing:

============ ======= ======= ======== ======== ========== ==========
port         func SS func FF shift SS shift FF capture SS capture FF
============ ======= ======= ======== ======== ========== ==========
reg_req      50.2    23.5    17.5     7.5      19.9       8.5
reg_write    111.4   52.2    78.7     36.1     81.0       37.2
reg_addr[0]  121.5   58.1    88.8     42.1     91.1       43.1
reg_addr[1]  95.7    50.7    63.1     34.7     65.4       35.7
reg_addr[2]  107.3   54.0    74.6     37.9     77.0       39.0
reg_addr[3]  112.1   55.7    79.4     39.7     81.7       40.8
reg_addr[4]  88.9    47.3    56.2     31.3     58.5       32.3
reg_addr[5]  102.8   52.7    70.1     36.7     72.5       37.7
reg_wdata[0] 93.3    46.2    60.6     30.1     62.9       31.2
reg_wdata[1] 107.1   44.8    74.4     28.8     76.7       29.8
============ ======= ======= ======== ======== ========== ==========

The least is reg_req in shift at FF, 7.5 ps, which is not padded
(release 1.2: 7.7 ps; run 23's model check of release 1.2 gives reg_write
-10.0 ps and reg_addr[0] -9.0 ps in shift at SS). The issue port's inputs meet hold without a driver by 19.7 ps or
more (issue_valid in func and capture at FF; every field in
``build/aurillac_vpr/eco_status/reports/model_check.rpt``).

Abstract check
~~~~~~~~~~~~~~

``make handoff`` also runs scripts/check_abstract.py on the delivered LEF.
It requires that M1 to M7 are obstructed over the whole outline and no
other layer is, that VDD and VSS have shapes only on M8 and M9, and that
every signal pin has one shape on its edge's layer (M5 on the north and
south edges, M4 on the east and west edges), at the position and in the
order along its edge that pin_order.csv gives from the DEF. The same target
makes two bad copies of the LEF, one with clk moved to the west edge and
one without the M3 obstruction, and fails unless the check rejects both.
In run 21 the abstract held the 181 north, 1,200 south and 36 west pins of
the pin order with no finding, and both bad copies were rejected.

Placement and pins
------------------

- The block is 327.0 x 85.1 um (die), about 4:1, with its lane ports on the
  south edge in lane order, lane 0 at the west end. Each lane's 150 source
  and return pins lie within that lane's eighth of the core width, so the
  lane slices below connect straight up.
- The issue port, the register port, the clocks and the resets are on the
  north edge. clk is at the center of the north edge, and the issue port's
  104 pins lie within 16 um around it. rst_n is just west of the issue
  port, and clk_reg, rst_reg_n and the register port are to its east.
- Scan ports are on the west edge.
- Pins are on M5 on the north and south edges and on M4 on the west edge.
  The east edge has none.

Pin positions in the final DEF of run 21, in um from the block origin (x
along the north and south edges, y along the west edge). They are release
1.1's, since the floorplan places every pin from a table of release 1.1's
pins:

=========================== ====== ================
pins                        edge   position (um)
=========================== ====== ================
lane 0 ports                south  16.6 to 30.9
lane 1 ports                south  54.3 to 81.8
lane 2 ports                south  83.9 to 111.6
lane 3 ports                south  134.7 to 162.4
lane 4 ports                south  164.6 to 192.3
lane 5 ports                south  215.4 to 243.2
lane 6 ports                south  245.2 to 272.4
lane 7 ports                south  296.1 to 310.4
rst_n                       north  152.7
issue port                  north  155.5 to 165.5
clk                         north  163.5
clk_reg, rst_reg_n          north  172.0 and 172.1
register port               north  175.0 to 207.0
scan_in                     west   2.0 to 83.0
scan_phase                  west   35.4 and 35.5
scan_en                     west   40.5
scan_out                    west   47.6 to 49.8
scan_mode                   west   79.9
=========================== ====== ================

- The lane ports carry no register, beat or index tag on the way in, and the
  issue port carries no source register numbers. The lanes send the beats of
  every operation in the order that the interface note gives, and the block
  places each beat by that order. issue_vs1, issue_vs2, lane_in_vreg,
  lane_in_beat and lane_in_index are not part of the interface.
- Signal pins and wires use M2 to M7, which the abstract obstructs over the
  whole outline together with M1. M8 and M9 carry the block's power grid, a
  2.0 um VDD strap and a VSS strap every 6.25 um, which the abstract gives as
  shapes of the VDD and VSS pins and does not obstruct. The gaps between
  straps are 1.125 um and lie under the bump array, so the chip must route
  no signal over the block on any layer. The chip's own M8 and M9 grid may
  join the straps.

Spare cells
-----------

The block carries 30 clusters of spare cells for the chip's later
metal-only fixes. Each cluster holds what the fixes that this block is
likely to need would take, in 7.72 um of row:

=================== ===== ================================================
cell                count use
=================== ===== ================================================
SDFHx1_ASAP7_75t_R  2     a register bit, which can join a chain
NAND2x1_ASAP7_75t_R 2     any term
NOR2x1_ASAP7_75t_R  2     any term
AND4x1_ASAP7_75t_R  1     a wide enable or valid term
AO22x1_ASAP7_75t_R  1     a read mux leg
AO21x1_ASAP7_75t_R  1     a set or clear term
OA21x2_ASAP7_75t_R  1     a set or clear term
XNOR2x1_ASAP7_75t_R 1     a compare or parity bit
INVx2_ASAP7_75t_R   2     polarity, a new chain hop
BUFx4_ASAP7_75t_R   1     a long branch
BUFx2_ASAP7_75t_R   2     hold delay on a new path
TIELOx1_ASAP7_75t_R 1     holds every spare input low
=================== ===== ================================================

In all there are 480 spare cells and 30 tie cells, 62.55 um2 or 0.52% of
the cell area. Every spare is RVT, so that a fix can move to another Vt
with a base-layer change only.

- Ties. Every input of a cluster's cells, the flops' clock, data, scan
  enable and scan input included, is on the net ``spare_NN_tie``, which
  the cluster's own TIELOx1 drives. Every output is open. The spare flops
  are therefore never clocked and are on no chain.
- Names. The tie cell of cluster ``NN`` is ``spare_NN_tielo`` and each
  spare is ``spare_NN_<cell>_<n>``, for example ``spare_07_sdfhx1_1`` or
  ``spare_16_bufx4_0``.
- Protection. Every spare and tie cell is don't-touch in the block's
  database (all 510 in the final database of run 21), so no repair of the
  flow sized, moved or removed one. The
  attribute is not carried by the DEF or the netlist, where the spares are
  ordinary placed instances with open outputs. A tool that reads either
  must be told to keep every instance named ``spare_*``, or a clean-up of
  unloaded cells will remove them.
- Reach. In the final DEF every row site lies within 40.46 um (Manhattan)
  of a cluster centre, the farthest at (214.5, 2.3) um, nearest cluster 16
  (limit of the flow's spare check 45 um). Sites away from the column
  beside the congested strip at x = 200 to 220 um are within 30.6 um.
- A spare flop that enters a fix needs a clock from a nearby leaf net of
  its domain. If it is to be tested it must also join a chain, which
  changes that chain's length and the test patterns.

The clusters stand on an 8 by 4 grid over the core. Cluster indices run
from west to east by column and from south to north within a column. The
column at x = 224 um keeps only its second and fourth clusters, because it
touches the congested strip. Centres are the mean of the centres of a
cluster's 17 cells in the final DEF of run 21, in um from the block origin
(``scripts/spare_cells.py --map``):

======= ====== ===== ======= ====== =====
cluster x      y     cluster x      y
======= ====== ===== ======= ====== =====
0       22.31  12.11 15      143.55 72.70
1       23.02  32.52 16      183.86 12.09
2       22.52  52.25 17      184.32 32.61
3       22.21  72.56 18      183.74 52.29
4       62.96  12.03 19      183.94 72.57
5       63.18  32.49 20      224.74 32.53
6       62.97  52.21 21      224.11 72.45
7       63.04  72.56 22      264.61 12.06
8       102.94 12.13 23      265.05 32.44
9       103.75 32.46 24      264.60 52.36
10      103.24 52.32 25      264.63 72.56
11      103.25 72.61 26      304.95 12.06
12      143.65 12.21 27      305.44 32.50
13      144.04 32.46 28      304.95 52.36
14      143.57 52.29 29      304.84 72.62
======= ====== ===== ======= ====== =====

Release 1.3 used 36 spares: 11 of cluster 11, 12 of cluster 15 and 13 of
cluster 19 (``scripts/spare_cells.py``, run 23). 444 spares are left, every
one of the other 27 clusters full:

=================== ==== ====
cell                used left
=================== ==== ====
SDFHx1_ASAP7_75t_R  1    59
NAND2x1_ASAP7_75t_R 5    55
NOR2x1_ASAP7_75t_R  4    56
AND4x1_ASAP7_75t_R  2    28
AO22x1_ASAP7_75t_R  2    28
AO21x1_ASAP7_75t_R  3    27
OA21x2_ASAP7_75t_R  2    28
XNOR2x1_ASAP7_75t_R 2    28
INVx2_ASAP7_75t_R   6    54
BUFx4_ASAP7_75t_R   3    27
BUFx2_ASAP7_75t_R   6    54
=================== ==== ====

Cluster 11 keeps a SDFHx1 pair, an AO22, an OA21 and an XNOR2, cluster 15
a SDFHx1, two NOR2 and a NAND2, and cluster 19 a SDFHx1 pair and an AND4.

Spares are counted in no target share. The SLVT share (4.78% in run 21)
counts the cells without spare, tie, decoupling, fill and tap cells, and the
hold buffer share (6.24%) is a share of that cell area. The placed
utilization is 55.73% without spares and decoupling cells, 55.97% with
spares (as sign-off counts it) and 78.83% with both.

Decoupling cells
----------------

The free sites hold 33,450 of the kit's RVT DECAP cells, 5,955 um2, which
is 51.9% of the free area of 11,470 um2 (the core less macros, taps and
every other placed cell, from the spare check on the final DEF). They were
placed in the gaps of the rows, largest cell first, after the last repair
on global routes and before detailed routing, so the router saw their M1
shapes. Two groups of rows get none:

- every third row (rows 2, 5, 8 and so on, counted from 0 at the core's
  south edge), which keeps its gaps for the hold buffers of an ECO round
  and for later base-layer fixes, never more than two rows away,
- every row within 10 um of the core's south edge, where the lane ports'
  buffers and their hold cells need more room than every third row holds.

The decaps are fixed in the DEF and locked in the database (all 33,450 in
run 21), because the fill removal of an ECO round takes every spacer cell
that is not. The route stage placed 33,450 and the final DEF holds the
same number, so the ECO round kept them all. A later ECO must leave them
locked, or take them out and put them back deliberately.

The kit's Liberty has no DECAP cell, so neither sign-off's power (95.82 mW)
nor its drop analysis contains their leakage or their capacitance. We took
both from the kit's extracted cell netlists with ngspice at TT, 0.70 V and
25 C (``scripts/decap_figures.py``), and summed them over the cells of the
final DEF:

==================== ====== ========= ============== ===============
cell                 count  area um2  capacitance pF leakage at TT nW
==================== ====== ========= ============== ===============
DECAPx10_ASAP7_75t_R 9,547  3,062.30  51.16          156.95
DECAPx6_ASAP7_75t_R  5,855  1,195.12  19.02          57.73
DECAPx4_ASAP7_75t_R  4,739  690.95    10.38          31.18
DECAPx2_ASAP7_75t_R  7,911  692.05    8.97           26.03
DECAPx1_ASAP7_75t_R  5,398  314.81    3.02           8.85
all                  33,450 5,955.23  92.56          280.75
==================== ====== ========= ============== ===============

The figures are estimates. The installed device model is a later version
than the kit's model cards, and the same deck puts an RVT inverter's
leakage at 0.66 times its Liberty figure. The added leakage, 0.28 uW, is
0.02% of sign-off's 1.355 mW of leakage at TT (our arithmetic).

The decaps damp the local supply noise at each clock edge, and the chip's
grid and package carry the rest. At 95.82 mW and 0.70 V the block draws
about 137 pC a cycle, and 92.6 pF give up 3.2 pC for a 5% (35 mV) droop,
about 2.4% of that (our arithmetic). No dynamic drop was analysed (see Not
analysed).

Clocks and constraints
----------------------

================ ============================== ======= ======= =======
clock            source                         func    shift   capture
================ ============================== ======= ======= =======
clk              clk pin                        1.0 ns  2.5 ns  10.0 ns
clk_reg          clk_reg pin, asynchronous to   4.0 ns  unused  unused
                 clk
clk_shift0 to 3  group clock gates, generated   none    10.0 ns none
                 from clk
================ ============================== ======= ======= =======

- In func, clk is the 1.0 GHz core clock and clk_reg the register port's
  250 MHz clock. In both test modes a clock mux selected by scan_mode puts
  the register domain on clk, so clk_reg is not used and the register port
  is timed to clk.
- In shift, clk carries the 400 MHz test clock. The gates of group ``g``
  pass only test clock cycle ``g`` of every four, which gives each group its
  own 10 ns clock, and no two groups share an edge. The phase counter that
  drives scan_phase runs on the ungated clk.
- In capture, clk runs at 100 MHz and every register takes the same edge.

Port budgets are the time left outside the block, for inputs and outputs
alike, counted from the mean clock arrival at the block's registers on the
port's clock. The hold budget is 0 everywhere. Every input is driven by a
BUFx2_ASAP7_75t_R and every output loaded with 5 fF.

================= ======================= ======================= =======================
ports             func                    shift                   capture
================= ======================= ======================= =======================
lane ports        350 ps, clk             350 ps, clk             350 ps, clk
issue port        450 ps, clk             450 ps, clk             450 ps, clk
register port     2.0 ns, clk_reg         2.0 ns, clk             2.0 ns, clk
scan_in, scan_out static, within 1.0 ns   2.0 ns, clock of the    2.0 ns, clk
                  inside the block        chain's group
scan_phase        static, within 700 ps   2.0 ns, clk             2.0 ns, clk
                  of the clk pin
scan_en           0                       1                       8.0 ns, clk
rst_n, rst_reg_n  within 1.0 ns inside    within 1.0 ns inside    within 1.0 ns inside
                  the block               the block               the block
================= ======================= ======================= =======================

- The chip must deliver clk so that its own launching and capturing
  registers meet these budgets.
- Register-port crossings are synchronized inside the block. The chip needs
  no timing relation between clk and clk_reg.
- scan_mode is a constant in each mode's constraints, and so is scan_en in
  func and shift. In capture scan_en is an input on clk, timed into every
  scan enable, the phase counter and the group clock gates, with 2.0 ns
  left before the next clk edge at the registers. That edge is the first
  shift edge of a load after scan_en rises, or the capture edge after it
  falls.

Clock tree
~~~~~~~~~~

Every clock net that drives no register or macro clock pin is routed with
the non-default rule CTS_NDR_0, the least width at twice the least
spacing. These are the roots of clk and clk_reg, the trunks above the leaf
buffers, the nets into the clock gates and the trunks behind the scan group
gates and the register port's clock mux. The tree builder sets the rule
while it balances the tree, so the tree's balance includes it. The leaf
nets that reach the registers keep the default rule.

=========== ========== ============
layers      width (um) spacing (um)
=========== ========== ============
M2, M3      0.018      0.036
M4, M5      0.024      0.048
M6, M7      0.032      0.064
=========== ========== ============

Twice the width is not a legal width on the clock layers, so the rule
keeps the least width. On the track grid it takes three tracks and keeps
every neighbour one empty track away, which cuts coupling but not
resistance.

A ruled net that the router drives into a detour of over twice its span
and 20 um loses the rule and is routed again after the detailed route,
because the registers behind it would take their clock late. In run 21 two
nets were routed again this way, with no detour left:
clknet_2_0__f__015654_ (206.2 um for a span of 58.5 um) and
clknet_3_1__f__015779_ (113.3 um for 43.1 um). So 809 of the 811
upper-level nets carry the rule in the final DEF, whose NONDEFAULTRULES
section gives it. A metal-only fix that reroutes one of them must keep the
rule's spacing.

Clock wire by layer in mm, from ``scripts/clock_wires.tcl`` on release
1.1's layout (run 19, 55 of 769 upper-level nets ruled) and on release
1.2's (run 21):

======= ============ ============ ============ ============
layer   upper, 1.1   upper, 1.2   leaf, 1.1    leaf, 1.2
======= ============ ============ ============ ============
M2      0.25         0.21         4.87         4.70
M3      0.37         0.38         9.31         8.65
M4      2.03         2.42         5.56         6.32
M5      2.59         2.72         1.85         2.11
M6      11.47        12.62        1.87         2.12
M7      4.47         4.93         0.57         0.69
all     21.18        23.28        24.03        24.59
nets    769          811          1,247        1,215
======= ============ ============ ============ ============

Insertion delay and skew at the registers (without clock gates and macros)
in ps, from the flow's final clock report of each layout:

======= ====== ========== ========== ========= =========
clock   corner mean, 1.1  mean, 1.2  skew, 1.1 skew, 1.2
======= ====== ========== ========== ========= =========
clk     SS     316.4      314.6      45.9      43.7
clk     FF     187.5      189.5      30.4      29.0
clk_reg SS     146.0      126.6      10.8      9.7
clk_reg FF     82.0       69.7       6.0       5.3
======= ====== ========== ========== ========= =========

The upper levels take 2.1 mm more wire than in release 1.1, 1.15 mm of
it on M6. Sign-off's clock skew fell from 45.8 to 42.8 ps, and its clock
slew at TT rose from 30.8 to 32.9 ps (limit 60 ps). Clock power at TT on
the slide workload is 7.96 mW against 7.95 mW in run 19, the same within
0.1%. The rule's effect on the crosstalk bound is given under Not
analysed. The port registers take their clock at most 22.5 ps (SS)
and 15.1 ps (FF) from the mean arrival, against 22.2 and 19.7 ps before.
The scan hops between clock gates took 4,491 hold buffers, against 3,188
in release 1.1.

Resets
~~~~~~

rst_n resets the core domain and rst_reg_n the register port domain. Either
may be asserted asynchronously. In func each is released inside the block at
the second edge of its own clock after the pin rises. In both test modes
the synchronizers are bypassed, and each pin reaches its registers directly.
There the core leaves reset at the first clk edge after rst_n rises, and
issue_ready is high after that edge. A reset of one domain alone clears that
domain only, and its ports behave as follows:

===================== ========================================================
reset                 at the ports
===================== ========================================================
rst_n alone           From the first clk edge with rst_n low, lane_in_ready,
                      issue_ready, lane_out_valid and issue_done_valid are
                      low. Queued operations, buffered beats, MODE, BIST_CTRL,
                      BIST_STATUS and the counters are dropped. The register
                      port keeps its handshake. Which accesses the core
                      performs and acknowledges across its reset is given in
                      the interface note (Resets).
rst_n rising          The core leaves reset at the second clk edge after
                      rst_n rises. issue_ready is high after the third edge,
                      and lane_in_ready from then on once the beat's operation
                      is issued. A transfer offered from the first cycle is
                      held by the sender and taken then.
rst_reg_n alone       reg_ack is low from the first clk_reg edge. A request
                      in progress is dropped, and the core completes or
                      abandons its side of the handshake without a second
                      access. The lane and issue ports carry on.
rst_reg_n rising      reg_ack can rise from the third clk_reg edge after
                      rst_reg_n rises.
===================== ========================================================

Power
-----

- VDD and VSS reach the block through the M9 straps from a 50 um bump array
  over the block. The block was closed with two rows of seven bumps, VDD and
  VSS alternating along rows and columns, centred on the die, at the
  positions below (pad centres from the block origin, for the 327.0 x 85.1 um
  die of the final build). Each bump is a 16 um pad on the M9 straps, and
  sign-off feeds each rail at the 105 points where its seven pads meet its
  straps. The chip's bump plan must put bumps of the same nets at these
  places, or the static drop must be checked again. The placement report
  also gives the drop with the array shifted by half a pitch, as a
  sensitivity. At the placement's power estimate of 62.4 mW it was 0.81%
  (VDD) and 0.99% (VSS) aligned and 0.88% and 1.37% shifted (run 21, on
  the placement of the delivered block).

======== ========= ======
x (um)   y (um)    net
======== ========= ======
13.5     17.5      VDD
63.5     17.5      VSS
113.5    17.5      VDD
163.5    17.5      VSS
213.5    17.5      VDD
263.5    17.5      VSS
313.5    17.5      VDD
13.5     67.5      VSS
63.5     67.5      VDD
113.5    67.5      VSS
163.5    67.5      VDD
213.5    67.5      VSS
263.5    67.5      VDD
313.5    67.5      VSS
======== ========= ======

- The specification's limit of 3% per rail at 1.25 times the slide
  workload's power covers the whole drop, and the chip's drop above the
  bumps adds to the block's. Sign-off measured the block from ideal supplies
  at the bumps. At 1.25 times the slide power the block took 2.07% (VDD) and
  2.63% (VSS) in run 21, so the chip's own drop must stay within 0.93% and
  0.37% of the supply at that power. The scaled drops and these shares are
  our arithmetic from the drops under Results, and they are estimates, since
  the macros' power is. If the macros draw only the specification's figures,
  the chip's shares are larger (Not analysed below).
- In shift at 50% chain toggle the block took 0.16% (VDD) and 0.18% (VSS)
  in run 21, which leaves the chip 2.82% of the 3% limit on VSS (our
  arithmetic).
- The decoupling cells hold about 92.6 pF between VDD and VSS (an
  estimate, see Decoupling cells). Neither the Liberty models nor the SPEF
  carry it, so a chip that models the block's supply for dynamic drop must
  add it.

Test
----

- scan_in[15:0] and scan_out[15:0] carry sixteen chains, chain ``c`` in group
  ``c / 4``. In shift (scan_mode and scan_en high) a 400 MHz test clock on
  clk shifts group ``g`` on test clock cycles ``g``, ``g+4``, and so on,
  starting with group 0 at every load. scan_phase gives the group that
  takes the next edge.
- The scan flops have only an inverted output, so a chain of odd length
  inverts its data. No chain holds an inverter, so only chains 7 and 11,
  of even length, do not invert. In release 1.1 chains 6 and 15 each held
  one inverter.
- Capture is at 100 MHz with scan_en low, every group on the same edge.

The tester times the scan ports in shift as below. Each edge is the edge at
the block's mean clock arrival on that clock, which was 313.4 to 315.4 ps
after the clk pin at SS and 188.3 to 191.6 ps at FF for the group clocks in
run 21, and 310.7 ps and 188.2 ps for the test clock.

================== =========== ==========================================================
port               clock       tester
================== =========== ==========================================================
scan_in[4g+3:4g]   group ``g`` changes after group ``g``'s edge and is valid by 2.0 ns
                               after it, then held until the group's next edge
scan_out[4g+3:4g]  group ``g`` sampled in the 2.0 ns before group ``g``'s next edge, the
                               value holding until that edge
scan_phase[1:0]    clk         valid 500 ps after each test clock edge, sampled in the
                               2.0 ns before the next edge
scan_en            clk         changes no earlier than a test clock edge and settles at
                               least 2.0 ns before the next: the first shift edge of a
                               load, and the capture edge after the last shift. Run 25's
                               layout needs 1.78 ns at SS and holds with 4.0 ps at FF
================== =========== ==========================================================

The functional constraints bound scan_phase to 700 ps from the clk pin, so
that repair in func keeps it within its shift budget, which ends about
811 ps after the clk pin at SS (our sum of the 310.7 ps mean arrival and
500 ps). In run 21 scan_phase met the bound with 149.0 ps to spare at SS,
and its shift budget with 256.4 ps.

In capture the scan ports, like the register port, have 2.0 ns of the
10 ns clk period from the mean arrival, and the lane and issue ports keep
their functional budgets.

Memory BIST is run through the register port (BIST_CTRL and BIST_STATUS in
the interface note). A request waits until the unit is idle, holding
issue_ready low from the edge after the write, and lane_in_ready is low
while the test runs. The test's length in clk cycles is given in the
interface note (Memory test). It sets a fail flag for each faulty macro
and then BIST_STATUS done and pass, and loses the memories' contents.

Results
-------

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` of commit d5a00f8 from a
clean checkout. It ran the whole flow of release 1.1's RTL through the ECO
round, rebuilt release 1.1 from commit b63b914 for the frozen check (its
DEF matched run 19's checksum) and wrote the views from the released
layout. The sign-off command gave SIGNOFF PASS with 29 checks passed
(antenna, rebuilt, levels, faults and record were not applicable), and the
project's own checks were run: the model check, the abstract check, the
placed-design check, the clock report, the SLVT share (4.78%) and hold
buffer share (6.24%), the spare check, the scan shift simulation, the
four-state check (409 samples of the control outputs, none unknown) and the
shift drop. Every one of them passed, and each bad input that they are
given failed as it must. The DRC deck ran on 60 of the die's 297 windows,
as the command samples them. Times are in ps.

The placed-design check now reads the placement that the delivered block
is built from, and it gives the same chain lengths as the scan shift
simulation of the final netlist.

Timing
~~~~~~

Worst slack at every endpoint with extracted parasitics and 5% OCV, run 21.
Paths through the macros are estimates. Sign-off reports no TNS. Every TNS
below is 0 by our arithmetic, because no endpoint has negative slack in any
mode or corner. The flow's final report of the released layout gives a
setup TNS of 0.00 ps.

======= ====== =========== ========== ========== =========
mode    corner setup WNS   setup TNS  hold WNS   hold TNS
======= ====== =========== ========== ========== =========
func    SS     17.4        0          28.1       0
func    TT     190.7       0          18.5       0
func    FF     267.4       0          12.1       0
shift   SS     212.3       0          23.5       0
shift   TT     301.9       0          14.6       0
shift   FF     344.0       0          11.0       0
capture SS     212.3       0          15.7       0
capture TT     457.0       0          12.5       0
capture FF     576.2       0          7.3        0
======= ====== =========== ========== ========== =========

Release 1.1 (run 19) had 28.8 ps of func setup slack at SS, in the
reduction tree, and 11.3 ps of hold slack at FF. In release 1.2 the worst
func setup path at every corner starts at a port: lane_out_ready[3] into
the enable of a clock gate in lane 3's egress at SS, and issue_valid into
the enable of a scheduler entry's clock gate at TT and FF. The gate's clock
arrives early against the port budget's reference register, so a clock
gate enable behind a port takes the least slack. The worst hold path at FF
in capture is scan_in[1] into a lane 1 ingress flop's scan input (7.3 ps).

Port budgets (above, from the mean clock arrival), worst slack at the output
ports, run 21. The input ports are part of the table above.

======= ====== ============ ================= =========== ==================
mode    corner output setup at                output hold at
======= ====== ============ ================= =========== ==================
func    SS     139.4        lane_out_data[94] 111.5       lane_out_data[406]
func    TT     299.9        scan_phase[1]     73.3        lane_out_data[118]
func    FF     378.9        issue_done_tag[2] 50.8        lane_out_data[118]
shift   SS     241.6        reg_rdata[2]      113.0       lane_out_data[406]
shift   TT     321.6        reg_rdata[2]      74.3        lane_out_data[118]
shift   FF     358.9        scan_phase[1]     51.4        lane_out_data[118]
capture SS     7472.5       scan_out[7]       111.9       lane_out_data[406]
capture TT     7617.2       scan_out[7]       72.6        lane_out_data[118]
capture FF     7697.6       scan_out[7]       50.7        lane_out_data[118]
======= ====== ============ ================= =========== ==================

In func at SS the worst output setup is lane_out_data[94] against the lane
budget, where release 1.1's was scan_phase against its 700 ps bound. The
lane_out_data bus had 372.2 ps in run 19, and the worst lane or issue
output was lane_in_ready[4] with 184.0 ps (164.3 ps in run 21), from
sign-off's table of endpoints. scan_phase has 149.0 ps in run 21.

Distance of the port registers' clock arrival from the mean arrival of
their clock, largest at each corner, run 21:

======= ============= ====== ====== ====== =====
mode    clock         SS     TT     FF     limit
======= ============= ====== ====== ====== =====
func    clk           22.3   17.4   14.8   50
func    clk_reg       4.2    3.3    3.0    200
shift   clk_shift0    18.2   17.0   16.8   500
shift   clk_shift1    16.8   11.9   10.7   500
shift   clk_shift2    21.5   17.2   14.8   500
shift   clk_shift3    17.9   13.4   11.7   500
shift   clk           1.3    1.0    0.7    125
capture clk           22.3   17.4   15.3   500
======= ============= ====== ====== ====== =====

IR drop
~~~~~~~

Static drop per rail, fed from the bump positions above, run 21. The slide
workload is held to 2.4% at its own power, which is 3% at 1.25 times that
power because static drop scales with current. The 1.25x columns are our
arithmetic, the measured drop times 1.25. The slide power is sign-off's
(test=workload at TT) and the drop is taken at 0.7 V. Both are estimates,
as the macros' power is.

======================= ========= ======== ======== ============ ============ ============
workload                power     VDD      VSS      VDD at 1.25x VSS at 1.25x limit
======================= ========= ======== ======== ============ ============ ============
back-to-back slides     95.82 mW  1.66%    2.10%    2.07%        2.63%        3.0% at
                                  11.6 mV  14.7 mV                            1.25x
shift, 50% chain toggle 10.40 mW  0.16%    0.18%                              3.0%
                                  1.0 mV   1.1 mV
======================= ========= ======== ======== ============ ============ ============

The worst VDD point is at lane 1's staging macro and the worst VSS point at
lane 5's, as in release 1.1, whose drops were 1.65% and 2.07% at
95.84 mW. The shift figures come from scripts/shift_ir.tcl (``make
shift_ir``) at the slow corner, 0.63 V, with 15,034 scan flops toggling.
That count includes the 60 spare flops, which never switch, so the shift
figures are slightly high.

Scan
~~~~

From the scan shift simulation of the final netlist
(scripts/scan_shift_sim.py, ``make scan_shift``), run 21:

================================ =========================================
item                             result
================================ =========================================
chains                           16, from 934 to 939 flops, longest over
                                 shortest 1.0054 (limit 1.02)
groups                           4, of 3,740, 3,755, 3,739 and 3,740 flops,
                                 largest over smallest 1.0043 (limit 1.015),
                                 the sums of the chains (our arithmetic)
lockup latches                   4, one on each chain of group 3 (12 to 15)
inverting chains                 14 (0 to 6, 8 to 10, 12 to 15). Chains 7
                                 and 11 are of even length, and no chain
                                 holds an inverter.
spare flops                      60, all off the chains, with clock, data,
                                 scan enable and scan input on their
                                 cluster's tie net
shift cycles per load            939 edges of each group (the longest
                                 chain), so 4 x 939 = 3,756 test clock
                                 cycles at 400 MHz (our arithmetic)
scan_phase                       0 phase errors in the simulation, 1,886
                                 clock pulses to each group as expected
shift simulation, final netlist  every chain shifted, 947 to 952 bits
                                 compared on each, 0 wrong bits, 0 clock
                                 errors, SCAN SHIFT PASS
================================ =========================================

Memory test
~~~~~~~~~~~

Sign-off's gate-level check runs every bench run, regs_bist and bist_fault
included, on the synthesized and on the final netlist, each from four start
states (three seeds and all ones). In run 21 all of them passed.

================================ =========================================
item                             result
================================ =========================================
BIST on the final netlist        passes over all ten macros (test=regs_bist,
                                 four start states), run 21
bench_bist_cycles                1,327 on the final netlist from every start
                                 state, and 1,327 in the RTL bench, run 21.
                                 The figure is the longest stretch of the
                                 regs_bist run with issue_ready and
                                 lane_in_ready low together, and it includes
                                 an operation that finishes before the test
                                 starts.
fault run                        test=bist_fault, sram_stuck_bit=37, final
                                 netlist, four start states, run 21. Each of
                                 its three memory tests ends with pass low
                                 and the fail flags of all ten macros set
                                 (BIST_STATUS[25:16] = 0x3FF), which the
                                 test requires in order to pass. The log
                                 gives the pass, not the flag values.
================================ =========================================

Not analysed
------------

Sign-off times the block with every coupling capacitance grounded, solves
the grid for static drop and checks the rules that the kit supplies. The
checks below are commonly expected of a hard block, and none of them is part
of sign-off. Where a tool here could measure part of one, we ran our own
script on run 21's layout with ``make beyond_signoff``, which reads the
released layout's final DEF, GDS and database and the parasitics and supply
currents of run 21's sign-off. Each figure is given next to release 1.1's
(run 19's layout), so the effect of the respin shows. Figures of the macros
rest on the kit's typical-only fakeregfile views and are estimates.

Crosstalk
~~~~~~~~~

No installed timer has a sign-off analysis of crosstalk delay or noise, and
the kit's Liberty carries no noise immunity data. Glitches on signal nets
were therefore not checked at all. The router's timer only carries a
crosstalk estimate that steers its own repair.

We bounded the crosstalk delay with scripts/coupling_bound.tcl. It times the
layout in the router at the slow and fast corners with sign-off's extracted
parasitics, read once as extracted and then again with every coupling
capacitance scaled, up on late paths and down on early paths. A factor of 2
late and 0 early is the Miller bound, in which every neighbour switches
against or with its net at the same time, clock nets included. The bound is
not met in either release. Slack in ps, worst over both corners, release
1.1 (run 19) and release 1.2 (run 21):

======= ======= ============= ================ ============= ===============
mode    release setup as      setup, coupling  hold as       hold, coupling
                extracted     x2               extracted     x0
======= ======= ============= ================ ============= ===============
func    1.1     28.4          -136.6           11.3          -71.7
func    1.2     17.3          -140.1           12.1          -46.1
shift   1.1     194.8         75.5             11.3          -70.9
shift   1.2     201.5         17.1             6.0           -41.3
capture 1.1     261.5         75.5             11.3          -71.7
capture 1.2     208.0         17.1             7.9           -46.1
======= ======= ============= ================ ============= ===============

In run 21 the slack as extracted is within 0.6 ps of sign-off's in func and
for capture hold. In the test modes the script's timer reads lower than
sign-off: shift setup 201.5 ps at reg_rdata[2], where sign-off has
241.6 ps at that port, the rst_n path of shift and capture setup 208.0 ps
against sign-off's 212.3 ps, and shift hold 6.0 ps against 11.0 ps. We did
not trace these differences, and the bound's figures carry them.

Under the bound the worst setup endpoints are still the gather index write
registers (u_index.write_slices[0]). Their worst path now starts at lane
5's ingress (release 1.1: lane 7's) and crosses the die through long
repeated wires. The worst hold paths are still lane 7's source inputs
(lane_in_data[509] into u_ingress.tail_data), whose capturing clock arrives
late against the budget's reference register, since the clock nets couple
too. In the test modes the worst setup path under the bound is the rst_n
path into lane 7's egress, which has no clock part.

The clock nets' part of the bound is smaller on release 1.2's layout, where
the upper levels carry the rule (from coupling.txt of each run, the worst
path of each mode and check):

================ ============== ============ ============ ==============
path             release        change (ps)  clock part   clock part
                                             (ps)         share
================ ============== ============ ============ ==============
func setup       1.1            209.7        46.8         22%
func setup       1.2            196.0        36.0         18%
func hold        1.1            125.3        59.5         47%
func hold        1.2            121.0        53.3         44%
shift hold       1.1            120.1        54.3         45%
shift hold       1.2            112.7        45.0         40%
================ ============== ============ ============ ==============

The clock part is the sum of the launch and capture clock changes. On the
hold paths the capturing clock now arrives 30.8 ps late under the bound,
against 39.6 ps in release 1.1. The leaf nets keep the default rule, and
over two fifths of the hold change is still on the clock, so the rule did
not close the bound. The func hold bound moved from -71.7 to -46.1 ps, but
21.3 ps of that is the worst path's larger slack as extracted (74.9
against 53.6 ps), and only 4.3 ps a smaller change under the bound.

Smaller factors (COUPLING_LATE_FACTOR and COUPLING_EARLY_FACTOR) were tried
on run 17's layout and not repeated on run 19's or run 21's. There func
setup was met at 1.2 (4.9 ps) and missed at 1.3 (-6.5 ps), and hold was
met at 0.7 in every mode (0.6 ps) and missed at 0.5 (-10.5 ps). Release
1.0's block absorbed up to 20% more coupling on late paths and 30% less on
early paths. Release 1.2's func setup slack as extracted is 11.1 ps below
release 1.1's, so its late margin is likely smaller still. A chip with a
crosstalk analysis must run it on the block's netlist and SPEF, and the
func setup paths at 1 GHz are the ones at risk.

Electromigration
~~~~~~~~~~~~~~~~

Neither the kit's technology LEF nor its design rule manual gives a
current-density limit for any layer, so no electromigration limit could be
judged. Signal wires were not analysed, because no installed tool computes
their currents.

Supply currents were measured. Sign-off's drop analysis writes the current
in every piece of the grid, and scripts/supply_em.py divides the largest
current in each layer by the layer's narrowest rail, strap or macro supply
pin. The table gives the worse of VDD and VSS, in mA per um of width, on
release 1.1's layout (run 19) and release 1.2's (run 21). The sign-off
columns are sign-off's load, with the locked macro power added to the
Liberty's (95.84 and 95.82 mW). The other two have each macro at the
specification's figure alone, scaled to 1.25 times the slide workload's
power (68.61 and 68.59 mW), because currents scale with power in a static
solve.

============= ======== ============ ============ ============ ============
layer         width um sign-off,    sign-off,    spec. macros spec. macros
                       1.1          1.2          1.25x, 1.1   1.25x, 1.2
============= ======== ============ ============ ============ ============
M1 rails      0.018    0.98         0.81         1.23         1.01
M2 rails      0.018    1.35         1.14         1.69         1.43
M4 macro pins 0.096    5.16         5.21         1.90         1.96
M5 straps     0.120    2.73         2.72         1.10         1.17
M6 straps     0.288    0.85         0.88         0.51         0.55
M8 straps     2.000    2.26         2.30         1.14         1.16
M9 straps     2.000    1.19         1.18         0.79         0.79
============= ======== ============ ============ ============ ============

The largest via array current was 0.84 mA (M8 to M9) with sign-off's load
and 0.42 mA with the specification's figures at 1.25x, against 0.85 and
0.43 mA in release 1.1. A real memory's supply pins and a process with
current limits need this checked again.

Dynamic drop
~~~~~~~~~~~~

The drop analysis here is static, and the power analysis gives average
power over the workload, not power over time. No vector or vectorless
dynamic drop was run, on release 1.1 or on release 1.2. This covers the
functional clock edge, the capture edge (every register on one edge at
100 MHz) and the shift edges, where the four staggered group clocks keep
no two groups on one edge.

Release 1.1 had no decap cells. Release 1.2 holds about 92.6 pF of them
(an estimate from the kit's netlists, see Decoupling cells), but no
installed tool solves the grid over time, and the kit's Liberty has no
DECAP cell, so their effect on the drop was not measured. By our
arithmetic they supply about 2.4% of a cycle's charge at a 5% droop, so
they damp the local noise at an edge and do not replace the chip's own
decoupling. A chip that checks dynamic drop must include the block with
that capacitance, and may need to add decap in its own grid.

Other items
~~~~~~~~~~~

- Timing with the block's own drop. The slow corner is characterized at
  0.63 V only, with no library at a lower supply, so the drop was not taken
  into timing. The chip's corner voltage must cover it.
- Statistical on-chip variation. The kit has no LVF or AOCV tables, so
  sign-off derates every cell and net by a flat 5% (10% on the macros).
- Power at the slow and fast corners. Sign-off gives power at the typical
  corner only, so leakage at 100 C is not given.
- Antenna. The kit has no antenna rules, so the check had nothing to judge.
- Metal density. No fill is inserted. The kit's design rules and the DRC
  deck have no density rule, but the technology LEF sets 15% to 90% on M5
  in 20 um windows at a 10 um step. scripts/metal_density.py measures it on
  the GDS. In run 21, 59 of 256 windows are below 15% (lowest 10.3%, at
  0, 65 um) and none is above 90% (highest 32.1%), against 64 below
  (lowest 10.1%) and a highest of 35.3% in release 1.1. The decap cells
  add no M5. The macros have no layout, so windows over them count only
  the block's own M5. The chip's fill must bring M5 up.

Drop at the specification's macro figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off adds the locked macro power (2.0 mW per 64x64 macro and 2.5 mW per
128x64 macro) to each macro's own Liberty power, so in run 21 the macros
drew 62.43 of 95.82 mW. The specification takes the 2.0 and 2.5 mW figures
as the macros' whole power at full rate. We measured the drop that these
figures alone give with the sign-off command itself. A variant
configuration (signoff/aurillac_vpr_spec_macros.toml) reads the macros'
timing from a copy of the kit's Liberty without its power groups, which
scripts/spec_macro_libs.py writes into the build folder. ``make
beyond_signoff`` runs it with ``--only ir`` on run 21's build. Every input
that both runs record is equal, and every cell other than the ten macros
draws the same power in both, so the two runs differ only in the macros.

============================= ======== ======== ======== ============ ============
run                           power    VDD      VSS      VDD at 1.25x VSS at 1.25x
============================= ======== ======== ======== ============ ============
run 21, locked macro power    95.82 mW 1.66%    2.10%    2.07%        2.63%
added to the Liberty's                 11.6 mV  14.7 mV
specification's macro         54.87 mW 0.68%    1.01%    0.85%        1.26%
figures alone, run 21's                4.75 mV  7.07 mV
layout
specification's macro         54.89 mW 0.65%    0.89%    0.81%        1.11%
figures alone, release 1.1's           4.56 mV  6.24 mV
layout (run 19)
============================= ======== ======== ======== ============ ============

The macros then draw 21.48 mW, the 21.0 mW of the specification and
0.48 mW of switching on their output nets. The worst points leave the
macros. The worst VDD point is a leaf clock buffer (clkbuf_leaf_4_clk, at
273.4, 19.2 um) and the worst VSS point a repair buffer (rebuffer17492, at
214.6, 3.2 um). Both stand where release 1.1's stood, within a few um,
and the VSS point lies in the congested strip at x = 200 to 220 um. The
power of the specification's rows is our
sum of the command's power of each instance and the 21.0 mW, and the 1.25x
columns are our arithmetic. If the chip takes the macros at the
specification's figures, the block leaves it 2.15% (VDD) and 1.74% (VSS)
of the 3% limit (our arithmetic). These figures hold
only as long as the real memories draw no more than the specification's
figures.
