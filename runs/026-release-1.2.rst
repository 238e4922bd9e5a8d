Run 026: release 1.2, all six databases signed off
==================================================

Commit 50e728e, the bench change of run 025 with the grade's pending rows taken out, was cloned into an empty
folder with a copy of the lock beside it, and ``make -j2 signoff SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release``
was run, wrapped in ``scripts/run_measured.py`` for its wall time and the peak memory of its whole process
tree. Make synthesized and laid out the three configurations and ran their leakage ECOs, signed off the six
databases with the release bars (the six-lane ones one at a time, the five-lane ones beside them) and ran the
project's checks on each. The lock check ran inside every sign-off, and ``signoff lock`` in the clone passed
before the run (0 of 41 locked files missing or changed, 0 pending rows off the locked list).

Result
------

Excerpt of the run's log::

   SIGNOFF PASS kodiak_eca: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kodiak_eca_lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_lanes6_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_lanes6_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_lanes6_1500_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   run_measured: 238.6 min, peak 32.9 GB, exit 0

All six ended SIGNOFF PASS, each with its lock check passing (3 of 3 items for a closed database, 2 of 2 for a
recovered one), and make exited 0, so the project's checks passed on all six: the floorplan and scan check on
the placed and the routed design, the Vt mix at every stage and after recovery, the clock report, equivalence
of each layout with the RTL, the scan shift, the four-state runs, the register block's and the solve unit's
benches (once), the views of all six databases with their check (the grade's also against the derivative's
outline and pins), and the worst paths of the three closed databases.

The grade's testbench items, which run 024 failed, from the two reports:

=====================  ===========================  ===========================
Check                  Grade, closed                Grade, recovered
=====================  ===========================  ===========================
bench                  14 of 14 runs                14 of 14 runs
gatesim                20 of 20 items               20 of 20 items
coverage               99.2% lines, 98.4% branches  99.2% lines, 98.4% branches
mutants                29 of 30; 19 of 20 control   29 of 30; 19 of 20 control
=====================  ===========================  ===========================

The survivors are the derivative's: mutant 29 (bit 8 of the input stage's sample index) and control mutant 102
(lane 5's pipeline clock gate held enabled), each listed in the specification's known limits. Control mutant
101 was set aside by sign-off's own rule and redrawn.

Databases and figures
---------------------

All six databases came out byte-identical to those of run 024 and the signed-off ones before it (SHA-256
prefixes of the database and DEF, closed then recovered):

=================  ==========================  ==========================
Level              Closed                      Recovered
=================  ==========================  ==========================
Release 1.0        04a655d0, fbe6e7e6          f5271774, d0932590
Six-lane           cb1304c5, 91c51b5f          056122d6, 2f46745e
Grade              7f3ad6d3, 885c4add          09b16bee, 049f977e
=================  ==========================  ==========================

The reports give the same figures as runs 018, 021 and 022, in the order of the table: setup at SS +15.5,
+5.2, +19.0, +8.6, +13.3 and +9.8 ps; hold at FF +9.8, +9.8, +8.8, +8.8, +5.4 and +4.8 ps; leakage at TT
1.913, 1.863, 2.163, 2.118, 2.221 and 2.147 mW; static drop on VDD 2.53%, 2.53%, 1.87%, 1.87%, 1.96% and
1.96%; 0 router violations and 0 DRC violations in each.

Time and memory
---------------

=====================================  ===========  ===========
Sign-off                               Wall time    Peak memory
=====================================  ===========  ===========
kodiak_eca                             48.6 min     19.6 GB
kodiak_eca_leakage                     49.2 min     17.0 GB
kodiak_eca_lanes6                      53.0 min     17.5 GB
kodiak_eca_lanes6_leakage              49.4 min     19.6 GB
kodiak_eca_lanes6_1500                 48.6 min     17.9 GB
kodiak_eca_lanes6_1500_leakage         49.3 min     17.8 GB
=====================================  ===========  ===========

The whole run took 238.6 minutes, with a peak of 32.9 GB in its process tree (sampled every 5 s). The
layouts and ECOs took the first 26 minutes, by the files' times. The grade's sign-offs each took 6 to 8
minutes longer than in run 024 (42.6 and 41.5 minutes there), since the bench, gate-level, coverage and mutant
checks now run their whole course at 666 ps where they stopped at the core-reset run before. That is most of
the 16.3 minutes that the whole run took over run 024.

Not checked in this run: the views in a chip router, LVS of the supply netlists and flat timing at a chip top.
The DRC deck runs on the windows that sign-off draws, not the whole die.
