Run 14: hold buffers by end class
=================================

The layout of run 12 carries 8,200 hold buffers, 5.76% of the cell area
against the specification's 8%. That figure now includes the 42 delay cells
that the ECO round puts in front of test-mode ends (``test_hold_eco``), which
the check left out before (5.73%). The tree is built to a 20 ps skew bound,
yet the registers spread 48.9 ps at SS and 34.1 ps at FF once routed.

``scripts/hold_buffers.py`` now follows every hold buffer through buffers and
logic to the timing ends that it feeds, and counts it once under the class of
those ends. A buffer whose ends fall into several classes (a few percent) is
counted under the first class of the table. A port register is a register
whose data cone starts at a lane, issue or register-port input. The clock
report gained a table of scan hops, with the launch and capture clock
arrivals of each hop and the hold buffers on it.

Counts of run 12
----------------

=================== ============= ============= ============= ==========
end class           after tree    after route   after ECO     area share
=================== ============= ============= ============= ==========
port register       3,240         4,320         4,519         3.27 %
scan input          1,297         2,281         3,140         2.12 %
functional data     151           470           541           0.36 %
all                 4,688         7,071         8,200         5.76 %
=================== ============= ============= ============= ==========

No buffer serves a macro input, a synchronizer, a lockup latch or an output
port alone. Nearly every buffer (8,164 of 8,200) is set by FF.

Port registers
--------------

The largest class sits on input paths, and 3,948 of its buffers are on
lane_in_data, whose bits each load one head_data and one tail_data register
of their lane's ingress (7.7 buffers a bit). The input delay is 0 ps at
least, counted from the clock at the register nearest the mean arrival. For
hold, that reference clock is taken early and the capturing register's clock
late, each with the 5% derate over about 200 ps of tree at FF, and a
reference pin earns no credit for the clock path that the two share. With
8 ps of uncertainty and the flow's 10 ps margin, a port path needs about
40 ps of delay at FF, and the path from the pin to the register has 3 ps.
One bit at FF on the routed layout:

=================================== ==========
lane_in_data[300] to tail_data[44]   FF (ps)
=================================== ==========
reference clock, early               187.7
data at the register without buffers about 190
capture clock, late                  206.7
uncertainty and library hold         9.2
slack with its five buffers          +39.4
=================================== ==========

Three of those five buffers came from the repair after the tree, and two
from later stages. On the routed layout every buffer on a port path keeps
22.8 ps of hold slack or more at its worst corner (40.1 ps in the median),
and every buffer on a register path 17.6 ps (28.8 ps in the median), against
the 10 ps that the repair aims at. The later stages pad paths that the
extracted layout does not need padded, for two reasons:

- The global-route estimate reads the tree far more skewed than either the
  tree's own estimate or the extraction: 68.4 ps at SS and 59.3 ps at FF,
  against 53.3 and 30.5 after the tree and 48.9 and 34.1 routed. The route
  stage's hold repair added 2,383 buffers on that reading.
- The route and ECO stages read the constraints before any parasitics, so
  the reference register of the port delays is picked on an unloaded
  timing graph. In the ECO's session the reference clock of the path above
  arrives 8.9 ps earlier at FF (11.5 ps at SS) than with the constraints read
  after the extraction, as sign-off reads them. On the global routes of run
  12, reading the constraints again after the estimate leaves 143 port ends
  under the hold margin at FF instead of 803.

Scan inputs
-----------

The scan input class has one cause. A hop between two flops of one clock
gate has nearly all of its clock path in common, so the derates cancel.
Between gates the paths part near the root of the tree:

================= ======= ============================ ============
hops (run 12)     count   capture after launch, SS/FF  hold buffers
================= ======= ============================ ============
within a gate     9,376   18.3 / 18.0 ps               7
between gates     5,306   38.9 / 25.7 ps               3,128
================= ======= ============================ ============

The chains are cut west to east and ordered as serpentines of columns, so a
third of the hops change gate.

Trial: chains ordered gate by gate
----------------------------------

We ordered each chain piece gate by gate, a serpentine within each gate,
with the same cuts and lengths. The hops between gates fell from 5,306 to
441 (chains of 919 to 922 flops as before), and the scan wiring between
flops rose from 37.2 to 51.7 mm at global placement. The whole flow ran from
the floorplan, which came out identical to run 12's, on run 12's netlist.

=================================== ============ ============
figure                              run 12       trial
=================================== ============ ============
scan input buffers after the tree   1,297        55
all hold buffers after the tree     4,688        2,798
setup WNS SS after the tree         +24.5 ps     +10.1 ps
skew SS / FF on global routes       68.4 / 59.3  116.4 / 96.4
all hold buffers after route        7,071        7,248
setup / hold WNS SS after route     +25.5 / +9.7 -30.6 / -19.4
scan input buffers after ECO        3,140        365
functional data buffers after ECO   541          2,544
output port buffers after ECO       0            2,059
all hold buffers after ECO          8,200        8,682
hold buffer share after ECO         5.76 %       6.12 %
skew SS / FF, extracted             48.9 / 34.1  59.1 / 40.9
clock report                        PASS         FAIL
=================================== ============ ============

The new order took the scan input class down as planned, but the tree
built on the new placement came out worse. On the global routes one trunk
buffer of it (clkbuf_2_2__f_clk) read 116.7 ps at FF into 52 fF, and the
route stage's repair answered that skew with 4,301 hold buffers, many on
lane output paths and between registers. The extracted tree still spread
59.1 ps at SS, and lane 5's staging macro led its registers by only 42.4 ps
at FF (at least 45). The chain order is therefore not kept, and
``scripts/scan_stitch.tcl`` is unchanged.

What was not checked
--------------------

- Sign-off was not run on the trial, since it missed at the flow's own
  reports. Power was not measured; run 12's figure is 95.7 mW at TT.
- The trial's ECO stage ran the ECO scripts of the working tree at the time,
  which had changed since run 12, and its GDS step stopped on the abstract
  (a duplicate MACRO in final.lef). Its ECO figures are not a clean
  comparison with run 12.
- Whether the trial's worse tree comes from the longer scan wires or from
  the tree builder's response to a small change in placement is not known.
  One placement each was compared.
- Chain and group balance were not rechecked on the trial beyond the
  stitch's own count, nor were the lockup latches or chain ends, since its
  order is not kept.
