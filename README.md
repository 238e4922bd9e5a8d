# Kodiak-ECA

Kodiak-ECA is the batch least-squares direct-path and clutter canceller of one surveillance beam of a bistatic
sensing receiver. For each batch of 512 samples it builds an 18-column basis from the reference signal (six
delays at Doppler bins -1, 0 and +1), sums the exact Gram matrix and cross-correlation in 48-bit accumulators,
solves the normal equations by an FP32 Cholesky factorization, and subtracts the weighted basis from the
batch's surveillance samples. It is hardened as one flat ASAP7 block at 1.41 GHz (709 ps) with five
accumulation lanes, about 82,600 cells and 14 SRAM macros.

![Routed layout](doc/layout.png)

The picture is the routed design of run 007.

## Status

The design is **not signed off**. The whole sign-off of run 007 ends SIGNOFF OPEN: every check passes except
one goal, the sustained input rate, which is listed in `signoff/pending`. The RTL is frozen from commit
30b839f. Leakage recovery and the hand-off views are not started.

Figures are from run 007 (RTL 30b839f, testbench 92eb872, flow a075322) unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS (0.63 V, 100 C), func and shift | at least 0 at 709 ps | +18.5 ps | sign-off slack |
| Hold slack, SS and FF, func and shift | at least 0 | +7.1 ps (FF) | sign-off slack |
| Static IR drop, each rail (estimate) | at most 3% | VDD 2.55%, VSS 1.36% | sign-off ir |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | sign-off |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| Cells | about 82,000 | 82,559 synthesized, 94,311 placed | sign-off size, placement |
| Outline | 3:2 at 66% starting utilization | die and core 207.36 x 138.24 um (28,665 um2); 12,275 um2 of synthesized cells and 6,554 um2 of macros fill 65.7% | synthesis, floorplan check |
| SLVT share, every stage | at most 28% | 8.2% synthesis to 9.7% final | `make vt-mix` |
| Scan chains | at most 500 flops | 40 chains, longest 481 | floorplan check, scan shift |
| Solve latency | at most 12,000 cycles | 4,392 cycles | bench |
| Sustained rate | at most 32.5 cycles a sample (goal set for six lanes) | 38.4 at five lanes (open) | bench |
| Testbench, gate-level simulation | every run passes | 10 of 10 runs, 20 of 20 gate items | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.2%, 98.4% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| Equivalence, layout and RTL | proved | proved (sign-off equiv, rtl; `make equiv-layout`) | sign-off, own |
| Power at TT on the workload (estimate) | none | 133.7 mW, 100.7 of it in the SRAMs | sign-off power |
| RVT share after recovery | at least 35% | recovery not started | |

The sustained-rate goal of 32.5 cycles a sample was derived for six lanes. The first synthesis set LANES to
5, the count nearest 82,000 cells (run 001), which makes the accumulation alone take 38 cycles a sample. The
block still accepts 37 MS/s against the line rate of 15.36 MS/s. SRAM figures rest on the kit's typical-only
views and are estimates. Known weaknesses are listed in the specification (Integration, Known limits) and in
the design review.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, KLayout, Verilator, ImageMagick and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 25 minutes): model checks, test vectors, the register block's bench, sign-off's bench, coverage and mutants, the flow to GDS, early sign-off, the floorplan and scan check, sign-off's layout and slack checks, layout equivalence, scan shift and the four-state run |
| `make` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS into `build/flow/`, and the layout picture |
| `make signoff` | The whole sign-off (about 40 minutes) and the project's own checks |
| `make bench` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make model-check` | The reference model's own checks |
| `make cases-check` | Confirms that the committed test vectors are what the generator writes |
| `make doc/layout.png` | The README's picture |

`build/` is never committed. A flow stage reruns only when the content of its inputs changes. The final DEF
and GDS are written to `build/flow/final/`, and the synthesized netlist to `build/flow/synth/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `kodiak_eca` |
| `tb/` | Testbenches and the simulation models of the macros |
| `tests/cases/` | Test vectors written by `tests/cases/generate_cases.py` from the model |
| `model/` | Bit-exact Python reference model |
| `constraints/` | `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `flow/` | Layout settings and scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | Own checks: Vt mix, floorplan and scan targets, clock report, scan chains, phasor table |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs and a record of each run that decided something |
