Run 022: leakage recovery of the grade, and the port paths
==========================================================

``make LANES=6 GRADE=1500 eco`` ran the released leakage ECO, with the same margins of 7 ps for setup and
14 ps for hold and four threads, on a copy of the grade's closed database. This record covers two runs of it.

First run: a port path below zero
---------------------------------

On the first layout (run 020), the ECO as released swapped 22,317 cells and its own session, which loads SS and
FF together, ended at +5.49 ps of setup. Its check of the recovered database, one corner a session as
sign-off times it, then failed at SS::

   eco: check func_SS   setup    -6.48 ps

The failing path ran to ``scan_out[26]``. In the two-corner session the timer credited its launch with 24.4 ps
for the clock path it shares with the output's reference, and in the one-corner check with 8.7 ps, so the
same path read 16 ps more slack in the session that chose the swaps. The ECO's floors hold every endpoint
within its margin at its starting slack, but this one started above the margin in its own session and was
swapped down to it. Freezing the cells on the port paths against swaps was tried next and did not mend it;
why was not traced, and that variant was dropped.

Second run: a floor on the port paths
-------------------------------------

From commit 5b2673f a configuration can set ``ECO_PORT_MARGIN``. Every path from an input or to an output then
keeps the setup margin plus that much, or its starting slack if that was less, and a batch of swaps that
breaks it is undone like one that breaks an endpoint. The grade sets 25 ps, above the 16 ps swing seen; the
releases leave it unset, and their recovered databases rebuilt byte-identical (run 019). On the first layout
the check then passed at every corner (SS +5.20 ps, 22,257 cells swapped).

On the grade's closed database (run 021) the ECO started 13 port paths within 32 ps and ran as follows (the
swaps took 10 minutes)::

   eco: closed func_SS   setup     8.53 ps  hold   12.43 ps
   eco: 13 port paths start within 32.0 ps
   eco: 22890 cells swapped in 602 s
   eco: recovered func_SS   setup     7.00 ps  hold   24.92 ps
   eco: cells by threshold: RVT 70830 LVT 18980 SLVT 4428
   eco: check func_SS   setup     7.00 ps  hold   24.92 ps
   eco: PASS at SS
   eco: check func_TT   setup   108.39 ps  hold   16.91 ps
   eco: PASS at TT
   eco: check func_FF   setup   149.19 ps  hold    7.67 ps
   eco: PASS at FF

Sign-off
--------

``make LANES=6 GRADE=1500 signoff-recovered SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` took 33.1 minutes, with
a peak of 23.4 GB in its process tree. Every check passed except the four that run the locked testbench, which
are open on the core-reset run as for the closed database (design review, G6)::

   PASS  frozen       22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   leakage_power_mw 2.1469 (at most 2.22)
   power_mw 160.99 (at most 161.65)
   cells_added 0 (at most 0)
   SIGNOFF OPEN kodiak_eca_lanes6_1500_leakage (not signed off): 25 passed; open: bench, coverage, mutants,
   gatesim; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the recovered level's row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed (run 021)
     - Recovered
   * - RVT, LVT, SLVT
     - 57.5%, 29.0%, 13.5%
     - 75.2%, 20.1%, 4.7%
   * - Cells swapped
     - n/a
     - 22,890 of 94,238
   * - Setup slack, func, SS (sign-off)
     - +13.3 ps
     - +9.8 ps
   * - Hold slack, FF (sign-off)
     - +5.4 ps
     - +4.8 ps
   * - Leakage at TT on the workload (sign-off, estimate)
     - 2.221 mW
     - 2.147 mW
   * - Power at TT on the workload (sign-off, estimate)
     - 161.6 mW
     - 161.0 mW
   * - Standard cells' leakage, TT and SS (own estimate)
     - 213.3 uW, 1,506.0 uW
     - 108.0 uW, 850.4 uW

The SRAMs' 2.062 mW of leakage is fixed, so the ECO works on the cells' share, which it halves at TT and cuts
by 44% at SS. The grade keeps more cells above RVT than the derivative (75.2% RVT against 80.6%), since its
chains have less slack to give.

Hold at FF fell from +5.4 to +4.8 ps in sign-off, on the scan input ``scan_in[9]`` (run 021), though the ECO's
session read 8.04 ps before and after. The port floor covers setup only. It stays met, and is listed as a
weakness. The fall was traced later from the sign-off reports of run 024: sign-off's reference register for
the port delays changed, and its early clock arrival is 0.6 ps sooner.

``make LANES=6 GRADE=1500 recovered-checks`` passed on the recovered database: the Vt mix (RVT 75.16%, SLVT
4.70%), layout equivalence with the RTL and the synthesized netlist, the shift of all 43 scan chains and the
four-state run.

Views
-----

``make LANES=6 GRADE=1500 views`` wrote and checked both sets, and both passed, each with the drop-in
comparison against the derivative's closed LEF. The closed set's check::

   check_views: clk period 666 ps, as the interface states for this configuration
   check_views: drop-in: outline 213.840 x 142.560 um and 273 signal pins on their layers and shapes as in
                build/lanes6/views/closed/kodiak_eca.lef
   check_views: build/lanes6_1500/views/closed passed
