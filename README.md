# Kodiak-ECA

Kodiak-ECA is the batch least-squares direct-path and clutter canceller of one surveillance beam of a bistatic
sensing receiver. For each batch of 512 samples it builds an 18-column basis from the reference signal (six
delays at Doppler bins -1, 0 and +1), sums the exact Gram matrix and cross-correlation in 48-bit accumulators,
solves the normal equations by an FP32 Cholesky factorization, and subtracts the weighted basis from the
batch's surveillance samples. It is hardened as one flat ASAP7 block at 1.41 GHz (709 ps) with five
accumulation lanes, about 82,000 cells and 14 SRAM macros.

![Placed layout](doc/layout.png)

The picture is the placed design of run 002 (commit 45d272a).

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and the flow through detailed
placement are complete at full size. The clock tree, routing, GDS and the whole sign-off run are the open work.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock (SS, 0.63 V, 100 C) | 709 ps | placed WNS -23.6 ps, ideal clocks | 002, 45d272a |
| Cells | about 82,000 | 82,079 synthesized | 002, 45d272a |
| Outline | 3:2 at 66% starting utilization | 207.36 x 138.24 um, 66.1% | 002, 45d272a |
| SLVT share, every stage | at most 28% | 7.1% synthesis, 14.2% placement | 002, 45d272a |
| Scan chains | at most 500 flops | 40 chains, longest 481 | 002, 45d272a |
| Solve latency | at most 12,000 cycles | 4,392 cycles | testbench, 2fafb9c |
| Sustained rate | at most 32.5 cycles a sample (locked goal, set for six lanes) | 38.4 at five lanes (open) | testbench, 2fafb9c |
| Testbench | every run passes | 10 of 10 | sign-off bench, 2fafb9c |
| Coverage | 90% of lines and branches | 99.2%, 98.4% | sign-off coverage, 2fafb9c |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, 2fafb9c |
| Hold at SS and FF, IR drop, DRC, LVS | sign-off | not run yet | |
| RVT share after recovery | at least 35% | recovery not started | |

Open items are listed in `signoff/pending`. The sustained-rate goal of 32.5 cycles a sample was derived for
six lanes; the first synthesis set LANES to 5, the count nearest 82,000 cells (run 001), which makes the
accumulation alone take 38 cycles a sample. The block still accepts 37 MS/s against the line rate of
15.36 MS/s.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
Verilator and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, testbench, coverage and mutants, the flow at full size, early sign-off and the floorplan and scan check |
| `make bench` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make place` | Synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make picture` | The layout picture of the placed design |
| `make model-check` | The reference model's own checks |
| `make cases-check` | Confirms that the committed test vectors are what the generator writes |

`build/` is never committed. A stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `kodiak_eca` |
| `tb/` | Self-checking testbench and the simulation models of the macros |
| `tests/cases/` | Test vectors written by `tests/cases/generate_cases.py` from the model |
| `model/` | Bit-exact Python reference model |
| `constraints/` | `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `flow/` | Layout settings and scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | Own checks: Vt mix, floorplan and scan targets, clock report, phasor table |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs and a record of each run that decided something |
