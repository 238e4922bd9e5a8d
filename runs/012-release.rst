Run 012: release 1.0
====================

Commit 4dc6a59 was cloned into an empty folder, ``build/`` was linked to an empty folder, and
``make -j2 signoff SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release`` was run. Make synthesized and laid out the
design, ran the leakage ECO on a copy of the routed database, and signed off both databases side by side with
the release bars, each against ``runs/signoff.csv``. Both ended SIGNOFF PASS::

   SIGNOFF PASS kodiak_eca: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kodiak_eca_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The closed database was byte-identical to run 011's, so every figure of the closed sign-off repeats run 011.
The recovered database's figures equal those of the partial sign-off that wrote its row of the record before
the release. Excerpts of the recovered database's report::

   PASS  frozen       22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           drop/VDD: 2.5334 % (at most 3), 17.7 mV at g_lane[0].u_lane.u_real.u_macro (4.18, 13.92)
   PASS  goals        leakage_power_mw: 1.8633 (at most 1.912), power_mw: 132.45 (at most 132.85)
   PASS  record       17 of 17 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed database
     - Recovered database
   * - Setup slack, func, SS
     - +15.5 ps
     - +5.2 ps
   * - Hold slack, FF, func and shift
     - +9.8 ps
     - +9.8 ps
   * - Port registers about their mean arrival, SS
     - 17.7 ps
     - 17.7 ps
   * - Static drop, VDD and VSS (TT, estimate)
     - 2.53%, 1.36%
     - 2.53%, 1.36%
   * - Power and leakage at TT on the workload (estimate)
     - 132.85 mW, 1.913 mW
     - 132.45 mW, 1.863 mW
   * - Clock latency, skew and slew (clk, SS)
     - 314 ps, 51.3 ps, 35.3 ps
     - 314 ps, 51.3 ps, 35.3 ps
   * - RVT, LVT, SLVT
     - 64.9%, 25.2%, 9.9%
     - 80.4%, 16.5%, 3.1%
   * - Placed cells, cell area, utilization with macros
     - 89,725, 14,135 um2, 72.6%
     - the same
   * - Gate-level simulation, coverage, mutants
     - 20 of 20, 99.2% and 98.4%, 29 of 30 and 20 of 20
     - the same RTL and bench

The project's own checks then ran: the floorplan and scan check on the placed and the routed design, the Vt mix
at every stage and after the ECO, the clock report, layout equivalence with the RTL, scan shift and the
four-state runs on the layout netlists of both databases, the register block's and the solve unit's benches,
the hand-off views of both databases with their check, and the worst paths.

What failed or went unchecked
-----------------------------

Before its own checks, make rebuilt the layout and the ECO once more, since the sub-makes listed the
command-line settings in another order and so changed the stamp of the floorplan stage. The rebuilt routed
database and DEF, and the rebuilt ECO's DEF, were byte-identical to those of runs 009 and 011, whose figures the
release sign-offs repeated exactly, so the checks ran on the databases that were signed off. The whole command
took 70 minutes. Commit 2e29ba0 sorts those settings and leaves the
sign-off and check settings out of the stamp.

A first attempt with ``--release --record`` stopped at once, since a release run compares figures with the record
and cannot write it. The recovered database's row was therefore written beforehand by a partial sign-off
(``--record`` with the decks, gate-level runs, mutants and proofs left out), on the same database.

The DRC deck ran on 59 of the die's 294 windows, the SRAMs are black boxes in DRC and LVS, and their timing,
power and drop rest on typical-only views. The rtl check rests 2,596 of 58,652 compare points on random cycles.
