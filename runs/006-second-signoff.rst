Run 006: second full sign-off
=============================

The fixes of run 005 (the power grid's M7 and M8 straps, the SRAM clock gates left where the tree builder put
them, and the unread address bits listed) were taken from synthesis to GDS with ``make final`` in 2 min 38 s,
and ``signoff run signoff/kodiak_eca.toml --out build/signoff/full --record`` was run on the result. It took
22 minutes and wrote the first rows of ``runs/signoff.csv``.

Every layout, timing and power check passed. The verdict is FAIL on gatesim alone, with the sustained-rate
goal open::

   PASS  slack        36 of 36 items passed
   PASS  clocks       port_skew/func/SS/clk: 0.020297 ns (at most 0.03545), 0 of 388 port registers over
   PASS  ir           drop/VDD: 2.5469 % (at most 3), 17.8 mV at g_lane[0].u_lane.u_real.u_macro (4.18, 13.92)
                      drop/VSS: 1.3606 % (at most 3), 9.52 mV at g_lane[0].u_lane.u_imaginary.u_macro (37.228, 13.92)
   FAIL  gatesim      fail final/test=workload,seed=1: fails from seed3: BENCH FAIL at 1.1 ns (clk cycle 2):
                      output beat 4e6ae7ae beyond the expected stream (segment end 0)
   OPEN  goals        fail bench_sample_cycles: 38.4 (at most 32.5)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Setup slack, worst of both modes (SS)
     - +14.3 ps
     - +18.5 ps
   * - Hold slack, worst of both modes (FF)
     - +8.7 ps
     - +7.1 ps
   * - Static drop, VDD and VSS
     - 3.72%, 3.32%
     - 2.55%, 1.36%
   * - Port register spread about the mean (func, SS)
     - 43.0 ps
     - 20.3 ps
   * - Clock latency, skew and slew (sign-off figures)
     - not recorded
     - 310 ps, 37.8 ps, 34.8 ps
   * - Power (TT, workload)
     - 134.1 mW
     - 133.7 mW
   * - Cell area (no fill, decap or tap)
     - 14,574 um2
     - 14,501 um2
   * - Signal wire length
     - 501,610 um
     - 498,873 um

Stage times
-----------

Times of ``make final`` on 8 threads, with the machine shared:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - about 20 s
   * - Floorplan, scan swap, macros, taps and grid
     - 15 s
   * - Global placement, scan stitching, pins, repair and detailed placement
     - 40 s
   * - Clock tree, setup and hold repair, clock reports at SS and FF
     - 55 s
   * - Global routing with repair, detailed routing, fill
     - 30 s
   * - Extraction, final report and GDS merge
     - 20 s

With the DEF writes between stages, the flow from RTL to GDS takes under 3 minutes. The full sign-off took
22 minutes.

Gate-level simulation
---------------------

All ten tests fail on the routed netlist from the start state of seed 3, in clk cycle 2, while ``rst_n`` has
been low since time 0. ``m_axis_tvalid`` is the output flop's value masked by ``port_reset``, and that
synchronizer output needs two clk edges to assert, so a start state with the output flop set shows a beat
before the reset closes the port. Seeds 1 and 2, all ones and the synthesized netlist from every start state
pass. This is no layout fault. The RTL or the testbench has to settle what the port may show in the
synchronizer's cycles after ``rst_n`` falls, and the item stands in ``signoff/pending`` until then. The stop
of the configuration test after batch 4 seen in run 005 did not occur in this run.

The SRAM views are typical only, so the slack on paths through them and the power and drop figures are
estimates.
