Run 22: release 1.3 ECO builds
==============================

Release 1.3 connects spare cells of release 1.2's routed layout (plan,
"Release 1.3: metal-only ECO"). Release 1.2 was first built again from
this checkout by ``make eco`` in 12 minutes 8 seconds, and its final DEF
equals release 1.2's of run 21 byte for byte (sha256 23bc5a0c...). The ECO
stage was then run on it fifteen times, each in about 1.5 minutes for the
stage and its views. The first three ran on a copy of run 21's release
build, the rest through ``make eco_status``. Each was judged by the
router's count, the flow's timing of the views at SS and FF, and a
comparison of the two DEFs by net and layer. These builds ran before the
sixth review had read the plan.

========================================= ======= ======= ======= ======= ======= ======= =======
figure                                    1       2       3       4       5       6       7
========================================= ======= ======= ======= ======= ======= ======= =======
router violations, wiring faults          0, 0    0, 0    0, 0    0, 0    0, 0    0, 0    0, 0
nets changed (DEF)                        48      47      47      78      72      57      58
neighbours moved                          8       7       6       25      14      0       0
nets changed on M6 or above               2       1       2       4       3       1       1
func setup at SS, flow, worst, ps         \-      \-      \-      -39.6   +1.6    -8.9    +1.6
set path of the flag at SS, flow, ps      \-      \-      \-      -39.6   \-      \-      +38.5
========================================= ======= ======= ======= ======= ======= ======= =======

The flow's worst path is release 1.2's own (+1.6 ps) wherever the set
path does better. Build 6's path was not read. A build between 6 and 7
(op1 on one pin, sew8 & lmul8 still driven by an AND4x1) missed by 52.2
ps on the set path. Build 7, with reg_addr[1] padded too (61 nets, set path +36.8 ps),
went to the sixth review, and build 8 below followed from it.

Builds 1 to 3: the router and the tapped nets
---------------------------------------------

Build 1 gave every changed net the layers M2 to M5. issue_op[1] and
issue_op[3], whose port nets run on M6 and M7, were then routed anew in
M2 to M5, and their M6 and M7 wire went away, so four more masks
changed. Build 2 left a net with wire above M5 on its own wire, and the
router added only the branch: issue_op[3]'s from an M4 segment, and
issue_op[1]'s from its M6 run over cluster 15, which split the M6 segment
and added one V5 via. Build 3 moved op1's gate to cluster 11, near the end
where op1 drops to M5, with op1 on both inputs of an AO22. The router then
routed the whole net again on M5 to M7, so a net with wire above M5 must
gain one pin only.

Build 4: the set path and the neighbours
----------------------------------------

Build 4 added the register port's padding and put the flag in cluster 11.
The set path missed setup at SS by 39.6 ps::

  Startpoint: issue_lmul[0] (input port clocked by clk)
  Endpoint: spare_11_sdfhx1_0 (rising edge-triggered flip-flop clocked by clk)
   350.4  350.4   clock network delay (propagated)
   450.0  800.4 ^ input external delay
  ...
   103.5 1050.4 ^ spare_19_ao22x1_0/Y (AO22x1_ASAP7_75t_R)
    89.0 1139.3 ^ spare_15_ao22x1_0/Y (AO22x1_ASAP7_75t_R)
    63.0 1202.3 ^ spare_15_oa21x2_0/Y (OA21x2_ASAP7_75t_R)
    55.0 1257.3 ^ spare_11_oa21x2_0/Y (OA21x2_ASAP7_75t_R)
   284.8 1284.8   clock network delay (propagated)
          -39.6   slack (VIOLATED)

The control registers' leaf takes the clock 65 ps before the register
mean that the port budgets start from, and two x1 gates each drove 40 um
of wire. The flag moved to cluster 15, so that only the misaligned term
crosses from cluster 19, through that cluster's BUFx4. The router also
moved 25 neighbouring nets, three of them on M6.

Builds 5 to 7: holding the other nets
-------------------------------------

Build 5 held every net with wire above M5 while the changed nets were
routed (its wire detached and the same shapes put in as special wire).
Nets without M6 wire were then moved onto M6 (issue_scalar[33] and one
other), so from build 6 every other routed net is held, and only the
changed nets differ from release 1.2. op1 was taken from its buffer's
output, whose M5 drop lies 18 um west of cluster 15. With op1 on two pins
the router routed that net anew (build 6), and with one pin it added a
branch of 12.6 um on M6 and one V5 via. sew8 & lmul8 then crossed from
cluster 19 on an AND4x1 (136 ps with its wire, -52.2 ps), so build 7
drives it with a BUFx2 and forms the flag's D input with an AO21 and an
inverter, which freed the OA21 for op2 & (op1 | sew8 & lmul8).

A try that also detached the two tapped nets' wire and appended the
router's new wire to it ended with 107 wiring faults, because the net's
wire came back twice. It was dropped.

After the sixth review (op3 through an XNOR and an AND4, reg_addr[3] in
cluster 11; build 8, DEF sha256 755a14c3...), the clock rule's spacing was
measured on the ECO's layout (``scripts/clock_rule_spacing.py``): 15
places, 17.6 um of ruled clock wire on M3 to M5 with an ECO wire at the
least spacing, where release 1.2 has none. A held clock net stands in as
special wire, whose rule the router does not see. Three builds tried to
keep the rule:

- Stand-ins grown by the rule's extra spacing: 36,504 router violations,
  since the grown shapes fall under the wider-wire spacing rows of the
  LEF. Dropped.
- Every changed net on the clock's rule: 1 place (0.035 um), but the set
  path missed setup at SS by 14.7 ps.
- The rule on every changed net but the set path's own: 1 place (0.15 um)
  and setup as release 1.2 (+1.6 ps), but the router then took four of the
  issue port's nets onto M6 and op1's branch onto M7, so M7 and V6 changed.

The release keeps build 8 (no rule on the ECO's nets), and its record gives
the 15 places.

Register port hold
------------------

The model check now times every register port input without a port
driver. On release 1.2 seven missed in shift or capture (table in the
plan). With build 7's padding every one meets hold, and reg_addr[1], not
padded, read +1.6 ps at SS in shift, so it got a pair of NOR gates too.
Build 8, after the review below, is the one that run 23 signs off
(61 changed nets, 31 spares).

What was not done
-----------------

- op1 could not be reached below M6 from the clusters near the issue
  port, so M6 and V5 change by one branch (12.6 um and one via).
- These builds were judged on the flow's own timing and a DEF comparison.
  Sign-off ran only on the release build (run 23).

Afterwards
----------

Build 8's decode joined eleven issue port nets to logic gates, and the
first release run failed sign-off's electrical check on it (a port may
meet only buffers and inverters). Run 23 records the builds that
replaced it.
