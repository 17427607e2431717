Run 08: first whole sign-off, and a denser macro grid for the drop
==================================================================

The flow of commit 6e80144 (RTL of f7407f5, frozen) was run from synthesis to
the ECO round in ``build/final``, and the sign-off command then ran whole on
it (``signoff run signoff/aurillac_vpr.toml -D build=build/final -j 8``, 45
minutes). It gave 24 passes and failed five checks::

  FAIL  structure    4 of 6 items passed
  FAIL  crossings    2 of 4 items passed
  FAIL  slack        59 of 60 items passed
        fail setup/func/SS: -0.002796 ns, lane_out_ready[4] to
        g_lane[4].u_egress.entry0[64]$_SDFF_PP0_/D; 1 of 30543 endpoints miss
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 2.4729 % (at most 2.4), 17.3 mV at
        g_lane[5].u_stage_ram.u_sram.u_macro (208.034, 16.08)
  ERROR record       runs/signoff.csv has no row for aurillac_vpr

Structure and crossings failed on entries that the configuration lacked: the
lockup latches, the inputs that the logic never reads, and the schemes of
the register-port crossings and the resets. With those entries (commits
a128049 and the one after it) both pass on the same layout
(``--only structure,crossings``, 7 of 7 and 12 of 12 items).

The setup miss is one port path of 3 ps. The flow timed it at -1.9 ps, so the
ECO round's setup repair, which aimed at zero slack, left it.

Drop
----

Sign-off adds the locked 2.0 mW of each 64x64 macro to the macro's own
Liberty power, so each draws 5.1 mW, and the macros take 62.5 of the block's
95.4 mW. The worst VSS point is lane 5's macro, 50 um from the nearest VSS
bump. About 7 mV of its 17.3 mV lies between the macro and the cells beside
it, in its M4 pins, the M5 straps over it and their stacks to M8.

We doubled the M5 straps over the macros (pitch 2.16 to 1.08 um) and ran the
flow again in ``build/final2``, with the ECO round's setup margin raised from
0 to 15 ps for the port path:

================================= ============== ==============
figure                            build/final    build/final2
================================= ============== ==============
M5 strap pitch over macros (um)   2.16           1.08
ECO setup margin (ps)             0              15
static drop VSS, sign-off         2.47 %         2.12 %
power, sign-off (mW)              95.4           95.7
setup WNS SS, flow, after ECO     -1.9 ps        -13.5 ps
setup WNS SS, sign-off            -2.8 ps        +9.0 ps
================================= ============== ==============

The denser grid clears the drop limit. By the flow's own estimate the setup
margin made the round worse (-13.5 ps), but that figure times the rerouted
nets on estimated wires. Sign-off, on extracted wires, timed every mode at
every corner clean on ``build/final2``:

=========== ============ ============ ============
mode        SS setup     FF hold      TT setup
=========== ============ ============ ============
func        +9.0 ps      +12.1 ps     +173.2 ps
shift       +120.5 ps    +10.3 ps     +241.1 ps
capture     +239.7 ps    +12.1 ps     +464.4 ps
=========== ============ ============ ============

So both settings are kept, and the flow of commit cb0f987 rebuilds
``build/final2`` input for input (the content stamps of every flow file
match). Run 09 judges that layout.

Other figures of the whole run on ``build/final``: 79,823 placed cells
(11,657 um2), 54.5% utilization after repair, 0 router violations, DRC and
LVS clean, hold slack 9.1 ps at FF, clock skew 46.5 ps, port registers within
23.2 ps of the mean, clock-pin slew 28.9 ps, lines and branches covered 99.7%
and 98.7%, mutants caught 28 of 30 and 17 of 20.
