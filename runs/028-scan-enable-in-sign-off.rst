Run 028: scan_en timed in sign-off, and the release run of all seven databases
==================================================================================

Up to this run the ``func`` mode held ``scan_en`` at 0 and the ``shift`` mode held it at 1, each by case
analysis, so no sign-off session timed a path from ``scan_en``: not the tree of about 1,100 buffers and
inverters, not the SE pin of any scan flop and not the test enable of any clock gate. Only the layout flow's
constraints timed it. This run makes the ``shift`` mode time ``scan_en`` on every database, records the new
figures, and then signs off all seven databases with the release bars.

The change
----------

``constraints/shift.sdc`` leaves ``scan_en`` free and gives it a delay of half the shift period (5 ns) against
each clock, minimum 0, counted from each clock's mean arrival like every other port budget. Both clocks run
together at 10 ns in shift, so each delay is also timed at the other clock's registers, a period later for
setup and on the same edge for hold, with no exception. The ``func`` mode still holds ``scan_en`` at 0; its
delay there only states the budget that the locked limits ask of every scan port in every mode. Every
sign-off configuration reads the two modes from one of the two mode files, so the change reaches the closed,
recovered, grade and weight hold databases alike. The leakage and weight hold ECOs now read the modes as
sign-off does, in place of a copy of the shift mode of their own (``eco_shift.sdc``, removed), which had left
``scan_en`` free for the same reason.

First try: the flow's false paths
---------------------------------

At commit 641369d the shift mode read ``constraints/scan_enable.sdc``, the layout flow's own file, which adds
a false path from each clock through ``scan_en`` to the other. A timing run of sign-off on release 1.0's
closed database (``signoff run signoff/kodiak_eca.toml --only timing --record``, 22.0 minutes, 9.7 GB) timed
``scan_en`` but failed the constrained check::

   FAIL  constrained  18 of 19 items passed, 1320 s
         fail crossings/shift: clk to pclk: no bound on the paths to u_apb_reset.hold_first$_DFF_P_/SE,
         u_apb_reset.hold_second$_DFF_P_/SE and 155 more; pclk to clk: no bound on the paths to
         apply_reset$_DFF_P_/SE, basis_reset$_DFF_P_/SE and 18870 more

Sign-off bounds a path between the clocks only by ``set_max_delay``, at most one core period (the limits'
``max_delay_ns``), and a path that starts 5 ns after its clock edge cannot meet such a bound. Since the clocks
run together in shift, the cross pairs are ordinary paths there, and commit 8e03bbb gives the delays in
``shift.sdc`` itself with no exception. An early sign-off of the shift mode on release 1.0's placed design
(``--early``, 3.3 minutes) then passed the constrained, exceptions and sdc checks. The layout flow's
constraints did not change.

Databases
---------

From an empty build folder at commit 641369d, ``make -j2 databases`` built the three layouts, their leakage
ECOs and the weight hold ECO. After commit 8e03bbb, a second ``make -j2 databases`` (25.0 minutes, with the
timing runs below beside it) reran synthesis, since every constraint file counts for its stamp. It gave the same
netlists, so no layout stage reran, and the four ECOs reran on the new mode file. The six released databases
came out byte-identical to those of run 026 from both builds (SHA-256 prefixes of the database and DEF):

=================  ==========================  ==========================
Level              Closed                      Recovered
=================  ==========================  ==========================
Release 1.0        04a655d0, fbe6e7e6          f5271774, d0932590
Six-lane           cb1304c5, 91c51b5f          056122d6, 2f46745e
Grade              7f3ad6d3, 885c4add          09b16bee, 049f977e
Weight hold                                    328770b8, 810fde7c
=================  ==========================  ==========================

Run 027 did not record the weight hold database's prefixes, so its identity with the database of run 027 is
not shown; both builds of this session gave the one above.

scan_en in sign-off's timing
----------------------------

Sign-off leaves the slack of every timed endpoint, with its startpoint, in ``timing/MODE/CORNER/sta.tsv``.
``scripts/scan_en_paths.py`` counts the endpoints whose worst path starts at ``scan_en``. Before the change,
on release 1.0's closed database at commit cd4163a (a timing run of sign-off, 20.0 minutes), the shift mode held
none: 0 of 38,964 hold endpoints and 0 of 39,028 setup endpoints at both SS and FF. The func mode, which
holds ``scan_en`` at 0, holds none before or after. After it, the shift mode of every database holds one endpoint from ``scan_en`` at each SE pin and each
clock gate's test enable:

====================================  ===========  ==========================  ==========================
Database                              Endpoints    Worst setup, SS / FF (ps)   Worst hold, SS / FF (ps)
====================================  ===========  ==========================  ==========================
``kodiak_eca``                        19,029       +3,398.6 / +4,198.0         +397.0 / +184.2
``kodiak_eca_leakage``                19,029       +3,351.6 / +4,189.9         +397.0 / +184.2
``kodiak_eca_lanes6``                 19,815       +3,144.5 / +4,078.4         +196.4 / +85.1
``kodiak_eca_lanes6_leakage``         19,815       +3,110.9 / +4,067.8         +196.4 / +85.1
``kodiak_eca_lanes6_1500``            19,815       +3,233.6 / +4,103.4         +208.5 / +95.1
``kodiak_eca_lanes6_1500_leakage``    19,815       +3,142.0 / +4,072.3         +208.5 / +95.1
``kodiak_eca_lanes6_hold``            19,824       +3,111.2 / +4,067.7         +195.9 / +85.2
====================================  ===========  ==========================  ==========================

The worst hold of a path from ``scan_en`` is far above each database's worst hold in any mode, so the hold
figures do not move. The tree's delay shows in the shift models: ``scan_en`` has a setup arc of about 1.25 ns
to ``clk`` at SS in release 1.0's model, against the 5 ns budget.

Record
------

With ``scan_en`` free, the shift mode times about 19,000 more endpoints and holds one case analysis fewer.
``signoff run ... --only timing --record`` was run on each of the seven databases (19 to 22 minutes each, up to
10.2 GB, three at a time), and each passed the eight timing checks. The recorded figures that moved:

========================================================  ==================  ==========
Database                                                  timed_endpoints     exceptions
========================================================  ==================  ==========
``kodiak_eca``, ``kodiak_eca_leakage``                    78,160 to 97,189    12 to 11
the six-lane and grade databases, closed and recovered    81,546 to 101,361   12 to 11
``kodiak_eca_lanes6_hold``                                81,582 to 101,406   12 to 11
========================================================  ==================  ==========

Slack, period and bound figures did not move.

Views
-----

The shift models are written from the shift mode, so they now carry ``scan_en``'s setup and hold arcs to
``clk`` and ``pclk``, and the shift SDC of the views leaves ``scan_en`` free. The view check now fails a shift
SDC that holds ``scan_en``, one that times it against one clock only, and a shift model without those arcs. On
a copy of release 1.0's views with ``set_case_analysis 1`` added, the ``pclk`` delays removed and the SS
model's ``scan_en`` arcs cut, it failed with::

   FAIL: SDC shift: scan_en is held at 1, so no path from it is timed
   FAIL: SDC shift: scan_en is timed against clk, not against clk and pclk
   FAIL: Liberty shift SS: scan_en has no setup_rising to clk, hold_rising to clk, setup_rising to pclk, hold_rising to pclk

and it passed on the views themselves.

Release run
-----------

With the seven timing records committed (f5d9fe1) and ``signoff lock`` passing (0 of 42 locked files missing
or changed, 0 pending rows off the locked list), ``make -j2 signoff SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release``
was run in the checkout, wrapped in ``scripts/run_measured.py``. No stage's inputs had changed, so make went
straight to the sign-offs: the derivative's and the grade's four one after another, and beside them the
five-lane two, their checks and the weight hold sign-off (commit 0facd0a). Then came the six-lane checks.

Excerpt of the run's log::

   SIGNOFF PASS kodiak_eca: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kodiak_eca_lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_lanes6_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_lanes6_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_lanes6_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kodiak_eca_lanes6_1500_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   run_measured: 278.4 min, peak 34.5 GB, exit 0

All seven ended SIGNOFF PASS, each with its lock check (3 of 3 items for a closed database, 2 of 2 for a
recovered one) and its record check (17 of 17 items against the figures recorded above), and make exited 0,
so the project's checks passed on all seven: the floorplan and scan check on the placed and the routed
design, the Vt mix, the clock report, equivalence of each layout with the RTL (the weight hold one with the
patched RTL), the scan shift, the four-state runs, the unit benches, the views of all seven databases with
their check, and the worst paths of the closed databases.

The figures are those of runs 026 and 027, in the order of the README's table: setup at SS +15.5, +5.2,
+19.0, +8.6, +13.3, +9.8 and +8.6 ps; hold at FF +9.8, +9.8, +8.8, +8.8, +5.4, +4.8 and +8.8 ps. The weight
hold database gave leakage 2.118052 mW, power 153.269 mW, a static drop of 1.87% and a mean clk latency of
308.37 ps at SS and 165.05 ps at FF, as in run 027.

=====================================  ===========  ===========
Sign-off                               Wall time    Peak memory
=====================================  ===========  ===========
kodiak_eca                             64.5 min     17.7 GB
kodiak_eca_leakage                     59.5 min     17.9 GB
kodiak_eca_lanes6                      66.0 min     20.4 GB
kodiak_eca_lanes6_leakage              61.5 min     20.7 GB
kodiak_eca_lanes6_1500                 65.0 min     18.1 GB
kodiak_eca_lanes6_1500_leakage         65.5 min     21.6 GB
kodiak_eca_lanes6_hold                 65.9 min     18.7 GB
=====================================  ===========  ===========

Each sign-off took 10 to 17 minutes longer than in run 026 (48.6 to 53.0 minutes there). The first two ran
beside the early sign-offs of the three levels' placed designs, and the shift mode now times about 19,000 more
endpoints at each corner; the rest of the difference was not looked into.

Not checked in this run: the views in a chip router, LVS of the supply netlists and flat timing at a chip top.
The DRC deck runs on the windows that sign-off draws, not the whole die. CI was not run
from a clean clone of these commits in this session. The early sign-off of the three levels' placed designs,
which CI runs, passed on the new constraints (``signoff run ... --early``, 3 to 4 minutes each), and sign-off's
slack, electrical and constrained checks, which CI's layout check runs, passed on all seven databases.
