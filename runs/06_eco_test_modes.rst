Run 06: test-mode hold in the ECO round, and the layout sign-off
================================================================

This run keeps run 05's routed database and repeats the ECO round twice.
Both rounds start from the same routed stage, as the flow's ECO stage does.

Second round
------------

The round now pads every end that misses hold in shift or capture, not only
the scan inputs. It found 74 such ends over the four mode and corner
sessions, 132 delay cells in all, and every non-scan end had functional
setup slack to spare (the register port's inputs at 1.8 ns, the core's read
data into u_regport.reg_rdata at 0.85 ns). Slew and load repair then runs
again after timing repair. The router needed three calls::

  ECO route round 2: 44 violations before, 42 after
  ECO route round 3: 42 violations before, 0 after

The flow then timed one port path at -44.4 ps at SS. The slew repair at the
end of the round had put a BUFx2 (load_slew23171) on a long wire from
g_lane[3].u_egress.entry0[34] to lane_out_data[226], which took 245 ps.

Third round
-----------

A last setup repair after the final slew repair did not mend it, because the
rerouted nets are timed on estimated wires during the round. The router
closed in two calls (29 violations, then none), and the flow's figures were:

================================ ========= ========= =========
figure                            ECO 1     ECO 2     ECO 3
================================ ========= ========= =========
setup WNS SS, flow (ps)           -5.1      -44.4     -40.5
setup TNS SS, flow (ps)           -5.9      -44.4     -41.1
hold WNS SS / FF, flow (ps)       23.2 /    23.3 /    23.4 /
                                  10.7      10.7      9.6
router violations                 0         0         0
================================ ========= ========= =========

Layout sign-off of the third round
----------------------------------

``signoff run --only placement,macros,grid,routing,antenna,drc,lvs,power,ir``
ran on the third round's views, with the bump feed points of
``make power_sources`` in the [power] table (15.5 minutes, 8 cores)::

  PASS  placement    4 of 4 items passed, 71 s
  PASS  grid         7 of 7 items passed, 109 s
  PASS  macros       11 of 11 items passed, 124 s
  PASS  lvs          7 of 7 items passed, 268 s
  PASS  routing      6 of 6 items passed, 678 s
  PASS  power        4 of 4 items passed, 756 s
  PASS  drc          3 of 3 items passed, 770 s
  FAIL  ir           1 of 2 items passed, 929 s
        fail drop/VSS: 2.4807 % (at most 2.4), 17.4 mV at
        g_lane[5].u_stage_ram.u_sram.u_macro (208.178, 16.08)

The grid's M6.W.2 and V7.M7.EN.1 markers of the earlier layout are gone (the
deck ran on 60 of 297 windows). VDD passes, and VSS misses by 0.08 points at
the lane 5 staging macro, which lies between the VSS bumps at
(213.6, 67.7) and (163.6, 17.7) um. Sign-off adds the [power] table's
2.0 mW to each macro's own Liberty power, which is already 5.1 mW for a
64x64 macro, so the macros draw 62.4 of the 97.3 mW, against 21 mW planned.
The drop figure is therefore an estimate that overstates the macros'
current. The grid was not changed for it in this run.

================================== =========
figure                              value
================================== =========
placed cells (no fill or taps)      82,566
cell area                           11,876 um2
utilization, cells, taps, macros    55.1 %
wire length                         918 mm
hold buffers, share of cell area    6.52 %
SLVT, share of cells                5.78 %
power at the workload               97.3 mW
================================== =========

Timing sign-off of the third round
----------------------------------

``signoff run --only slack,electrical,clocks,sdc`` (extracted wires, 5% OCV)
passed all 60 slack items. The flow's -40.5 ps on the lane_out_data[226]
path read +0.8 ps at sign-off. The worst slack of each mode and corner:

======== ======== ============ ===========
mode      corner   setup (ps)   hold (ps)
======== ======== ============ ===========
func      SS       +0.8         +18.8
func      TT       +149.4       +15.0
func      FF       +231.3       +4.5
shift     SS       +136.5       +11.2
shift     TT       +248.6       +11.9
shift     FF       +311.9       +2.6
capture   SS       +217.2       +18.6
capture   TT       +441.5       +15.5
capture   FF       +560.6       +4.5
======== ======== ============ ===========

Electrical failed on slew (18 pins at SS, run 07 takes this up). The clocks
and sdc checks were still in their audit sessions after 15 minutes and were
stopped to free the machine, so they have no verdict for this database.
