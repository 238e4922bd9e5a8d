Run 005: first full sign-off
============================

``signoff run signoff/kodiak_eca.toml --out build/signoff/full`` was run on the GDS of run 004 (both modes,
SS and FF, every group). It took 27.6 minutes. 23 checks passed, among them slack, electrical, routing, drc,
lvs, equiv, rtl, crossings, power and mutants. These failed::

   FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
   FAIL  gatesim      fail synth/test=configuration,seed=4: ... watchdog: no transfer for 80000 cycles (input 2560, output 2560)
                      fail final/test=configuration,seed=4: (the same)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.04302 ns (at most 0.03545), u_apply.pending_full$_DFFE_PP_/CLK at 0.3459, mean 0.3029; 2 of 388 port registers over
   FAIL  ir           fail drop/VDD: 3.7153 % (at most 3), 26 mV at g_lane[0].u_lane.u_real.u_macro (4.18, 13.92)
                      fail drop/VSS: 3.322 % (at most 3), 23.3 mV at g_lane[4].u_lane.u_imaginary.u_macro (203.116, 13.92)
   ERROR record       runs/signoff.csv has no row for kodiak_eca

Timing was met in both modes at both corners with extracted parasitics: setup slack +14.3 ps (func, SS) and
hold slack +8.7 ps (FF). The bench's figures were 38.4 cycles a sample (open, listed in ``signoff/pending``)
and 4,392 cycles of solve latency.

Diagnosis and fixes
-------------------

``paddr[1:0]`` are unread by design, since the registers are word aligned. They are now listed under
``[[allow]]`` with that reason.

Port skew came from the layout's own change of run 004: the clock gates of the SRAMs had been moved up the
register tree (two or three buffer levels) so that the SRAMs would be clocked with their registers. On the
routed database that put long wires on upper tree nets, and about 100 registers beside them came 40 to 90 ps
late, among them the first flop of scan chain 35 (``u_apply.pending_full``, whose scan input is a port). It
also saved only 38 of 5,192 hold buffers, because at FF the SRAMs still lagged their write-data registers. The
move was taken out of ``flow/cts.tcl``. With the tree as built, the 389 port registers lie within -24 and
+13 ps of the mean arrival at SS (limit 35.45 ps).

The drop now sat at the SRAMs on the die's west and east edges. Their M7 straps of each net stood every
10.8 um, so at the edge one strap served each SRAM, the current ran sideways over M6, and the M8 strap that fed
it carried it 10 to 12 um from the nearest M9 strap on 1.6 um of width. The M7 straps now stand every 5.4 um
and the M8 straps are 2 um wide, the widest the layer allows. The flow's own drop analysis went from 2.96%
and 2.86% to 1.99% and 2.04%.

The gate-level failure of the configuration test shows on the synthesized netlist as well, from every start
state, while the RTL run passes. It is no layout fault and is listed in ``signoff/pending`` for the RTL's
owners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004 database
     - After the fixes
   * - Drop, flow's own analysis (SS), VDD and VSS
     - 2.96%, 2.86%
     - 1.99%, 2.04%
   * - Port registers, spread about the mean arrival (SS)
     - up to +43 ps (sign-off)
     - -24 to +13 ps (flow, extracted)
   * - Hold buffers in the routed database
     - 7,588
     - 6,650
   * - Setup WNS at the final report (SS)
     - +10.1 ps
     - +12.8 ps
   * - Design area after routing, macros included
     - 21,254 um2
     - 21,181 um2
