Run 24: release 1.4 builds
==========================

Release 1.4 is a base-layer respin of release 1.3 for less standard-cell
power and fewer hold buffers. This record holds the rebuild of release 1.3,
its power breakdown, the builds of the flow and RTL measures of the plan
("Release 1.4: power and area recovery") and the sign-off of the candidate.

Release 1.3 rebuilt
-------------------

``make release_1.3`` took commit 5ac5a10 into ``build/release_1.3`` and ran
its own ``make eco_status`` there: release 1.2's flow and the metal-only
ECO, in 20 minutes at 8 threads. The ECO's DEF has run 23's sha256
(4a40f82f...), and the main configuration's frozen table starts from it.

Breakdown of release 1.3
------------------------

``scripts/power_breakdown.py`` on run 23's sign-off folder and the ECO's
DEF (``make power_breakdown POWER_RUN=... POWER_DEF=...``), TT, the bench's
workload run of 633.4 ns:

========================= ======= ========= =========
class                     cells   dynamic   total mW
========================= ======= ========= =========
clock-tree buffers        1,670   7.088     7.095
clock gates               353     0.535     0.535
flops and latches         14,984  11.745    11.749
combinational logic       47,358  5.622     5.649
hold buffers              9,384   1.819     1.820
other buffers             9,055   4.647     4.673
spares and ties           510     0.001     0.001
macros                    10      37.555    38.844 (+ 21.000 fixed)
standard cells            83,314            31.522
========================= ======= ========= =========

Standard-cell leakage is 0.066 mW. The units that draw most are the
staging RAM slices (40.8 mW with their macros), the rotator (6.6 mW) and the
ingress (4.4 mW, 1.35 mW of it in hold buffers on the lane inputs). Of 372
register banks, the flops take a clock edge on 38.8% of the cycles and
their outputs change on 14.1%. The ten wide data banks are clocked on 79 to
83% of the cycles and change on 32 to 40%, the control banks on 41 to 100%
and under 5%. The macros' Liberty charges 1.345 pJ at each rise and fall of
rclk and wclk, whatever the enables.

The bad-input check of the script (``--expect-failure``) fails an instance
that fits no class and a table without the leakage column, as it must.

The flow's own estimate
-----------------------

``make power_estimate`` plays the workload's port waveforms (the RTL bench's
dump) through a stage's netlist and breaks its power down the same way. On
run 23's routed layout with placement parasitics it reads 7.18 mW for the
clock tree against sign-off's 7.10, and 8.6 against 11.7 mW for the flops,
but the data activity low (outputs change on 5.9% of the cycles against
14.1%): combinational logic 2.6 against 5.6 mW, other buffers 1.8 against
4.7 mW. It ranks builds by clock and hold power only. Routed builds are
judged with sign-off's power.

Builds
------

All builds start from the RTL of release 1.3 with the flow of release 1.2,
and differ in these measures:

===== ============================================================
build measures
===== ============================================================
A     P2 (delay cells for hold repair, the route stage's hold repair
      to 0 ps), P3 (tree of BUFx4f and BUFx8), P5 (power recovery in
      the ECO round), hold without port drivers at the register and
      issue inputs
B     A without P3
C1    B, P1 (macro read and write clocks gated apart), the clock
      report's hop trace through delay cells
C2    C1 with placement and repair pricing the workload's power
D     C2 with P4 (clock gates on the control banks, D against Q)
===== ============================================================

After the tree (flow's timing and the clock report, SS unless noted):

=================================== ======== ======== ======== ======== ========
figure                              1.3      A        B        C1       C2
=================================== ======== ======== ======== ======== ========
setup WNS, ps                       +19.6    +9.0     +3.6     +8.5     +23.3
mean insertion, ps                  318.9    381.0    325.3    308.4    314.5
register skew, ps                   32.2     65.0     56.7     59.1     45.9
port registers from the mean, ps    13.7     44.6     36.2     41.0     25.4
hold cells                          6,000    3,960    3,935    3,549    3,232
estimate, standard cells, mW (TT)   21.45                      20.68    19.74
estimate, clock-tree buffers, mW    7.18                       7.17     6.49
=================================== ======== ======== ======== ======== ========

Build A's tree of small buffers came out longer and more skewed, and P3
was dropped: the kit's buffers spend the same internal energy per drive (a
BUFx12f 2.8 fJ a cycle, three BUFx4f 3.0 fJ). B and C1, with release 1.3's
buffers, still took 57 to 59 ps of skew, against 32 ps in release 1.3's own
layout, on a placement that differs only by the flag's few cells. C2's
placement, which lines registers up by their clocks, gave the shortest and
most even of the new trees and 184 fewer tree buffers.

B's ECO round ended with lane outputs at -21.6 ps of hold at FF, because
their reference register took its clock 85 ps after the egress registers,
and the round padded only register ends. The round now sends port ends to
hold repair (commit 150f62e), which C2 did not need.

C2 after the ECO round, in the flow's own timing of each mode and corner on
the extracted wires:

======== ======== ======== ========
mode     corner   setup ps hold ps
======== ======== ======== ========
func     SS       +16.6    +27.0
func     TT       +181.8   +12.6
func     FF       +272.4   +2.4
shift    SS       +94.5    +25.3
shift    FF       +282.2   +2.4
capture  SS       +211.7   +27.0
capture  FF       +560.5   +2.4
======== ======== ======== ========

Its final clock report passes: register skew 44.0 ps at SS and 27.1 ps at
FF, port registers 20.9 ps from the mean at SS, and all 20 macro clock pins
lead their registers by 49.5 ps or more at FF.

Hold buffers (``scripts/hold_buffers.py``, every hold repair cell and
every delay cell counted):

================= ================ ================
end class         release 1.3      C2
================= ================ ================
port register     4,382 (2.96%)    3,120 (1.90%)
scan input        4,416 (2.91%)    3,717 (1.91%)
functional data   578 (0.37%)      306 (0.15%)
all               9,384 (6.24%)    7,146 (3.96%)
================= ================ ================

C2's hold cells are 5,163 HB1xp67, 835 HB2xp67, 674 HB3xp67, 318 HB4xp67
and 156 buffers. The scan hops between gates (5,874 of 14,908) still carry
3,764 of them.

Sign-off of build C2
--------------------

``signoff run signoff/aurillac_vpr.toml -D build=...`` on C2's views, from
this checkout, while it changed: the RTL of P4 was taken into ``rtl/`` after
the bench, design and equivalence checks had run, so the coverage, mutant
and rtl checks of this run read P4's RTL and the layout checks C2's. 30
checks passed and record failed, since runs/signoff.csv holds release
1.2's figures (bench_cycles 632 against 591, power 85.6 against 95.8 mW,
wire 930 against 877 mm, excepted endpoints 13,088 against 13,086).

=================================== ======================== ========================
figure                              release 1.3 (run 23)     C2
=================================== ======================== ========================
setup at SS, func / shift / capture +17.6 / +99.2 / +212.3    +22.0 / +95.3 / +230.9
setup at FF, func / shift / capture +266.5 / +290.5 / +576.2  +265.9 / +282.9 / +566.4
hold at SS, func / shift / capture  +28.3 / +22.7 / +15.6    +25.8 / +25.8 / +24.8
hold at FF, func / shift / capture  +12.1 / +10.7 / +7.2     +1.8 / +1.8 / +1.8
setup and hold at TT, worst mode    +189.6, +12.4            +188.8, +11.8
power at TT, workload               91.37 mW                 85.63 mW
standard cells                      31.52 mW                 29.98 mW
macros                              59.84 mW                 55.65 mW
static drop                         2.00%                    1.85%
placed cells                        83,314                   81,437
clock skew, port skew               not recorded             44.6 ps, 21.2 ps
=================================== ======================== ========================

The breakdown of C2's sign-off power (``make power_breakdown``):

========================= ================= =================
class                     release 1.3, mW   C2, mW
========================= ================= =================
clock-tree buffers        7.095 (1,670)     6.458 (1,503)
clock gates               0.535 (353)       0.531 (363)
flops and latches         11.749 (14,984)   11.860 (14,985)
combinational logic       5.649 (47,358)    5.982 (47,433)
hold buffers              1.820 (9,384)     0.570 (7,146)
other buffers             4.673 (9,055)     4.578 (9,497)
macros                    38.844 (10)       34.654 (10)
========================= ================= =================

Cell counts are in parentheses, and the macros' rows leave out the 21.0 mW
that the specification fixes.

The macros' 4.19 mW is P1, the hold buffers' 1.25 mW P2 and the clock
tree's 0.64 mW P6. Combinational logic rose by 0.33 mW and the flops by
0.11 mW. Hold at FF gave 5.4 ps away against release 1.3 (+1.8 against
+7.2 ps): the delay cells' repair aims at the 9 ps margin on the flow's
reading, and sign-off read the hold ends closest to zero 7 ps worse. The
worst setup at SS rose by 4.4 ps.

Build D
-------

D adds P4's 56 gates (four removed) on 828 flops of 17 banks, each opening
when the bank's next value differs from its present one or in reset, in
the scan group of the flops' old gate (``make count``: 3,740 / 3,756 /
3,739 / 3,740, 1.0045). ``make equiv-release-1.3`` on D's RTL: both macro
wrappers EQUIVALENT (settled mode, the model read as logic), the wrapper
whose read clock follows the write enable refuted at rd_data; release 1.3's
RTL with the new wrappers against D's netlist EQUIVALENT register by
register, with 15,001 flops paired and the 343 and 395 library gates taken
as enables; rtl/ against its netlist EQUIVALENT register by register and as
a reference; the copy whose flag ignores issue_op 7 refuted at
illegal_issue. ``make equiv`` (RTL against the synthesized netlist, and
that against the placed one) EQUIVALENT twice. Coverage 100% of lines and
99.37% of branches, mutants 28 of 30 and 19 of 20, the unit benches and the
locked bench pass (run on the RTL of P4 alone, before P1 joined it, and in
D's sign-off).

The flow's estimate after the tree put D's standard cells at 18.70 mW
against C2's 19.74 mW (flops 8.03 against 8.69, clock-tree buffers 5.96
against 6.49). After the ECO round the flow reads setup +9.2 ps at SS and
hold +6.4 ps at FF. Its worst setup path runs from lane_out_ready[4] into
an egress register through three delay cells that hold repair put there
(HB3xp67, HB4xp67 and HB1xp67, 229 ps at SS).

On D's final netlist and layout: the scan shift simulation passes through
all 16 chains (934 to 939 flops, 1.0054), the four-state reset check passes
(409 samples, none unknown) and fails its bad copy, the shift drop is
0.19% on VDD and 0.21% on VSS, the model check passes with every register
input at +27.5 ps or more and every issue input at +20.6 ps or more with no
port driver, the SLVT share is 5.17% and the clock rule has no place below
its spacing (``make clock_rule_spacing``; its bad copy fails at one place).
The hold cells are 5.66% of cell area (10,591 cells: 3,201 port register,
6,282 scan input, 1,095 functional data), over the 4.0% target, and the
final clock report fails on three items: the port registers lie 31.4 ps
from the mean at SS (limit 30), and two macro clock pins lead their
registers by 43.8 and 44.6 ps at FF (lane 1's wclk and lane 2's rclk, at
least 45).

Sign-off's power of D (``make power_breakdown`` on D's sign-off folder):

========================= ================= =================
class                     C2, mW            D, mW
========================= ================= =================
clock-tree buffers        6.458 (1,503)     5.917 (1,590)
clock gates               0.531 (363)       0.577 (415)
flops and latches         11.860 (14,985)   11.048 (14,985)
combinational logic       5.982 (47,433)    6.033 (49,165)
hold buffers              0.570 (7,146)     0.979 (10,591)
other buffers             4.578 (9,497)     4.298 (9,509)
standard cells            29.978            28.852
macros                    34.654 (10)       34.621 (10)
========================= ================= =================

P4 took 0.81 mW off the flops and 0.54 mW off the tree, and its
comparators and extra hold cells gave 0.46 mW back.

Build D2
--------

D2 is D with chains ordered by clock gate within each column (P7). The
stitch counted 1,425 hops between gates, and after the tree the clock
report gave 1,406 hops between gates with 274 hold cells, and 1,899 hold
cells in all against D's 3,506. But the global route was more congested
(the congestion report lists 1,516 gcells against D's 1,060), the route
stage ended with 189 router violations, and the ECO round, which routed
16,905 nets again, still had 1,006 after its third router call. The build
was stopped there and P7 taken back (commit 6b12667). After the tree, two
macro clock pins also led by 44.3 and 43.1 ps at FF.

Sign-off of build D
-------------------

``signoff run`` on D's views from this checkout, whose RTL and flow were
D's: 30 checks passed and record failed on figures of release 1.2
(bench_cycles, excepted endpoints 13,172 against 13,086, power, synthesized
cells 64,197 against 62,212, wire 951 against 877 mm). The clocks check
passed with the port registers 30.3 ps from the mean at SS, under sign-off's
50 ps, while the project's clock report holds them to 30 ps and fails.

=================================== ======================== ========================
figure                              release 1.3 (run 23)     D
=================================== ======================== ========================
setup at SS, func / shift / capture +17.6 / +99.2 / +212.3    +18.7 / +106.9 / +217.7
setup at FF, func / shift / capture +266.5 / +290.5 / +576.2  +217.5 / +298.0 / +598.8
hold at SS, func / shift / capture  +28.3 / +22.7 / +15.6     +38.7 / +38.7 / +36.7
hold at FF, func / shift / capture  +12.1 / +10.7 / +7.2      +13.9 / +13.9 / +8.7
setup and hold at TT, worst mode    +189.6, +12.4             +169.4, +20.1
power at TT, workload               91.37 mW                  84.47 mW
standard cells                      31.52 mW                  28.85 mW
macros                              59.84 mW                  55.62 mW
workload energy                     57.87 nJ                  53.50 nJ
static drop                         2.00%                     1.92%
placed cells                        83,314                    86,765
clock skew, port skew at SS         not recorded              53.0 ps, 30.3 ps
=================================== ======================== ========================

``make beyond_signoff`` on D's layout and sign-off folder, against
release 1.2's figures (run 21) in the README's "Not analysed":

=================================== ======================== ========================
figure                              release 1.2 (run 21)     D
=================================== ======================== ========================
crosstalk bound, func setup / hold  -140.1 / -46.1 ps        -183.1 / -72.1 ps
M5 windows under 15% density        59 of 256 (lowest 10.3%) 65 of 256 (lowest 10.3%)
drop with the macros at the         1.01%                    0.98%
specification's figures
=================================== ======================== ========================

The bound's worst setup path in D runs from the crossbar's beat slices into
the result transport register (-321.4 ps of change, 278.7 of it in the data
path), and its worst hold path is the lane input into the ingress tail
register (-127.5 ps). Which of the measures moved the bound was not
analysed; the bound stays a listed miss, as in release 1.2 and 1.3.

What was not run on C2 or D: ``make signoff`` from a clean checkout, the
--release bars, DRC with further seeds (each sign-off drew its 60 of the
297 windows), the hand-off views' abstract check and the integration notes.
The model check, the test-mode checks, the back-end checks and ``make
beyond_signoff`` ran on D only.
