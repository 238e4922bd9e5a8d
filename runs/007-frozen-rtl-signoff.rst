Run 007: sign-off of the frozen RTL
===================================

The layout of the frozen RTL (commit 30b839f, bench of 92eb872, flow and checks of a075322) was signed off with
``signoff run signoff/kodiak_eca.toml -j 4 --out build/signoff/full --record``, followed by the project's own
checks. The testbench no longer judges a stream handshake before the first reset reaches the ports, which
was run 006's gate-level failure. The run took 43 minutes on a machine shared with other runs.

The verdict is SIGNOFF OPEN: 27 checks passed, and the one open item is the sustained-rate goal that
``signoff/pending`` lists. Excerpts of the report::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           drop/VDD: 2.5469 % (at most 3), 17.8 mV at g_lane[0].u_lane.u_real.u_macro (4.18, 13.92)
                      drop/VSS: 1.3606 % (at most 3), 9.52 mV at g_lane[0].u_lane.u_imaginary.u_macro (37.228, 13.92)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      all 93.333 % (at least 85), 28 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   OPEN  goals        bench_sample_cycles: 38.4 (at most 32.5)
   SIGNOFF OPEN kodiak_eca (not signed off): 27 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Setup slack, func, SS
     - +18.5 ps
     - +18.5 ps
   * - Hold slack, FF (both modes)
     - +7.1 ps
     - +7.1 ps
   * - Static drop, VDD and VSS (TT, estimate)
     - 2.55%, 1.36%
     - 2.55%, 1.36%
   * - Clock latency, skew, slew (clk, SS)
     - 310 ps, 37.8 ps, 34.8 ps
     - 310 ps, 37.8 ps, 34.8 ps
   * - Power at TT on the workload (estimate)
     - 133.7 mW
     - 133.7 mW (macros 100.7)
   * - Gate-level simulation
     - 10 of 21 items
     - 20 of 20 items
   * - Synthesized cells, placed cells
     - 82,559, 94,311
     - 82,559, 94,311

The layout is the same as in run 006, since its synthesis already held the frozen RTL, so the layout
figures repeat. The project's own checks on the same database all passed: floorplan and scan targets (40
chains, longest 481 flops), the Vt mix at every stage (SLVT 8.2% at synthesis, 9.7% in the final database),
equivalence of the layout with the RTL in two steps (88 s and 54 s), the scan shift through all 40 chains, the
four-state reset run and the register block's own bench.

What was not checked: the SRAMs have typical-only timing views and no layout in the kit, so paths through
them, their power and the drop are estimates, and DRC and LVS take them as black boxes. The rtl check rests
2,599 of 58,655 compare points on 20,000 random cycles instead of a proof. The DRC deck ran on 59 of the
die's 294 windows.
