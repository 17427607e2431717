Aurillac-VPR integration notes
==============================

Aurillac-VPR is delivered as one hard block, placed between the lanes'
register-file slices to the south and the issue and load-store logic to the
north. These notes give what chip integration needs to place, connect, time
and test it. The ports and their rules are in the interface note.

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
aurillac_vpr_MODE.sdc           constraints of each mode as sign-off times the block
aurillac_vpr.v                  final netlist
aurillac_vpr_slow.spef,         extracted parasitics
aurillac_vpr_fast.spef
pin_order.csv                   every pin with its edge, layer and position, in order along
                                each edge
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
  port budgets count from a register near the mean clock arrival, 347.6 ps
  after the clk pin at SS and 203.4 ps at FF in run 12. A chip that times
  the block through its models needs no such offset.
- The models leave out the exceptions with ``-to`` (the bound on scan_out
  and scan_phase in func), which the chip gives again.

The fakeregfile macros have no layout in the kit, so the GDS holds them as
empty instances of their LEF outline. A chip that uses real memories must
replace them.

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
it than that spread (about 49 ps at SS and 28 ps at FF) and 0.5 ps of
rounding. It must also fail with the fast functional model in place of the
slow one, which it does.

The figures below come from the routed block of run 12 (commit 1c09672),
whose views were written again by the current finish step. Slack in ps,
func, without port drivers:

==================== ====== ======== ======== ======== ========
port                 check  block SS model SS block FF model FF
==================== ====== ======== ======== ======== ========
lane_in_data[0]      setup  347.7    347.7    485.5    485.5
lane_in_data[0]      hold   78.6     78.6     33.5     33.5
lane_out_data[511]   setup  412.8    392.3    517.7    504.8
lane_out_data[511]   hold   110.5    90.2     52.5     39.7
issue_lmul[1]        setup  75.8     75.8     278.3    278.3
issue_lmul[1]        hold   34.7     34.7     20.6     20.6
issue_ready          setup  252.6    245.0    395.9    391.1
issue_ready          hold   139.1    131.7    55.9     51.4
reg_addr[0]          setup  1749.1   1749.1   1860.3   1860.3
reg_addr[0]          hold   112.8    112.8    49.5     49.5
reg_rdata[0]         setup  1618.3   1609.0   1809.1   1804.0
reg_rdata[0]         hold   261.7    252.9    118.4    113.5
scan_in[4]           setup  977.2    977.2    1011.5   1011.5
scan_out[12]         setup  611.8    611.3    793.5    793.3
scan_phase[0]        setup  410.2    409.6    676.4    675.9
==================== ====== ======== ======== ======== ========

Model slack minus block slack in every mode, in ps (the scan ports have no
hold check in func):

==================== ====== ======= ======= ======== ======== ========== ==========
port                 check  func SS func FF shift SS shift FF capture SS capture FF
==================== ====== ======= ======= ======== ======== ========== ==========
lane_in_data[0]      setup  0.0     0.0     0.0      0.0      0.0        0.0
lane_in_data[0]      hold   0.0     0.0     0.0      0.0      0.0        0.0
lane_out_data[511]   setup  -20.5   -12.9   -7.5     -4.6     -20.5      -12.9
lane_out_data[511]   hold   -20.3   -12.8   -7.4     -4.5     -20.3      -12.8
issue_lmul[1]        setup  0.0     0.0     0.0      0.0      0.0        0.0
issue_lmul[1]        hold   0.0     0.0     0.0      0.0      0.0        0.0
issue_ready          setup  -7.6    -4.8    -7.6     -4.8     -7.6       -4.8
issue_ready          hold   -7.4    -4.5    -7.4     -4.5     -7.4       -4.5
reg_addr[0]          setup  0.0     0.0     0.0      0.0      0.0        0.0
reg_addr[0]          hold   0.0     0.0     0.0      0.0      0.0        0.0
reg_rdata[0]         setup  -9.3    -5.1    -18.5    -11.0    -8.2       -5.0
reg_rdata[0]         hold   -8.8    -4.9    -18.1    -10.8    -7.8       -4.8
scan_in[4]           setup  0.0     0.0     0.0      0.0      0.0        0.0
scan_in[4]           hold                   0.0      0.0      0.0        0.0
scan_out[12]         setup  -0.5    -0.2    -13.5    -8.2     -7.9       -5.0
scan_out[12]         hold                   -12.9    -7.7     -7.4       -4.5
scan_phase[0]        setup  -0.6    -0.5    -8.0     -5.0     -8.0       -5.0
scan_phase[0]        hold                   -7.8     -4.7     -7.8       -4.7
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

Placement and pins
------------------

- The block is 327.0 x 85.1 um (die), about 4:1, with its lane ports on the
  south edge in lane order, lane 0 at the west end. Each lane's sources and
  returns lie within that lane's eighth of the edge, so the lane slices below
  connect straight up.
- The issue port, the register port, the clocks and the resets are on the
  north edge. clk is at the center of the north edge, the issue port around
  it, and clk_reg, rst_reg_n and the register port to its east.
- Scan ports are on the west edge.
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

================ ============ =====================================================
clock            period       notes
================ ============ =====================================================
clk              1.0 ns       core clock; the 400 MHz test clock in shift, 100 MHz
                              in capture
clk_reg          4.0 ns       register port clock, asynchronous to clk
================ ============ =====================================================

- Port budgets: lane ports 350 ps, issue ports 450 ps and register port
  2.0 ns outside the block, in and out, each counted from the mean clock
  arrival at the block's registers. The chip must deliver clk so that its
  own launching and capturing registers meet these.
- Register-port crossings are synchronized inside the block. The chip needs
  no timing relation between clk and clk_reg.
- rst_n and rst_reg_n may be asserted asynchronously. Each is released inside
  the block after two edges of its own clock.

Power
-----

- VDD and VSS reach the block through the M9 straps from a 50 um bump array
  over the block. The block was closed with two rows of seven bumps, VDD and
  VSS alternating along rows and columns, centred on the die, at the
  positions below (pad centres from the block origin, for the 327.0 x 85.1 um
  die of the final build). Each bump is a 16 um pad on the M9 straps. The
  chip's bump plan must put bumps of the same nets at these places, or the
  static drop must be checked again. The placement report also gives the
  drop with the array shifted by half a pitch, as a sensitivity.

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

- The static drop limit of 3% per rail at 1.25 times the slide workload's
  power is the block's whole share. A chip that adds its own drop above the
  M9 straps must take it out of this budget.

Test
----

- scan_in[15:0] and scan_out[15:0] carry sixteen chains, chain ``c`` in group
  ``c / 4``. In shift (scan_mode and scan_en high) a 400 MHz test clock on
  clk shifts group ``g`` on test clock cycles ``g``, ``g+4``, and so on,
  starting with group 0 at every load. The tester changes scan_in[4g+3:4g]
  after group ``g``'s edge and samples scan_out[4g+3:4g] before it; scan_phase
  gives the group that takes the next edge.
- Chains invert, since the scan flops have only an inverted output.
- Capture is at 100 MHz with scan_en low, every group on the same edge.
- Memory BIST is run through the register port (BIST_CTRL and BIST_STATUS in
  the interface note). The unit must be idle; the test takes about 1,300
  cycles of clk.

Results
-------

The figures below are those of run 12, the whole sign-off of commit 1c09672
(the sign-off report, its timing and drop reports, runs/signoff.csv and the
run 12 record). They will be replaced by those of the final run. Times are
in ps.

Timing
~~~~~~

Worst slack at every endpoint with extracted parasitics and 5% OCV, run 12.
No endpoint has negative slack in any mode or corner, so every TNS is 0.

======= ====== =========== ========== ========== =========
mode    corner setup WNS   setup TNS  hold WNS   hold TNS
======= ====== =========== ========== ========== =========
func    SS     27.1        0          30.8       0
func    TT     173.2       0          22.2       0
func    FF     251.5       0          12.2       0
shift   SS     120.6       0          13.9       0
shift   TT     241.2       0          15.3       0
shift   FF     308.7       0          10.3       0
capture SS     239.1       0          29.7       0
capture TT     465.3       0          22.2       0
capture FF     586.7       0          12.2       0
======= ====== =========== ========== ========== =========

Port budgets (lane ports 350 ps, issue ports 450 ps, register port 2.0 ns,
from the mean clock arrival), worst slack at the output ports, run 12. The
input ports are part of the table above, whose worst setup path at SS starts
at issue_lmul[1].

======= ====== ================= ================
mode    corner output setup      output hold
======= ====== ================= ================
func    SS     128.2             83.6
func    TT     330.2             53.9
func    FF     399.4             36.8
shift   SS     120.6             100.5
shift   TT     241.2             66.1
shift   FF     308.7             45.9
capture SS     7473.6            83.5
capture TT     7610.3            53.8
capture FF     7687.2            36.2
======= ====== ================= ================

Distance of the port registers' clock arrival from the mean arrival of
their clock, largest at each corner, run 12:

======= ============= ====== ====== ====== =====
mode    clock         SS     TT     FF     limit
======= ============= ====== ====== ====== =====
func    clk           21.1   18.0   15.7   50
func    clk_reg       4.4    3.5    3.0    200
shift   clk_shift0    22.9   18.4   15.3   500
shift   clk_shift1    19.2   14.9   16.7   500
shift   clk_shift2    17.3   14.2   15.6   500
shift   clk_shift3    17.7   14.0   14.1   500
shift   clk           18.5   13.5   10.4   125
capture clk           21.0   18.0   16.1   500
======= ============= ====== ====== ====== =====

IR drop
~~~~~~~

Static drop per rail, fed from the bump positions above, run 12. The slide
workload is held to 2.4% at its own power, which is 3% at 1.25 times that
power because static drop scales with current. The 1.25 column scales the
measured drop by that factor.

======================= ========= =========== =========== ============ ============
workload                power     VDD drop    VSS drop    at 1.25x     limit
======================= ========= =========== =========== ============ ============
back-to-back slides     95.7 mW   1.67%       2.12%       2.65% (VSS)  2.4% (3.0%
                        (TT)                                           at 1.25x)
shift, 50% chain toggle 10.14 mW  0.17%       0.20%                    3.0%
======================= ========= =========== =========== ============ ============

The slide figures are sign-off's; the shift figures come from
scripts/shift_ir.tcl (``make shift_ir``) at the slow corner.

Scan
~~~~

From the scan shift simulation of the final netlist
(scripts/scan_shift_sim.py, ``make scan_shift``) and the placed-design
check (scripts/check_floorplan.py), run 12:

================================ =========================================
item                             result
================================ =========================================
chains                           16, from 919 to 922 flops, longest over
                                 shortest 1.0033 (limit 1.02)
groups                           4, of 3,678, 3,685, 3,683 and 3,683 flops,
                                 largest over smallest 1.0019 (limit 1.015)
lockup latches                   4, one on each chain of group 3 (12 to 15)
shift cycles per load            922 edges of each group (the longest
                                 chain), so 4 x 922 = 3,688 test clock
                                 cycles at 400 MHz
scan_phase                       0 phase errors in the simulation
shift simulation, final netlist  every chain shifted, 0 wrong bits, 0 clock
                                 errors, SCAN SHIFT PASS
================================ =========================================

Memory test
~~~~~~~~~~~

================================ =========================================
item                             result
================================ =========================================
BIST on the final netlist        passes over all ten macros (sign-off's
                                 gate-level run of test=regs_bist, four
                                 start states), run 12
cycles                           1,327 (bench_bist_cycles, RTL bench), run
                                 12; on the final netlist to be filled from
                                 the final run (tb/aurillac_vpr_tb.sv,
                                 test=regs_bist)
fault run                        a stuck read bit in every macro is flagged
                                 (test=bist_fault, sram_stuck_bit=37, final
                                 netlist), run 12
================================ =========================================
