Aurillac-VPR integration notes
==============================

Aurillac-VPR is delivered as one hard block, placed between the lanes'
register-file slices to the south and the issue and load-store logic to the
north. These notes give what chip integration needs to place, connect, time
and test it. The ports and their rules are in the interface note. Figures
are those of run 19, the sign-off of release 1.1 (commit b63b914).

Changes in release 1.1
----------------------

Release 1.1 adds one register bit for bring-up and is otherwise release
1.0's block. It was built as a functional ECO on release 1.0's routed
database, so the outline, the pins and every cell of release 1.0 are where
they were.

- Register map: MODE[1] (serial) runs one operation at a time (see the
  interface note). Its reset value is 0, and with 0 the block behaves as
  release 1.0, cycle for cycle. This rests on the bench, whose figures of
  run 17 all recur in run 19, and is not proved. MODE[31:2] read as 0 and
  are ignored. Note that software which wrote all ones to MODE on release
  1.0 now also sets serial mode.
- Pins: unchanged. The ports, pin shapes, pin order and outline equal
  release 1.0's (sign-off's frozen check, run 19), and the supply straps in
  the two DEFs that the check compares are identical. reg_wdata[1] is now
  read, where release 1.0 left it unconnected inside the block.
- Layout: 23 cells added (two scan flops, a port buffer, 16 gates and four
  delay cells), none moved, resized or removed, 114 nets routed again.
- Scan: chain 6 (group 1) and chain 15 (group 3) each gain one flop, to 939
  and 935 flops, and one inverter, so every chain inverts as it did. The
  longest chain is still 939 flops, so a load still takes 939 edges of each
  group. The order of the flops in chains 6 and 15 changes, and test
  patterns must be generated again from the delivered netlist.
- Views: every view is delivered again from the ECO's layout (GDS, LEF,
  netlist, SPEF, the three SDCs and the six Liberty models).
- Port timing: the delay cells sit on reg_wdata[1], reg_addr[0],
  reg_addr[1] and reg_addr[3]. The three address inputs lose up to 29.7 ps
  of setup slack at SS and gain up to 26.1 ps of hold slack, as the model
  check shows at reg_addr[0]. issue_vl[11], whose net was routed again,
  loses 40.3 ps of setup slack at SS (192.0 ps left in func). rst_n's path
  to the scheduler's cand_valid, which now passes the serial term, loses
  34.1 ps (320.2 ps left). Every other port path moved by at most 11.4 ps,
  and no worst slack under Results by more than 1.7 ps (sign-off, run 19
  against run 17).

Views
-----

``make handoff`` collects the views of the routed block into
``build/aurillac_vpr/handoff/``:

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
                                each edge (1,417 pins in run 19)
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
  port budgets count from a register near the mean clock arrival. In run 19
  the mean arrival of clk in func was 315.6 ps after the clk pin at SS and
  187.7 ps at FF. A chip that times the block through its models needs no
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
least 45 ps at FF for the kit's 50 ps hold requirement. In run 19 the lead
was 56.8 to 66.9 ps at FF and 88.0 to 105.2 ps at SS (the flow's final
clock report of the ECO's layout). A real memory's hold requirement must be
checked against it.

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
it than that spread and 0.5 ps of rounding. In run 19 the spread was
48.6 ps at SS and 27.0 ps at FF in func and capture, and 51.1 ps and
28.0 ps in shift. The check must also fail with the fast functional model
in place of the slow one, which it did in run 19 (14 paths outside or
unmatched).

The figures below are those of the model check in run 19 (commit b63b914),
which passed with a largest difference of 35.1 ps. Slack in ps, func,
without port drivers:

==================== ====== ======== ======== ======== ========
port                 check  block SS model SS block FF model FF
==================== ====== ======== ======== ======== ========
lane_in_data[0]      setup  360.7    360.7    492.1    492.1
lane_in_data[0]      hold   67.8     67.8     23.3     23.3
lane_out_data[511]   setup  401.7    399.5    510.1    508.9
lane_out_data[511]   hold   88.8     86.7     38.1     37.0
issue_lmul[1]        setup  137.8    137.8    299.8    299.8
issue_lmul[1]        hold   35.3     35.3     16.7     16.7
issue_ready          setup  238.2    232.0    386.8    383.1
issue_ready          hold   153.4    147.7    62.7     59.3
reg_addr[0]          setup  1795.4   1795.4   1884.4   1884.4
reg_addr[0]          hold   77.2     77.1     31.4     31.4
reg_rdata[0]         setup  1738.2   1713.6   1861.8   1849.7
reg_rdata[0]         hold   191.9    167.7    86.6     74.7
scan_in[4]           setup  1098.0   1098.0   1064.7   1064.7
scan_out[12]         setup  508.7    508.3    743.7    743.5
scan_phase[0]        setup  157.7    157.2    390.0    389.4
==================== ====== ======== ======== ======== ========

Model slack minus block slack in every mode, in ps, run 19 (the scan ports
have no hold check in func):

==================== ====== ======= ======= ======== ======== ========== ==========
port                 check  func SS func FF shift SS shift FF capture SS capture FF
==================== ====== ======= ======= ======== ======== ========== ==========
lane_in_data[0]      setup  0.0     0.0     0.0      0.0      0.0        0.0
lane_in_data[0]      hold   0.0     0.0     0.0      0.0      0.0        0.0
lane_out_data[511]   setup  -2.2    -1.2    -6.0     -3.5     -2.2       -1.2
lane_out_data[511]   hold   -2.1    -1.1    -5.8     -3.5     -2.1       -1.1
issue_lmul[1]        setup  0.0     0.0     0.0      -3.1     0.0        0.0
issue_lmul[1]        hold   0.0     0.0     -7.0     -12.1    0.0        0.0
issue_ready          setup  -6.2    -3.7    -2.5     -1.4     -6.2       -3.7
issue_ready          hold   -5.7    -3.4    -2.0     -1.1     -5.7       -3.4
reg_addr[0]          setup  0.0     0.0     0.0      0.0      0.0        0.0
reg_addr[0]          hold   0.0     0.0     0.0      0.0      0.0        0.0
reg_rdata[0]         setup  -24.6   -12.1   -35.1    -20.8    -2.5       -1.4
reg_rdata[0]         hold   -24.2   -11.9   -35.1    -20.6    -2.5       -1.1
scan_in[4]           setup  0.0     0.0     0.0      0.0      0.0        0.0
scan_in[4]           hold                   0.0      0.0      0.0        0.0
scan_out[12]         setup  -0.4    -0.2    -16.0    -9.9     -2.5       -1.6
scan_out[12]         hold                   -15.6    -9.5     -2.1       -1.2
scan_phase[0]        setup  -0.5    -0.5    -2.5     -1.6     -26.7      -16.0
scan_phase[0]        hold                   -2.0     -1.1     -26.2      -15.5
==================== ====== ======= ======= ======== ======== ========== ==========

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
In run 19 the abstract held the 181 north, 1,200 south and 36 west pins of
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

Pin positions in the final DEF of run 19, in um from the block origin (x
along the north and south edges, y along the west edge):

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
rst_n, rst_reg_n  within 1.0 ns inside    within 1.0 ns inside    within 1.0 ns inside
                  the block               the block               the block
================= ======================= ======================= =======================

- The chip must deliver clk so that its own launching and capturing
  registers meet these budgets.
- Register-port crossings are synchronized inside the block. The chip needs
  no timing relation between clk and clk_reg.
- scan_mode and scan_en are constants in each mode's constraints, so no
  path from them is timed.

Resets
~~~~~~

rst_n resets the core domain and rst_reg_n the register port domain. Either
may be asserted asynchronously. In func each is released inside the block at
the second edge of its own clock after the pin rises. In both test modes
the synchronizers are bypassed, and each pin reaches its registers directly.
A reset of one domain alone clears that domain only, and its ports behave
as follows:

===================== ========================================================
reset                 at the ports
===================== ========================================================
rst_n alone           From the first clk edge with rst_n low, lane_in_ready,
                      issue_ready, lane_out_valid and issue_done_valid are
                      low. Queued operations, buffered beats, MODE, BIST_CTRL,
                      BIST_STATUS and the counters are dropped. The register
                      port keeps its handshake but withholds reg_ack while the
                      core is in reset. A request still pending then is
                      performed once when the core leaves reset, and an access
                      acknowledged before the reset is not repeated.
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
  sensitivity. At the placement's power estimate of 63.6 mW it was 0.96%
  (VDD) and 0.94% (VSS) aligned and 1.04% and 1.29% shifted. These figures
  are run 17's, on release 1.0's placement, which release 1.1 keeps. The
  placement report of run 19 covers a new placement that the block does not
  use.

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
  2.59% (VSS) in run 19, so the chip's own drop must stay within 0.93% and
  0.41% of the supply at that power. The scaled drops and these shares are
  our arithmetic from the drops under Results, and they are estimates, since
  the macros' power is. If the macros draw only the specification's figures,
  the chip's shares are larger (Not analysed below).
- In shift at 50% chain toggle the block took 0.16% on each rail in run 19,
  which leaves the chip 2.84% of the 3% limit (our arithmetic).

Test
----

- scan_in[15:0] and scan_out[15:0] carry sixteen chains, chain ``c`` in group
  ``c / 4``. In shift (scan_mode and scan_en high) a 400 MHz test clock on
  clk shifts group ``g`` on test clock cycles ``g``, ``g+4``, and so on,
  starting with group 0 at every load. scan_phase gives the group that
  takes the next edge.
- The scan flops have only an inverted output, so a chain of odd length
  inverts its data. Chains 6 and 15 each hold one inverter as well, so
  neither inverts, although both are of odd length.
- Capture is at 100 MHz with scan_en low, every group on the same edge.

The tester times the scan ports in shift as below. Each edge is the edge at
the block's mean clock arrival on that clock, which was 314.1 to 317.4 ps
after the clk pin at SS and 186.6 to 189.7 ps at FF for the group clocks in
run 19, and 308.7 ps and 186.8 ps for the test clock.

================== =========== ==========================================================
port               clock       tester
================== =========== ==========================================================
scan_in[4g+3:4g]   group ``g`` changes after group ``g``'s edge and is valid by 2.0 ns
                               after it, then held until the group's next edge
scan_out[4g+3:4g]  group ``g`` sampled in the 2.0 ns before group ``g``'s next edge, the
                               value holding until that edge
scan_phase[1:0]    clk         valid 500 ps after each test clock edge, sampled in the
                               2.0 ns before the next edge
================== =========== ==========================================================

The functional constraints bound scan_phase to 700 ps from the clk pin, so
that repair in func keeps it within its shift budget, which ends about
809 ps after the clk pin at SS (our sum of the 308.7 ps mean arrival and
500 ps). In run 19 scan_phase met the bound with 137.4 ps to spare at SS,
and its shift budget with 240.1 ps.

In capture the scan ports, like the register port, have 2.0 ns of the
10 ns clk period from the mean arrival, and the lane and issue ports keep
their functional budgets.

Memory BIST is run through the register port (BIST_CTRL and BIST_STATUS in
the interface note). A request waits until the unit is idle, holding
issue_ready low from the edge after the write, and lane_in_ready is low
while the test runs. The test takes 1,327 cycles
of clk (run 19), sets BIST_STATUS done and pass and a fail flag for each
macro, and loses the memories' contents.

Results
-------

Run 19 is ``make signoff SIGNOFF_FLAGS=--record`` of commit b63b914 from a
clean checkout. It rebuilt release 1.0's routed block from commit 17f7021,
whose DEF matched run 17's checksum, ran the ECO on it and wrote the views
from the ECO's layout. The sign-off command gave SIGNOFF PASS with 29 checks
passed (antenna, rebuilt, levels, faults and record were not applicable),
and the project's own checks were run: the model check, the abstract check,
the placed-design check, the clock report, the SLVT share and hold buffer
counts, the scan shift simulation, the four-state check (409 samples of the
control outputs, none unknown) and the shift drop. Every one of them
passed, and each bad input that they are given failed as it must. The DRC
deck ran on 60 of the die's 297 windows, as the command samples them.
Times are in ps.

Note that the placed-design check of run 19 ran on a new placement of
release 1.1's RTL, which the delivered block does not use. The scan figures
below therefore come from the scan shift simulation of the ECO's netlist.

Timing
~~~~~~

Worst slack at every endpoint with extracted parasitics and 5% OCV, run 19.
Paths through the macros are estimates. Sign-off reports no TNS. Every TNS
below is 0 by our arithmetic, because no endpoint has negative slack in any
mode or corner. The flow's final report of the ECO's layout gives a setup
TNS of 0.00 ps.

======= ====== =========== ========== ========== =========
mode    corner setup WNS   setup TNS  hold WNS   hold TNS
======= ====== =========== ========== ========== =========
func    SS     28.8        0          37.6       0
func    TT     178.3       0          22.9       0
func    FF     247.3       0          11.3       0
shift   SS     203.9       0          35.4       0
shift   TT     298.5       0          18.9       0
shift   FF     350.8       0          11.3       0
capture SS     261.9       0          37.6       0
capture TT     486.4       0          19.2       0
capture FF     598.8       0          11.3       0
======= ====== =========== ========== ========== =========

Port budgets (above, from the mean clock arrival), worst slack at the output
ports, run 19. The input ports are part of the table above, whose worst func
setup paths at TT and FF start at issue_sew[0].

======= ====== ============ ================= =========== ==================
mode    corner output setup at                output hold at
======= ====== ============ ================= =========== ==================
func    SS     137.4        scan_phase[1]     107.2       lane_out_data[413]
func    TT     292.3        scan_phase[1]     70.5        lane_out_vreg[22]
func    FF     380.6        scan_phase[1]     47.5        lane_out_vreg[22]
shift   SS     203.9        reg_rdata[5]      111.1       lane_out_data[413]
shift   TT     298.5        reg_rdata[5]      71.6        lane_out_vreg[22]
shift   FF     350.8        reg_rdata[5]      47.2        lane_out_vreg[22]
capture SS     7521.4       scan_out[11]      106.6       lane_out_data[413]
capture TT     7657.7       scan_out[11]      71.2        lane_out_vreg[22]
capture FF     7716.2       scan_out[3]       47.6        lane_out_vreg[22]
======= ====== ============ ================= =========== ==================

In func the worst output setup is scan_phase against its 700 ps bound.
Against the lane and issue budgets alone it is 184.0 ps at lane_in_ready[4]
at SS, from sign-off's table of endpoints.

Distance of the port registers' clock arrival from the mean arrival of
their clock, largest at each corner, run 19:

======= ============= ====== ====== ====== =====
mode    clock         SS     TT     FF     limit
======= ============= ====== ====== ====== =====
func    clk           22.6   22.3   22.2   50
func    clk_reg       8.4    5.3    3.8    200
shift   clk_shift0    16.7   10.6   8.9    500
shift   clk_shift1    18.4   13.9   11.2   500
shift   clk_shift2    16.2   12.9   11.8   500
shift   clk_shift3    20.8   20.4   20.2   500
shift   clk           2.3    1.2    0.7    125
capture clk           22.7   22.4   22.2   500
======= ============= ====== ====== ====== =====

IR drop
~~~~~~~

Static drop per rail, fed from the bump positions above, run 19. The slide
workload is held to 2.4% at its own power, which is 3% at 1.25 times that
power because static drop scales with current. The 1.25x columns are our
arithmetic, the measured drop times 1.25. The slide power is sign-off's
(test=workload at TT) and the drop is taken at 0.7 V. Both are estimates,
as the macros' power is.

======================= ========= ======== ======== ============ ============ ============
workload                power     VDD      VSS      VDD at 1.25x VSS at 1.25x limit
======================= ========= ======== ======== ============ ============ ============
back-to-back slides     95.84 mW  1.65%    2.07%    2.07%        2.59%        3.0% at
                                  11.6 mV  14.5 mV                            1.25x
shift, 50% chain toggle 10.54 mW  0.16%    0.16%                              3.0%
                                  1.0 mV   1.0 mV
======================= ========= ======== ======== ============ ============ ============

The worst VDD point is at lane 1's staging macro and the worst VSS point at
lane 5's. The shift figures come from scripts/shift_ir.tcl (``make
shift_ir``) at the slow corner, 0.63 V, with 14,974 scan flops toggling.

Scan
~~~~

From the scan shift simulation of the final netlist
(scripts/scan_shift_sim.py, ``make scan_shift``), run 19:

================================ =========================================
item                             result
================================ =========================================
chains                           16, from 934 to 939 flops, longest over
                                 shortest 1.0054 (limit 1.02)
groups                           4, of 3,740, 3,755, 3,739 and 3,740 flops,
                                 largest over smallest 1.0043 (limit 1.015),
                                 the sums of the chains (our arithmetic)
lockup latches                   4, one on each chain of group 3 (12 to 15)
inverting chains                 12 (0 to 5, 8 to 10, 12 to 14). Chains 7
                                 and 11 are of even length, and chains 6
                                 and 15 of odd length with one inverter
                                 each.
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
states (three seeds and all ones). In run 19 all of them passed.

================================ =========================================
item                             result
================================ =========================================
BIST on the final netlist        passes over all ten macros (test=regs_bist,
                                 four start states), run 19
cycles                           1,327 on the final netlist from every start
                                 state, and 1,327 in the RTL bench
                                 (bench_bist_cycles), run 19
fault run                        test=bist_fault, sram_stuck_bit=37, final
                                 netlist, four start states, run 19. Each of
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
script on run 19's layout with ``make beyond_signoff``, which reads the
ECO's final DEF, GDS and database and the parasitics and supply currents of
run 19's sign-off. Figures of the macros rest on the kit's typical-only
fakeregfile views and are estimates.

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
not met. Slack in ps, worst over both corners, run 19:

======= ============= ================ ============= ===============
mode    setup as      setup, coupling  hold as       hold, coupling
        extracted     x2               extracted     x0
======= ============= ================ ============= ===============
func    28.4          -136.6           11.3          -71.7
shift   194.8         75.5             11.3          -70.9
capture 261.5         75.5             11.3          -71.7
======= ============= ================ ============= ===============

The slack as extracted is within 0.4 ps of sign-off's, except shift setup,
which is 9.1 ps below it at reg_rdata[5]. Under the bound the worst setup
endpoints are the gather index write registers (u_index.write_slices[0]),
whose worst paths as extracted start at lane 7's ingress
(u_ingress.head_data) and cross the die through long repeated wires. The
worst hold paths are lane 7's source inputs (lane_in_data into
u_ingress.tail_data), whose capturing clock arrives late against the
budget's reference register, since the clock nets couple too.

Smaller factors (COUPLING_LATE_FACTOR and COUPLING_EARLY_FACTOR) were tried
on run 17's layout and not repeated on run 19's. There func setup was met
at 1.2 (4.9 ps) and missed at 1.3 (-6.5 ps), and hold was met at 0.7 in
every mode (0.6 ps) and missed at 0.5 (-10.5 ps). The block absorbed up to
20% more coupling on late paths and 30% less on early paths. A chip with a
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
run 19's layout. The first column is sign-off's load, with the locked macro
power added to the Liberty's. The second has each macro at the
specification's figure alone, scaled to 1.25 times the slide workload's
power, because currents scale with power in a static solve.

================== ========= ====================== ==========================
layer              width um  sign-off load,         specification's macro
                             95.84 mW               figures at 1.25x, 68.61 mW
================== ========= ====================== ==========================
M1 rails           0.018     0.98                   1.23
M2 rails           0.018     1.35                   1.69
M4 macro pins      0.096     5.16                   1.90
M5 straps          0.120     2.73                   1.10
M6 straps          0.288     0.85                   0.51
M8 straps          2.000     2.26                   1.14
M9 straps          2.000     1.19                   0.79
================== ========= ====================== ==========================

The largest via array current in run 19 was 0.85 mA (M8 to M9) with
sign-off's load and 0.43 mA with the specification's figures at 1.25x. A
real memory's supply pins and a process with current limits need this
checked again.

Dynamic drop
~~~~~~~~~~~~

The drop analysis here is static, and the power analysis gives average
power over the workload, not power over time. No vector or vectorless
dynamic drop was run, and the block has no decap cells. This covers the
functional clock edge, the capture edge (every register on one edge at
100 MHz) and the shift edges, where the four staggered group clocks keep
no two groups on one edge. A chip that checks dynamic drop must include the
block, and may need to add decap in its own grid.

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
  the GDS. In run 19, 64 of 256 windows are below 15% (lowest 10.1%, at
  307, 0 um) and none is above 90% (highest 35.3%). The macros have no
  layout, so windows over them count only the block's own M5. The chip's
  fill must bring M5 up.

Drop at the specification's macro figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off adds the locked macro power (2.0 mW per 64x64 macro and 2.5 mW per
128x64 macro) to each macro's own Liberty power, so in run 19 the macros
drew 62.37 of 95.84 mW. The specification takes the 2.0 and 2.5 mW figures
as the macros' whole power at full rate. We measured the drop that these
figures alone give with the sign-off command itself. A variant
configuration (signoff/aurillac_vpr_spec_macros.toml) reads the macros'
timing from a copy of the kit's Liberty without its power groups, which
scripts/spec_macro_libs.py writes into the build folder. ``make
beyond_signoff`` runs it with ``--only ir`` on run 19's build. Every input
that both runs record is equal, and every cell other than the ten macros
draws the same power in both, so the two runs differ only in the macros.

============================= ======== ======== ======== ============ ============
run                           power    VDD      VSS      VDD at 1.25x VSS at 1.25x
============================= ======== ======== ======== ============ ============
run 19, locked macro power    95.84 mW 1.65%    2.07%    2.07%        2.59%
added to the Liberty's                 11.6 mV  14.5 mV
specification's macro         54.89 mW 0.65%    0.89%    0.81%        1.11%
figures alone, run 19's                4.56 mV  6.24 mV
layout
============================= ======== ======== ======== ============ ============

The macros then draw 21.42 mW, the 21.0 mW of the specification and
0.42 mW of switching on their output nets. The worst points leave the
macros. The worst VDD point is a clock buffer (clkbuf_0__015654_, at 273.4,
21.9 um) and the worst VSS point a repair buffer (rebuffer15913, at 214.6,
2.7 um). The second row's power is our sum of the command's power of each
instance and the 21.0 mW, and the 1.25x columns are our arithmetic. If the chip
takes the macros at the specification's figures, the block leaves it 2.19%
(VDD) and 1.89% (VSS) of the 3% limit (our arithmetic). These figures hold
only as long as the real memories draw no more than the specification's
figures.
