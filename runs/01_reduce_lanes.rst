Run 01: trial synthesis and the choice of REDUCE_LANES
======================================================

The first full synthesis ran on the RTL of commit ab19fb1 with the slow-corner
RVT and LVT libraries and the functional constraints, once with each legal
width of the reduction tree. Figures are from the synthesis reports
(``synth_results.txt``); slack there is the tool's own layout estimate, before
any placement.

============= ======== ========= ============= ===================
REDUCE_LANES  cells    registers area (um2)    estimated slack (ps)
============= ======== ========= ============= ===================
8             67,059   14,346    11,927.7      +26
4             58,539   14,088    11,005.3      +24
============= ======== ========= ============= ===================

The eight-lane netlist was also placed (run 02): 73,378 placed cells, so
placement adds about 9% to the synthesized count. The four-lane netlist would
then place at about 64,000 cells.

Both lie above the planned 50,000 placed cells, and four lanes is the value
nearer to it, so REDUCE_LANES is 4. A reduction beat then takes two cycles.
The rotator (8,600 cells) and the crossbar (8,900) came out larger than the
plan's 5,500 each, which accounts for most of the excess over the plan.
