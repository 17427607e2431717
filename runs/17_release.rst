Run 17: release 1.0
===================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
17f7021 (build folder empty, HOME empty) in 54.5 minutes: synthesis, the
flow to GDS with its ECO round, the hand-off views with the model and
abstract checks, the bump feed points, the back-end and test-mode checks,
the sign-off command and the worst path excerpts. The layout is that of
build C of run 16, made again from the same files. The sign-off command's
last lines::

  PASS  sdc          33 of 33 items passed, 2457 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       31 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS aurillac_vpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/aurillac_vpr.toml --release`` then ran once on the
same checkout and build, in 44 minutes, and compared the figures with those
just recorded. Its last lines::

  PASS  sdc          33 of 33 items passed, 2636 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       33 of 33 items passed, 0 s
  SIGNOFF PASS aurillac_vpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the release flag as met. The checks that do not apply have
nothing to judge on this block: the sign-off configuration freezes no
database and lists no rebuilt view or fault, the kit has no antenna rules,
and the macros are not hardened blocks.

Figures
-------

From the sign-off report of each run; run 12 is the last whole sign-off of
the RTL before the staging ring change.

========================================= ======================= =======================
figure                                    run 12                  run 17
========================================= ======================= =======================
setup slack at SS, func / shift / capture +27.1 / +120.6 / +239.1 +28.8 / +204.3 / +261.9
hold slack at FF, func / shift / capture  +12.2 / +10.3 / +12.2   +11.3 / +10.5 / +10.3
slide_group_cycles_far                    34                      32
synthesized cells                         60,305                  62,686
placed cells (no taps or macros)          78,741                  80,970
cell area                                 11,620 um2              11,867 um2
hold buffers (share of cell area)         8,200 (5.76%)           7,956 (5.46%)
register clock skew at SS                 49.3 ps                 45.7 ps
SLVT share of cells                       3.80%                   6.13%
power at TT (clock part)                  95.7 mW (8.2)           95.8 mW (8.0)
static drop, worst rail                   2.12%                   2.07%
shift drop, VDD / VSS                     0.17% / 0.20%           0.16% / 0.16%
chains, longest over shortest             1.0033                  1.0054
mutants caught, all / control             29 / 18                 28 / 19
========================================= ======================= =======================

Flow against sign-off
---------------------

The ECO round's last table (its own timing on extracted wires, one corner a
session) against sign-off, worst slack in ps:

======= ====== ========== ============== ========= =============
mode    corner setup flow setup sign-off hold flow hold sign-off
======= ====== ========== ============== ========= =============
func    SS     17.7       28.8           28.1      37.6
func    TT     187.8      178.4          15.5      22.9
func    FF     249.1      246.8          12.5      11.3
shift   SS     178.5      204.3          36.4      34.8
shift   TT     279.2      298.8          18.5      17.2
shift   FF     326.5      351.0          11.4      10.5
capture SS     241.7      261.9          37.7      37.6
capture TT     470.4      486.4          9.6       18.1
capture FF     586.6      598.8          12.6      10.3
======= ====== ========== ============== ========= =============

Where hold binds, at FF, the flow reads at most 2.3 ps more than sign-off,
within the 3 ps that set the hold margin of 9 ps (run 13). At func SS the
flow reads setup 11.1 ps below sign-off, on the side of safety; run 13 had
found 1 ps on run 12's layout, so the two worst paths differ here, and the
setup margin of 2 ps is kept. The worst figures of the two timers need not
lie on the same endpoint, so this table compares worst figures only.

Worst paths
-----------

The worst setup path at SS and hold path at FF of each mode
(``make worst_paths`` on the sign-off folder of this run):

::

  func setup at SS, group clk: slack +28.8 ps (MET)
    start     u_reduce_tree.level_func[1][0]$_DFF_P_ (flop, clk)
    end       u_reduce_tree.g_level[2].g_slice[3].part[0][3]$_DFF_P_/D (flop, clk)
    launch    368.6 ps clock arrival
    stages    80.0 ps  u_reduce_tree.level_func[1][0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
              61.3 ps  _103808_/CON (FAx1_ASAP7_75t_R)
              51.2 ps  _105878_/CON (FAx1_ASAP7_75t_R)
              58.0 ps  _105883_/Y (OA331x1_ASAP7_75t_R)
    arrival   1214.3 ps, required 1243.1 ps

  func hold at FF, group clk: slack +11.3 ps (MET)
    start     g_lane[3].u_egress.entry2[30]$_DFF_P_ (flop, clk)
    end       g_result[1].data_part[86]$_DFF_P_/SI (flop, clk)
    launch    170.2 ps clock arrival
    stages    37.5 ps  g_lane[3].u_egress.entry2[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
               0.1 ps  g_result[1].data_part[86]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    arrival   207.8 ps, required 196.5 ps

  shift setup at SS, group clk: slack +204.3 ps (MET)
    start     u_regport.reg_rdata[5]$_DFF_P_ (flop, clk_shift3)
    end       reg_rdata[5] (output port, clk)
    launch    7837.9 ps clock arrival
    stages    160.7 ps  u_regport.reg_rdata[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
               63.6 ps  _068381_/Y (INVx1_ASAP7_75t_R)
               34.7 ps  output19838/Y (BUFx3_ASAP7_75t_SL)
                1.2 ps  reg_rdata[5] (out)
    arrival   8098.0 ps, required 8302.3 ps

  shift hold at FF, group clk_shift3: slack +10.5 ps (MET)
    start     reg_addr[1] (input port, clk)
    end       u_regport.addr_q[1]$_DFF_P_/D (flop, clk_shift3)
    launch    173.5 ps clock arrival
    stages     2.9 ps  reg_addr[1] (in)
              12.4 ps  hold15359/Y (BUFx2_ASAP7_75t_R)
              16.0 ps  hold15360/Y (BUFx4_ASAP7_75t_R)
              12.2 ps  hold_pad_eco18820/Y (BUFx2_ASAP7_75t_R)
    arrival   7717.0 ps, required 7706.5 ps

  capture setup at SS, group path delay: slack +261.9 ps (MET)
    start     rst_n (input port)
    end       g_lane[3].u_ingress.pos_count[4]$_SDFFE_PP0P_/D (flop, clk)
    launch    0.0 ps clock arrival
    stages    76.4 ps  rebuffer5573/Y (INVx2_ASAP7_75t_L)
              74.3 ps  rebuffer5579/Y (INVx1_ASAP7_75t_SL)
              94.3 ps  rebuffer6236/Y (BUFx2_ASAP7_75t_R)
              79.8 ps  _092867_/Y (AND3x1_ASAP7_75t_R)
    arrival   699.3 ps, required 961.2 ps

  capture hold at FF, group clk: slack +10.3 ps (MET)
    start     reg_addr[1] (input port, clk)
    end       u_regport.addr_q[1]$_DFF_P_/D (flop, clk)
    launch    173.2 ps clock arrival
    stages     2.9 ps  reg_addr[1] (in)
              12.4 ps  hold15359/Y (BUFx2_ASAP7_75t_R)
              16.0 ps  hold15360/Y (BUFx4_ASAP7_75t_R)
              12.2 ps  hold_pad_eco18820/Y (BUFx2_ASAP7_75t_R)
    arrival   216.7 ps, required 206.5 ps

What would be tried next on them:

- func setup: a carry chain of full adders in the reduction tree's second
  level. A faster adder there, or one more register stage inside the tree,
  which the reduction latency budget allows (14 of 18 edges).
- func and capture hold: a scan hop from an egress buffer to a result
  transport register with no wire delay, and the register port's address
  input, each held at the ECO's margin. Nothing to do unless the margin
  changes.
- shift setup: the register port's read data against the group 3 test
  clock, 204 ps spare. Nothing to do.
- capture setup: rst_n into an ingress counter through repair buffers,
  262 ps spare. Nothing to do.

Not checked
-----------

The sign-off command judges no antenna rules on this kit, and no frozen
database, rebuilt view, hardened level or listed fault applies. The scan
shift simulation's bad input (commit a20a289) was added after this run and
was run on this run's netlist only.
