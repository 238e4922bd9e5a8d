Run 024: release run of all six databases
=========================================

Commit 87d4158 was cloned into an empty folder, the locked files were copied in from the lock, and
``make -j2 signoff SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release`` was run, wrapped in ``scripts/run_measured.py``
for its wall time and the peak memory of its whole process tree. Make synthesized and laid out the three
configurations and ran their leakage ECOs, signed off the six databases with the release bars (the six-lane
ones one at a time, the five-lane ones beside them) and ran the project's checks on each.

Result
------

::

   SIGNOFF PASS kodiak_eca_lanes6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS kodiak_eca_leakage: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_lanes6_leakage: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL kodiak_eca_lanes6_1500 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
                not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL kodiak_eca_lanes6_1500_leakage (not signed off): 26 passed; failed: bench, coverage, mutants,
                gatesim; not applicable: antenna, rebuilt, levels, faults

The four databases of release 1.0 and the derivative ended SIGNOFF PASS. The grade's two failed on the four
items of the pending list, all on the locked testbench's core-reset run at 666 ps (design review, G6)::

   FAIL  bench        13 of 14 items passed
           fail run/test=core_reset,seed=5: BENCH FAIL at 21946.0 ns (clk cycle 32952): no trial took a
           configuration in the first cycle allowed (shortest wait 69 clk cycles)
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      18 of 20 items passed

Under the release bars a pending item counts as failed, so the grade's sign-offs end FAIL here where the
record runs 021 and 022 ended OPEN. Every other check of both grade databases passed, the lock among them.
``make signoff`` therefore exited with status 2, and the release's condition, SIGNOFF PASS for all six, is not
met.

The lock check. The clone stood where no lock lay beside it, so the first four sign-offs found none and
counted the check as not applicable. The lock was put beside the clone while the recovered five-lane and
six-lane sign-offs ran; the grade's two sign-offs, which started after, passed it (3 of 3 and 2 of 2 items).
``signoff run CONFIG --only lock`` was then run from the clone for the four others, each with its own
``--out``, and passed (3, 2, 3 and 2 items). The lock check compares files only, so its result does not
depend on the database it runs beside; but those four release verdicts above were given without it.

The project's checks passed on all six databases: the floorplan and scan check on the placed and the routed
design, the Vt mix at every stage and after recovery, the clock report, equivalence of each layout with the
RTL, the scan shift, the four-state runs, the register block's and the solve unit's benches (once), the
views of all six databases with their check (the grade's also against the derivative's outline and pins),
and the worst paths of the three closed databases.

Databases and figures
---------------------

All six databases came out byte-identical to those signed off before (SHA-256 prefixes of the database and
DEF, closed then recovered):

=================  ==========================  ==========================
Level              Closed                      Recovered
=================  ==========================  ==========================
Release 1.0        04a655d0, fbe6e7e6          f5271774, d0932590
Six-lane           cb1304c5, 91c51b5f          056122d6, 2f46745e
Grade              7f3ad6d3, 885c4add          09b16bee, 049f977e
=================  ==========================  ==========================

so the figures repeat runs 018 (release 1.0 and the derivative), 021 and 022 (the grade): setup +15.5, +5.2,
+19.0, +8.6, +13.3 and +9.8 ps; hold +9.8, +9.8, +8.8, +8.8, +5.4 and +4.8 ps; leakage 1.913, 1.863, 2.163,
2.118, 2.221 and 2.147 mW, in the order of the table.

At commit 06b4bae, whose only change to a build input is a branch of the ECO's script that runs for
``make port-sessions`` alone, the three ECOs were run again on the closed databases and gave the same
recovered databases and DEFs.

Time and memory
---------------

=====================================  ===========  ===========
Sign-off                               Wall time    Peak memory
=====================================  ===========  ===========
kodiak_eca                             50.7 min     16.6 GB
kodiak_eca_leakage                     46.9 min     18.5 GB
kodiak_eca_lanes6                      50.6 min     16.6 GB
kodiak_eca_lanes6_leakage              48.9 min     18.9 GB
kodiak_eca_lanes6_1500                 42.6 min     17.2 GB
kodiak_eca_lanes6_1500_leakage         41.5 min     21.5 GB
=====================================  ===========  ===========

The whole run took 222.3 minutes, with a peak of 36.0 GB in its process tree (sampled every 5 s), inside the
200 to 250 minutes estimated (design review, G5) and the machine's 47 GB. The layouts and ECOs of the three
configurations took the first 27 minutes, the two closed and then the two recovered sign-offs of release 1.0
and the derivative ran side by side, and the grade's two sign-offs ran one after the other, the first beside
the five-lane checks; the checks of the derivative and the grade took the last 12 minutes.

The grade's hold at the scan inputs
-----------------------------------

The grade's worst hold path at FF is the same in both of its sign-offs: ``scan_in[9]`` through its input
buffer ``input395`` to the scan input of ``u_solve.u_multiply_p4.s1_partial[0][1][12]``, the first flop of
chain 9. The two reports (``timing/func/FF/hold.rpt`` and the shift mode's) differ only in the register that
the port's minimum input delay counts from. Sign-off's constraints take the register whose clock arrival,
midway between early and late, lies nearest the mean of all registers, and the input delay then starts at
that register's early arrival:

====================  =============================================  ==============  ============  ==========
Database              Reference register                             Early arrival   Mean          Hold slack
====================  =============================================  ==============  ============  ==========
Closed                ``u_solve.u_rows.g_entry[4].stored[7]``        157.75 ps       170.9732 ps   +5.4 ps
Recovered             ``g_lane[4].u_lane.write_re[40]``              157.15 ps       170.9690 ps   +4.8 ps
====================  =============================================  ==============  ============  ==========

The data path (14.2 and 32.6 ps) and the capture clock (189.7 ps) are the same in both. A session of the
timer at FF on each database, with sign-off's parasitics and the function mode's constraints, read the same
arrivals at both registers in both databases: ``stored[7]`` 157.746 to 184.201 ps (midpoint 170.9732) and
``write_re[40]`` 157.146 to 184.792 ps (midpoint 170.9688). The ECO's threshold swaps moved the mean by
0.004 ps, which is enough to move the nearer register from the first to the second; the second's early
arrival is 0.6 ps sooner, and so is every input's minimum delay. The fall from +5.4 to +4.8 ps is this choice,
not a slower or faster path. The ECO's own session picks its references from both corners at once (run 023)
and so read 8.04 ps before and after.

Not checked in this run: the views in a chip router, LVS of the supply netlists and flat timing at a chip top.
The DRC deck runs on the windows that sign-off draws, not the whole die.
