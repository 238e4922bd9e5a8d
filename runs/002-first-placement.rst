Run 002: first placement at full size
=====================================

The full design (LANES 5, SCAN_CHAINS 40) was taken from RTL through synthesis, floorplan, power grid, scan
swap and stitching, and global and detailed placement with ``make place`` at commit 45d272a. Timing is at the
slow corner with ideal clocks, scan flops and clock gates in, 5% derates and 21 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Synthesized cells
     - 82,079 (18,877 registers), 18,820 um2 with 6,554 um2 of macros
   * - Die
     - 207.36 by 138.24 um, starting utilization 66.1%
   * - Placed utilization
     - 73.1%
   * - Setup WNS, TNS
     - -23.6 ps, -3,525 ps (bar: -35 ps)
   * - Vt mix after placement
     - RVT 57.2%, LVT 28.6%, SLVT 14.2%
   * - Placement overflow
     - 0.099
   * - Scan
     - 39 clk chains (longest 481 flops) and one pclk chain (154)

Of the TNS, 881 ``scan_en`` endpoints account for -3,180 ps. The flow's constraints time ``scan_en`` at half
of the 709 ps period, although it is held at 0 in functional mode and only shifts at 10 ns, so those paths are
a fault of the flow's constraints, not of the design. The 56 functional endpoints sum to -347 ps. The worst
are in the solve unit's first multiplier stage (operand select fan-out of about 37 loads, -23.6 ps), the
lanes (-12.4 ps) and the apply lane's rotator (-10.2 ps).

A sweep of the placement density over 0.62, 0.72, 0.80, 0.86 and 0.92 gave -69, -32, -24, -29 and -66 ps, so
0.80 is used. Synthesis at high effort gave 4.7% fewer cells but -56 ps, so medium effort is kept.

A first clock tree on this placement showed two RTL faults that placement with ideal clocks hides. The clock
gates sit 130 to 150 ps earlier in the tree than their registers, so an enable from an input port or from a
single flop of large fan-out loses that much: ``s_axis_tvalid`` into the input stage's gate enables missed by
195 ps, the one ``core_reset`` flop into the lane pairs' gate enables by 118 ps and ``m_axis_tready`` into the
output stage by 95 ps. The fix is in the RTL: no gate enable from a port, and a registered copy of the core
reset for each unit.
