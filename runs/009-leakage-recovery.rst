Run 009: leakage recovery ECO
=============================

The recovery ECO was run with ``make eco`` on the closed database of commit 7cea48c (89,725 placed cells,
SLVT 9.9%). It swaps cells of the routed database for their higher-threshold twins of the same footprint
(SLVT to LVT, LVT to RVT), which differ in the implant alone, so no cell moves and no wire changes. Its
database, DEF and GDS went to ``build/eco/``, and ``signoff run signoff/kodiak_eca_leakage.toml --only
frozen,timing -j 4 --out build/eco/signoff_quick`` judged them.

Method
------

``flow/eco_leakage.tcl`` loads a copy of the closed database in the router with the SS and FF libraries, and
times both modes as four scenes on parasitics that it extracts itself, with the platform's via resistances as
sign-off uses them. The modes and their constraints are read from the sign-off configuration. Candidates are
ranked by the TT leakage that a swap saves per ps of delay that it adds at a nominal load, from the Liberty
tables (``scripts/leakage_report.py`` writes that table). Each batch is chosen on the present setup slack of the
cells, less an estimate of the added delay, then swapped and timed. Every endpoint that falls under the margin
undoes the batch's swaps around its worst path, first on the path's own cells and the clock nets of its two
registers, then on every net of those cells, then in its whole fan-in. The wider rings are needed because the
timer passes the slowest input slew of a cell to its output, and because a swapped register loads its clock net
differently. A first version that undid swaps only on the failing path and its nets undid 8 of the 14 batches of
its first pass whole, for want of anything to undo there. Batches shrink from 2,000 to 31 cells over four
passes, and a last pass tries every cell left, 25 at a time, without the estimate. The 1,005 clock tree cells
were all RVT already and are left as built. The result was then timed again one corner at a time (SS, TT and
FF).

The margins come from the closed database of run 007, whose endpoint slacks in the router were compared with
sign-off's. At SS the router read setup up to 6.9 ps more optimistic than sign-off at an endpoint, so the setup
margin is 7 ps. Hold read up to 5.7 ps more optimistic at FF and 13.3 ps at SS, so the hold margin is 14 ps.
An endpoint that starts under a margin (132 hold endpoints at FF) keeps the slack it had. A swap slows the
swapped cell, so hold mostly improves. It can get slightly worse through the lighter pin load that the cell
then presents to its driver, and through the clock nets, which is what the hold margin is for.

Results
-------

Excerpts of the sign-off run::

   PASS  frozen       22 of 22 items passed, 190 s
   PASS  electrical   13 of 13 items passed, 524 s
   PASS  slack        36 of 36 items passed, 530 s
   PASS  clocks       16 of 16 items passed, 1198 s
   figures: period_ns=0.709 setup_slack_ns=0.005239 hold_slack_ns=0.009755 timed_endpoints=78160
   SIGNOFF PARTIAL kodiak_eca_leakage (not signed off): 9 passed

The frozen check found no change of logic, pins, outline or placement and no change on M1 to M9 and V1 to V9,
with 18,462 cells resized and none added, moved or removed. The merged GDS matches the closed one in the
count and place of the top cell's shapes on every layer and of its via and cell instances.
A second run, ``--only power`` into ``build/eco/signoff_power``, gave 132.45 mW at TT on the workload, of which
1.863 mW is leakage (1.805 mW in the SRAMs and 0.059 mW in the standard cells). Both are estimates, since the
SRAMs have typical views only.

Leakage is the project's estimate from ``scripts/leakage_report.py``, with the state-independent Liberty value
of each cell. The SRAM macros have a typical view only, which stands for SS too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed (7cea48c)
     - Recovered
   * - RVT, LVT, SLVT cells
     - 58,256, 22,600, 8,869 (64.9%, 25.2%, 9.9%)
     - 72,166, 14,794, 2,765 (80.4%, 16.5%, 3.1%)
   * - Standard-cell leakage, TT (estimate)
     - 145.7 uW
     - 74.4 uW (-48.9%)
   * - Standard-cell leakage, SS (estimate)
     - 1,066.9 uW
     - 617.7 uW (-42.1%)
   * - Leakage with the SRAMs (1,804.6 uW), TT and SS (estimate)
     - 1,950.3 uW, 2,871.5 uW
     - 1,879.0 uW, 2,422.3 uW
   * - Setup WNS, func, SS, TT, FF
     - +9.5, n/a, +181.7 ps (router)
     - +5.2, +115.1, +171.9 ps (sign-off); +7.0, +109.0, +164.7 ps (router)
   * - Setup WNS, shift, SS, TT, FF
     - +517.3, n/a, +620.7 ps (router)
     - +523.8, +589.1, +622.6 ps (sign-off); +517.3, +585.0, +620.7 ps (router)
   * - Hold WNS, both modes, SS, TT, FF
     - +25.5, n/a, +9.9 ps (router)
     - +25.1, +13.7, +9.8 ps (sign-off); +25.5, +13.8, +9.9 ps (router)
   * - Clock skew, port skew, clock slew (sign-off)
     - not run
     - 51.3 ps, 17.7 ps, 35.3 ps

The closed columns are the router's, from the same session, because the database of 7cea48c had no sign-off
of its own when this ran. Run 007's sign-off of the earlier layout gave +18.5 ps of setup at SS, +7.1 ps of
hold at FF and 1.914 mW of leakage at TT. Sign-off's worst setup slack on the recovered database is 1.8 ps
under the router's, inside the 7 ps margin.

What stopped further swaps
--------------------------

Of the 17,559 cells left above RVT, 17,427 stay because a swap took a path under the setup margin when the
timer tried it, 88 because they would have moved the clock of a hold endpoint that must keep its starting
slack, and 44 on the estimate alone. Most sit in the datapaths that set the clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - LVT left
     - SLVT left
   * - ``u_solve``
     - 3,799
     - 710
   * - ``u_apply``
     - 3,707
     - 637
   * - ``g_lane[0]`` to ``g_lane[4]``
     - 1,292 to 1,455 each (6,852)
     - 242 to 293 each (1,377)
   * - ``u_basis``
     - 339
     - 38
   * - Other units
     - 97
     - 3

Each of the ECO's own checks was seen to fail on a bad input:

- ``scripts/vt_mix.py --recovered`` on the closed DEF with every RVT cell renamed to LVT (RVT 0%, under 35%).
- The one-corner timing check on the closed database with every cell swapped to RVT (setup -394 ps at SS,
  exit 1).
- The GDS comparison on the recovered DEF streamed from another folder, where all six signal via kinds came
  out empty while the merge gave only warnings.

Not checked
-----------

The whole sign-off of the recovered database (drop, DRC, LVS, equivalence, gate-level simulation and the
goals) was not run. The goals on ``leakage_power_mw`` and ``power_mw`` hold run 007's figures (1.914 and
133.72 mW), which the recovered database meets, but the closed database of 7cea48c had no power figure of its
own to compare with. The margins were measured on run 007's database and not again on 7cea48c's. The
project's leakage figures are estimates without switching activity, and the SRAMs' leakage rests on a
typical-only view.
