Run 02: first placement, with the first power and drop estimate
===============================================================

The eight-lane netlist of run 01 went through the flow of commit 432f506 to
detailed placement, with scan flops swapped in and the chains stitched. The
figures are from the flow's placement report (slow corner, ideal clocks,
estimated wires)::

  die 334.746 x 86.940 um, core 330.426 x 82.620 um
  cells 73378, 10997.5 um2; taps 108.2 um2; macros 2434.4 um2
  utilization 49.60 %
  setup WNS -28.0 ps, TNS -143.3 ps (slow corner, ideal clocks)
  power 69.60 mW: cells 48.60 mW at input activity 0.20, macros 21.00 mW
  IR drop VSS aligned bumps: 7.0 mV, 1.12 % of 0.63 V (limit 2.4 %)
  IR drop VSS shifted bumps: 9.5 mV, 1.51 % of 0.63 V (limit 2.4 %)

The power is an estimate at a uniform input activity of 0.2, with the
macros at the specification's 2.0 and 2.5 mW. The drop uses the bump map of
the integration notes, each bump a 16 um pad on the M9 straps, and again with
the array shifted by half a pitch. Both lie under the 2.4% budget with room,
so the grid was kept as planned for the first full pass.

The placed slack at SS was within the 50 ps allowed for the trial netlist,
and the worst paths ran through the reduction tree's accumulator; the
four-lane tree chosen in run 01 shortened them. The floorplan check failed
on scan group balance (9.1% apart), which the RTL fixed later (run 07).
The workload's own activity and the sign-off's macro power came only with
run 08, where the drop is 2.47% on VSS.
