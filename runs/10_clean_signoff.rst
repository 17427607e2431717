Run 10: whole sign-off from a clean checkout
============================================

Run 09 left 27 pins over the slew limit. Most were the scan-enable pins of
the scheduler's op_vl flops and their neighbours, behind one branch of the
scan_en buffer tree (415 ps at SS against 320 ps). The functional constraints
hold scan_en low by case analysis, so the flow's timer gives the nets behind
it no slew, and the ECO round's slew repair never saw that branch. Sign-off's
slew check reads those nets all the same.

The ECO stage of commit e3defee runs its slew repair with scan_en free, and
counts slew again on the extracted wires after routing, with a round of
repair there for any pin still over. On the rebuilt layout the count after
routing was zero, so no extra round ran. On the layout of the old ECO stage,
a timing session on its extracted wires counted 47 pins over the limit with
scan_en free and 3 with it held.

``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of commit
e119b75, with an empty build folder and an empty HOME. The flow, the hand-off
views, the project's own checks and the sign-off command took 58 minutes at
eight threads. The last lines::

  PASS  slack        60 of 60 items passed
  PASS  electrical   19 of 19 items passed
        slew/func/SS pass 0 pins over; worst load_slew19933/A 0.3081 ns (at most 0.32)
  PASS  ir           2 of 2 items passed
        drop/VSS pass 2.1183 % (at most 2.4), 14.8 mV at g_lane[5].u_stage_ram.u_sram.u_macro
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS aurillac_vpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote the record.
Later whole runs compare against it.

================================= ============== ==============
figure                            run 09         run 10
================================= ============== ==============
setup WNS func SS                 +9.0 ps        +27.1 ps
hold WNS, all modes, FF           +10.3 ps       +10.3 ps
pins over the slew limit, SS/TT   26 / 1         0 / 0
worst slew at SS                  415 ps         308 ps
static drop, worst rail           2.12 %         2.12 %
power, workload at TT             95.7 mW        95.7 mW
cell area                         11,618.6 um2   11,620.5 um2
================================= ============== ==============

The project's own checks in the same run passed: floorplan and scan checks,
SLVT share 3.80% of 78,741 cells, hold buffers 5.73% of cell area, the clock
report (skew 48.9 ps at SS and 34.1 ps at FF, port registers within 21.0 ps
of the mean, every macro 50 to 67 ps ahead of its registers at FF), the scan
shift simulation on the final netlist, the four-state reset simulation, and
the static drop in shift at 50% chain toggle (0.17% VDD, 0.20% VSS).

Six macros still lead their registers by more than the planned 100 ps at SS
(up to 113 ps), which costs no check. The mutant survivors of this run are
the five of run 08.
