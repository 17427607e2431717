Run 25: core reset and scan enable
==================================

This run lays out the RTL after three mends: the register access takes the
core reset from a register, a_first_read no longer fires after a short
legal reset, and scan_en is timed. The RTL otherwise is release 1.3's with
run 24's two power measures (macro clocks gated apart, control banks gated
against their next value), and the flow is run 24's. Release 1.3 was
rebuilt from commit 5ac5a10 for the frozen check (``make release_1.3``, its
DEF equal to run 23's sha256).

The mends
---------

- a_first_read (``$past(final_beat, 6) |-> s0_load``) sampled the final
  beat six edges back, across a core reset of two or three edges, and fired
  at edge 6 on legal input. Its antecedent now also needs rst low at each
  of the five edges in between. It was the only assertion that looks back
  in time. The unit benches ``reset`` (REDUCE_LANES = 4) and ``reset8``
  drop rst_n 0 to 3 edges after a final beat for 2 to 4 edges (36 cases
  each). On the RTL of 6ce0449 the assertion fired in 9 of 36 cases in
  Verilator and 18 of 36 in the team's simulator, which applies ``disable
  iff`` after the edge; on the mended RTL all cases pass in both.
- access (``req_sync && !core_ack && !rst``) fed core_ack's input and the
  read data gate's enable, and neither register is reset, so an edge at
  which the asynchronously asserted rst reached one and not the other split
  the access. access now takes rst_q, rst registered on the control clock.
  ``make reset_loads`` (scripts/reset_loads.py) ties rst high in a copy of
  the elaborated RTL to find the registers it clears, and follows every
  other register's data, enable and clock gate enable back to rst. On
  6ce0449 it fails on u_regs.core_ack (by D) and u_regs.core_rdata[31:0]
  (by the clock gate); on the mended RTL the 190 bits it finds are all in
  the allow-list, each group with its reason.
- Shift and capture held scan_en by case analysis, so no path from it was
  timed. A first build freed it in both modes. In shift that timed the
  scan flops' data inputs from the functional ports, against the mean of
  the few registers on the ungated clock, and the ECO round ended with
  shift hold at -16.3 ps (lane_in_valid into ingress flags) and setup at
  +6.3 ps (reg_req), on paths that shift never selects. Shift therefore
  holds scan_en high again, and capture times it: an input on clk with
  8.0 ns of the 10 ns period, so 2.0 ns ahead of the next edge at the
  registers, into every scan enable, the phase counter and the group gates.

Builds
------

Every build ran at 8 threads in a folder of its own. The tree and the
routes come from one run (E2); each later row reran only the ECO round or
the mend stage after it, since the test modes' constraints and the round's
settings reach no earlier stage. Figures are the flow's own timing of each
mode on the extracted wires, SS for setup and slew, FF for hold.

=========== ============================================= ==================================================
commit      change                                        result
=========== ============================================= ==================================================
3e2f980     run 24's flow (build E1)                      tree: lane 5's read clock leads its registers by
                                                          44.1 ps at FF (least 45); stopped
ffbe5a6     macro clocks 15 ps over the least at the      tree passes (least lead 51.8 ps). ECO: shift hold
            tree, scan_en free in shift and capture       -16.3 ps, shift setup +6.3 ps, 3 pins over slew
            (build E2)                                    (388 ps of 320)
cac6c49     shift holds scan_en high                      every mode met (func setup +34.9 ps, hold +10.3
                                                          ps), 8 pins over slew (420 ps) after the last
                                                          round's setup repair sized drivers down
3e67305     slew repair after setup repair in a round     fourth round: func setup -20.8 ps and 5 pins at
                                                          396 ps, on one INVx1 into a long wire
18fc989     later rounds repair slew 20% under the limit  met (func setup +9.2 ps, slew 267 ps); final clock
                                                          report: port registers 31.6 ps after the mean at
                                                          SS (lane 4's egress, limit 30)
adb7fd9     late port registers' gate takes its           lane 4's gate swapped (27.1 ps at the route
            low-threshold twin before the first edits     stage); fifth round: 9 pins at 378 ps
ffc20f9     a round sizes up the drivers that its own     second round met everything (setup +3.1, hold
            slew reports list                             +2.8 ps), third -102.2 ps, fifth 5 pins at 405 ps
d65ea09     final mend stage on ffc20f9's ECO database    met after three rounds (func setup +31.9 ps); clock
                                                          report: lane 5's egress 31.8 ps at SS
d285c58     the mend also swaps late port gates           met after three rounds; clock report passes
=========== ============================================= ==================================================

The ECO round's slew repair read the rerouted nets below what the round's
extraction gave, and each round's reroute brought a few new nets over the
limit, mostly INVx1 drivers and scan flop outputs under long wires on the
egress paths to lane_out_data, which the first round's power recovery had
left small (2,990 cells sized down). The round never settled in five, so
the last violations are mended in a stage of their own on the round's
routed database: its first edits only strengthen the listed drivers (a
stronger size, or a BUFx4f after a scan flop) and give the late port
registers' gate its low-threshold twin. Three rounds of it routed 4 to 8
nets each.

The port registers behind an egress gate drifted 4 to 5 ps later through
the ECO round and again through the mend, which is why the gate is judged
on the extraction of the stage before and swapped at 24 ps. The twin keeps
the footprint and pins, so no wire moves.

The mend stage's last round, in the flow's own timing:

======== ======== ======== ======== ===========
mode     corner   setup ps hold ps  slew ps
======== ======== ======== ======== ===========
func     SS       +27.0    +30.7    310.0 of 320
func     TT       +204.6   +20.8    239.1
func     FF       +267.5   +11.4    235.0
shift    SS       +121.0   +27.0    310.0
shift    FF       +298.7   +9.8     235.0
capture  SS       +157.4   +27.3    310.0
capture  FF       +577.2   +11.4    235.0
======== ======== ======== ======== ===========

Final clock report: port registers 28.0 ps from the mean at SS and 28.4 ps
at FF (limit 30), and every macro clock pin leads its registers by 51.8 ps
or more at FF (least 45). Hold cells are 3.99% of the cell area (7,186 cells), under the
specification's 8%.


Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the build's own checkout at
d285c58, with release 1.3's rebuilt folder linked in (not a clean clone),
ran the project's checks and the sign-off command on the mend stage's
views. The command gave SIGNOFF PASS with 30 checks passed (antenna,
rebuilt, levels and record not applicable, record writing its 37 figures)
in about 34 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 453 s
   PASS  slack        60 of 60 items passed, 457 s
   PASS  equiv        6 of 6 items passed, 485 s
   PASS  crossings    12 of 12 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 752 s
   PASS  bench        16 of 16 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1174 s
   PASS  gatesim      24 of 24 items passed, 1207 s
   PASS  clocks       30 of 30 items passed, 1852 s
   PASS  faults       4 of 4 items passed, 148 s
   SIGNOFF PASS aurillac_vpr: 30 passed; not applicable: antenna, rebuilt, levels, record

The make stopped once after it, at the power breakdown, which did not know
the mend's buffers (``slew_mend*``); with them counted as other buffers
``make power_breakdown`` passed on the same folder.

====================================== ======================== ========================
figure (ps unless named)               release 1.3 (run 23)     run 25
====================================== ======================== ========================
setup at SS, func / shift / capture    +17.6 / +99.2 / +212.3   +45.5 / +133.3 / +179.0
setup at FF, func / shift / capture    +266.5 / +290.5 / +576.2 +276.2 / +303.8 / +585.6
hold at SS, func / shift / capture     +28.3 / +22.7 / +15.6    +35.6 / +29.6 / +27.0
hold at FF, func / shift / capture     +12.1 / +10.7 / +7.2     +9.8 / +8.1 / +4.0
setup and hold at TT, worst mode       +189.6, +12.4            +203.8, +17.3
port registers from the mean           22.3                     29.9 (sign-off), 28.0 SS
                                                                and 28.4 FF (clock report)
power at TT, mW                        91.4                     84.40 (standard cells
                                                                28.71, macros 55.69)
static drop                            2.00%                    1.84%
synthesized and placed cells           62,291 and 83,314        63,459 and 82,851
hold buffers, share of cell area       6.24%                    3.99% (7,186 cells)
SLVT share                             4.78%                    1.53%
chains                                 934 to 940, 1.0064       934 to 940, 1.0064
RTL lines and branches covered         100%, 99.4%              100%, 99.37%
mutants (all, control)                 28 of 30, 19 of 20       28 of 30, 19 of 20
wakeup term, setup at SS               +144.3                   +177.9
====================================== ======================== ========================

The worst capture hold at FF (+4.0 ps) is on a scan_en path. scan_en into the group gates' enables, through the
phase decode, has +221 ps at SS against its 8.0 ns budget, so it needs
1.78 ns before the next clk edge's mean arrival; its hold against the edge
before is +4.0 ps at FF (``u_scheduler.g_fetch[0].base_q[6]``). The
frozen check kept ports, pins, pin order and outline of release 1.3.

The project's checks on the same views, in that make: the model check
(register inputs without a driver +14.6 ps, issue inputs +13.5 ps), the
abstract check, the placed-design and floorplan checks, the clock report,
the SLVT share, the hold buffer share (3.99%, limit 8%), the spare check,
the scan shift simulation (16 chains, 934 to 940 flops, 0 wrong bits), the
four-state reset check, the shift drop (0.15% VDD, 0.17% VSS), the worst
path excerpts, the clock rule spacing (0 places) and the power breakdown
all passed, and each bad input that they are given failed. ``make test``
(model tests, 21 unit benches with ``reset`` and ``reset8``, and ``make
reset_loads``) passed on main before the build. ``.ci/run`` passed in a
clean clone of d54f890 with an empty HOME and the lock beside it (30
minutes).

``make beyond_signoff`` on the same folder afterwards: the crosstalk bound
(coupling doubled on late and removed on early paths) is not met, func
setup -212.7 ps and hold -46.1 ps (release 1.2: -140.1 and -46.1 ps), shift
-31.2 and -63.4 ps, capture -222.5 ps (on the scan_en path) and -63.3 ps.
58 of 256 M5 windows lie under the 15% density minimum (release 1.2: 59),
and the drop with the specification's macro figures is 0.87%.

Not run: ``make signoff`` from a clean clone, ``--release`` and further DRC
seeds beyond the command's 60 of 297 windows. ``.ci/run`` passed again in a
clean clone of 0849d80 (15 minutes). ``make
equiv-release-1.3`` fails by design at the register access (rst_q).

