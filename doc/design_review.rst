============================
Kodiak-ECA design review
============================

The plan was reviewed against the requirements by working concrete cases through it, and each fault shown was
fixed in the plan before design work. A second review of the plan added two findings (R1 and R2), and the first
clock tree added one (C1). The table below keeps each finding with its failing case, its severity, the fix or
the reason for none, and what covers it. Rows O cover ordinary operation, L limits, errors and mode changes, and
B budgets. Rows D are smaller doubts that the review left open, and N is the one point it did not change.

Names such as ``workload`` are testbench runs (``+test=NAME``), and every one of them passes in sign-off's
bench check. The model's least-squares check (``check_least_squares``) passes 41 of 41 cases. Runs 001 to 006
are the recorded flow and sign-off runs.

.. csv-table::
   :header: "ID", "Case", "Severity", "Fix", "Covered by"
   :widths: 5, 35, 9, 31, 20

   O1, "The Gram sums were conjugated. With x0 = (1, 0), x1 = (j, 1) and s = x1 the solve gave w = (4j,
   3) and a residual of 40, where w = (0, 1) and no residual are right.", serious, "Gram entry (a, b)
   sums conj(x_a) x_b and cross entry a sums conj(x_a) s.", "``line_rate``, ``check_least_squares``
   with the two-sample case"
   O2, "Rotating bin 0 by 32767 lost one LSB above half scale (16385 became 16384).", minor, "Bin 0 is
   the reference itself.", "``full_scale``"
   O3, "The apply lane had no delay lines, so the first five samples of a batch read the previous
   batch's reference from a bank that the next batch was writing.", serious, "The apply lane has its
   own phasor ROM, rotators and delay lines, fed in batch order and cleared by a core reset.", "``full_scale``,
   ``core_reset``"
   O4, "The matrix was counted at 207 words, and a diagonal-load write applied to no defined batch.", minor, "189
   words. A batch uses the configuration adopted at its first sample.", "``configuration``"
   L1, "Gated registers saw no clock edge during reset, so a reset at sample 300 left 300 stale sums
   under 212 new ones.", serious, "Every clock gate is enabled while its domain's reset is asserted,
   and the minimum reset lengths allow for it.", "``core_reset``, ``apb_reset``, the four-state check
   (``make four-state``)"
   L2, "After a core reset alone the core lost the diagonal load that APB still showed. A reset on one
   side could clear or revive sticky flags, and writes during a core reset were never acknowledged.", serious, "Writes
   take effect at once, a snapshot crosses whenever the handshake is idle, the core asks for one on
   leaving reset and takes no sample until it holds one, and the flags live in the register block.", "``core_reset``,
   ``apb_reset``, ``config_resets``, ``status_resets``"
   L3, "A reset near the capture edge could tear the configuration bundle (0x3F800000 taken as
   0x3F000000).", serious, "The snapshot register is never reset and loads only while the handshake is
   idle.", "``config_resets``, sign-off's crossings check (runs 005 and 006)"
   L4, "With one weight set, an output stall of 24,000 cycles delayed the next batch's weights to
   16,724 cycles after its last sample.", serious, "A pending weight set, written when the solve
   ends.", "``backpressure``"
   L5, "All pivots could pass while the substitution overflowed to infinity or NaN, with no rule to
   convert it.", minor, "A non-finite weight zeroes the batch's weights and sets ``NONFINITE``.", "Weak.
   ``status_flags`` covers the pivot and saturation flags only. The Gram entries are integers, so every
   pivot that passes is far too large for the weights to overflow, and ``NONFINITE`` cannot be reached
   from the ports. The path is tested by the solve unit's own testbench (``make unit-solve``), with five
   non-finite cases."
   B1, "Macro clock energy (7.6 mW an accumulator SRAM) and the macro estimates gave over 10 W/mm2 in
   the lane band, and point feeds at a 40 um pitch would drop 4% to over 10%.", serious, "Supply pins
   on the M9 straps with the drop judged from them, macro clocks gated while idle, the grid sized for
   the sum, and a power budget by region.", "Run 006: static drop 2.55% (VDD) and 1.36% (VSS) of the 3%
   limit at 133.7 mW (estimates)"
   B2, "Stacked, the two sample-buffer SRAMs needed 168 um of a 137 um edge. Side by side east of the
   lanes they left the apply lane under 2,000 um2.", serious, "The lane band spans the width, and the
   buffers sit above it side by side with one pin channel and the apply lane to their west.", "The
   floorplan check (``make floorplan-check``)"
   B3, "About 6,800 hold buffers at the macro inputs were not counted, in 10.8 um channels, and a stock
   macro tree can clock SRAMs 150 ps early.", serious, "Macro clock pins hang on their gates as leaves of
   the register tree with M5 RC, and hold buffers count in the density. The lane channels came out at
   about 24.7 um.", "Run 006: about 6,650 hold buffers, hold slack +7.1 ps at FF"
   B4, "With ``scan_en`` held at 1 the timer passes no edge through a clock gate, so the flow repaired
   no shift hold that sign-off then times.", serious, "The flow repairs with one SDC that leaves
   ``scan_en`` free. The ``func`` mode holds it at 0, and the ``shift`` mode leaves it free too.", "Run
   003 (the flow's constraints on ``scan_en``), run 006 shift-mode hold, run 028 (``scan_en`` timed in
   sign-off)"
   B5, "The solve estimates disagreed, and row-serial substitution (about 7,650 cycles) overran the
   12,288-cycle batch at 8 lanes.", minor, "A 4-cycle loop, substitution interleaved column by column,
   estimate about 5,500.", "``workload``: 4,392 cycles measured, with the bench's bound assertion"
   C1, "In the first clock tree (runs 002 and 003) the clock gates stood 130 to 150 ps ahead of their
   registers, so gate enables fed from the stream ports and from the single ``core_reset`` flop missed
   by up to 195 ps.", serious, "Fixed in the RTL. No gate enable comes from a port, and each unit, lane
   pair and lane has a registered copy of the core reset.", "Run 003 (setup +2.7 ps after the tree), run
   006 (+18.5 ps at SS)"
   D1, "Port behaviour in the synchronizer cycles after ``rst_n`` falls was not stated.", doubt, "Stated
   in the interface (Resets). The ports are undefined until the internal reset asserts, and the testbench
   judges no handshake before rst_n has been low for 5 clk edges.", "``core_reset``; gate-level simulation of
   the synthesized and routed netlists from three random starts and all ones (run 006 found the bench judging
   a beat in clk cycle 2, before the port closed)"
   D2, "Asynchronous clock groups would remove the crossing bounds.", doubt, "Not used. Every crossing
   has a maximum delay and no hold check.", "Sign-off's timing and crossings checks (run 006)"
   D3, "At 8 lanes the batch period leaves about 2,000 cycles over read-out, solve and apply.", doubt, "Solve
   kept well under 7,000 cycles.", "``workload`` at 5 lanes: about 9,200 of 19,456 cycles"
   D4, "The cell count may reach 82,000 below 6 lanes.", doubt, "The first synthesis sets ``LANES``,
   and the SRAM count follows it.", "Run 001: 82,709 cells at 5 lanes, so ``LANES`` is 5"
   D5, "A one-cycle read, add and write-back of the accumulators at 709 ps.", doubt, "Both sides of the
   add are registered.", "Run 006: setup +18.5 ps at SS"
   D6, "The platform's don't-use list bars scan flops and ICGs.", doubt, "The flow overrides the
   list.", "Run 002: 40 chains stitched"
   D7, "M8 and M9 have no resistance in the platform, and vias from M6 to M7 need a cut pitch.", doubt, "The
   grid script sets their RC and the cut pitch.", "Run 006: sign-off IR and DRC checks"
   D8, "The single-port matrix bank needs one extra read each round.", doubt, "Scheduled in the
   solve.", "``workload``: 4,392 cycles"
   N1, "At the full input rate a sample takes 32.4 cycles, above the 32 that the requirements derive.", none, "Not
   changed. At five lanes the accumulation alone takes 38 cycles a sample, and the goal of 32.5 set for six
   lanes cannot be met.", "``workload``: 38.4 cycles a sample. Open in sign-off."
   R1, "A second configuration write before a batch boundary missed the next batch, because the
   snapshot could not reload while it waited for the boundary.", serious, "Fixed. Each snapshot goes at
   once into a PENDING register in clk, which a batch adopts at its first sample.", "``configuration``,
   ``config_resets``"
   R2, "A status event arriving in the pclk cycle of a write of one that clears the same flag had no
   defined outcome.", minor, "Fixed. The event wins, and ``FAIL_COLUMN`` takes the new column.", "``status_flags``
   sweeps the clear across the arrival window. Only the register block's own testbench (``make
   unit-registers``, test ""same"") pins the exact cycle."

Six-lane derivative
===================

The derivative's plan was reviewed against its budgets with release 1.0's measured figures, and gave six
findings. They are numbered D1 to D6 in that review, and listed here with the prefix S so that they stand apart
from the doubts D1 to D8 above. Runs 014 to 018 are the derivative's records.

.. csv-table::
   :header: "ID", "Case", "Severity", "Fix", "Covered by"
   :widths: 5, 35, 9, 31, 20

   S-D1, "20,155 clk registers on release 1.0's 39 clk chains would give 517 flops a chain, over the 500
   allowed.", serious, "42 clk chains and the pclk chain, 43 in all. The scan ports widen to 43 bits, and the
   interface, the integration notes and the view check follow.", "Floorplan and scan check (``make LANES=6
   floorplan-check layout-chains``): 43 of 43 chains, at most 465 flops (runs 015 and 016). ``make LANES=6
   scan-shift``: 43 chains shifted. The view check takes the 43-bit width from the interface."
   S-D2, "The sixth lane raises the band's density about 1.16 times, which projects 2.95% of drop, and release
   1.0's straps would leave the east pair's outer SRAM fed sideways.", serious, "M8 and M9 straps centred on
   the die, so a strap lies over each edge pair, and the drop estimated per rail at both edge pairs and the
   east sample buffer before routing.", "Run 014: 1.77% (VDD) and 1.36% (VSS) projected before routing, so
   the band's grid was not strengthened. Sign-off ir on the routed database (run 016): 1.87% and 1.35%."
   S-D3, "The first draft of the derivative's limits raised the cell ceiling to 184,000, though about 89,200
   cells are expected.", minor, "164,000, as for release 1.0.", "Sign-off size (run 016): 87,684 cells
   against 164,000 planned."
   S-D4, "Without an outline goal any outline passes.", minor, "The outline is derived at 66% from the
   derivative's synthesized netlist, stated in the specification and fixed in its layout settings, and
   stands as a goal on ``die_area_um2`` until it joins the locked limits.", "Sign-off goals (run 016):
   30,485 um2 (at most 30,486). The floorplan check holds the die to the fixed outline."
   S-D5, "Two whole sign-offs side by side, one at six lanes, would need about 75 GB against 48 GB, and a
   second flow would take CI to 45 to 60 minutes.", minor, "``make signoff`` runs the derivative's two
   sign-offs one at a time and after release 1.0's. CI runs the two flows side by side, the shared RTL's
   checks once, and its layout checks at four jobs each.", "Each sign-off logs its wall time and the peak
   memory of its process tree: 18.9 and 19.1 GB for the whole six-lane sign-offs at four jobs, and 33 GB for the
   release run with a five-lane and a six-lane sign-off side by side (run 018). CI
   from a clean clone took 35 minutes, passing. An earlier CI run at the default job count beside other
   runs lost a router check to the memory limit, which set the four jobs."
   S-D6, "The plan counted 24 macro clock gates. The accumulator SRAMs have two each, so six lanes have 28.",
   minor, "Corrected. Each gate takes its place in the register tree by release 1.0's search.", "Run 015: 28
   macro clock pins taken off the tree and hung on the register tree, each gate two to four levels up."

1.5 GHz grade
=============

The grade's plan was reviewed against its budgets by one reader who had no part in it, with the released
six-lane block's measured figures, and gave five findings (G1 to G5). Two more came from the grade's first
sign-off (G6) and its first view check (G7). Runs 019 to 026 are the grade's records.

.. csv-table::
   :header: "ID", "Case", "Severity", "Fix", "Covered by"
   :widths: 5, 35, 9, 31, 20

   G1, "Splitting the largest clock gates was ranked first, but it helps only through the 5% derate on the
   uncommon part of the clock paths: about 4 ps a level on run 016's accumulator loop, against 43 ps
   needed.", serious, "Counted at 4 to 8 ps and ranked last among the layout remedies.", "Not needed: the
   released flow closed the grade at its first layout (run 020) and again with the derivative's pins (run
   021), so no gate was split. The clock report of each stands beside run 016's."
   G2, "Two consecutive stages of one lane multiplier are among the worst paths, so re-skewing the register
   between them only moves slack, and at 666 ps one of them would stay at -24 ps or worse.", serious, "SLVT
   and sizing on the multiplier chains first, useful skew for the accumulator loop, and a faster reduction
   or final adder as the RTL remedy.", "Synthesis and the flow's repair read the period and took SLVT from
   8.3% to 13.5% after routing, within the 28% cap at every stage (run 021). Sign-off setup at SS was
   +13.3 ps with no skew by hand and no RTL change, the multiplier chains at +19.3 to +20.3 ps; the ten
   worst setup paths per mode and their causes are in run 021."
   G3, "A tree about 40 ps shorter would give a chip balanced for release 1.1 about 285 ps on the inputs
   where 325 ps were signed off.", minor, "The grade's mean latency at SS and FF stays within 20 ps of
   release 1.1's, with delay added at the root where needed, and the integration notes give both.", "The
   tree was not shorter, so no delay was added. Sign-off's mean clk latency was 318.1 ps at SS and 171.0 ps
   at FF, against the derivative's 308.4 and 165.0 ps (sign-off's clocks check on the derivative's closed
   database); the project's clock report gave mean register arrivals of 345 and 184 ps
   at SS and FF against 333 and 177 ps (runs 016 and 021). The integration notes give both."
   G4, "667 ps is 1.49925 GHz.", minor, "666 ps in the limits and the constraints.", "Sign-off slack at
   0.666 ns (run 021); the constraints take the period from the grade's modes (run 019)."
   G5, "The whole six-lane sign-offs took 57 minutes and peaked at 19 GB in run 018, so six databases take
   about 250 minutes with one six-lane run at a time.", minor, "Estimate corrected; the release run is
   started at the beginning of a session, and make signoff runs every sign-off and check even when one
   fails.", "The release run of all six databases took 222.3 minutes with a peak of 36.0 GB, each sign-off
   41.5 to 50.7 minutes and at most 21.5 GB at four jobs (run 024). With the grade's bench running through,
   it took 238.6 minutes with a peak of 32.9 GB, each sign-off 48.6 to 53.0 minutes and at most 19.6 GB
   (run 026)."
   G6, "The locked testbench's core-reset sweep over an APB reset was laid out for a 709 ps clk. Sign-off
   runs the bench at the first clock's period, and at 666 ps the sweep never reaches the first cycle in
   which the core may take a configuration: the shortest wait is 69 clk cycles, and the run asks for
   67.", serious, "None in the design: the RTL and the crossing are the derivative's, which pass the run at
   709 ps. The bench's window was at fault. Both sweeps now follow the clk period: each start moves by the
   transfer's time from the aligned pclk edge (7 or 10 pclk cycles) counted in clk cycles, and the trials
   cover the time of 16 trials at 709 ps. At 709 ps the sweeps are the released ones. The four pending rows
   are gone.", "Run 025: from 600 to 800 ps every sweep reaches the first cycle allowed, in trial 3, 7 or 8,
   with at least six trials after it; release 1.1's bench still fails at 666 ps as in run 021; at 709 ps both
   benches log the same waits. At 666 ps sign-off's bench passed 14 of 14 runs, coverage 99.2% of lines and
   98.4% of branches, and mutants 29 of 30 and 19 of 20 in control, with the derivative's two survivors.
   Run 026: both grade databases SIGNOFF PASS under the release bars, with 20 of 20 gate-level items."
   G7, "The grade's first layout let the pin placer choose each pin's place within its edge span, as the
   derivative's layout does, and 97 of 273 signal pins came out elsewhere than in the derivative's LEF, so it
   was no drop-in.", serious, "The grade places every signal pin from a table of the derivative's pins
   (``make LANES=6 pin-table``), ahead of the pin placer.", "The view check's drop-in comparison failed on the
   first layout (run 020) and passed on the second: outline and 273 signal pins as in the derivative's LEF
   (run 021)."

Weight hold ECO
===============

The ECO's plan was reviewed by one reader who had no part in it, with the released six-lane block's RTL,
benches, sign-off configurations and measured figures, and gave five findings (E1 to E5). Run 027 is the
ECO's record.

.. csv-table::
   :header: "ID", "Case", "Severity", "Fix", "Covered by"
   :widths: 5, 35, 9, 31, 20

   E1, "The released benches fail on HOLD. The top-level register probe writes 0xFFFFFFFE and 0xFFFFFFFF to
   ``CONTROL`` and expects 0x0 and 0x1, and the register block's bench keeps bit 0 of random writes only.
   Software written for release 1.1 may also write 0xFFFFFFFF.", serious, "The patched benches change their
   register models for bits 1:0 of ``CONTROL`` and for HOLD in the configuration they follow, and nothing else
   in their checks. The interface and the integration notes say that bit 1 was reserved up to release 1.2.",
   "Run 027: the released bench failed the patched RTL on the ``CONTROL`` readback, and the patched bench
   failed the released RTL on the readback and in ``weight_hold``. The patched benches pass the patched RTL
   (top level 11 of 11 runs, register block 20 of 20, solve unit 2 of 2); run 027 names each changed line."
   E2, "After a core reset ``CONTROL`` still reads 0x3 and both weight sets are zero, so a held batch would
   pass its input uncancelled during the very crossing that HOLD protects. A batch with ``CANCEL`` at 0 or a
   pivot failure before a hold does the same.", serious, "The ``adapted`` flag in the solve unit: cleared by
   a core reset and by a batch that delivers zeros, set by one that delivers its own weights. A held batch
   with no adapted set behind it delivers its own weights.", "``weight_hold`` batches 8, 11 and 13 (``CANCEL``
   at 0, a pivot failure and a core reset before a hold) deliver their own weights and the next held batch
   keeps them; the solve unit's bench runs 12 held solves."
   E3, "Keeping ports, pins, pin order, outline and placement lets any wire move, and a chip balanced to
   release 1.1's mean clk latency would not see a moved trunk.", serious, "The frozen table also keeps the
   clock tree and M1 to M7 with their vias, except exactly the new registers and the nets that the ECO adds
   or reconnects. Goals bound the cells added, the nets rerouted and the mean clk latency at SS and FF to
   within 2 ps of release 1.1's.", "Run 027: sign-off's frozen check passes with 9 registers and 89 nets
   excepted; 41 cells added, none moved, 89 nets rerouted; the routing held every other net as special
   wiring. The project's script holds the except list to the ECO's change list and failed on a list with
   one register left out."
   E4, "The lead time of a write of HOLD was unstated, and the tracker sees batch boundaries only through
   ``m_axis_tlast``.", minor, "The interface states that HOLD acts from the first batch accepted after the
   write reaches PENDING, one batch period plus 8 pclk and 12 clk ahead, and that the last write to
   ``CONTROL`` wins.", "``weight_hold`` batches 2 and 5: HOLD written at sample 201 of batch 2 acts from
   batch 3, and cleared at sample 385 of batch 5 from batch 6."
   E5, "Without the six-lane power file the ir check feeds the grid from every top strap, and the leakage
   ECO's frozen table would add its keep of logic and every layer, which a functional change fails.", minor,
   "The configuration includes exactly the locked six-lane limits, the common tables, the modes and the
   six-lane power file.", "Run 027: sign-off's ir check fed from the derivative's 77 and 88 feed points, and
   the frozen check with the ECO's own table."

The reader's smaller doubts came out as follows. Equivalence against a fresh synthesis of the patched RTL
decided every point on the first ECO netlist (sign-off's equiv, and eqcheck in ``make LANES=6
hold-checks``). CI runs the patched RTL's checks in about 4 minutes. A mutant on the ``NONFINITE`` gating
cannot be caught from the ports. Sign-off's draw did not place one there, and the solve unit's bench fails
when that gating is removed.
