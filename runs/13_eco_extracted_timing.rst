Run 13: the ECO round timed on extracted wires in every mode and corner
=======================================================================

The ECO stage aimed 15 ps above zero setup slack and 10 ps above zero hold,
and mended slew with a 30% margin. Those margins were set after run 08,
where the flow timed the rerouted nets on estimated wires and read a port
path at -13.5 ps that sign-off read at +9.0 ps. Since commit e3defee the
round extracts its routed wires, but it still timed only the functional
mode, with both corners loaded in one session, and never timed shift or
capture after its own edits.

Both layouts below grow from the routed stage of run 12 (commit 1c09672,
copied, not rebuilt): run 12's own ECO result, and that of this change,
which redid only the ECO stage and its views. Sign-off timed each with
``signoff run signoff/aurillac_vpr.toml -D build=BUILD --only
slack,electrical``.

Cause
-----

On run 12's layout the old stage's figures against sign-off's were:

========== ======== ============ ============ ===========
figure      corner   old stage    sign-off     difference
========== ======== ============ ============ ===========
setup       SS       +25.4 ps     +27.1 ps     -1.7 ps
hold        SS       +24.9 ps     +30.8 ps     -5.9 ps
setup       FF       +260.9 ps    +251.5 ps    +9.4 ps
hold        FF       +12.3 ps     +12.2 ps     +0.1 ps
========== ======== ============ ============ ===========

Shift and capture were timed before the round only, on the routed stage.
Three things kept the flow's own figures apart from sign-off's:

- The port budgets count from the register nearest the mean clock arrival,
  and which register that is depends on the corners that a session holds
  and on the timer. With both corners loaded the flow takes one that suits
  both, so every port path moves. The SS hold of lane_in_ew[12] into
  g_lane[6].u_ingress.tail_ew[0] read 24.9 ps with both corners, 41.5 ps
  with SS alone and 30.8 ps at sign-off.
- The functional constraints hold scan_mode by case analysis as well as
  scan_en. The flow's timer then gives the constant port no slew, so the net
  from scan_mode through _062218_ (INVx4, 34 fF across the block) had
  192 ps of slew at _062627_/A1 at TT, where sign-off read 234 ps. With
  the port free the flow reads 241 ps.
- Timed alone at FF after the round, shift hold was 8.5 ps, under the
  10 ps margin, and the stage did not look at it.

Fix
---

After each round the stage writes its database and times func, shift and
capture at SS, TT and FF, each in a session of its own that loads one
corner, the mode's SDC and the round's extraction, as sign-off does. What
misses the margins is mended by a further round, at most two:

- every end within the hold margin in any mode and corner gets delay
  cells, under the same setup guard as before
- slew over the limit less its margin gets slew repair, with scan_en and
  scan_mode free
- functional setup under the margin gets setup repair, aimed past the
  margin by the amount that the two-corner repair session reads its worst
  path better

The lists of the routed stage that pad the test modes before the first
round now hold every end within the hold margin, not only negative ones.
The stage prints a table of every mode and corner after each round.

The margins now come from comparing the flow's figures with sign-off's end
by end, for every end that both time, on both layouts:

============================================= ================ ================
flow minus sign-off                           run 12 layout    this run
============================================= ================ ================
setup, ends within 40 ps of zero at SS        -26.9 to -0.6 ps -14.4 to +0.2 ps
worst setup figure at SS                      -1.7 ps          -0.9 ps
hold, ends within 20 ps of zero, every mode   -16.7 to +3.0 ps -17.1 to +3.0 ps
worst hold figure, every mode and corner      -2.1 to +4.9 ps  -2.0 to +1.5 ps
slew at sign-off's worst pin, each corner     +2.5 to +3.2 %   +1.8 to +4.7 %
============================================= ================ ================

So the setup margin is 2 ps, the hold margin 9 ps (3 ps for the flow and
6 ps for flat timing at the top, which reads hold inside a block some ps
worse than the block alone), and the slew margin 0%, because the flow reads
slew above sign-off.

Result
------

The flow of commit 6bad25c plus this change ran ``make eco`` on the copied
routed stage. The first round padded 75 ends with 107 delay cells, and the
router left no violation on the 4,903 nets that it routed again. Its
timing found six pins over the slew limit at SS, the worst at
load_slew19896/A (437 ps)::

  ECO TIMING 1 func     slow           25.4       34.3   437.0 of 320          6
  ECO TIMING 1 shift    fast          302.4        9.1   323.5 of 320          1
  ECO after round 1: 0 hold ends within 9.0 ps, slew over its margin, functional setup within its margin

The second round mended two slew violations, which added one cell and
changed five nets, and its timing met every margin::

  ECO TIMING 2 func     slow           25.4       34.3   314.4 of 320          0
  ECO after round 2: 0 hold ends within 9.0 ps, slew within its margin, functional setup within its margin

Sign-off on that layout::

  PASS  electrical   19 of 19 items passed
  PASS  slack        60 of 60 items passed
  figures: period_ns=1 setup_slack_ns=0.02633 hold_slack_ns=0.010695

Flow against sign-off, worst slack of each mode and corner:

======== ======== ========== ========== ====== ========== ========== ======
mode     corner   setup flow setup      diff   hold flow  hold       diff
                             sign-off                     sign-off
======== ======== ========== ========== ====== ========== ========== ======
func     SS       +25.4 ps   +26.3 ps   -0.9   +34.3 ps   +32.8 ps   +1.5
func     TT       +174.2 ps  +173.2 ps  +1.0   +21.6 ps   +21.6 ps   +0.1
func     FF       +263.6 ps  +251.8 ps  +11.7  +12.2 ps   +12.1 ps   +0.1
shift    SS       +99.2 ps   +120.6 ps  -21.4  +15.9 ps   +17.0 ps   -1.1
shift    TT       +231.9 ps  +241.2 ps  -9.2   +13.9 ps   +15.8 ps   -2.0
shift    FF       +302.4 ps  +308.7 ps  -6.3   +9.1 ps    +10.7 ps   -1.6
capture  SS       +230.0 ps  +242.5 ps  -12.5  +28.7 ps   +29.0 ps   -0.4
capture  TT       +457.9 ps  +466.7 ps  -8.9   +21.6 ps   +21.6 ps   +0.1
capture  FF       +582.6 ps  +589.0 ps  -6.4   +10.7 ps   +12.1 ps   -1.4
======== ======== ========== ========== ====== ========== ========== ======

Hold agrees within 2 ps everywhere, and setup within 1 ps where it binds
(func at SS and TT). The larger setup gaps are on port paths with 99 ps or
more in hand: the flow's timer and sign-off's take different registers as
the mean-arrival reference of the port budgets (at FF, for example,
u_scheduler.g_entry[10].lmul[1] at sign-off), so issue inputs read 6 to
14 ps better in the flow at FF and the register port's outputs 14 to 32 ps
worse in shift at SS.

================================= ============== ==============
figure                            run 12         this run
================================= ============== ==============
setup WNS, sign-off               +27.1 ps       +26.3 ps
hold WNS, sign-off                +10.3 ps       +10.7 ps
worst slew at SS, sign-off        308.1 ps       307.0 ps
hold buffers, share of cell area  5.73 %         5.79 %
SLVT, share of cells              3.80 %         3.64 %
ECO stage, eight threads          50 s           2.5 to 3.2 min
================================= ============== ==============

The stage's time is mostly its 18 timing sessions of about 5 s each and the
second round's routing. ``make eco`` from the routed stage, with the lists
of the routed stage and the views, took 3.5 to 4.3 minutes in two runs on
a shared machine. The second run, with the files as they now stand but
for a slew report that the timing sessions now also write, gave the same
DEF and netlist as the first, which sign-off judged.

Worst paths
-----------

The worst setup path at SS and hold path at FF of each mode at sign-off
(``scripts/worst_paths.py`` on the sign-off folder of this run):

::

  func setup at SS, group clk: slack +26.3 ps (MET)
    start     issue_lmul[1] (input port, clk)
    end       u_scheduler.claim[7]$_SDFFE_PP0P_/D (flop, clk)
    launch    376.1 ps clock arrival
    stages    450.0 ps  input external delay
               51.1 ps  hold20203/Y (BUFx2_ASAP7_75t_R)
               50.3 ps  _086418_/Y (AND4x1_ASAP7_75t_L)
               58.9 ps  _086444_/Y (AO32x1_ASAP7_75t_R)
    arrival   1244.8 ps, required 1271.2 ps

  func hold at FF, group clk: slack +12.1 ps (MET)
    start     g_lane[1].u_ingress.tail_data[38]$_DFF_P_ (flop, clk)
    end       g_lane[1].u_ingress.head_data[50]$_DFF_P_/SI (flop, clk)
    launch    194.3 ps clock arrival
    stages    35.5 ps  g_lane[1].u_ingress.tail_data[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
               0.1 ps  g_lane[1].u_ingress.head_data[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    arrival   229.9 ps, required 217.8 ps

  shift setup at SS, group clk: slack +120.6 ps (MET)
    start     u_regport.reg_rdata[21]$_DFF_P_ (flop, clk_shift3)
    end       reg_rdata[21] (output port, clk)
    launch    7867.0 ps clock arrival
    stages    93.9 ps  u_regport.reg_rdata[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
              83.1 ps  rebuffer4116/Y (INVx1_ASAP7_75t_R)
              77.5 ps  rebuffer4117/Y (INVx2_ASAP7_75t_R)
              43.3 ps  output19854/Y (BUFx3_ASAP7_75t_SL)
    arrival   8204.2 ps, required 8324.8 ps

  shift hold at FF, group clk_shift3: slack +10.7 ps (MET)
    start     reg_req (input port, clk)
    end       u_regport.req_q$_DFF_P_/D (flop, clk_shift3)
    launch    178.7 ps clock arrival
    stages     1.4 ps  reg_req (in)
              12.0 ps  input19168/Y (BUFx3_ASAP7_75t_SL)
              28.8 ps  _090439_/Y (AND2x2_ASAP7_75t_R)
              12.4 ps  hold_pad_eco19019/Y (BUFx2_ASAP7_75t_R)
    arrival   7733.4 ps, required 7722.7 ps

  capture setup at SS, group path delay: slack +242.5 ps (MET)
    start     rst_n (input port)
    end       u_scheduler.claim[7]$_SDFFE_PP0P_/D (flop, clk)
    launch    0.0 ps clock arrival
    stages    97.5 ps  rebuffer5639/Y (BUFx4_ASAP7_75t_R)
              70.1 ps  rebuffer5635/Y (BUFx2_ASAP7_75t_R)
              77.5 ps  rebuffer7159/Y (BUFx2_ASAP7_75t_R)
              59.7 ps  _086418_/Y (AND4x1_ASAP7_75t_L)
    arrival   732.4 ps, required 974.9 ps

  capture hold at FF, group clk: slack +12.1 ps (MET)
    start     g_lane[1].u_ingress.tail_data[38]$_DFF_P_ (flop, clk)
    end       g_lane[1].u_ingress.head_data[50]$_DFF_P_/SI (flop, clk)
    launch    194.3 ps clock arrival
    stages    35.5 ps  g_lane[1].u_ingress.tail_data[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
               0.1 ps  g_lane[1].u_ingress.head_data[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    arrival   229.9 ps, required 217.8 ps

What would be tried next on them:

- func setup: the path runs from issue_lmul through the slot claim adder,
  with a hold buffer on the port. The staging ring change of commit c233ee4
  registers the claim one edge after issue, which takes this port off the
  adder.
- func and capture hold: a scan hop between neighbouring ingress registers
  with no wire delay, held at the margin by the ECO round. Nothing to do
  unless the margin changes.
- shift setup and hold: the register port's read data and request against
  the group 3 test clock, with 120 ps and the ECO's pad respectively.
  Nothing to do.
- capture setup: rst_n into the claim counter through repair buffers, 242 ps
  spare. Nothing to do.

Not checked
-----------

The layout is run 12's routed stage, so the five input ports that commit
ebdac58 removed are still in it, and no rebuild from synthesis was run.
Only slack and electrical ran at sign-off: clocks, sdc, the layout checks,
DRC, LVS and the drop were not run on this layout. The flow's own
clock report passed. The margins rest on two layouts of one block, and
port paths away from the binding corners differ by up to 32 ps, as above.
