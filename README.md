# Kodiak-ECA

Kodiak-ECA is the batch least-squares direct-path and clutter canceller of one surveillance beam of a bistatic
sensing receiver. For each batch of 512 samples it builds an 18-column basis from the reference signal (six
delays at Doppler bins -1, 0 and +1), sums the exact Gram matrix and cross-correlation in 48-bit accumulators,
solves the normal equations by an FP32 Cholesky factorization, and subtracts the weighted basis from the
batch's surveillance samples. It is one flat ASAP7 hard block, `kodiak_eca`, with the core on `clk` and the
APB registers on `pclk` at 100 MHz. The specification, the interface and the integration notes are in `doc/`.

![Routed layout of the 1.5 GHz grade](doc/layout_lanes6_1500.png)

The picture is the 1.5 GHz grade's routed design (run 021). `doc/layout.png` shows release 1.0's (run 011) and
`doc/layout_lanes6.png` the six-lane derivative's (run 015).

## Status

Release 1.3 is commit f5d9fe1. Its release run (run 028) signed off all seven databases with the release bars,
each with its lock check, and ran the project's checks on each: `make -j2 signoff SIGNOFF_THREADS=4
SIGNOFF_FLAGS=--release` in a checkout of f5d9fe1 whose build folder had been empty at the start of the session
(278.4 minutes, a peak of 34.5 GB). All seven ended **SIGNOFF PASS**: release 1.0, the six-lane
derivative and its 1.5 GHz grade, each closed and recovered, and the weight hold ECO. The six databases of
release 1.2 were rebuilt byte-identical to the ones signed off in run 026. Sign-off now times `scan_en` in the
shift mode of every database, into the SE pin of every scan flop and the test enable of every clock gate
(specification, Clocks and modes), and all those paths meet setup and hold with at least 85 ps to spare. The
sign-off figures below come from run 028; the Vt shares and hold buffer counts come from the project's reports
on the same databases (runs 018, 021, 022 and 027). CI last passed from a clean clone of
62b61c8 with an empty HOME (34.3 minutes). Since then the shift mode's constraints, the ECOs' make rules and
the order of the sign-offs changed. A CI run from a clean clone of f0572e3 with an empty HOME was cut short by
the end of the session: it had passed the unit benches, sign-off's bench groups on every level and on the weight
hold patch, the three flows to GDS, the early sign-offs and release 1.0's layout check, and had not finished the
rest, so CI has not passed in full on these commits. The commits after f5d9fe1 change documents only.

Each level has a closed database (the flow's routed design) and a recovered one (the leakage ECO on a copy of
it, which swaps cells to the higher-threshold twin of the same footprint and moves no cell or wire).

- **Release 1.0, `kodiak_eca`**: five lanes, 14 SRAMs, 709 ps (1.41 GHz), 207.36 by 138.24 um, 38.4 cycles a
  sample. Signed off at commit 4dc6a59 and again in runs 026 and 028. `make` builds it into `build/`.
- **Release 1.1, `kodiak_eca_lanes6`**: the six-lane derivative, the plan's own size. The same RTL with
  `KODIAK_ECA_LANES6` defined, 16 SRAMs, 709 ps, 213.84 by 142.56 um, 32.39 cycles a sample (44 MS/s), 43
  scan chains. Signed off at commit 0337d8c and again in runs 026 and 028. `make LANES=6` builds it into `build/lanes6/`.
- **Release 1.2, `kodiak_eca_lanes6_1500`**: the derivative's 1.5 GHz grade at 666 ps (46.3 MS/s), a physical
  drop-in for it with the same RTL, outline, pins, grid, scan chains and modes. First signed off in run 026,
  once the testbench's core-reset sweeps followed the clk period (run 025; design review, G6), and again in
  run 028.
  `make LANES=6 GRADE=1500` builds it into `build/lanes6_1500/`.
- **Release 1.3, `kodiak_eca_lanes6_hold`**: the derivative's recovered database with `HOLD` (`CONTROL` bit
  1), which keeps the adapted weights while a target crosses the direct path (interface, Weight hold). A
  functional ECO adds 41 cells and reroutes the 89 nets that it adds or reconnects, and nothing else moves. The
  RTL, model, vectors and benches change only through `eco/weight_hold.patch`, which make applies to a copy.
  `make LANES=6 hold-eco` builds it into `build/lanes6_hold/` (run 027). Released in run 028.

| Target | Limit | Release 1.0, closed | Release 1.0, recovered | Six-lane, closed | Six-lane, recovered | Grade, closed | Grade, recovered | Weight hold | Source |
|---|---|---|---|---|---|---|---|---|---|
| Setup slack, SS (0.63 V, 100 C), func | at least 0 at 709 ps (grade: 666 ps) | +15.5 ps | +5.2 ps | +19.0 ps | +8.6 ps | +13.3 ps | +9.8 ps | +8.6 ps | sign-off slack |
| Hold slack, FF (0.77 V, 0 C), func and shift | at least 0 | +9.8 ps | +9.8 ps | +8.8 ps | +8.8 ps | +5.4 ps | +4.8 ps | +8.8 ps | sign-off slack |
| Paths from `scan_en` in shift: setup at SS, hold at FF | at least 0 | +3,398.6 ps, +184.2 ps | +3,351.6 ps, +184.2 ps | +3,144.5 ps, +85.1 ps | +3,110.9 ps, +85.1 ps | +3,233.6 ps, +95.1 ps | +3,142.0 ps, +95.1 ps | +3,111.2 ps, +85.2 ps | sign-off slack (run 028, `scripts/scan_en_paths.py`) |
| Port registers about their mean arrival, clk | at most 5% of the period (35.45 ps; grade 33.3 ps) | 17.7 ps | 17.7 ps | 12.2 ps | 12.2 ps | 8.1 ps | 8.1 ps | 12.2 ps | sign-off clocks |
| Mean clk latency at SS | grade within 20 ps of the derivative, weight hold within 2 ps | 314 ps | 314 ps | 308 ps | 308 ps | 318.1 ps | 318.1 ps | 308.4 ps (308.36 before the ECO) | sign-off clocks |
| Static IR drop, VDD and VSS (estimate) | at most 3% each | 2.53%, 1.36% | 2.53%, 1.36% | 1.87%, 1.35% | the same grid | 1.96%, 1.41% | the same grid | 1.87%, 1.35% | sign-off ir |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | 0 router markers, DRC and LVS pass | the same | 0 router markers, DRC and LVS pass | the same | 0 router markers, DRC and LVS pass | sign-off |
| Signal layers | M1 to M7 | M2 to M7 | the same | M2 to M7 | the same | M2 to M7 | the same | M2 to M7 | sign-off routing |
| Outline (goal) | 28,666 um2; 30,486 um2 for six lanes | 207.36 x 138.24 um, 28,665 um2 | the same | 213.84 x 142.56 um, 30,485 um2 | the same | 213.84 x 142.56 um, 30,485 um2, the derivative's pins | the same | the derivative's outline and pins | sign-off goals, view check |
| Cells | about 82,000 (ceiling 164,000) | 82,559 synthesized, 89,725 placed | the same, 18,462 swapped | 87,781 synthesized, 96,781 placed | the same, 17,920 swapped | 86,979 synthesized, 94,238 placed | the same, 22,890 swapped | 87,595 synthesized (patched RTL), 96,822 placed, 41 added, none moved | sign-off size, frozen |
| SRAM macros | 16 at six lanes | 14 | 14 | 16 | 16 | 16 | 16 | 16 | floorplan |
| SLVT share | at most 28% at every stage | at most 9.9% | 3.1% | at most 8.3% | 2.7% | at most 13.5% | 4.7% | 2.7% | `make vt-mix`, `make recovered-checks` |
| RVT share after recovery | at least 35% | 64.9% | 80.4% | 66.4% | 80.6% | 57.5% | 75.2% | 80.6% | `make recovered-checks` |
| Leakage at TT on the workload (estimate) | below the closed figure | 1.913 mW | 1.863 mW | 2.163 mW | 2.118 mW | 2.221 mW | 2.147 mW | 2.118 mW (goal: the recovered figure plus the new cells) | sign-off power, goals |
| Power at TT on the workload (estimate) | none | 132.9 mW | 132.4 mW | 153.7 mW | 153.3 mW | 161.6 mW | 161.0 mW | 153.3 mW | sign-off power |
| Hold buffers | none | 2,020 | the same | 2,599 | the same | 1,443 | the same | 2,599 and one added by the ECO | `make hold-classes` |
| Scan chains | at most 500 flops | 40, longest 481 | the same | 43, longest 465 | the same | 43, longest 465 | the same | 43, longest 467 | floorplan check, scan shift |
| Sustained rate (goal) | at most 38.5 (five lanes), 32.5 (six) cycles a sample | 38.4 | the same RTL | 32.39 | the same RTL | 32.41 | the same RTL | 32.39 | bench |
| Solve latency (goal) | at most 12,000 cycles | 4,392 | the same RTL | 4,362 | the same RTL | 4,362 | the same RTL | 4,362 | bench |
| Testbench, gate-level simulation | every run passes | 10 of 10, 20 of 20 gate items | the same | 10 of 10, 20 of 20 gate items | the same | 10 of 10, 20 of 20 gate items | the same | 11 of 11, 22 of 22 gate items | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.2%, 98.4% | the same RTL | 99.2%, 98.4% | the same RTL | 99.2%, 98.4% at 666 ps | the same RTL | 99.2%, 98.4% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | the same RTL | 29 of 30, 19 of 20 | the same RTL | 29 of 30, 19 of 20 at 666 ps | the same RTL | 29 of 30, 19 of 20 | sign-off mutants |
| Equivalence, layout and RTL | proved | proved | proved | proved | proved | proved | proved | proved against the patched RTL | sign-off equiv, rtl; `make equiv-layout` |

SRAM timing, power and drop rest on the kit's typical-only views and are estimates.

## Open items and weaknesses

- The grade's worst hold slack is +5.4 ps (closed) and +4.8 ps (recovered) at FF, against +8.8 ps in the
  derivative: `scan_in[9]` reaches the first flop of chain 9 through its input buffer alone (runs 022 to 024;
  integration notes, 1.5 GHz grade).
- Each timing session counts the port delays from its own reference registers, so the grade's port paths read
  up to 18.2 ps differently in one-corner and two-corner sessions. The grade's leakage ECO keeps its port paths
  25 ps above its setup margin for that reason (run 023, `make port-sessions`). That floor covers setup only.
- Two mutants survive and change nothing that a port or register shows: bit 8 of the input stage's sample
  index (all levels), and, at six lanes, control mutant 102 on lane 5's pipeline clock gate (specification,
  Known limits).
- The rtl check rests about 2,600 of 58,650 compare points on random cycles, and pairs one multiplier array
  only through its `[[retimed]]` entry, which the equivalence checker's proof backs (run 011).
- The testbench's core-reset sweeps place themselves from the transfer's time of about 7 and 10 pclk cycles,
  probed from 600 to 800 ps (run 025). A crossing with another latency would move the hit out of a sweep, and
  the run would then fail rather than pass.
- The DRC deck runs on part of the die's windows, and the SRAMs are black boxes in DRC and LVS.
- Most hold buffers are the flow's repair to its 10 ps margin, kept for flat timing at the chip (run 010).
- All levels' cells are named `kodiak_eca`, so a chip can hold only one of them under that name.
- The leakage ECOs and the weight hold ECO run in `make signoff`, not in CI. CI runs the weight hold patch's
  unit benches and sign-off's bench, coverage and mutant checks on the patched RTL.
- The weight hold ECO moved the register from which the router's timer counts the port budgets, and
  `scan_out[39]` read +3.7 ps there against +25.2 ps before. Sign-off read the released +8.6 ps, but a chip
  that times the block from another register may see that port nearer its limit (run 027).
- The gating of `NONFINITE` in a held batch is tested only in the solve unit's bench, since `NONFINITE`
  cannot be raised from the ports.
- `flow/eco_hold.tcl` repeats about 50 lines of `flow/eco_leakage.tcl` (the corner libraries, loading and
  extraction, the scene reports and the endpoint query) where one file sourced by both would do.
- Not checked: the abstracts in a chip router, LVS of the supply netlists, flat timing at a chip top.

`runs/runs.rst` holds the table of runs, a record of each, and the history of the releases and CI runs.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, KLayout, Verilator, ImageMagick and Python 3 with NumPy. Make `build/` a link to a folder with room
for about 60 GB before the first run.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 40 minutes): model checks, test vectors, the unit benches, sign-off's bench, coverage and mutants, the bench on six lanes and on the grade, the weight hold patch's unit benches, bench, coverage and mutants, and the three flows side by side to GDS with early sign-off, the drop estimate, the floorplan and scan check, sign-off's layout and slack checks, layout equivalence, scan shift and the four-state runs |
| `make`, `make LANES=6`, `make LANES=6 GRADE=1500` | Synthesis to GDS and the layout picture, into the configuration's build folder |
| `make eco` (with `LANES` and `GRADE` as above) | The leakage recovery ECO on a copy of the routed database, with its leakage report |
| `make views` (likewise) | The hand-off views of both databases, checked against the interface, the layout and sign-off |
| `make -j2 signoff SIGNOFF_THREADS=4` | All three layouts and their ECOs, the weight hold ECO, the whole sign-off of all seven databases and the project's checks on each; `SIGNOFF_FLAGS=--release` adds the release bars (the seven databases of release 1.3 took 278 minutes with the layouts already built, a peak of 35 GB, run 028) |
| `make bench` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make LANES=6 hold-source`, `hold-units`, `hold-bench` | The weight hold patch applied to a copy in `build/lanes6_hold/src`, its unit benches, and sign-off's bench, coverage and mutant checks on it |
| `make LANES=6 hold-eco`, `hold-signoff`, `hold-checks`, `hold-views` | The weight hold ECO on the recovered database (about 4 minutes), its sign-off, the project's checks and its views |
| `make unit-registers`, `make unit-solve` | The register block's and the solve unit's own benches |
| `make reset-sweep` | The core-reset run at seven clk periods from 600 to 800 ps, with a table of both sweeps |
| `make grid-drop`, `make hold-classes`, `make clock-report`, `make worst-paths`, `make port-sessions` | Reports: drop before routing, hold buffers, clock latency and skew, worst paths, port paths by timing session |
| `make tools-check`, `make model-check`, `make cases-check` | Tools on the path, the reference model's checks, the test vectors against their generator |
| `make doc/layout.png`, `make LANES=6 doc/layout_lanes6.png`, `make LANES=6 GRADE=1500 doc/layout_lanes6_1500.png` | The pictures |
| `make LANES=6 pin-table` | The derivative's signal pins as `flow/pins_lanes6.tcl`, which the grade's layout takes |

`build/` is never committed, and neither is any GDS, netlist, SPEF or database. A flow stage reruns only when
the content of its inputs changes. Run one make of a configuration at a time, since two race on its stage
stamps.

## Hand-off views

`make views` writes, for each database, the GDS, an abstract LEF, the Verilog netlist with and without supply
connections, SPEF at SS and FF, SS and FF timing models of the `func` and `shift` modes (each from a session of
its own at one corner), and a stand-alone SDC for each mode. `scripts/check_views.py` checks them, the LEFs of
the grade and of the weight hold database also against the derivative's outline and pins
(`make LANES=6 hold-views` writes the latter's into `build/lanes6_hold/views/`). The Kodiak-ECA integration notes (`doc/integration.rst`)
describe the views, pins, supplies, clocks, resets and scan protocol.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `kodiak_eca`; `KODIAK_ECA_LANES6` selects six lanes |
| `designs/` | The design descriptions of the six-lane derivative, its grade and the weight hold database for sign-off |
| `eco/` | The weight hold patch to the RTL, model, vector generator and benches |
| `tb/` | Testbenches, the simulation models of the macros and the pending list |
| `tests/` | Test vectors written by `tests/cases/generate_cases.py` from the model, the solve unit's case generator, and the planted faults |
| `model/` | Bit-exact Python reference model |
| `constraints/` | The modes `func.sdc` and `shift.sdc`, the flow's `flow.sdc`, and the files that each of them reads |
| `flow/` | Layout settings and scripts, the leakage and weight hold ECOs and the view scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | Own checks and reports |
| `signoff/` | Sign-off configurations of the seven databases, their shared tables, modes, feed points and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs, a record of each run that decided something, and the history |
