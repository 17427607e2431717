Run 12: whole sign-off at the hand-off commit
=============================================

After run 10 the bench gained the fault run of run 11, and the project's
shift drop and four-state checks gained inputs that they must reject (a
block fed from one bump a rail drops 4.1% in shift against 3%, and an RTL
copy whose reg_ack lost its reset leaves reg_ack unknown in 17 samples).
No flow file changed, so the layout is that of run 10.

``make signoff`` ran in a fresh clone of commit 1c09672, with an empty build
folder and an empty HOME, in 53 minutes. This time the record check compared
the run with ``runs/signoff.csv`` from run 10::

  PASS  mutants      2 of 2 items passed
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS aurillac_vpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the record came out equal to run 10's: the flow rebuilt the
same layout from the committed files (setup +27.1 ps at SS, hold +10.3 ps at
FF, 11,620.5 um2 of cells, 95.7 mW, 60,305 synthesized cells). The project's
own checks passed with the same figures as in run 10, and each bad input
failed as it must.

The checks that were not applicable: frozen (no ECO configuration), antenna
(the kit has no antenna rules), rebuilt and levels (no hardened block inside)
and faults (no project-specific fault is listed). The DRC deck ran on 60 of
the die's 297 windows, as the command samples them, and its 14 rule classes
that stock blocks also break were not judged. The macros are black boxes for
DRC and LVS.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each mode, as
``scripts/worst_paths.py`` reads them from this run's sign-off reports.
Every slack equals the sign-off figure of its mode and corner. Stages are
the largest four of each data path, in path order.

::

  func setup at SS, group clk: slack +27.1 ps (MET)
    start     issue_lmul[1] (input port, clk)
    end       u_scheduler.claim[7]$_SDFFE_PP0P_/D (flop, clk)
    launch    375.6 ps clock arrival
    stages    450.0 ps  input external delay
               51.1 ps  hold20563/Y (BUFx2_ASAP7_75t_R)
               50.3 ps  _086418_/Y (AND4x1_ASAP7_75t_L)
               58.9 ps  _086444_/Y (AO32x1_ASAP7_75t_R)
    arrival   1244.2 ps, required 1271.3 ps

  func hold at FF, group clk: slack +12.2 ps (MET)
    start     g_lane[0].u_ingress.tail_data[20]$_DFF_P_ (flop, clk)
    end       g_lane[0].u_ingress.head_data[6]$_DFF_P_/SI (flop, clk)
    launch    189.7 ps clock arrival
    stages    34.8 ps  g_lane[0].u_ingress.tail_data[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
               0.1 ps  g_lane[0].u_ingress.head_data[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    arrival   224.6 ps, required 212.4 ps

  shift setup at SS, group clk: slack +120.6 ps (MET)
    start     u_regport.reg_rdata[21]$_DFF_P_ (flop, clk_shift3)
    end       reg_rdata[21] (output port, clk)
    launch    7867.0 ps clock arrival
    stages    93.9 ps  u_regport.reg_rdata[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
              83.1 ps  rebuffer4116/Y (INVx1_ASAP7_75t_R)
              77.5 ps  rebuffer4117/Y (INVx2_ASAP7_75t_R)
              43.3 ps  output19789/Y (BUFx3_ASAP7_75t_SL)
    arrival   8204.1 ps, required 8324.7 ps

  shift hold at FF, group clk_shift3: slack +10.3 ps (MET)
    start     reg_req (input port, clk)
    end       u_regport.req_q$_DFF_P_/D (flop, clk_shift3)
    launch    178.7 ps clock arrival
    stages     1.4 ps  reg_req (in)
              12.1 ps  input19103/Y (BUFx3_ASAP7_75t_SL)
              28.4 ps  _090439_/Y (AND2x2_ASAP7_75t_R)
              12.4 ps  test_hold_eco18991/Y (BUFx2_ASAP7_75t_R)
    arrival   7732.9 ps, required 7722.6 ps

  capture setup at SS, group path delay: slack +239.1 ps (MET)
    start     rst_n (input port)
    end       u_rotator.g_result[3].data_part[106]$_SDFF_PP0_/D (flop, clk)
    launch    0.0 ps clock arrival
    stages     71.5 ps  _078115_/Y (OR2x2_ASAP7_75t_SL)
               86.2 ps  rebuffer4108/Y (BUFx2_ASAP7_75t_R)
               91.5 ps  _091694_/Y (AND3x1_ASAP7_75t_R)
              125.2 ps  _091699_/Y (AO332x2_ASAP7_75t_R)
    arrival   703.6 ps, required 942.7 ps

  capture hold at FF, group clk: slack +12.2 ps (MET)
    start     g_lane[0].u_ingress.tail_data[20]$_DFF_P_ (flop, clk)
    end       g_lane[0].u_ingress.head_data[6]$_DFF_P_/SI (flop, clk)
    launch    189.7 ps clock arrival
    stages    34.8 ps  g_lane[0].u_ingress.tail_data[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
               0.1 ps  g_lane[0].u_ingress.head_data[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    arrival   224.6 ps, required 212.4 ps

What we would try next on each path:

- func setup: move hold20563 (51 ps, in front of the 17 loads of rebuffer5875)
  onto the branch that needs it, then flatten the three AO331 levels before
  claim[7].
- func hold: stitch the chain so that the QN to SI hop stays on one clock
  gate's flops, because the head gate's clock arrives 30 ps after the tail
  gate's.
- shift setup: place the read data register nearer the reg_rdata[21] pin, to
  drop the two repair inverters (83 and 78 ps).
- shift hold: add a second buffer like test_hold_eco18991 (12 ps) in the
  test-mode hold pass if the 10 ps margin has to grow.
- capture setup: on the reset bypass, upsize the AND3x1 with a fanout of 8
  (92 ps) and the AO332x2 that drives 15 fF into the flop (125 ps).
- capture hold: the same hop as the functional hold path, with the same fix.
