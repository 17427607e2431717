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

================== =============================================================
file               contents
================== =============================================================
aurillac_vpr.gds   layout, with the standard cells and the ten macros as instances
aurillac_vpr.lef   abstract: outline, pins, and obstructions on M1 to M7
aurillac_vpr_slow.lib, aurillac_vpr_fast.lib
                   timing views at SS and FF, each written in a session of its own
aurillac_vpr.v     final netlist
aurillac_vpr_slow.spef, aurillac_vpr_fast.spef
                   extracted parasitics
aurillac_vpr.sdc   functional constraints as the block was closed
pin_order.csv      every pin with its edge, layer and position, in order along
                   each edge
================== =============================================================

The fakeregfile macros have no layout in the kit, so the GDS holds them as
empty instances of their LEF outline. A chip that uses real memories must
replace them.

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
- Signal pins and wires use M2 to M7. M8 and M9 belong to the power grid
  over the whole block, so the chip must not route signals across it on
  those layers.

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
