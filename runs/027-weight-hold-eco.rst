Run 027: the weight hold ECO on the derivative's recovered database
===================================================================

Release 1.3 adds ``HOLD`` (``CONTROL`` bit 1) to ``kodiak_eca_lanes6_leakage`` as a functional ECO,
``kodiak_eca_lanes6_hold``. This record covers the patch and its benches, the ECO script, its first sign-off
and the recorded sign-off. Every step ran on four threads.

The patch
---------

``eco/weight_hold.patch`` changes six RTL files, the model, the vector generator and three benches. Make
applies it to a copy of ``rtl``, ``tb``, ``model`` and ``tests`` in ``build/lanes6_hold/src``, writes every
case from the patched generator and stops unless the ten released cases come out byte-identical
(``make LANES=6 hold-source``). The project's own files stay as released, and the lock lists nothing.

The RTL adds nine registers: ``control_hold``, ``snapshot_hold``, ``config_hold``, ``accepted_hold``,
``load_hold``, ``bank_hold[1:0]``, ``solve_hold`` and ``adapted``. ``weight_valid``, ``status_nonfinite``
and ``status_weight_sat`` take ``!held``. Synthesis of the patched RTL gave 87,595 cells with 19,687
registers, nine more than the derivative's, and eqcheck proved it equal to the patched RTL in 84 s.

The benches change as follows against release 1.2 (design review, E1). Nothing else in them changed.

* Top-level bench, register model: ``model_write`` keeps ``data[1:0]`` of a ``CONTROL`` write in place of
  ``data[0]``, and ``configure_for`` compares and writes ``{HOLD, CANCEL}`` of the batch in place of
  ``CANCEL``.
* Top-level bench, additions: the functions ``batch_hold`` and ``batch_kept`` (bits 33 and 34 of the batch
  word), the tasks ``run_weight_hold`` and ``log_weight_sets``, the case entry ``weight_hold``, and the
  plusarg ``cases`` that names the vectors' folder (``tests/cases/`` unless given). The design description
  gives it to ``weight_hold`` alone, whose vectors the patched generator writes into the copy.
* Register block's bench: ``config_hold`` is connected, the model's ``CONTROL`` reads
  ``{30'd0, m_hold, m_cancel}``, an APB reset clears ``m_hold``, a write takes ``pwdata[1:0]``, and the
  followed configuration grows from 33 to 34 bits with HOLD. Its stimulus is unchanged.
* Solve unit's bench: ``send_case`` takes a ``hold`` argument (0 by default), ``check_solve`` models the
  adapted set, and a new phase runs 12 held solves over the non-finite, saturating, pivot-failure and
  ``CANCEL`` at 0 cases, one after a reset.

The ``weight_hold`` run (seed 11) checks every output beat against the model over 16 batches. Each batch's
output with the kept set and with its own weights differ in more than three quarters of the samples, which the
generator asserts.

======  ================  ============================================================================
Batch   CANCEL, HOLD      What it checks
======  ================  ============================================================================
0       1, 0              Own weights
1       1, 1              A hold of one batch, written between batches: keeps batch 0's set
2       1, 0              HOLD written at sample 201: this batch still delivers its own weights
3       1, 1              First held batch, saturating data: keeps batch 2's set, no ``WEIGHT_SAT``
4       1, 1              Pivot failure at column 17 reported, weights kept
5       1, 1              Still batch 2's set; HOLD cleared at sample 385
6       1, 0              Own weights
7       0, 1              ``CANCEL`` at 0 wins: output equals input
8       1, 1              After ``CANCEL`` at 0: own weights
9       1, 1              Keeps batch 8's set
10      1, 0              Pivot failure at column 16: zero weights
11      1, 1              After the zeroed batch: own weights
12      1, 1              Keeps batch 11's set; core reset at output beat 260 with ``CONTROL`` at 0x3
13      1, 1              First batch after the reset: own weights
14      1, 1              Keeps batch 13's set; APB reset at sample 400
15      1, 0              Defaults after the APB reset: own weights
======  ================  ============================================================================

Every batch's ``SOLVE_CYCLES`` and ``BATCH_COUNT`` are read and checked as for any batch. The checks were seen
to fail: the released bench on the patched RTL ("register 004 reads 00000002, expected 00000000"), the patched
bench on the released RTL (the same readback, and ``weight_hold`` at "batch 1 output 0: tdata ffffffed,
expected f5a506d8"), a model without ``cancel and`` in the adapted update (batch 8), and a solve unit without
``&& !held`` on ``status_nonfinite`` (its bench). ``NONFINITE`` cannot be raised from the ports, so only the
solve unit's bench covers that gating.

Sign-off's bench groups on the patched RTL (``make LANES=6 hold-bench``, 3.2 minutes)::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 29 (all): stream_input.sv:81: bit 8 of the value after 'if (accept) begin' stuck at 1
         note: survivor 102 (control): accumulation_lane.sv:120: g_lane[5].u_lane.valid_2 stuck at 1
   figures: bench_sample_cycles=32.39 bench_solve_cycles=4362

Coverage is 99.2% of lines and 98.4% of branches, and mutants 29 of 30 and 19 of 20 in control, with the
derivative's two survivors.

The ECO
-------

``make LANES=6 hold-eco`` runs ``flow/eco_hold.tcl`` on the recovered database in four stages (edit, routing,
repair, check) and takes 4.1 minutes. The edit finds every object through a named register's pins or a
port, checks the cell type it expects and stops otherwise.

================================================  ===============================================================
New cells (RVT)                                   Function
================================================  ===============================================================
Nine ``SDFHx1`` registers                         Named as the patched synthesis names them, each clocked from its
                                                  twin's clock net (``adapted`` from the status gate's)
``hold_control_value``, ``hold_control_next``     INV and AO32: ``write ? pwdata[1] : ~apb_reset & hold``
``hold_read_select_n``, ``hold_read_data``        NAND3 and AND2: ``prdata[1]`` reads HOLD at ``CONTROL``
``hold_snapshot_value``, ``hold_config_next``     INV and AND2: PENDING clears in the core reset
``hold_accepted_next``, ``hold_load_next``        INV copies of the twins' drivers
``hold_bank0_*``, ``hold_bank1_*``                OA33, AO32 and inverters: each bank loads ``load_hold``
``hold_solve_*``                                  AO32, OAI21, AO21, OA21 and inverters: ``solve_hold`` at a
                                                  solve start, with its own copy of the start decode
``hold_held_n``, ``hold_adapted_next``            OR3 and OAI21: ``~held`` and the adapted update
Three AND2 gates                                  ``~held`` on ``weight_valid``, ``status_nonfinite`` and
                                                  ``status_weight_sat``
``hold_tap_0`` to ``hold_tap_6``                  Buffers through which the new logic reads nets with less than
                                                  60 ps of setup slack (without them ``u_solve.row[3]`` fell to
                                                  -20 ps)
``hold_delay1``                                   Hold buffer before ``control_hold/D`` (11.9 ps at FF)
================================================  ===============================================================

Each new register follows its twin in the twin's scan chain, takes the twin's SE net and drives the scan
input that the twin drove before, so buffers after the twin stay in place. The longest chain has 467 flops.
The new cells stand on the sites of 59 removed fill cells, and 101 fill cells close the gaps.

Routing runs in a scratch session from the DEF. Every net that keeps its wires becomes special, with its
shapes as special wiring that the router leaves alone, and only the listed nets are routed (88 in the first
round, 2 in the second). ``scripts/hold_splice.py`` splices their wires into the edited DEF, and
``scripts/hold_check.py`` found the other 173,830 components and 103,895 nets identical to the recovered DEF,
as text. The router left no marker.

Timing at the router's timer, one corner a session, with the ECO's floors of 7 ps setup and 14 ps hold on the
paths that the change touches (ps):

===============  ====================  ====================
Mode, corner     Recovered             With the ECO
===============  ====================  ====================
func SS          +5.27 setup           +3.69 setup
shift SS         +448.09 setup         +438.20 setup
func FF          +9.55 hold            +9.55 hold
shift FF         +9.55 hold            +9.55 hold
===============  ====================  ====================

The +3.69 ps is ``scan_out[39]``, a path the ECO does not touch. The new registers move the register from
which this timer counts the port budgets (from ``g_lane[5].u_lane.y_i[14]`` to ``u_buffer.odd_sample[27]``),
and the port path lost 21.5 ps of common-path credit. Sign-off chooses its own reference and read the
released worst setup slack (below). The ``shift`` SS path at ``config_diag_load[3]`` lost 9.9 ps to coupling.

The project's checks (``make LANES=6 hold-checks``, 3.0 minutes) all passed: the except list against the
change list, the Vt mix (RVT 80.6%, SLVT 2.7%), the floorplan and scan check, eqcheck of the ECO netlist
against the patched synthesis (45 s) and of that against the patched RTL (89 s), the scan shift of all 43
chains, the four-state runs of the RTL, the synthesis and the layout, and the hold classes (2,599 hold
buffers, as released). The clock report gave mean register arrivals of 333, 233 and 177 ps at SS, TT and FF,
as in run 016.

First sign-off: the except list
-------------------------------

The first whole sign-off (47.3 minutes, 18.4 GB) ran with no except list and passed 28 checks. It failed
``frozen`` on the nine registers (clock tree) and the 89 nets on M1 to M7, and ``record``, since
``runs/signoff.csv`` had no row for the level. Sign-off's netlist reader had earlier refused the ECO's first
netlist, in which each new gate and its output net had the same name; the nets now end in ``_output``.

An except list of the 41 cells and 89 nets then failed: "32 frozen.except names that match no change". The
gates stand on no start cell's place and join no clock net, so the list holds the nine registers and the 89
nets, and the frozen check passed 21 of 21 items. ``scripts/hold_except.py`` holds that list to the ECO's
change list, and failed on a list with ``u_solve.adapted`` left out.

Recorded sign-off
-----------------

``make LANES=6 hold-signoff SIGNOFF_FLAGS=--record``:

It took 48.3 minutes with a peak of 18.6 GB and wrote the level's row into ``runs/signoff.csv``. Every check
passed, and the goals held the cells added, the nets rerouted, the cells moved, leakage, power and the mean clk
latency at SS and FF::

   PASS  frozen       21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS kodiak_eca_lanes6_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make LANES=6 hold-views`` then wrote the views, and the view check passed, with the LEF's outline and 273
signal pins as in the derivative's LEF.

=========================================  ==========================  ==========================
Figure                                     Recovered (run 026)         With the ECO
=========================================  ==========================  ==========================
Cells added, moved, resized                0, 0, 17,920 (swaps)        41, 0, 0
Nets rerouted                              0                           89
Setup slack, SS                            +8.6 ps                     +8.6 ps
Hold slack, FF                             +8.8 ps                     +8.8 ps
Mean clk latency, SS and FF                308.36 and 165.04 ps        308.37 and 165.05 ps
Port registers about their mean, clk       12.2 ps                     12.2 ps
RVT and SLVT shares                        80.6%, 2.7%                 80.6%, 2.7%
Leakage at TT                              2.118047 mW                 2.118052 mW
Power at TT                                153.262 mW                  153.269 mW
Static drop, VDD                           1.87%                       1.87%
=========================================  ==========================  ==========================

Sign-off's worst slack per mode and corner, setup and hold (ps):

===============  ==========================  ==========================
Mode, corner     Recovered (run 026)         With the ECO
===============  ==========================  ==========================
func SS          +8.6, +25.6                 +8.6, +25.6
func TT          +117.2, +14.2               +116.9, +14.2
func FF          +172.2, +8.8                +172.1, +8.8
shift SS         +455.2, +25.6               +444.0, +25.6
shift TT         +543.8, +14.2               +537.1, +14.2
shift FF         +591.9, +8.8                +587.4, +8.8
===============  ==========================  ==========================

The new cells leak 0.0000053 mW and draw 0.0041 mW. The rest of the rise in power is in the nets that gained
pins, the clock nets among them.

Not checked, and weaknesses
---------------------------

* The port paths' slack moves with the register from which a timer counts their budgets, and the new
  registers moved it in the router's timer. Sign-off read the released figures, but a chip that times the
  block from another reference may see ``scan_out[39]`` nearer its limit than in release 1.1.
* The gating of ``NONFINITE`` in a held batch is tested only in the solve unit's bench.
* The ECO has not yet run in a release run from a clean clone, and its sign-off ran without the release bars.
