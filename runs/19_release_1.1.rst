Run 19: release 1.1
===================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
b63b914 (build folder empty, HOME empty) in 65 minutes 11 seconds. It took
commit 17f7021 into ``build/release_1.0`` and rebuilt release 1.0 with its
own files, compared the DEF with run 17's checksum, built the serial mode
ECO on it and the ECO's views, ran the flow of the new RTL through
placement with its checks, the hand-off views with the model and abstract
checks, the bump feed points, the back-end and test-mode checks and the
wakeup report, and then the sign-off command. Its last lines::

  PASS  frozen       7 of 7 items passed, 491 s
  PASS  sdc          33 of 33 items passed, 2681 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       37 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS aurillac_vpr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rebuilt release 1.0 matched::

  build/release_1.0/build/aurillac_vpr/eco/final.def: OK

``signoff run signoff/aurillac_vpr.toml --release`` then ran once on the
same checkout and build, in 38 minutes 46 seconds, and compared the figures
with those just recorded. Its report gives the release flag as met, and
its last lines::

  PASS  frozen       7 of 7 items passed, 437 s
  PASS  sdc          33 of 33 items passed, 2310 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       39 of 39 items passed, 0 s
  SIGNOFF PASS aurillac_vpr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that do not apply have nothing to judge on this block: the kit
has no antenna rules, the configuration lists no rebuilt view or fault,
and the macros are not hardened blocks.

Against release 1.0
-------------------

From the sign-off report of each run, and from the project's own checks
where the table says so.

========================================= ======================= =======================
figure                                    run 17 (release 1.0)    run 19 (release 1.1)
========================================= ======================= =======================
setup slack at SS, func / shift / capture +28.8 / +204.3 / +261.9 +28.8 / +203.9 / +261.9
setup slack at FF, func / shift / capture +246.8 / +351.0 / +598.8 +247.3 / +350.8 / +598.8
hold slack at SS, func / shift / capture  +37.6 / +34.8 / +37.6   +37.6 / +35.4 / +37.6
hold slack at FF, func / shift / capture  +11.3 / +10.5 / +10.3   +11.3 / +11.3 / +11.3
setup and hold at TT, worst mode          +178.4, +17.2           +178.3, +18.9
wakeup term, setup slack at SS            +184.7                  +184.6
into cand_valid/D, setup slack at SS      +272.4                  +238.3
placed cells (no taps or macros)          80,970                  80,993
cell area                                 11,867.4 um2            11,870.4 um2
hold buffers (share of cell area)         7,956 (5.46%)           7,960 (5.46%)
SLVT share of cells                       6.13%                   6.13%
register clock skew at SS                 45.7 ps                 45.8 ps
port registers from the mean arrival      22.7 ps                 22.7 ps
power at TT (clock part)                  95.8 mW (8.0)           95.8 mW (8.0)
static drop, worst rail                   2.07%                   2.07%
shift drop, VDD / VSS                     0.16% / 0.16%           0.16% / 0.16%
chains (flops), longest over shortest     934 to 939, 1.0054      934 to 939, 1.0054
scan groups, largest over smallest        1.0040                  1.0043
macro clock lead at FF                    56.8 to 66.9 ps         56.8 to 66.9 ps
model check, largest difference           35.1 ps                 35.1 ps
mutants caught, all / control             28 / 19                 28 / 19
coverage, lines / branches                100% / 99.0%            100% / 99.0%
synthesized cells                         62,686                  62,212
========================================= ======================= =======================

The hold at FF in shift and capture rose by 0.8 and 1.0 ps, because the
ECO's delay cells in front of addr_q cleared the register port's worst hold
ends. The shift figures at SS moved by under 1 ps with the new chain hops.
The synthesized count is that of the new RTL, which now serves only as the
equivalence reference: the layout keeps release 1.0's cells.

The worst paths are release 1.0's (``make worst_paths``)::

  func setup at SS, group clk: slack +28.8 ps (MET)
    start     u_reduce_tree.level_func[1][0]$_DFF_P_ (flop, clk)
    end       u_reduce_tree.g_level[2].g_slice[3].part[0][3]$_DFF_P_/D (flop, clk)
  func hold at FF, group clk: slack +11.3 ps (MET)
    start     g_lane[3].u_egress.entry2[30]$_DFF_P_ (flop, clk)
    end       g_result[1].data_part[86]$_DFF_P_/SI (flop, clk)

The ECO's frozen figures
------------------------

========================= =====
figure                    run 19
========================= =====
cells added               23
cells removed             0
cells resized             0
cells moved               0
nets routed again         114
========================= =====

The 23 cells are the two scan flops, the port buffer of reg_wdata[1], 16
gates (the three terms, the two scan hop inverters and the buffer on
serial's branch to the scheduler) and four delay cells. The frozen check
kept ports, pins, pin order, outline, the placement of every start cell
and the clock tree, whose only new sinks are the two flops that the
configuration names.

The bench ran its twelve runs on the RTL and, in the gate-level check, on
the synthesized and the ECO netlist from four start states. The nine runs
that never set MODE[1] took the same number of cycles as in run 17, and
the three that do (vectors, regs_bist and reset_core) checked 34, 23 and 3
operations under the serial rule, with the smallest gap 10 cycles.

Not run or not met
------------------

- A proof of the ECO netlist against release 1.0's with reg_wdata[1] held
  at 0 ended without an answer, twice (run 18's layout, which equals this
  one). The statement that the block with the bit at 0 is release 1.0 rests
  on the bench and the form of the change.
- ``make beyond_signoff`` ran on this build after the record, in 15
  minutes 55 seconds, from a copy of the record run's drop and parasitics
  folders. Two of its figures are listed misses. The bound on crosstalk
  delay, with every coupling capacitance doubled on late and removed on
  early paths, is not met::

    COUPLING func setup WNS 28.4 ps as extracted, -136.6 ps with coupling x2.0
    COUPLING func hold WNS 11.3 ps as extracted, -71.7 ps with coupling x0.0
    COUPLING shift hold WNS 11.3 ps as extracted, -70.9 ps with coupling x0.0
    COUPLING capture hold WNS 11.3 ps as extracted, -71.7 ps with coupling x0.0

  and the M5 density is under the technology LEF's minimum in part of the
  block, where no fill is inserted::

    M5: 256 windows of 20 um at 10 um, density 10.1% at (307, 0) to 35.3%, limits 15% to 90%, 64 below and 0 above

  The sign-off command's drop check on the variant configuration, with each
  macro at the specification's figure alone, passed with 0.65% (VDD) and
  0.89% (VSS). The supply current densities have no limit in the kit to be
  judged against (M4 macro pins 5.16 mA/um at most).
