Aurillac-VPR plan
=================

Aurillac-VPR is the vector permute and reduction unit of one core's vector
engine. It sits between the eight vector lanes (VLEN 2048, 64 bits per lane
per cycle) to the south and the vector issue stage to the north, and executes
the operations that move data across lanes: slides, gathers, compress and
reductions. It is one flat block in ASAP7 at a 1.0 GHz core clock, with ten
SRAM macros, about 63,000 synthesized cells and about 81,000 placed cells
(see Size below).

The ports and the rules that hold at them are in the interface note. The
units and the signals between them are in the microarchitecture note. This
note gives the data flow, the clocks and modes, the floorplan, and the sizes
and margins that the flow is held to.

Data flow
---------

- Lanes send the sources of each operation into their ingress unit. Data
  beats go to the lane's staging macro (64 words of 64 bits: 16 slots of four
  beats). Index and mask beats are narrowed in the lane and written, a row a
  cycle, into the two 128x64 index macros.
- The scheduler keeps a 16-entry queue in issue order. The oldest operation
  wakes when all eight lanes have sent its whole group and every register
  that it stages is written (and its indices, for a gather or compress). It then owns the staging read port.
- A 512-bit source bus carries the read beats from the lane slices to the
  center, where the rotator (slides), the crossbar (gathers and compress) or
  the reduction tree works on them.
- A 512-bit result bus carries the return beats back to each lane's egress
  buffer and return port.

Operations run one at a time through the read port, in issue order, so
results leave in issue order. The next operation is selected while the
current one streams, so slides sustain one beat a cycle, and so do
reductions with eight reduction lanes (REDUCE_LANES = 8). The built four
take one beat every two cycles.

Staging ring
~~~~~~~~~~~~

Each operation takes the next ``n`` sequence numbers of the 16-slot ring,
except a slide-up, which takes one only for each register that it reads.
A register's beats are accepted as soon as its own slot has been released by
the previous holder, not when the whole group is free. Slides and
reductions read in ascending beat order and release each slot at its last
read, so the next group's registers flow in behind the reads at the same
rate. This is what holds back-to-back eight-register slides at 32 cycles:

- slide A reads slots 0 to 7 in cycles 0 to 31, releasing slot ``r`` at
  cycle ``4r + 3``,
- slide B, whose sources arrived while A was read, reads slots 8 to 15 in
  cycles 32 to 63,
- slide C's registers enter slots 0 to 7 as A releases them and are complete
  by about cycle 40, long before B ends.

A slide-down needs two source beats for its first result, so its first read
slot is a prime with no output. The last slot of every slide only emits, and
the prime of the next slide shares its cycle. A slide-up that moves by a
whole beat or more has nothing to read in its first slot and starts without
a prime. So the spacing is ``4n`` cycles in both directions and in every
pairing.

A slide-up by ``q`` beats reads source beats 0 to ``4n - 1 - q`` in slots
``q`` to ``4n - 1``, so it never reads its top ``floor(q / 4)`` registers.
It claims only the ``m = n - floor(q / 4)`` registers that it reads. The
lanes still send all ``n`` registers, and the beats of the others are
accepted at once and dropped. An eight-register slide-up by 28 to 31 beats
reads only its lowest register, in the last slots of its window, so it
holds one slot through the window instead of eight, and the two slides
behind it find their slots free while it is read. If it held all eight
until that read, the slide two places behind would get its sources only at
the end of the window, and a train of such slide-ups alternating with
slide-downs would run at about 34 cycles a group.

An operation still wakes only when every lane has accepted all of its
source beats, stored or dropped. Each lane counts the operations whose
final beat it has taken, and the count reaches the wakeup at the same edge
as a completion bit, so the wakeup latency is unchanged.

Gathers
~~~~~~~

Index row ``k`` holds the indices of destination elements ``8k`` to
``8k+7``, whatever the index width, so one row read gives the next eight
elements in order. An index beat of width ``e`` fills ``64 / e`` rows: each
cycle the collector takes one 128-bit row from eight lanes at 64 bits, four
at 32, two at 16, or one lane at 8. No reordering buffer is needed, and
vrgatherei16 feeds eight elements a cycle at every data SEW.

Each lane's staging macro is one bank. Eight elements in eight banks, or on
one address of a bank, are read in one cycle; the rest wait. Compress turns
its mask into element positions, eight mask bits a cycle, and uses the same
read path.

Return path
~~~~~~~~~~~

Each lane has a three-entry return buffer. The pipeline from the read
sequencer to the egress advances on one registered signal, which falls when
any lane's buffer holds two beats. A beat already in flight when it falls
still fits. A lane that raises ready only after it sees valid therefore gets
its first beat, since the unit stalls on buffer occupancy and never on ready
alone.

Pipeline and latency budgets
----------------------------

First staged read, due at most six cycles after the final source beat:

==== ===================================================================
edge event
==== ===================================================================
0    final beat in the lane's ingress register
1    beat written to the macro, completion bit at the scoreboard
2    wakeup and select, first read command registered
3    read address registered in each lane slice
4    macro samples the address
5    read data in the slice's read register (one cycle of margin)
==== ===================================================================

The beat then crosses to the center (edge 6), the rotator registers its
result at edge 8, the result crosses back (edge 9) and enters the egress
buffer at edge 10. The interface note allows 12.

Reduction result, due at every lane at most twelve cycles after the last
beat enters the tree's input register at the center (edge 0): in-word
reduction at edge 1, the three cross-lane levels at edges 2 to 4, the
accumulator at 5, the combine with the start value at 6, the result register
at 7, transport at 8 and the egress buffer at 9. That leaves three cycles of
margin.

Stage budget at the slow corner (SS, 0.63 V, 100 C):

=============================== ========
item                            ps
=============================== ========
period                          1000
setup uncertainty               -30
clock-to-Q, SDFHx1              -85
setup of the capturing flop     -25
skew and 5% derate on clocks    -60
left for logic and wire         about 750
=============================== ========

Wakeup and select is the only loop that must close in one cycle. Completion
bits of lanes 0 and 7 travel about 140 um to the scheduler, so they are
registered at the scoreboard before the wakeup term.

Serial mode (MODE[1]) holds the candidate back while an elder operation is
granted and not yet retired, which is ``grant_ptr != retire_ptr``. The test
is made one cycle ahead from registers (the mode bit and the two pointers)
and taken into the candidate's valid register, so it reaches the wakeup
term from a flop and stays off the completion-bit path. The candidate is
already reloaded every cycle and held invalid for a cycle after a grant, so
the early test can't let a candidate wake while an elder is in flight. The
price is one cycle: a candidate wakes at the second edge after the elder's
retire, where a test on the wakeup term itself would wake it at the first.
That cycle is spent only in serial mode.

Clocks, modes and resets
------------------------

=============== ================================= ========= ========== =========
clock           source                            func      shift      capture
=============== ================================= ========= ========== =========
clk             port clk                          1.0 ns    2.5 ns     10.0 ns
clk_reg         port clk_reg, asynchronous to clk 4.0 ns    not used   not used
clk_shift0..3   group clock gate outputs          none      10.0 ns    none
=============== ================================= ========= ========== =========

- Modes: func (scan_mode 0, scan_en 0), shift (scan_mode 1, scan_en 1) and
  capture (scan_mode 1, scan_en 0).
- One clock tree from the clk pin reaches every leaf clock gate. Each gate
  belongs to one scan group and passes the clock when its register bank's
  own enable is high (func and capture) or when ``shift_phase[g]`` is high
  (shift). Its test pin is tied low, because an ASAP7 ICG latches the OR of
  its enable and test pin, which would let every group through in shift.
- The phase counter runs on the ungated clk, is not scanned, and is held at
  0 while scan_en is low. Every load therefore starts with group 0, and
  group ``g`` takes test clock cycles ``g``, ``g+4``, ``g+8``. The counter
  leaves the block as scan_phase, so a tester can see which group takes the
  next edge.
- The register domain runs on clk_reg in func and on clk in both test modes,
  through a clock mux selected by scan_mode; its gates are in group 3.
- rst_n and rst_reg_n are asserted asynchronously and released after two
  edges of their own clock. The synchronizers are bypassed while scan_mode is
  high. All other registers have synchronous resets, since ASAP7 has no scan
  flop with an asynchronous reset.
- Register requests cross into clk through a two-flop synchronizer, and the
  acknowledge back into clk_reg through another. Address, write data and
  read data are held stable under the handshake. The core's acknowledge is
  kept through a core reset and cleared only when the synchronized request
  falls, so an access is never performed twice. The access takes the core
  reset from a register on clk, so the acknowledge and the read data gate,
  neither of which the reset clears, see one value at every edge. A
  register that the reset does not clear may load on it only where nothing
  reads the register before it loads again (``make reset_loads``).

Test
----

- Full scan with SDFH flops. Flops are swapped after the floorplan and
  stitched by location after global placement into 16 chains, chain ``c``
  in group ``c / 4``.
- Each register's group is fixed in the RTL by its clock gate. Lane slices
  of lanes ``2g`` and ``2g+1`` are in group ``g``, and the shared units are
  split by byte slice. The flop count of each group is reported after every
  synthesis, and the largest group may be at most 1.5% larger than the
  smallest. Chains are then within 2% of each other.
- A chain that crosses into the register domain's clock tree gets a lockup
  latch (DLLx1) at the crossing.
- Memory BIST runs March C- on all ten macros in parallel (10 operations per
  address over 128 addresses, about 1,300 cycles), started and read through
  the register port.

Memories
--------

========== ================== ============= ============================== ===========================
instances  macro              size (um)     contents                       placement
========== ================== ============= ============================== ===========================
8 staging  fakeregfile_64x64  8.36 x 28.0   16 slots of four beats, lane l lane pair boundaries, south
2 index    fakeregfile_128x64 8.36 x 33.6   128 rows of 64 bits            north edge at W/4 and 3W/4
========== ================== ============= ============================== ===========================

Both clock pins of each macro are on the core clock behind the macro's own
clock gate, which is closed in shift. The macros' Liberty is typical only
(10% derate at sign-off) and asks for 50 ps of hold at every input. Hold at
those inputs is met by clocking the macros early rather than by delay cells:

- required hold: 50 ps x 1.1 derate + 8 ps uncertainty = 63 ps,
- the launching flop gives at least about 20 ps of clock-to-Q at FF,
- so the macro clock pins must be at least 45 ps ahead of their registers
  at FF, which is about 85 to 100 ps at SS.

The macro clock pins are hung on the register tree after it is built, and
the flow reports the offset at both corners.

Floorplan
---------

- Outline: the core area is the cell area after scan insertion plus the
  macros and taps, divided by 0.48, at an aspect ratio of about 4:1. The
  first estimate, (4,000 um2 of scan flops + 3,450 um2 of other cells +
  2,434 um2 of macros) / 0.48, gave about 287 x 72 um. At RTL freeze the
  synthesized netlist gave a core of 322.704 x 80.730 um (299 rows of 5,976
  sites) and a die of 327.024 x 85.050 um (27,813 um2). This outline is now
  fixed in the flow's settings, and utilization is measured against it.
- Eight lane slices of W/8 (about 36 um) along the south edge, lane 0 at
  the west. Each holds its pins, ingress, staging macro, read register and
  egress.
- Staging macros stand in pairs, back to back at x = W/8, 3W/8, 5W/8 and
  7W/8, flush with the south core edge. Lane 2m's is in R0 (pins west) and
  lane 2m+1's in MY (pins east), so each faces its own lane.
- The index macros stand at the north edge near W/4 and 3W/4, so that no
  column is blocked by two macros and the middle cut stays clear.
- The rotator, crossbar and reduction tree fill the middle between W/4 and
  3W/4. The scheduler and test clock sit at the north center under the issue
  and clock pins, the register port and BIST controller to the north-east.
- Pins: lane ports on the south edge in lane order, issue, register port,
  clocks and resets on the north edge (clk at the center), scan on the west
  edge.
- Signals route on M2 to M7. M8 and M9 carry power only.

The middle cut carries about 1,300 horizontal wires (source and result
buses, tree, broadcast, control) against about 2,100 free tracks on M4 and
M6. This is the wire-bound region, and its congestion map decides the unit
positions.

The picture below colors each placed cell by its unit, and synthesized
logic takes the unit of the registers that it feeds. The lane slices keep
their ingress, staging and egress along the south edge. The rotator and
crossbar fill the middle, as planned, but the placer split the reduction
tree between the middle and the east end, and put the scheduler at the west
end rather than at the north center.

.. figure:: placement.png
   :width: 100%

   Placed cells of run 17 by unit (``make placement_picture``).

Power grid and drop budget
--------------------------

- M1 and M2 rails, M5 and M6 straps, and the widest straps that the rules
  allow on M8 and M9, which only power uses. M5 straps cross each macro's M4
  supply pins.
- Supply comes from a 50 um bump array over the block, VDD and VSS
  alternating along rows and columns. The block's bump map (two rows over its
  72 um height) is a condition on the chip's bump plan and is stated in the
  integration notes. Each bump is modelled as its pad footprint on the M9
  straps.
- The limit is 3% static drop per rail at 1.25 times the power of
  back-to-back eight-register slides. Static drop scales with current, so
  the sign-off limit at the slide workload's own power is 3% / 1.25 = 2.4%.
- Macros count 2.0 mW (64x64) and 2.5 mW (128x64) at full rate.
- Shift at 50% chain toggle must also stay under 3%.

Size
----

The first estimate was about 50,000 placed cells with eight reduction lanes.
Trial synthesis (run 01) gave 67,059 cells with eight lanes and 58,539 with
four, so REDUCE_LANES is 4. Most of the excess over the estimate lies in two
units and in the registers:

- the rotator came out at about 8,600 cells and the crossbar at about 8,900,
  against 5,500 each in the estimate,
- the netlist holds 14,088 registers at trial synthesis, 14,735 at RTL
  freeze and 14,978 in release 1.0, since synthesis keeps every register
  of the RTL so that the sign-off equivalence check can follow them.

The RTL of release 1.0 synthesizes to 62,686 cells (60,305 at RTL freeze;
the staging ring change of run 15 added about 1,460 cells and 243
registers). The flow adds buffers and tie cells to these, so the routed
block of run 17 holds 80,970 cells, not counting 3,424 taps and the ten
macros (counted from the instance names of its DEF):

=================================== ========
cells                               count
=================================== ========
synthesized cells still in place    61,528
hold buffers                        7,956
timing repair buffers               6,785
clock tree buffers                  1,660
port buffers                        1,033
tie cells                           1,010
gates that timing repair added      561
slew and load buffers               433
lockup latches                      4
total                               80,970
=================================== ========

Repair removed or replaced 1,158 of the synthesized cells.

Release 1.1: serial mode by ECO
-------------------------------

Release 1.1 adds MODE[1] (serial, see the interface note) as a functional
ECO on the routed database of release 1.0, with the least disturbance. The
RTL change is three lines of logic and two registers:

- ``u_regs.serial``, written from ``wdata_q[1]`` with issue_hold and read
  back in MODE, cleared by the core reset,
- ``u_regport.wdata_q[1]``, which release 1.0's synthesis removed because no
  logic read it, and
- the serial term in the D input of ``u_scheduler.cand_valid``.

Release 1.0's routed database is rebuilt by make from the files of its own
commit in a folder of its own, and must equal run 17's layout (the
checksum of its DEF among the inputs of run 17's sign-off report). The ECO
stage then runs these steps on it:

- Add the two scan flops under the names that synthesis gives the RTL's
  registers, the port's buffer and the gates of the three terms (19 cells
  in all, with the scan inverters below and a buffer on the long branch
  to the scheduler), by name.
  The gates tap nets that release 1.0 already has: the write enable and
  reset terms of issue_hold, the inverted outputs of addr_q, grant_ptr and
  retire_ptr, and the present D inputs of cand_valid and core_rdata[1].
- Place each new cell at the centre of its pins and legalize it into free
  sites, with every cell of release 1.0 locked, so that none moves.
- Clock each flop from the leaf net of its neighbour in the same unit and
  scan group: serial from issue_hold's leaf (group 1), wdata_q[1] from
  wdata_q[0]'s leaf (group 3, register port).
- Stitch serial into chain 6 (group 1, 938 flops) ahead of a flop 10 um
  from issue_hold, and wdata_q[1] into chain 15 ahead of wdata_q[0]. An
  inverter on each new hop keeps the chain's polarity. The longest chain
  stays at 939 flops, so a load still takes 939 edges.
- Route the touched nets incrementally, and time every mode at SS, TT and
  FF on extracted wires. Only what misses is mended: delay cells at hold
  ends, and slew or setup repair where needed. Every cell of release 1.0 is
  don't-touch for that repair.

The frozen table of the sign-off configuration keeps pins, pin order,
outline and the placement of every cell of release 1.0, and lists only the
cells that the ECO adds. The ECO netlist is proved against the synthesized
RTL of release 1.1 and against the RTL itself.

If the ECO can't hold a mode or corner after well-founded attempts, release
1.1 is built by the whole flow from the new RTL instead.

Release 1.2: base-layer respin
------------------------------

Release 1.2 is the whole flow from release 1.1's RTL, unchanged, into a
new layout. The ports, pins, pin order and outline are release 1.1's, and
the sign-off configuration compares them with release 1.1's layout, which
make rebuilds from commit b63b914 (release 1.1's own make rebuilds release
1.0 from its commit in turn). The pin placer puts pins by the wire to the
logic behind them, so a new netlist moves them. The floorplan therefore
places every pin from a table of release 1.1's pins (layer, centre and
size), written from its layout by ``scripts/pin_table.py``, and the CI
floorplan check compares the floorplan's pins with that table. Three things are added that a later change
or the chip needs: spare cells for metal-only fixes, decoupling cells in
the free sites, and the upper levels of the clock tree on a non-default
rule.

Spare cells
~~~~~~~~~~~

A cluster holds what the fixes that this block is likely to need would
take. The serial mode ECO took two scan flops, a port buffer, 16 gates of
eight kinds (wide AND, AND-OR, OR-AND, NOR, XNOR, inverters, buffers) and
four delay cells. Fixes in the scheduler's wake and select terms, the
register block's fields and read mux, the register port's capture
registers and the reduction tree's control are of the same kinds: a term
added to an enable or a valid, a register bit, a read-back mux leg, a
compare. One cluster holds:

========================= ====== ================================================
cell                      count  use
========================= ====== ================================================
SDFHx1                    2      a register bit that can still join a chain
NAND2x1, NOR2x1           2, 2   any term
AND4x1                    1      a wide enable or valid term
AO22x1, AO21x1, OA21x2    1 each  read mux leg, set or clear term
XNOR2x1                   1      compare, parity
INVx2                     2      polarity, a new chain hop
BUFx4                     1      a long branch (the serial ECO's 95 um)
BUFx2                     2      hold delay on a new path
TIELOx1                   1      holds every spare input low
========================= ====== ================================================

That is 16 spare cells and a tie cell in 7.72 um of row, 2.09 um2 a
cluster. All cells are RVT, so that a fix can be moved to another Vt by a
base-layer change only.

The pitch follows from the wire that the weakest spare gate can drive in a
tenth of the period at SS. From the kit's SS Liberty and the platform's
signal wire (32 ohm and 0.17 fF per um), a NAND2x1 or AO21x1 drives about
56 to 62 um in 100 ps, a BUFx4 about 120 um and an INVx2 about 110 um. A
fix goes from its site to the spare and back, so no site should lie more
than about 30 um (Manhattan) from a cluster. Clusters therefore stand at
the centres of an 8 by 4 grid over the core, W/16 + kW/8 in x (20.2 to
302.6 um) and H/8 + kH/4 in y (10.1 to 70.6 um), which puts every site
within 30.3 um of a grid point. The columns miss the staging macro pairs
(centred at W/8, 3W/8, 5W/8 and 7W/8) and the index macros (W/4, 3W/4). A
grid point that still falls in a macro or its halo is moved to the nearest
free place outside.

The congestion map of release 1.0's global route (run 17's layout, which
release 1.1 keeps) has 195 of its 240 congested gcells in the strip from
x = 200 to 220 um, where the crossbar's east end meets the rotator. The
column at 221.9 um, which touches that strip, keeps only two of its four
clusters (the second and fourth rows), so sites near it can lie up to
about 40 um from a cluster. The BUFx4 and INVx2 of a cluster cover that. The flow's
spare check allows 45 um, since legalization moves a cluster by a few um.
This gives 30 clusters: 480 spare cells and 30 tie cells, 62.6 um2, about
0.5% of the cell area.

Clusters are placed after global placement and stitching, so that the
grid points are judged against the placed macros and cells, and are
legalized with the rest by the detailed placement that follows. Each spare
input is tied to its cluster's TIELOx1, and every output is left open. The
flops' clock, data, scan enable and scan inputs are tied too, so they
never switch, are not clocked and stay out of the chains. Every spare and
tie cell is named ``spare_<cluster>_<cell>_<n>`` and set don't-touch, so
that no repair sizes, moves or removes it. The flops are set don't-touch
only after the clock tree is built, because the tree builder stops on a
don't-touch register even with a tied clock.

Spares are counted in no target share: hold buffers are a share of the
cell area and SLVT a share of the cells without spare, tie-spare,
decoupling, filler and tap cells. The project's floorplan, chain and scan
shift checks leave the spare flops out of the chains only after checking
that their clock, data, scan enable and scan input are on their cluster's
tie cell. The placed utilization is given both
with and without spares and decoupling cells.

Decoupling cells
~~~~~~~~~~~~~~~~

The kit's DECAP cells (x1, x2, x4, x6, x10 of each Vt) are placed in free
sites after the last repair on global routes and before detailed routing,
so the router sees their M1 obstructions. They are RVT, since the cell
draws no current but leakage and RVT leaks least. Their Liberty has no
DECAP cell, so the kit gives neither their capacitance nor their leakage.
Both are taken from the kit's transistor netlists with ngspice at TT
(``scripts/decap_figures.py``), and the leakage that they add is stated
next to sign-off's power figure, which can't see it.

At placement about 45% of the core is free (run 19: 55.3% utilization).
Decaps fill every gap of at least four sites in two rows of every three;
the third row keeps its gaps for the hold buffers of the ECO round and for
later base-layer fixes, which are then never more than two rows from room.
The band of rows within 10 um of the south edge gets no decaps at all,
since the lane ports' buffers and their hold cells need more room there
than every third row holds (in run 17's ECO round they took up to twice
the free sites of the third rows in some 10 um stretches of that band).
Fill cells take what is left. The decaps are locked, because the fill
removal of an ECO round takes every spacer cell that is not, and the ECO
round removes only fill cells, so the decaps stay where the router saw
them.

The kit's netlists give (``scripts/decap_figures.py``, ngspice at TT,
0.70 V and 25 C, extracted cell netlists) 0.56 fF for DECAPx1 to 5.36 fF
for DECAPx10, 9.6 to 16.7 fF per um2, and 28 to 51 pW per um2 of leakage,
against about 810 pW per um2 for an RVT INVx1. About 6,000 um2 of decaps
then hold roughly 90 pF and leak well under 1 uW. These are estimates: the
installed device model is a later version than the kit's model cards, and
the same deck puts an inverter's leakage at 0.56 to 0.66 times its
Liberty figure.

The block's switching charge is far larger than any on-block decap. At
run 19's 95.8 mW at TT the block switches about 140 pC a cycle, while
about 90 pF of decaps give up about 3 pC for a droop of 5% of the supply,
a few percent of a cycle's charge. The decaps
damp the local supply noise at each cycle's edge, and the chip's grid and
package carry the rest. No dynamic drop is analysed (see what no run
analysed, in the README).

Clock non-default rule
~~~~~~~~~~~~~~~~~~~~~~

Every clock net that drives no register or macro clock pin takes a rule
of twice the spacing at the least width: the root nets of clk and clk_reg,
every trunk net of the core tree above the leaf buffers, the nets into the
clock gates, and the trunks behind the scan group gates and the register
port's clock mux. The tree builder sets this rule itself on every level
above the registers (its "full" setting, where by default it spaces only
the upper half of the levels), so that it balances the tree with the rule
in place, and the flow then gives it to any upper-level net that the
builder left without. The leaf nets, which reach the flops, keep the
default rule, since they are half the clock wire, in over a thousand short
nets among the cells. A ruled net that the router drives into a detour of
over twice its span and 20 um is routed again without the rule after the
detailed route, because the registers behind it would take their clock
late (in run 20, two of 811 nets in the lane ports' band went up to the
north edge and back, and a port register's clock came 49.5 ps after the
mean against the 30 ps allowed).

Twice the width is not a legal width on the clock layers: the technology
LEF's width table allows only odd multiples of the least width (0.024,
0.120, 0.216 um on M4), and the kit's deck flags the rest. A wire of five
times the width would take five tracks. On the track grid twice the
spacing takes three tracks and keeps every neighbour at least one empty
track away, so the rule buys crosstalk and not resistance.

Expected cost, against run 19, whose layout has 21.2 mm of upper-level
clock wire on 769 nets (11.5 mm of it on M6, 4.5 on M7, 2.6 on M5 and 2.0
on M4) and 24.0 mm of leaf wire on 1,247 nets (``scripts/clock_wires.tcl``
on release 1.1's layout). The tree builder's rule there spaced only 55 of
the upper nets (2.2 mm):

- wire: each upper-level wire takes three tracks in place of one, about
  42 mm of track more, 23 mm of it on M6 (a sixth more than M6's 139 mm of
  signal and clock wire). The middle cut's horizontal wires run on M4 and
  M6, so the global route's congestion over the rotator and crossbar is
  judged before the layout goes on to detailed routing,
- insertion delay: the same resistance with less coupling capacitance on
  the trunks, a few ps off the 317 ps insertion delay,
- skew: unchanged in the tree's balance, with less spread from coupling.
  On release 1.1's layout the crosstalk bound's worst functional setup
  path takes 46.8 of its 209.7 ps change on clock nets, and the worst hold
  path 59.5 of 125.3 ps, most of it on two gated trunks of lane 7's ingress
  that had no rule,
- clock power: a little less trunk capacitance, well under 1% of the 8.0
  mW clock power.

The macros are hung on trunk nets with their lead timed on placement
estimates, before the rule is set. The rule speeds the registers'
behind-gate trunks and not a macro's own gated net, so the lead at FF can
fall by a few ps. The flow reports the lead again on the routed block and
fails it under 45 ps, and the ECO round mends hold at the macro inputs.

Release 1.3: metal-only ECO
---------------------------

Release 1.3 adds STATUS[3] (illegal_issue, see the interface note) and
mends the register port's hold without a port driver, with spare cells of
release 1.2 and new wires only. Release 1.2's RTL, bench, flow and
sign-off configuration stay as they are, and make builds release 1.2 in the
same checkout before the ECO stage runs on its routed database
(``flow/lib/eco_metal.tcl`` with the table ``flow/aurillac_vpr/eco_status.tcl``).
The RTL change is a patch in eco/ that make applies to a copy: the flag
register in u_regs on the control registers' gated clock (group 1), its set
term from the issue port, and bit 3 of the STATUS read.

Netlist change
~~~~~~~~~~~~~~

The set term is ``accept & !op3 & (op0 & op2 & (op1 | sew8 & lmul8) |
misaligned)``, with ``misaligned = lmul0 & vd0 | lmul1 & (vd0 | vd1 |
lmul0 & vd2)``. Reductions have op3 set, and issue_op 7 and vrgatherei16
(5) at SEW 8 with eight registers are the two codes with op0 and op2 set
that the first term takes. The flag's D input is ``(flag | set) &
!rst``, and the STATUS read ORs ``flag`` into release 1.2's D input of
core_rdata[3], gated by release 1.2's decode of address 2.

Each issue input keeps a buffer between its port and the logic, as the
sign-off command's electrical check asks: a port's net may meet only
buffers and inverters. Release 1.2 has an input buffer behind each of
these ports, and most of the decode takes its inputs from those buffers'
outputs. Those nets run on M6 and M7 above the clusters, so each gains one
pin only (a net with wire above M5 that gains two is routed anew, see
Masks), and an input that feeds several gates is taken once by a spare
buffer, or by an inverter and a NAND gate with joined inputs. lmul0 and
vd2 are taken from their ports by a spare buffer and a spare inverter,
since release 1.2's buffers behind them stand 25 to 30 um west of the pins
and drive 108 and 71 um of wire (with them the set path missed setup by
81 ps at SS in the flow's timing, run 23, build B). The
misaligned term is factored as ``vd0 & (lmul0 | lmul1) | lmul1 & (vd1 |
lmul0 & vd2)``, two levels of gates, and ``sew8 & lmul8`` as
``!(!(sew8 & lmul0) | !lmul1)``. It maps onto the spare kinds of three
clusters:

========== ======== ===================================== ====================== =========== ========
cluster    cell     function                              inputs                 wire, um    delay, ps
========== ======== ===================================== ====================== =========== ========
19         BUFx2    lmul0                                 port                   4.6         0.3
19         INVx2    !vd2                                  port                   0.4         0.1
19         XNOR2x1  vd2 (B stays on the tie net)                                 1.6         0.0
19         INVx2    !lmul1                                input buffer           1.9         0.3
19         NAND2x1  lmul1 (inputs joined)                                        3.3         0.3
19         AO22x1   lmul0 & vd2 | vd1 (B1, B2 joined)     vd1's input buffer     0.4         0.1
19         OA21x2   (lmul0 | lmul1) & vd0                 vd0's input buffer     0.8         0.1
19         AO21x1   lmul1 & that | the vd0 term                                  2.0         0.1
19         BUFx4    drives misaligned to cluster 15                              45.4        7.3
19         NOR2x1   sew8 = !(sew0 | sew1)                 input buffers          1.0         0.1
19         NAND2x1  !(sew8 & lmul0)                                              0.8         0.1
19         NOR2x1   sew8 & lmul8 = !(that | !lmul1)                              1.3         0.1
19         BUFx2    drives it to cluster 15                                      45.8        8.0
15         OA21x2   op2 & (op1 | sew8 & lmul8)            input buffers          0.9         0.1
15         AO22x1   op0 & that | misaligned               op0's input buffer     3.2         0.2
15         XNOR2x1  !op3 (B stays on the tie net)         op3's input buffer     2.0         0.1
15         AND4x1   valid & ready & !op3                  input buffer, register 3.6         0.2
15         NAND2x1  !set                                                         3.9         0.2
15         AO21x1   !flag & !set | rst                    a core reset copy      1.8         0.2
15         INVx2    D of the flag                                                2.1         0.1
15         SDFHx1   the flag (QN = !flag)                 ctrl leaf, scan_en     1.8         0.1
15         INVx2    flag, to the read and the chain                              47.8        5.7
11         AO21x1   addr==2 & flag | release 1.2's D      core_rdata[3] D        29.8        1.8
========== ======== ===================================== ====================== =========== ========

The wire is the routed length of the cell's output net in the released
layout, and the delay is that wire's on the worst path through it in func
at SS (``make eco_paths``, run 23's layout). The longest are the two terms
from cluster 19 and the flag to cluster 11 and to bist_pending, about 45
um each on M4. Their wire adds 6 to 8 ps at SS. The set path meets setup
at SS with 24.1 ps (eco_paths, through sew8 & lmul8 from issue_lmul[0]),
and issue_valid keeps release 1.2's margin into the queue's clock gates,
since its port net is unchanged. Ready is taken on the net between its
register and the output buffer.

Register port hold
~~~~~~~~~~~~~~~~~~

Without a port driver, six register inputs missed hold in shift or
capture on release 1.2 (reg_write -10.0 ps, reg_addr[0] -9.0 ps, reg_wdata[0]
-5.8 ps, reg_addr[3], [2] and [5] -3.2 to -1.4 ps at SS in shift), and
reg_addr[4] met it by 0.04 ps. Each input runs from its port through a hold
buffer and an ECO pad into its capture flop. A spare buffer, or a pair of
inverters or of NAND or NOR gates with joined inputs, goes between the hold
buffer and the pad: two BUFx2 for reg_write (cluster 11) and reg_addr[0]
(cluster 15), one BUFx4 or a pair for the others, an AND4 with joined
inputs for reg_addr[3], and a pair for reg_addr[1], which met hold by 1.6
ps once the others were padded. All but reg_addr[0] and reg_addr[2] use
cluster 11, about 20 um from the capture flops. Each detour adds 40 to 60
um of wire. Setup of these inputs keeps over 1.5 ns in functional mode at
their 4 ns period.

Clock, chain and group
~~~~~~~~~~~~~~~~~~~~~~

The flag flop joins the control registers' leaf net (clknet_0__015939_,
behind u_ctrl_gate, group 1), whose seven flops lie 30 um west of cluster
15. The branch adds about 30 um of leaf wire. In scan the flop goes between
issue_hold and bist_pending, both on the same leaf, so it needs no lockup
latch, and its inverted output (the flag net) feeds bist_pending, so the
chain inverts as before. That chain is chain 5, which grows from 939 to
940 flops. The longest chain is then 940 and the shortest 934, 1.0064
times, within the 1.02 budget, and a load takes 940 edges.

Masks
~~~~~

The target is that the base layers, M6 to M9 and V6 to V8 keep release
1.2's shapes. Fewer changed masks cost the chip less, so the ECO's nets
keep to M2 to M5, and every other net is held while they are routed: its
wire is detached and the same shapes stand in as special wire, which the
router does not move (with the router free, it moved neighbours onto M6 to
make room). A changed net that lies within M2 to M5 may be routed again
there, so the port nets of lmul0 and vd2 are routed again (71.3 and 60.1
um against 31.7 and 28.9 um in release 1.2). A
net with wire above M5 that only gains a pin keeps its wire, and the
router adds the branch. A net with wire above M5 that gains two pins is
routed anew by the router, and one that is given the ECO's layer range is
too, taking its M6 and M7 wire away; the ECO stage stops on such a net.
The outputs of the issue port's input buffers run on M6 and M7 over the
clusters, so seven of them (valid, op0, op1, op3, sew0, lmul1 and vd0)
gain one pin each. The router draws the branches of six of them partly on
M6: 87 um of M6 and 11 V5 vias, net of what it replaced (``make
mask_changes``, run 23). The masks that change are therefore M1 to M6 and
V1 to V5. The base layers, M7 to M9 and V6 to V8 keep release 1.2's
shapes, which the sign-off configuration's frozen table holds and
``scripts/mask_changes.py`` counts from the two DEFs. M6 misses the
target: the issue fields can be reached below M6 only from their ports,
and only buffers and inverters may join a port, of which the three
clusters hold too few for eleven inputs.

Clock rule beside the ECO's wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A held clock net stands in as special wire, so the router keeps only the
LEF's spacing from it, not the clock rule's twice that. On release 1.3's
layout 13 runs of ruled clock wire (16.0 um of 23.1 mm: 0.7 um on M3,
6.3 on M4 and 9.0 on M5) have an ECO wire at the least spacing
(``scripts/clock_rule_spacing.py``, run 23; release 1.2 has none). Their
coupling is in the extracted parasitics that sign-off times. On run 22's
build 8, giving the ECO's nets the clock's rule cut its 15 places to one,
but cost the set path 14.7 ps at SS, and with the set path's own nets left
out it took four port nets onto M6 and a branch onto M7, so the release
keeps the ECO's nets on the default rule. The release build, whose set
path has less margin, was not tried with the rule.

Release 1.4: power and area recovery
------------------------------------

Release 1.4 was planned as a base-layer respin of release 1.3 that draws
less standard-cell power and carries fewer hold buffers, with release
1.3's function, clock, ports, pins, pin order and outline. It was not
released. Its measures P1, P2, P4, P5 and P6 are in the RTL and flow of
this checkout, whose layout (run 25) also carries the core reset and scan
enable mends. Release 1.3 is built from its commit (``make release_1.3``),
and sign-off's frozen table compares the two layouts.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` reads sign-off's power table, activity and
the routed DEF. On release 1.3's layout (run 23, TT, the bench's workload
run of 633.4 ns) it gives:

========================= ======= ========= =====================================
class                     cells   mW        notes
========================= ======= ========= =====================================
flops and latches         14,984  11.75     5,357 flops take no edge in the run
clock-tree buffers        1,670   7.10      3.4 mW internal, 3.7 mW in the
                                            clock nets (wire and clock pins)
combinational logic       47,358  5.65      synthesized and remapped cells
other buffers             9,055   4.67      7,574 setup repair buffers, 1,103
                                            port buffers (0.79 mW)
hold buffers              9,384   1.82      7,056 BUFx2, 2,186 BUFx4 and 142
                                            ECO pads, 6.24% of cell area
clock gates               353     0.54
standard cells            83,314  31.52     with 510 spare and tie cells; leakage 0.07 mW
macros                    10      59.84     38.84 mW Liberty, 21.0 mW fixed
========================= ======= ========= =====================================

The register banks tell where gating pays. The ten wide data banks
(512 to 648 flops each: the rotator's parts, result and source parts, the
ingress head and tail data, the staging read data and the egress head
entry) are clocked on 79 to 83% of the cycles, and their outputs change
on 32 to 40%. That is what random data gives when a new word is loaded
on nearly every clocked edge, since half of its bits flip, so a finer
gate saves little there. The control banks are another matter: 17 banks
of 16 to 128 flops (the scheduler's fetch fields, the rotator's pattern,
insert and enable parts, both byte-enable parts, the ingress release copy
and counters, the scoreboard bits) are clocked on 41 to 100% of the cycles
while their outputs change on under 5%, and their idle edges cost 0.94
mW in the flops alone. The staging macros' read and write clocks share
one gated clock that runs on 92% of the cycles, while each port is
enabled on 82%, and each clock pin takes 1.345 pJ a transition, so the
eight staging macros draw 38.6 mW.

Measures
~~~~~~~~

The target is at most 26.8 mW of standard-cell power (85% of 31.5 mW),
with macro power not above release 1.3's and hold buffers at most 4.0% of
cell area. The measures in order of their estimated saving:

=== ================================ ============== ==================================== ===========================
no. measure                          saving, est.   cost                                 judged by
=== ================================ ============== ==================================== ===========================
P1  staging and index macros' read   4.2 mW of      ten more macro gates, each clocked   macro_power_mw; the clock
    and write clocks gated apart by  macro power,   ahead of its registers; enable paths report's 20 macro leads;
    their own (BIST-selected)        none of        at SS into an early gate; the flow   BIST bench runs
    enables                          standard cells places and hangs two gates a macro
P2  delay cells (HB1xp67 to HB4xp67) 0.5 to 0.9 mW, HB4xp67 gives 33.8 ps at FF in the   hold buffer share; router
    for hold repair and the ECO's    a third of the area of a BUFx4 (17.9 ps); pin       violations; hold at FF of
    pads, and hold repair on global  hold area      access of the fractional cells       every mode
    routes to 0 ps only
P3  clock tree of BUFx4f and BUFx8   0.7 to 1.2 mW  more cells and perhaps a level;      clock-tree power; skew and
    below the root                                  skew, macro lead and hold move;      macro lead; port paths into
                                                    gates clocked earlier                gate enables
P4  clock gates on the 17 control    0.4 to 0.6 mW  a gate per bank instance in its      flop and clock-tree power
    banks that are clocked while                    flops' group, opened in shift by     of the banks; equivalence
    their outputs rest (D against Q                 that group's phase; comparators;     register by register; group
    enables)                                        hold on new leaves at FF; coverage   balance
P5  cells sized down and buffers     0.5 to 1.0 mW  setup slack given away down to the   other buffers' power; setup
    taken out where setup slack at                  round's 20 ps aim; hold may move     at SS
    SS stays above 25 ps, in the ECO
    round
=== ================================ ============== ==================================== ===========================

The estimates together come to 2 to 3.5 mW of standard-cell power (the
seventh review's reading), short of the 4.7 mW that the target needs, so
the first builds take every measure that does not touch the RTL (P2, P5
and the register and issue inputs' hold without a driver) with P3 in build
A and without it in build B, since P3 can take slack from the port paths
into gate enables. The RTL measures (P1, P4) follow. A gate of P4 opens
when the bank's next value differs from its present one, or in reset, so
every register keeps release 1.3's values in every cycle and the proof
holds register by register. P1 saves macro power only, about 4.2 mW, and
nothing of the standard-cell target.
Scan stitching that keeps hops inside one gate's leaf is weighed too: run
14 built it and the tree on the new placement came out worse (4,301 hold
buffers from the route stage), so it is not taken again until P2 has
shown what the hold buffers of the extracted round alone come to.

Each build is judged at placement or global route with the breakdown of
the flow's own power estimate, and a routed build with sign-off's power
(``--only power``, its own ``--out``). The worst setup at SS (+17.6 ps)
and hold at FF (+7.2 ps) of release 1.3 are kept, or each ps given away is
named here with the saving it bought. Spares, decaps and the clock rule
are built as in release 1.2, with all 480 spares unused.

Builds so far
~~~~~~~~~~~~~

Run 24 records the builds. P3 was dropped after build A: the tree of
small buffers came out 62 ps longer and 33 ps more skewed at SS after the
tree, and the kit's buffers spend the same internal energy per drive. P1,
P2, P4 and P5 are in the flow and RTL, together with two measures that the
builds showed:

=== ================================ ============== ==================================== ===========================
no. measure                          saving         cost                                 judged by
=== ================================ ============== ==================================== ===========================
P6  placement and repair priced by   0.9 mW in the  placement lines registers up by      clock-tree power; skew;
    the workload's power (the        flow's         their clock gate; repair sizes for   setup at SS
    stages' power test)              estimate after power as well as area
                                     the tree
P7  scan chains that keep a gate's   the scan input the stitch's own wire; the tree on   hold buffers by class;
    flops together within each       class of hold  the new placement                    scan shift simulation
    column                           cells
=== ================================ ============== ==================================== ===========================

Build C2 (P1, P2, P5, P6) draws 29.98 mW of standard-cell power and 55.65
mW of macro power by sign-off's power (85.63 mW in all, against 91.37 mW),
with hold cells at 3.96% of cell area. Build D adds P4, which the flow's
estimate after the tree puts at 1.0 mW less. By sign-off D draws 28.85 mW
of standard-cell power and 55.62 mW of macro power, and meets release 1.3's
worst setup at SS (+18.7 ps) and hold at FF (+8.7 ps) in every mode, but
its new gates raised the hold cells on scan hops between gates to 5.66% of
cell area in all, and its clock report fails on the port registers (31.4
ps from the mean at SS) and two macro clock pins (43.8 and 44.6 ps of lead
at FF). P7 in build D2 cut the hold cells after the tree by 46% but left
the router with over 1,000 violations, and was dropped. Hold cells at FF
cost more delay at SS than buffers do (an HB4xp67 gives 33.8 ps at FF and
about 104 ps at SS), and three of them set D's worst setup path in the
flow, from lane_out_ready[4] into an egress register.

Of the 4.7 mW that the target needs, builds C2 and D found 1.5 and 2.7 mW
in three attempts (the flow's hold and power measures, power-priced
placement and repair, and the control-bank gates), so the target stays
open. The rest lies mostly in the wide data banks, which load new data on
nearly every clocked edge (11.0 mW of flops in D), in the tree (5.9 mW) and
in the repair and port buffers (4.3 mW).

Budgets held by the flow
------------------------

============================ ==========================================
item                         limit
============================ ==========================================
utilization at the floorplan 48% (cells, taps and macros over the core)
SLVT cells                   at most 28% of cells; synthesis maps to RVT
                             and LVT, and only repair may use SLVT
hold buffers                 under 8% of cell area
chain lengths                longest at most 1.02 times the shortest
scan groups                  largest at most 1.015 times the smallest
static drop                  2.4% at the slide workload, 3% in shift
============================ ==========================================
