Runs
====

Each row is a run that decided something, with its record beside this file. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode unless a row says otherwise. Slack figures before the clock tree
use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2, macros apart)
   * - 001 lane count
     - 7ef7254
     - synthesis
     - -14 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,297
   * - 002 first placement
     - 45d272a
     - detailed placement
     - -23.6
     - -3,525
     - not run
     - 0.099 (placement)
     - not run
     - 14,400
   * - 003 scan enable and clock tree
     - RTL of 0d4814c, flow before 43f585a
     - clock tree
     - +2.7
     - 0
     - +9.6 (SS and FF)
     - n/a
     - n/a
     - 13,970
   * - 004 first routing and power grid
     - RTL of 0d4814c, flow before 43f585a
     - GDS
     - +8.2 (global routing)
     - 0
     - +10.0 (SS and FF)
     - none
     - 12, then 0
     - 14,574
   * - 005 first sign-off
     - RTL of 0d4814c, flow before 43f585a
     - sign-off (FAIL: ir, clocks, structure, gatesim)
     - +14.3
     - 0
     - +8.7 (FF)
     - none
     - 0
     - 14,574
   * - 006 second sign-off
     - RTL of 30b839f, flow of 43f585a
     - sign-off (FAIL: gatesim)
     - +18.5
     - 0
     - +7.1 (FF)
     - none
     - 0
     - 14,501
   * - 007 sign-off of the frozen RTL
     - 30b839f (RTL), 92eb872 (bench), a075322 (flow)
     - sign-off (OPEN: goals)
     - +18.5
     - 0
     - +7.1 (FF)
     - none
     - 0
     - 14,501
   * - 008 shared constraints
     - 98284b9 on the database of run 007
     - timing sign-off
     - +18.5
     - 0
     - +7.1 (FF)
     - n/a
     - n/a
     - 14,501
   * - 010 hold repair by class, attempt 1 (SRAM clocks)
     - flow before 7cea48c
     - slack and clocks sign-off
     - +16.8
     - 0
     - +7.8 (FF)
     - none
     - 0
     - 14,361
   * - 010 attempt 2 (scan chains restitched)
     - flow before 7cea48c
     - timing sign-off
     - +15.1
     - 0
     - +10.1 (FF)
     - none
     - 0
     - 14,102
   * - 010 attempt 3 (buffer at every level)
     - flow before 7cea48c
     - slack and clocks sign-off
     - +17.6
     - 0
     - +10.1 (FF)
     - none
     - 0
     - 14,124
   * - 010 attempt 4 (chain ends near the mean), kept
     - 7cea48c
     - slack and clocks sign-off
     - +15.5
     - 0
     - +9.8 (FF)
     - none
     - 0
     - 14,135
   * - 009 leakage recovery ECO (recovered database)
     - 7cea48c
     - frozen and timing sign-off
     - +5.2
     - 0
     - +9.8 (FF)
     - none
     - 0
     - 14,135 (18,462 cells swapped)
   * - 011 sign-off of the closed database
     - 7cea48c
     - sign-off (FAIL: rtl, then passed alone with the retimed entry)
     - +15.5
     - 0
     - +9.8 (FF)
     - none
     - 0
     - 14,135
   * - 012 release 1.0, closed database
     - 4dc6a59
     - release sign-off (PASS)
     - +15.5
     - 0
     - +9.8 (FF)
     - none
     - 0
     - 14,135
   * - 012 release 1.0, recovered database
     - 4dc6a59
     - release sign-off (PASS)
     - +5.2
     - 0
     - +9.8 (FF)
     - none
     - 0
     - 14,135
   * - 013 leakage ECO on the kit's views (release 1.0, recovered database)
     - 178cf3e
     - ECO and timing sign-off (timing PASS)
     - +5.2
     - 0
     - +9.8 (FF)
     - n/a
     - not run (database byte-identical to run 012's)
     - 14,135 (18,462 cells swapped)
   * - 014 six-lane floorplan and drop before routing
     - 6803ff3
     - floorplan and placement, drop estimate
     - +13.8 (flow, placed)
     - 0
     - not run
     - n/a
     - not run
     - 14,987 (placed)
   * - 015 six-lane layout, first pass to GDS
     - 0169e7e
     - GDS (first try stopped at global placement)
     - +14.6 (flow)
     - 0
     - see run 016
     - none
     - 0 router markers
     - 15,214
   * - 016 six-lane closed database
     - 0169e7e
     - sign-off (FAIL: record, no row yet; then recorded)
     - +19.0
     - 0
     - +8.8 (FF)
     - none
     - 0
     - 15,214
   * - 017 six-lane leakage recovery ECO (recovered database)
     - 6ed78e8
     - ECO and partial sign-off with record (PASS)
     - +8.6
     - 0
     - +8.8 (FF)
     - none
     - 0
     - 15,214 (17,920 cells swapped)
   * - 018 release 1.1, all four databases
     - 0337d8c
     - release sign-off (PASS on all four)
     - +15.5, +5.2, +19.0, +8.6
     - 0
     - +9.8, +9.8, +8.8, +8.8 (FF)
     - none
     - 0
     - 14,135 and 15,214
   * - 019 shared constraints, core period by configuration, shift models (released databases rebuilt)
     - d7a72d5, 5b2673f
     - flows and ECOs of both releases (byte-identical to release 1.1)
     - +15.5, +5.2, +19.0, +8.6 (as run 018)
     - 0
     - as run 018
     - none
     - 0
     - 14,135 and 15,214
   * - 020 grade, first layout (pins from the pin placer)
     - d7a72d5
     - sign-off (OPEN: bench at 666 ps); views failed the drop-in check (97 pins moved)
     - +9.4
     - 0
     - +9.7 (FF)
     - none
     - 0
     - 14,938
   * - 021 grade, second layout with the derivative's pins (closed database)
     - 9cb5e34
     - sign-off (OPEN: bench, coverage, mutants, gatesim on the core-reset run)
     - +13.3
     - 0
     - +5.4 (FF)
     - none
     - 0
     - 14,947
   * - 022 grade, leakage recovery ECO with a floor on port paths (recovered database)
     - 5b2673f, 984cc84
     - ECO and sign-off (OPEN: bench, coverage, mutants, gatesim on the core-reset run)
     - +9.8
     - 0
     - +4.8 (FF)
     - none
     - 0
     - 14,947 (22,890 cells swapped)
   * - 023 grade, port paths in one-corner and two-corner sessions (closed database)
     - 802b842
     - timing sessions only (no layout change)
     - n/a (port paths move up to 18.2 ps between sessions)
     - n/a
     - scan_in[9] +8.1 (FF, router's extraction; +5.4 at sign-off)
     - n/a
     - n/a
     - 14,947
   * - 024 release run of all six databases
     - 87d4158
     - make signoff with the release bars (PASS for the four databases of releases 1.0 and 1.1; FAIL for the
       grade's two, on the four pending items of the core-reset run)
     - +15.5, +5.2, +19.0, +8.6, +13.3, +9.8
     - 0
     - +9.8, +9.8, +8.8, +8.8, +5.4, +4.8 (FF)
     - none
     - 0
     - as runs 018, 021 and 022 (byte-identical databases)
   * - 025 core-reset sweeps over the clk period (bench change, grade's bench checks)
     - 1efbfe0, 50e728e
     - bench at 600 to 800 ps; sign-off's bench, coverage and mutants on the grade at 666 ps (PASS: 14 of 14
       runs, 99.2% of lines and 98.4% of branches, 29 of 30 and 19 of 20 mutants)
     - n/a (no layout change)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 026 release 1.2, all six databases
     - 50e728e
     - make signoff with the release bars (PASS for all six, each with its lock check; the grade's bench,
       gate-level, coverage and mutant checks pass at 666 ps)
     - +15.5, +5.2, +19.0, +8.6, +13.3, +9.8
     - 0
     - +9.8, +9.8, +8.8, +8.8, +5.4, +4.8 (FF)
     - none
     - 0
     - as runs 018, 021 and 022 (byte-identical databases)
   * - 027 weight hold ECO (release 1.3's database)
     - 3d4f80d, 62b61c8
     - functional ECO on the derivative's recovered database to GDS, then its sign-off with the record
       (SIGNOFF PASS, 48.3 minutes) and the project's checks (pass)
     - +8.6 (sign-off; +3.7 at the router's timer, ``scan_out[39]``)
     - 0
     - +8.8 (FF)
     - none
     - 0 (router and deck)
     - 15,220 (41 cells added, none moved)
   * - 028 ``scan_en`` timed in sign-off; release 1.3, all seven databases
     - 8e03bbb, f5d9fe1
     - timing runs of sign-off with the record on all seven databases, then make signoff with the release
       bars (SIGNOFF PASS for all seven, each with its lock and record checks; the project's checks pass)
     - +15.5, +5.2, +19.0, +8.6, +13.3, +9.8, +8.6; ``scan_en`` at least +3,110.9
     - 0
     - +9.8, +9.8, +8.8, +8.8, +5.4, +4.8, +8.8 (FF); ``scan_en`` at least +85.1
     - none
     - 0
     - as runs 026 and 027 (byte-identical databases)

History
-------

This section holds what the README said of each release and CI run as it happened, newest last.

Release 1.0 is commit 4dc6a59 (runs 011 to 013). Release 1.1 is commit 0337d8c: from a clean checkout of it,
``make -j2 signoff SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release`` ran the whole sign-off of its four databases
with the release bars and the project's checks on each (run 018, 140 minutes, a peak of 33 GB), and all four
ended SIGNOFF PASS (``kodiak_eca``, ``kodiak_eca_leakage``, ``kodiak_eca_lanes6``,
``kodiak_eca_lanes6_leakage``). At that commit the four released databases rebuilt byte-identical, from the
synthesized netlists to the recovered databases (run 019).

The grade's databases were built at commit 9cb5e34, whose layout inputs later commits leave unchanged (runs
021 and 022). Both of its sign-offs ended SIGNOFF OPEN on four items of the testbench's core-reset run at 666
ps (design review, G6), which stood in the pending list.

A release run of all six databases was made from a clean checkout of commit 87d4158 (run 024, 222.3 minutes,
a peak of 36.0 GB). The four databases of releases 1.0 and 1.1 ended SIGNOFF PASS and the grade's two SIGNOFF
FAIL, on the four pending items only, which the release bars count as failed. The project's checks passed on
all six, and all six databases came out byte-identical to the ones signed off before. In that run the first
four sign-offs found no lock beside the clone. The lock check was run for them on its own afterwards and
passed, and the grade's two passed it in the run. Since 87d4158 the build inputs changed only by a branch of
the ECO's script and a make rule, both of which only ``make port-sessions`` runs. At commit 06b4bae the three
ECOs rebuilt their recovered databases byte-identical (run 024), and commit c0ad84f, which shares one recipe
among the content stamps, left every stamp of the three configurations the same.

CI (``.ci/run``, which calls ``make ci``) passed from a clean clone with an empty HOME, alone on the machine,
with the three flows side by side: 35 minutes at release 1.1, 38.3 minutes from e59ce9c and 39.5 minutes from
2b9be83. Each time the routed databases of all three levels were byte-identical to the ones signed off.

The testbench's core-reset sweeps were made to follow the clk period at commit 1efbfe0 and probed from 600 to
800 ps (run 025), and the grade's four pending items were taken out at 2660745.

Release 1.2 is commit 50e728e. From a clean clone of it with the lock beside it, the release run of all six
databases ended SIGNOFF PASS for each, with its lock check, and the project's checks passed on all six (run
026, 238.6 minutes, a peak of 32.9 GB). The six databases were byte-identical to those of run 024. CI passed
from a clean clone of b46d269, whose changes since 50e728e are documents only, with an empty HOME in 30.3
minutes, and its three routed databases were byte-identical to the signed-off ones.

The weight hold ECO (release 1.3's database) was signed off on its own at commit 62b61c8 (run 027,
SIGNOFF PASS with the record, without the release bars), and the project's checks and the view check passed
on it. CI passed from a clean clone of 62b61c8 with an empty HOME in 34.3 minutes, with the patch's unit
benches and sign-off's bench, coverage and mutant checks on the patched RTL, and the three routed databases
were byte-identical to the signed-off ones. The release run of all seven databases had not been made.

The shift mode held ``scan_en`` at 1 and the functional mode at 0, so sign-off timed no path from it. From
commit 8e03bbb the shift mode leaves it free with its delay against both clocks, and the timing figures of all
seven databases were recorded again (run 028). Release 1.3 is commit f5d9fe1: in a checkout of it whose build
folder had been empty at the start of the session, the release run of all seven databases ended SIGNOFF PASS
for each, with its lock check, and the project's checks passed on all seven (run 028, 278.4 minutes, a
peak of 34.5 GB). The six databases of release 1.2 were byte-identical to those of run 026. CI was not run from a
clean clone of these commits; the early sign-off of all three levels, which CI runs, passed on them.
