Run 21: release 1.2
===================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
d5a00f8 (build folder empty, HOME empty) in 92 minutes 13 seconds. It ran
the whole flow of release 1.1's RTL to the views of the ECO round, with the
floorplan and scan checks, the hand-off views with the model and abstract
checks, the bump feed points, the back-end and test-mode checks, rebuilt
release 1.1 from commit b63b914 (which rebuilt release 1.0 from commit
17f7021), the wakeup report, and then the sign-off command. Its last
lines::

  PASS  frozen       4 of 4 items passed, 364 s
  PASS  sdc          33 of 33 items passed, 3436 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       37 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS aurillac_vpr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rebuilt release 1.1 matched run 19's layout::

  build/release_1.1/build/aurillac_vpr/eco_serial/final.def: OK

The layout equals build E of run 20 (the same routed DEF checksum,
23bc5a0c... for the route stage), so the figures of run 20's build E
recur here.

``signoff run signoff/aurillac_vpr.toml --release`` then ran once on the
same checkout and build, in 45 minutes 27 seconds, and compared the
figures with those just recorded. Its report gives the release flag as
met, and its last lines::

  PASS  sdc          33 of 33 items passed, 2710 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       39 of 39 items passed, 0 s
  SIGNOFF PASS aurillac_vpr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that do not apply have nothing to judge on this block: the kit
has no antenna rules, the configuration lists no rebuilt view or fault,
and the macros are not hardened blocks.

Against release 1.1
-------------------

From the sign-off report of each run, and from the project's own checks
where the table says so.

========================================= ========================= =========================
figure                                    run 19 (release 1.1)      run 21 (release 1.2)
========================================= ========================= =========================
setup slack at SS, func / shift / capture +28.8 / +203.9 / +261.9   +17.4 / +212.3 / +212.3
setup slack at FF, func / shift / capture +247.3 / +350.8 / +598.8  +267.4 / +344.0 / +576.2
hold slack at SS, func / shift / capture  +37.6 / +35.4 / +37.6     +28.1 / +23.5 / +15.7
hold slack at FF, func / shift / capture  +11.3 / +11.3 / +11.3     +12.1 / +11.0 / +7.3
setup and hold at TT, worst mode          +178.3, +18.9             +190.7, +12.5
wakeup term, setup slack at SS            +184.6                    +144.3
into cand_valid/D, setup slack at SS      +238.3                    +180.8
placed cells (no taps, decaps or fill)    80,993                    83,314 (510 spare and tie)
cell area                                 11,870.4 um2              12,047.6 um2 (62.6 spare)
hold buffers (share of cell area)         7,960 (5.46%)             9,384 (6.24%)
SLVT share of cells                       6.13%                     4.78%
utilization, cells, taps and macros       55.29%                    55.97% (78.83% with decaps)
register clock skew at SS / FF            45.8 / 30.4 ps            42.8 / 29.0 ps
clock insertion at SS (mean)              317.4 ps                  315.4 ps
clock slew, worst                         30.8 ps                   32.9 ps
port registers from the mean arrival      22.7 ps                   22.3 ps
power at TT (clock part)                  95.8 mW (7.95)            95.8 mW (7.96)
static drop, worst rail                   2.07%                     2.10%
shift drop, VDD / VSS                     0.16% / 0.16%             0.16% / 0.18%
chains (flops), longest over shortest     934 to 939, 1.0054        934 to 939, 1.0054
scan groups, largest over smallest        1.0043                    1.0043
macro clock lead at FF                    56.8 to 66.9 ps           50.0 to 69.9 ps
model check, largest difference           35.1 ps                   49.1 ps
mutants caught, all / control             28 / 19                   28 / 19
coverage, lines / branches                100% / 99.0%              100% / 99.0%
wire length, vias                         862.3 mm, 1,002,780       876.6 mm, 1,036,308
========================================= ========================= =========================

The skew at SS, the insertion delay and the clock slew are sign-off's;
the skew at FF and the macro lead come from the flow's final clock report
(``reports/final_clock.rpt`` of each layout), which reads the skew at SS
within 1 ps of sign-off. The hold
buffer, SLVT and utilization figures leave out spare, tie-spare, decap,
fill and tap cells, as the project's checks count them
(``make backend_checks``).

The frozen table kept ports, pins, pin order and outline (each "0
changes"). Its cell figures are those of a new layout: 12,421 cells added,
10,100 removed, 70,890 moved and 43,278 resized against release 1.1, and
88,622 nets routed differently.

Spare cells, decaps and the clock rule
--------------------------------------

``make backend_checks`` (``reports/spare_cells.rpt``): 30 clusters, 480
spare cells and 30 tie cells, 62.55 um2 (0.52% of the cell area), every
row site within 40.46 um of a cluster centre (limit 45). 33,450 decap
cells, 5,955 um2, 51.9% of the free area. Sign-off needed no entry for
them: structure, equivalence (14,994 registers' next states proved),
placement, lvs and drc passed with them, and the placement check measured
a tap distance from a decap cell.

``scripts/clock_wires.tcl`` on both layouts:

=========================== ================== ==================
clock wire (um)             run 19             run 21
=========================== ================== ==================
upper levels, M4 / M5       2,026 / 2,593      2,421 / 2,719
upper levels, M6 / M7       11,473 / 4,467     12,618 / 4,933
upper levels, all layers    21,177 (769 nets)  23,275 (811 nets)
upper nets with a rule      55                 809
leaf nets, all layers       24,030 (1,247)     24,588 (1,215)
=========================== ================== ==================

The two upper nets without the rule are the detours of run 20, routed
again without it. Sign-off's routing check notes that it holds ruled nets
to the LEF's spacing, not to the rule's; no check of the project measures
the rule's spacing on the routed wires, so that rests on the router.

Worst paths
-----------

From ``make worst_paths`` on the sign-off reports::

  func setup at SS, group clk: slack +17.4 ps (MET)
    start     lane_out_ready[3] (input port, clk)
    end       g_lane[3].u_egress.u_gate2.group1.u_icg/ENA (flop, clk)
  func hold at FF, group clk: slack +12.1 ps (MET)
    start     g_lane[3].u_ingress.head_data[34]$_DFF_P_ (flop, clk)
    end       g_lane[3].u_ingress.tail_data[4]$_DFF_P_/SI (flop, clk)
  capture hold at FF, group clk: slack +7.3 ps (MET)
    start     scan_in[1] (input port, clk)
    end       g_lane[1].u_ingress.tail_data[8]$_DFF_P_/SI (flop, clk)

The flow's own timing read the functional setup path at +4.0 ps; sign-off
reads it at +17.4 ps. The capture hold of a scan input at FF (+7.3 ps) is
the smallest margin; its port budget has no hold margin of its own.

DRC windows
-----------

The sign-off command's DRC draws 60 of the die's 297 windows of 10 um a
run. The drc check ran alone (``--only drc``, its own ``--out``) with
seeds 2 to 7 on build E of run 20, whose DEF equals this run's, and
passed each time (54,563 to 57,131 markers in 13 to 15 rule classes that
stock blocks also break, not judged). Together with this run's default
draw, the seven runs drew 219 of the 297 windows (73.7%;
``scripts/drc_windows.py``, which counts distinct window cuts).

Beyond sign-off
---------------

``make beyond_signoff`` ran after the record, in 19 minutes 13 seconds,
on this build with a copy of the record run's sign-off folder (the
release run empties it). Its crosstalk bound (every coupling capacitance
doubled on late paths and removed on early ones, on the SS extraction) is
still not met, and the part of each worst path's change that falls on the
clock nets is smaller than on release 1.1's layout (run 19's figures are
from the same script on release 1.1's layout)::

  COUPLING func setup WNS 17.3 ps as extracted, -140.1 ps with coupling x2.0
  COUPLING func setup change -196.0 ps: launch clock -25.5 ps, data path -160.0 ps, capture clock -10.5 ps, sum -196.0 ps
  COUPLING func hold WNS 12.1 ps as extracted, -46.1 ps with coupling x0.0
  COUPLING func hold change -121.0 ps: launch clock -22.5 ps, data path -67.7 ps, capture clock -30.8 ps, sum -121.0 ps

===================================== ======================= =======================
figure                                run 19 (release 1.1)    run 21 (release 1.2)
===================================== ======================= =======================
bound, func setup / hold              -136.6 / -71.7 ps       -140.1 / -46.1 ps
bound, shift setup / hold             +75.5 / -70.9 ps        +17.1 / -41.3 ps
bound, capture setup / hold           +75.5 / -71.7 ps        +17.1 / -46.1 ps
clock part, func setup worst path     46.8 of 209.7 ps        36.0 of 196.0 ps
clock part, func hold worst path      59.5 of 125.3 ps        53.3 of 121.0 ps
clock part, shift hold worst path     54.3 of 120.1 ps        45.0 of 112.7 ps
M5 windows under 15% (lowest)         64 of 256 (10.1%)       59 of 256 (10.3%)
drop at the macros' figures, VDD/VSS  0.65% / 0.89%           0.68% / 1.01%
===================================== ======================= =======================

The shift and capture setup bounds are those of the reset path, timed by
a maximum delay without clock latency, so their clock part is zero. The
hold bound improved by 25.6 ps in func, and the clock's part of each
worst path fell by 6 to 11 ps. The data paths' coupling, which no clock
rule touches, keeps the bound unmet. The supply current densities have no
limit in the kit to be judged against.

Not run or not met
------------------

- The flow's functional setup margin fell from +28.8 to +17.4 ps at SS,
  and the capture hold at FF from +11.3 to +7.3 ps. Both pass; neither was
  tuned.
- Hold buffers rose from 5.46% to 6.24% of cell area, under the 8% limit.
- 78 of the 297 DRC windows were drawn by no run.
- The decap figures are estimates from the kit's transistor netlists, and
  their leakage is not in sign-off's power.
- The shift drop check toggles every scan flop by its cell type, so the 60
  spare flops, which never switch, are counted in its 15,034 flops; the
  figure is slightly high.
- The integration notes' model check tables show reg_addr[0] meeting hold
  in shift and capture at SS only with a port driver (sign-off's BUFx2
  gives +33.4 ps; the model check, which times ports without a driver,
  reads -9.0 and -6.6 ps). Release 1.1's ECO had put delay cells on that
  input; the new layout has none.
