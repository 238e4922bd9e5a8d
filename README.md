# Kodiak-ECA

Kodiak-ECA is the batch least-squares direct-path and clutter canceller of one surveillance beam of a bistatic
sensing receiver. For each batch of 512 samples it builds an 18-column basis from the reference signal (six
delays at Doppler bins -1, 0 and +1), sums the exact Gram matrix and cross-correlation in 48-bit accumulators,
solves the normal equations by an FP32 Cholesky factorization, and subtracts the weighted basis from the
batch's surveillance samples. It is hardened as one flat ASAP7 block at 1.41 GHz (709 ps), with five
accumulation lanes, about 82,600 cells and 14 SRAM macros in release 1.0, and with six lanes, about 87,800 cells
and 16 SRAM macros in the six-lane derivative. The six-lane block also has a 1.5 GHz grade (666 ps), a physical
drop-in for the derivative.

![Routed layout of release 1.0](doc/layout.png) ![Routed layout of the six-lane derivative](doc/layout_lanes6.png)
![Routed layout of the 1.5 GHz grade](doc/layout_lanes6_1500.png)

The pictures are the routed designs of release 1.0 (run 011, which the release run 012 rebuilt unchanged), of
the six-lane derivative (run 015) and of the 1.5 GHz grade (run 021).

## Status

Three levels build from this repository, each with a closed database (the flow's routed design) and a
recovered one (the leakage ECO on a copy of it, which swaps cells to the higher-threshold twin of the same
footprint and changes no placement or wire):

- Release 1.0, the five-lane block `kodiak_eca` (commit 4dc6a59), built by `make` into `build/`.
- The six-lane derivative `kodiak_eca_lanes6`, the plan's own size: the same RTL with `KODIAK_ECA_LANES6`
  defined, six lanes, 16 SRAMs, 32 cycles a sample (44 MS/s) and 43 scan chains, on a die of 213.84 by 142.56
  um, built by `make LANES=6` into `build/lanes6/`.
- The 1.5 GHz grade `kodiak_eca_lanes6_1500`: the derivative's RTL, outline, pins, grid, scan chains, modes and
  constraints at a `clk` period of 666 ps (46.3 MS/s), built by `make LANES=6 GRADE=1500` into
  `build/lanes6_1500/`. The constraints take the core period from each level's sign-off modes.

Release 1.1 is commit 0337d8c, and the figures of its four databases below come from that commit. From a clean
checkout of it, `make -j2 signoff SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release` ran the whole sign-off of all four
databases with the release bars and the project's checks on each (run 018, 140 minutes, a peak of 33 GB): all
four ended **SIGNOFF PASS** (`kodiak_eca`, `kodiak_eca_leakage`, `kodiak_eca_lanes6`,
`kodiak_eca_lanes6_leakage`). At this commit the four released databases rebuild byte-identical, from the
synthesized netlists to the recovered databases (run 019).

The grade is **not signed off**. Its closed and recovered databases pass every physical, timing, equivalence
and structural check of sign-off at 666 ps (runs 021 and 022), but both end **SIGNOFF OPEN**: the locked
testbench's core-reset run fails at the grade's clk period, and coverage, the mutants and the gate-level runs
stop at that run. The run's sweep of a core reset over an APB reset was laid out for a 709 ps clk, and at 666
ps it never reaches the first cycle in which the core may take a configuration (shortest wait 69 clk cycles,
where it asks for 67). The RTL is the derivative's, which passes the run at 709 ps. The four items stand in
the pending list (`tb/pending`), and the grade cannot pass sign-off's release bars while the bench is locked
as it is (design review, G6). The grade's databases were built at commit 9cb5e34, whose layout inputs later
commits leave unchanged, and its figures come from runs 021 and 022.

A release run of all six databases was made from a clean checkout of commit 87d4158 (run 024:
`make -j2 signoff SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release`, 222.3 minutes, a peak of 36.0 GB). The four
databases of releases 1.0 and 1.1 ended **SIGNOFF PASS** and the grade's two **SIGNOFF FAIL**, on the four
pending items only, which the release bars count as failed; the project's checks passed on all six, and all
six databases came out byte-identical to the ones signed off before. So release 1.2, which asks for SIGNOFF PASS
on all six, is not made. In that run the first four sign-offs found no lock beside the clone; the lock check was
run for them on its own afterwards and passed, and the grade's two passed it in the run.

CI (`.ci/run`, which calls `make ci`) passed from a clean clone of commit 2b9be83 with an empty HOME in 39.5
minutes, alone on the machine, with the three flows side by side (from e59ce9c it had taken 38.3 minutes).
The routed databases of all three levels were byte-identical to the ones signed off (release 1.0 and the
derivative as in run 019, the grade as in run 021). Since 87d4158, the commit of the release run, the build
inputs changed only by a branch of the ECO's script and a make rule, both of which only `make port-sessions`
runs; at commit 06b4bae the three ECOs rebuilt their recovered databases byte-identical (run 024). Commit
c0ad84f shares one recipe among the content stamps, and every stamp of the three configurations stayed the same.

| Target | Limit | Release 1.0, closed | Release 1.0, recovered | Six-lane, closed | Six-lane, recovered | Grade, closed | Grade, recovered | Source |
|---|---|---|---|---|---|---|---|---|
| Setup slack, SS (0.63 V, 100 C), func | at least 0 at 709 ps (grade: 666 ps) | +15.5 ps | +5.2 ps | +19.0 ps | +8.6 ps | +13.3 ps | +9.8 ps | sign-off slack |
| Hold slack, FF (0.77 V, 0 C), func and shift | at least 0 | +9.8 ps | +9.8 ps | +8.8 ps | +8.8 ps | +5.4 ps | +4.8 ps | sign-off slack |
| Port registers about their mean arrival, clk | at most 5% of the period (35.45 ps; grade 33.3 ps) | 17.7 ps | 17.7 ps | 12.2 ps | 12.2 ps | 8.1 ps | 8.1 ps | sign-off clocks |
| Mean clk latency at SS | grade within 20 ps of the derivative | 314 ps | 314 ps | 308 ps | 308 ps | 318.1 ps | 318.1 ps | sign-off clocks |
| Static IR drop, VDD and VSS (estimate) | at most 3% each | 2.53%, 1.36% | 2.53%, 1.36% | 1.87%, 1.35% | the same grid | 1.96%, 1.41% | the same grid | sign-off ir |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | 0 router markers, DRC and LVS pass | the same | 0 router markers, DRC and LVS pass | the same | sign-off |
| Signal layers | M1 to M7 | M2 to M7 | the same | M2 to M7 | the same | M2 to M7 | the same | sign-off routing |
| Outline (goal) | 28,666 um2; 30,486 um2 for six lanes | 207.36 x 138.24 um, 28,665 um2 | the same | 213.84 x 142.56 um, 30,485 um2 | the same | 213.84 x 142.56 um, 30,485 um2, the derivative's pins | the same | sign-off goals, view check |
| Cells | about 82,000 (ceiling 164,000) | 82,559 synthesized, 89,725 placed | the same, 18,462 swapped | 87,781 synthesized, 96,781 placed | the same, 17,920 swapped | 86,979 synthesized, 94,238 placed | the same, 22,890 swapped | sign-off size, frozen |
| SRAM macros | 16 at six lanes | 14 | 14 | 16 | 16 | 16 | 16 | floorplan |
| SLVT share | at most 28% at every stage | at most 9.9% | 3.1% | at most 8.3% | 2.7% | at most 13.5% | 4.7% | `make vt-mix`, `make recovered-checks` |
| RVT share after recovery | at least 35% | 64.9% | 80.4% | 66.4% | 80.6% | 57.5% | 75.2% | `make recovered-checks` |
| Leakage at TT on the workload (estimate) | below the closed figure | 1.913 mW | 1.863 mW | 2.163 mW | 2.118 mW | 2.221 mW | 2.147 mW | sign-off power, goals |
| Power at TT on the workload (estimate) | none | 132.9 mW | 132.4 mW | 153.7 mW | 153.3 mW | 161.6 mW | 161.0 mW | sign-off power |
| Hold buffers | none | 2,020 | the same | 2,599 | the same | 1,443 | the same | `make hold-classes` |
| Scan chains | at most 500 flops | 40, longest 481 | the same | 43, longest 465 | the same | 43, longest 465 | the same | floorplan check, scan shift |
| Sustained rate (goal) | at most 38.5 (five lanes), 32.5 (six) cycles a sample | 38.4 | the same RTL | 32.39 | the same RTL | 32.41 | the same RTL | bench |
| Solve latency (goal) | at most 12,000 cycles | 4,392 | the same RTL | 4,362 | the same RTL | 4,362 | the same RTL | bench |
| Testbench, gate-level simulation | every run passes | 10 of 10, 20 of 20 gate items | the same | 10 of 10, 20 of 20 gate items | the same | **open**: 9 of 10 (core_reset fails), 18 of 20 gate items | the same | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.2%, 98.4% | the same RTL | 99.2%, 98.4% | the same RTL | **open**: not measured, stops at core_reset | the same | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | the same RTL | 29 of 30, 19 of 20 | the same RTL | **open**: not measured, stops at core_reset | the same | sign-off mutants |
| Equivalence, layout and RTL | proved | proved | proved | proved | proved | proved | proved | sign-off equiv, rtl; `make equiv-layout` |

The figures of release 1.0 and the derivative are those of run 018 (commit 0337d8c), whose four databases were
byte-identical to those of runs 012 and 013 (release 1.0, closed and recovered) and 016 and 017 (six lanes).
The grade's are those of runs 021 (closed) and 022 (recovered). SRAM timing, power and drop rest on the kit's
typical-only views and are estimates.

Open items and known weaknesses:

- The grade is open on the locked testbench's core-reset run at 666 ps, and on the coverage, mutant and
  gate-level runs that stop at it (above; design review, G6). It has no coverage or mutant figure of its own.
- The grade's worst hold slack is +5.4 ps (closed) and +4.8 ps (recovered) at FF, against +8.8 ps in the
  derivative: `scan_in[9]` reaches the first flop of chain 9 through its input buffer alone, and that flop is
  clocked 32 ps after the reference register. Loading one corner or two moves it by 0.1 ps; the router's
  extraction reads it 2.7 ps more optimistic than sign-off's, and the flow's repair to its 10 ps margin ran on
  estimated wires (run 023). The integration notes give the margin to the chip.
- The grade's leakage ECO keeps its port paths 25 ps above its setup margin. Each timing session counts the
  port delays from its own reference registers, chosen from the corners it loads, so the ECO's two-corner
  session reads port paths up to 18.2 ps more optimistic, and as much more pessimistic, than the one-corner
  timing of sign-off (run 023, `make port-sessions`; 16 ps on `scan_out[26]` in run 022). The floor covers
  setup only, and the grade's hold at FF fell from +5.4 to +4.8 ps in the recovery, on a scan input (run 022).
  The path is unchanged: the swaps moved the registers' mean arrival by 0.004 ps, sign-off's reference register
  for the port delays changed with it, and the new one's early arrival is 0.6 ps sooner (run 024).
- Bit 8 of the input stage's sample index survives as a mutant in both lane counts: it only restarts the solve
  timer early, which no port or register can show (specification, Known limits).
- At six lanes, control mutant 102 also survives. It holds lane 5's pipeline clock gate enabled in idle slots,
  which changes the clock power and nothing that a port or register shows (run 016).
- The rtl check rests about 2,600 of 58,650 compare points on random cycles, and pairs one multiplier array only
  through its `[[retimed]]` entry, which the equivalence checker's proof backs (run 011).
- The DRC deck runs on part of the die's windows, which sign-off draws, and the SRAMs are black boxes in DRC
  and LVS.
- The hold buffers left are mostly the flow's repair to its 10 ps margin at global routing, kept because a
  block's hold reads worse in flat timing at the chip (run 010). The derivative has 940 at SRAM inputs, against
  397 in release 1.0, because its macro clock gates settled lower in the tree (run 015); the grade has 386.
- All levels' cells are named `kodiak_eca`, so a chip can hold only one of them under that name.
- The leakage ECOs run in `make signoff` but not in CI, where they would add about 13 minutes each.
- Not checked: the abstracts in a chip router, LVS of the supply netlists and flat timing at a chip top
  (integration notes, Known limits).

## Using the repository

You need the installed `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, KLayout, Verilator, ImageMagick and Python 3 with NumPy. Make `build/` a link to a folder with room
for about 60 GB before the first run.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 35 minutes). Once, for the shared RTL: model checks, test vectors, the register block's and the solve unit's benches, sign-off's bench, coverage and mutants. Then the bench on six lanes and on the grade (where its core-reset run is open, as pending), and the three flows side by side to GDS, each with early sign-off, the static drop estimate, the floorplan and scan check on the placed and the routed design, sign-off's layout and slack checks, layout equivalence, scan shift and the four-state runs |
| `make`, `make LANES=6`, `make LANES=6 GRADE=1500` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS into `build/flow/` (release 1.0), `build/lanes6/flow/` (the derivative) or `build/lanes6_1500/flow/` (the grade), and the layout picture |
| `make eco` (with `LANES` and `GRADE` as above) | The leakage recovery ECO on a copy of the routed database, into the `eco/` folder of the configuration's build folder, with its leakage report |
| `make views` (with `LANES` and `GRADE` as above) | The hand-off views of both databases of a configuration into `views/closed/` and `views/recovered/` of its build folder, checked against the interface, the layout and sign-off; the grade's also against the derivative's outline and pins |
| `make -j2 signoff SIGNOFF_THREADS=4` | The three configurations' layouts and ECOs, the whole sign-off of all six databases (the six-lane ones one at a time, the five-lane ones beside them) and the project's checks on each, in 222 minutes with a peak of 36 GB (run 024); each sign-off logs its time and peak memory. Every sign-off and check runs even if one fails, and the command then fails |
| `make grid-drop` | The static drop estimated on the placed design, per rail, at the edge lane pairs and the east sample buffer |
| `make bench` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make unit-registers`, `make unit-solve` | The register block's and the solve unit's own benches |
| `make hold-classes`, `make clock-report`, `make worst-paths` | Hold buffers by the endpoints they serve, clock latency and skew at each corner, and the worst paths of the last sign-off |
| `make port-sessions` | Every port's setup and hold slack on the closed database as one-corner and two-corner timing sessions read it, with each session's reference registers |
| `make tools-check` | Checks that every tool the flow and sign-off call is on the path, and names any that is missing |
| `make model-check`, `make cases-check` | The reference model's own checks, and the committed test vectors against their generator |
| `make doc/layout.png`, `make LANES=6 doc/layout_lanes6.png`, `make LANES=6 GRADE=1500 doc/layout_lanes6_1500.png` | The README's pictures |
| `make LANES=6 pin-table` | The derivative's signal pins as the table `flow/pins_lanes6.tcl`, which the grade's layout takes |

`build/` is never committed, and neither is any GDS, netlist, SPEF or database. A flow stage reruns only when
the content of its inputs changes. Run one make of a configuration at a time: two at once race on its stage
stamps, and one of them may then take a stage as changed and redo it (seen once in this project; the
databases were unchanged).

## Hand-off views

`make views` (and `make LANES=6 views`, `make LANES=6 GRADE=1500 views`) writes, for each database, the GDS, an abstract LEF, the Verilog netlist with and without supply
connections, SPEF at SS and FF, SS and FF timing models of the func and the shift mode (each written in a layout session of its own at one corner, from
constraints without driving cells), and a stand-alone SDC for each mode. `scripts/check_views.py` holds them to
the same ports and directions and to the pin sides and layers of the floorplan, the shift models to the func
models' ports with scan arcs on every chain, and the grade's LEF to the derivative's outline and pins. The
Kodiak-ECA integration notes
(`doc/integration.rst`) describe the views, the pins, supplies, clocks, resets and scan protocol.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `kodiak_eca`; `KODIAK_ECA_LANES6` selects six lanes |
| `designs/` | The design descriptions of the six-lane derivative and its grade for sign-off |
| `tb/` | Testbenches, the simulation models of the macros and the pending list |
| `tests/` | Test vectors written by `tests/cases/generate_cases.py` from the model, the solve unit's case generator, and the planted faults |
| `model/` | Bit-exact Python reference model |
| `constraints/` | The modes `func.sdc` and `shift.sdc`, the flow's `flow.sdc`, and the clock, derate, boundary, port and crossing files that each of them reads |
| `flow/` | Layout settings and scripts, the leakage ECO and the view scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | Own checks and reports: Vt mix, floorplan and scan targets, clock report, hold classes, worst paths, leakage, views, scan chains, phasor table |
| `signoff/` | Sign-off configurations of the six databases, their shared tables, each level's modes, each outline's feed points and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |
