Run 07: the balanced scan groups, and slew margin in the ECO round
==================================================================

Commit f7407f5 spread the rotator, reduction control, register file and
memory test flops over all four scan groups. The whole flow ran again on it,
with the settings of run 06 and one change to the ECO round.

Slew margin
-----------

Sign-off's timing of run 06's third round passed every slack item (all three
modes at SS, TT and FF), but 18 pins broke the 320 ps slew limit at SS::

  fail slew/func/SS: 18 pins over; worst _089636_/B1 0.603 ns (at most 0.32)

The worst net (net26) is an INVx1 that drives 32 fF of wire to nine loads
between x = 180 and 219 um. The flow's own extraction timed it under the
limit, so neither slew repair in the round touched it. Slew and load repair
in the ECO round now keeps a 30% margin on the limit.

Results
-------

The floorplan check passes now: chains of 919 to 922 flops (1.0033) and
groups of 3,678 to 3,685 flops (1.0019). The router closed in the routing
stage itself, with no violation left, and the ECO round closed in one call.

================================== ========= ========= ========= =========
figure                              tree      route     ECO       limit
================================== ========= ========= ========= =========
setup WNS SS, flow (ps)             25.9      -2.0      -1.9
hold WNS SS / FF, flow (ps)         20.4 /    8.7 /     27.7 /
                                    10.0      1.5       9.6
router violations                             0         0         0
register skew SS (ps)               30.6                43.6
port registers from the mean, SS    16.1                20.8      30
least macro lead at FF (ps)                             51.0      45
hold buffers, share of cell area                        6.30 %    8 %
SLVT, share of cells                                    3.24 %    28 %
================================== ========= ========= ========= =========

The test-mode analysis found 11 ends that miss hold in shift or capture
(worst -67.7 ps at SS), and the round padded all of them with 37 delay cells.
The macro leads at SS are 85.6 to 130.8 ps, three of them above the planned
window. Stage times on 8 threads: synthesis 16 s, floorplan and placement
29 s, clock tree 356 s, route 113 s, final views 45 s, ECO round with its
views 101 s.

Timing sign-off
---------------

``signoff run --only slack,electrical`` on this round's views (9.5 minutes)::

  PASS  electrical   19 of 19 items passed, 568 s
  FAIL  slack        59 of 60 items passed, 570 s
        fail setup/func/SS: -0.002796 ns (at least 0), lane_out_ready[4] to
        g_lane[4].u_egress.entry0[64]$_SDFF_PP0_/D; 1 of 30543 endpoints miss

======== ======== ============ ===========
mode      corner   setup (ps)   hold (ps)
======== ======== ============ ===========
func      SS       -2.8         +28.8
func      TT       +175.8       +19.4
func      FF       +262.1       +9.1
shift     SS       +130.6       +27.2
shift     TT       +251.9       +19.4
shift     FF       +315.6       +9.1
capture   SS       +167.4       +28.8
capture   TT       +432.3       +19.4
capture   FF       +581.7       +9.1
======== ======== ============ ===========

The one miss is an input path of the lane return ready, which carries four
hold buffers from the repair after the tree (hold14332, hold16112 to
hold16114) between the port buffer and the egress entry's load logic. The
flow saw it too (-1.9 ps) because the ECO round aims at no setup margin. A
round with a few ps of setup margin should take it, and was not run. The
layout checks of run 06 were not repeated on this database, nor were the
clocks, sdc, constrained and exceptions checks.
