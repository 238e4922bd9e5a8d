============================
Kodiak-ECA design review
============================

The plan was reviewed against the requirements by working concrete cases through it, and each fault shown was
fixed in the plan before design work. A second review of the plan added two findings (R1 and R2). The table
below keeps each finding with its failing case, its severity, the fix or the reason for none, and the run that
covers it. Rows O cover ordinary operation, L limits, errors and mode changes, and B budgets. Rows D are
smaller doubts that the review left open, and N is the one point it did not change. Names such as ``workload``
are testbench runs (``+test=NAME``). A run marked "to run" has not yet passed on the design.

.. csv-table::
   :header: "ID", "Case", "Severity", "Fix", "Covered by"
   :widths: 5, 35, 9, 31, 20

   O1, "The Gram sums were conjugated. With x0 = (1, 0), x1 = (j, 1) and s = x1 the solve gave w = (4j,
   3) and a residual of 40, where w = (0, 1) and no residual are right.", serious, "Gram entry (a, b)
   sums conj(x_a) x_b and cross entry a sums conj(x_a) s.", "``line_rate``, the model's least-squares
   check with the two-sample case (to run)"
   O2, "Rotating bin 0 by 32767 lost one LSB above half scale (16385 became 16384).", minor, "Bin 0 is
   the reference itself.", "``full_scale`` (to run)"
   O3, "The apply lane had no delay lines, so the first five samples of a batch read the previous
   batch's reference from a bank that the next batch was writing.", serious, "The apply lane has its
   own phasor ROM, rotators and delay lines, fed in batch order and cleared by a core reset.", "``full_scale``,
   ``core_reset`` (to run)"
   O4, "The matrix was counted at 207 words, and a diagonal-load write applied to no defined batch.", minor, "189
   words. A batch uses the configuration adopted at its first sample.", "``configuration`` (to run)"
   L1, "Gated registers saw no clock edge during reset, so a reset at sample 300 left 300 stale sums
   under 212 new ones.", serious, "Every clock gate is enabled while its domain's reset is asserted,
   and the minimum reset lengths allow for it.", "``core_reset``, ``apb_reset``, the four-state reset
   run (to run)"
   L2, "After a core reset alone the core lost the diagonal load that APB still showed. A reset on one
   side could clear or revive sticky flags, and writes during a core reset were never acknowledged.", serious, "Writes
   take effect at once, a snapshot crosses whenever the handshake is idle, the core asks for one on
   leaving reset and takes no sample until it holds one, and the flags live in the register block.", "``core_reset``,
   ``apb_reset``, ``config_resets``, ``status_resets`` (to run)"
   L3, "A reset near the capture edge could tear the configuration bundle (0x3F800000 taken as
   0x3F000000).", serious, "The snapshot register is never reset and loads only while the handshake is
   idle.", "``config_resets``, the sign-off crossings check (to run)"
   L4, "With one weight set, an output stall of 24,000 cycles delayed the next batch's weights to
   16,724 cycles after its last sample.", serious, "A pending weight set, written when the solve
   ends.", "``backpressure`` (to run)"
   L5, "All pivots could pass while the substitution overflowed to infinity or NaN, with no rule to
   convert it.", minor, "A non-finite weight zeroes the batch's weights and sets ``NONFINITE``.", "``status_flags``
   (to run)"
   B1, "Macro clock energy (7.6 mW an accumulator SRAM) and the macro estimates gave over 10 W/mm2 in
   the lane band, and point feeds at a 40 um pitch would drop 4% to over 10%.", serious, "Supply pins
   on the M9 straps with the drop judged from them, macro clocks gated while idle, the grid sized for
   the sum, and a power budget by region.", "``signoff run --only power,ir`` on the first routed
   database (to run)"
   B2, "Stacked, the two sample-buffer SRAMs needed 168 um of a 137 um edge. Side by side east of the
   lanes they left the apply lane under 2,000 um2.", serious, "The lane band spans the width, and the
   buffers sit above it side by side with one pin channel and the apply lane to their west.", "Floorplan
   script report and the floorplan check in CI (to run)"
   B3, "About 6,800 hold buffers at the macro inputs were not counted, in 10.8 um channels, and a stock
   macro tree can clock SRAMs 150 ps early.", serious, "Macro clock pins hang on the register tree with
   M5 RC, channels are 15 um, and hold buffers count in the density.", "Hold-buffer count after the
   clock tree, FF hold slack, channel density (to run)"
   B4, "With ``scan_en`` held at 1 the timer passes no edge through a clock gate, so the flow repaired
   no shift hold that sign-off then times.", serious, "The flow repairs with one SDC that leaves
   ``scan_en`` free, and the sign-off modes hold it by case analysis.", "Unclocked check in the flow's
   shift session, sign-off shift hold at FF (to run)"
   B5, "The solve estimates disagreed, and row-serial substitution (about 7,650 cycles) overran the
   12,288-cycle batch at 8 lanes.", minor, "A 4-cycle loop, substitution interleaved column by column,
   estimate about 5,500.", "``workload`` (``solve_cycles``) and the bench's bound assertion (to run)"
   D1, "Port behaviour in the synchronizer cycles after ``rst_n`` falls was not stated.", doubt, "Stated
   in the interface (Resets).", "``core_reset`` (to run)"
   D2, "Asynchronous clock groups would remove the crossing bounds.", doubt, "Not used. Every crossing
   has a maximum delay and no hold check.", "Sign-off timing checks (to run)"
   D3, "At 8 lanes the batch period leaves about 2,000 cycles over read-out, solve and apply.", doubt, "Solve
   kept well under 7,000 cycles.", "``workload`` at the chosen ``LANES`` (to run)"
   D4, "The cell count may reach 82,000 below 6 lanes.", doubt, "The first synthesis sets ``LANES``,
   and the SRAM count follows it.", "First synthesis (to run)"
   D5, "A one-cycle read, add and write-back of the accumulators at 709 ps.", doubt, "Both sides of the
   add are registered.", "Placed timing of the lanes (to run)"
   D6, "The platform's don't-use list bars scan flops and ICGs.", doubt, "The flow overrides the
   list.", "Synthesis and scan insertion (to run)"
   D7, "M8 and M9 have no resistance in the platform, and vias from M6 to M7 need a cut pitch.", doubt, "The
   grid script sets their RC and the cut pitch.", "Sign-off IR check (to run)"
   D8, "The single-port matrix bank needs one extra read each round.", doubt, "Scheduled in the
   solve.", "``workload`` (``solve_cycles``) (to run)"
   N1, "At the full input rate a sample takes 32.4 cycles, above the 32 that the requirements derive.", none, "Not
   changed. The 32 cycles are one sample's accumulation, and the read-out of at most 200 cycles a batch
   is stated and bounded by the 32.5 goal.", "``workload`` (``sample_cycles``) (to run)"
   R1, "A second configuration write before a batch boundary missed the next batch, because the
   snapshot could not reload while it waited for the boundary.", serious, "Each snapshot goes at once
   into a PENDING register in clk, which a batch adopts at its first sample.", "``configuration`` (to
   run)"
   R2, "A status event arriving in the pclk cycle of a write of one that clears the same flag had no
   defined outcome.", minor, "The event wins, and ``FAIL_COLUMN`` takes the new column.", "``status_flags``
   (to run)"
