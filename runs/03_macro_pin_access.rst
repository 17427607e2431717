Run 03: macro pin access and the index macros' clock gates
==========================================================

This run took the floorplan with the macros snapped so that an M3 track
crosses every pin column, through placement, the clock tree and detailed
routing. It ran on the RTL of the working tree before the rotator and
scheduler changes of 3354c91 had landed, so its netlist differs a little from
the committed one.

Pin access
----------

Snapping to M3 did not help. The router left 207 violations, and 95 of them
sat in the pin columns of the two index macros::

  Lef58SpacingEndOfLine  srcs: net:_015363_ inst:u_index.u_index_high.u_macro
    bbox = (240.3090, 56.8880) - (240.3250, 56.9920) on Layer M4
  Lef58EolKeepOut  srcs: net:_035102_ net:VSS
    bbox = (86.9850, 62.5920) - (87.0210, 62.5920) on Layer M4

The routed wires show why. The macro LEF blocks M1 to M3 over its whole area,
so no via from M3 can land on a pin. The router instead runs a short M4 stub
from the pin centre to the nearest M5 track and drops a via there::

  NEW M4 ( 240237 56940 ) ( 240252 * )
  NEW M4 ( 240252 56940 ) VIA45
  NEW M4 ( 240252 56940 ) RECT ( 11 -12 57 12 )

With the macro at x = 240.225 the nearest M5 track lay 3 nm inside the pin
edge, so the via pad and its area patch reached 84 nm into the macro, where
its own M4 supply bars start 48 nm in. The earlier test at x = 215.200, which
routed clean, had the nearest M5 track 4 nm outside the pin edge.

The floorplan now places each macro so that the nearest M5 track lies midway
between the pins' outer edge and half a track pitch out from their centre
(6 nm outside the edge). The track grid, the pin column and the macro edge are
read from the database, and the M4 rows of the pins are checked against the
M4 tracks. The eight staging macros get the same treatment, their pairs now
stand 20 nm apart.

Clock gates of the index macros
-------------------------------

The macros' own clock gates were placed by the placer beside their enable
logic in the middle of the block, 65 and 88 um from the index macros, so the
macro clocks arrived late whatever trunk net the gate was hung on::

  u_index.u_index_high.u_macro               255      19.9     -20.3  FAIL
  u_index.u_index_low.u_macro                255     -18.1     -57.0  FAIL

Every macro gate is now moved beside its macro's clock pin before the tree is
built. The next clock tree gave 87.0 and 113.3 ps at SS and 55.7 and 65.6 ps
at FF for the two index macros.

Results
-------

===================================== ============ =============
figure                                 run 03        next run
===================================== ============ =============
router violations at the index pins    95           see run 04
router violations elsewhere            112          see run 04
setup WNS, SS, routed (ps)             -93.4
setup TNS, SS, routed (ps)             -792.1
hold WNS, FF, routed (ps)              -12.0
===================================== ============ =============

The other 112 violations lay at the mouths of the lane 4 and 5 macro pair
(x 195 to 215 um, mostly M6), where global routing had reported 145% demand.
The setup misses were long wires from lane registers to ports and to the
index collector, left for the ECO round, which this run did not reach. The
power grid's via stacks were checked here with the kit deck's M5 to M9 rules
on the floorplan only (run 04 has the figures), not with the sign-off run.
