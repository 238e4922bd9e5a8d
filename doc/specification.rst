==========================
Kodiak-ECA specification
==========================

Design
======

Kodiak-ECA cancels the direct-path signal and the clutter in one surveillance beam of a bistatic sensing
receiver. The receiver carries four instances, one a beam. Each instance takes the beam's reference and
surveillance samples at 15.36 MS/s, cuts them into batches of 512 samples, and for each batch it

1. builds an 18-column basis from the reference (six delays, each at Doppler bins -1, 0 and +1),
2. sums the exact Gram matrix of the basis and its cross-correlation with the surveillance signal,
3. solves the normal equations for 18 complex weights by an FP32 Cholesky factorization, and
4. subtracts the weighted basis from the same batch's surveillance samples and emits the residual.

The block is hardened flat on ASAP7 at 1.41 GHz (709 ps). The requirements that bind it are in the Kodiak-ECA
requirements, and where this specification and the requirements differ, the requirements hold. Ports, the
stream formats, the register map and the outcome wherever requests meet are in the Kodiak-ECA interface.

The rounding and the order of each operation are fixed below to make the output bit exact. The reference model
in ``model/`` follows these rules, and the testbench compares the design with it.

The RTL is frozen from commit 30b839f on; a later change needs a reason from a report, a review or a failing test.

Sizes set after the first synthesis
-----------------------------------

The lane count ``LANES`` is the sizing parameter (accepted range 3 to 8). It was set after the first synthesis
to the value whose cell count comes nearest 82,000, and the scan chain count ``SCAN_CHAINS``, the cell count
and the die size follow from it. Every figure below is given for these sizes, and the six-lane derivative
(section Six-lane derivative) states where its own differ. If you change LANES, the batch
timing below scales with C.

==========================  ============================================  ============================================
Item                        Release 1.0                                   Six-lane derivative
==========================  ============================================  ============================================
``LANES``                   5 (82,709 cells at 5 lanes, 76,172 at 4,      6
                            first synthesis)
C                           38 cycles a sample                            32 cycles a sample
``SCAN_CHAINS``             40 (39 clk chains of at most 481 flops, one   43 (42 clk chains of at most 465 flops, one
                            pclk chain of 154)                            pclk chain of 154)
Cells, last synthesis       82,559                                        87,781
Die                         207.36 by 138.24 um (28,665 um2)              213.84 by 142.56 um (30,485 um2)
==========================  ============================================  ============================================

Data flow and units
===================

Samples enter on the west edge and the residual leaves on the east edge. Each unit below is one module.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``stream_input``
     - Accepts beats into a 4-entry skid FIFO, counts the sample index 0 to 511, writes the sample buffer
   * - Batch control
     - ``batch_control``, ``read_out``, ``solve_timer``
     - Sample slots, the interlocks, adoption of PENDING, the read-out of the sums and the solve latency count
   * - Basis generator
     - ``basis_generator``
     - Phasor ROM, two rotators, three delay lines of six taps, and the broadcast register that holds the
       18 basis values and the surveillance value of a sample
   * - Accumulation lanes
     - ``accumulation_lane``
     - ``LANES`` copies, each pair fed by a ``broadcast_copy``. Each has a pipelined copy of the broadcast, an operand select, four 16 by 16
       multipliers, two 48-bit adders and two 64x64 two-port accumulator SRAMs (real and imaginary parts)
   * - Lane schedule
     - ``lane_schedule``
     - Constant table from slot and lane to accumulation index
   * - Solve unit
     - ``solve_unit``
     - Loader (int48 to FP32, diagonal load), FP32 complex multiply-add, reciprocal square root, row
       accumulator file, two 256x64 matrix SRAMs that alternate by batch
   * - Apply lane
     - ``apply_lane``
     - Two weight sets (in use and pending), its own phasor ROM, rotators and delay lines, two complex
       multiply-accumulates of 20 by 16 bits, rounding and saturation, output FIFO
   * - Output stage
     - ``stream_output``
     - The ``m_axis`` register
   * - Sample buffer
     - ``sample_buffer``
     - Two 256x128 SRAMs, one batch each, two samples a word
   * - Register block
     - ``apb_registers``
     - APB slave and registers, with the crossings ``config_crossing`` and ``status_crossing``
   * - Wrappers
     - ``sram_64x64_2p``, ``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``synchronizer``,
       ``reset_synchronizer``
     - Hold the kit macros and cells that the functional RTL needs

A batch passes through the units in this order. The input stage writes each sample into the sample buffer and
passes it to the basis generator. The generator loads the broadcast register once a sample, and the lanes
spend ``C`` cycles on the sample while the register holds. After the batch's last sample, the lanes are read
out into the solve unit, which factors the matrix and sends 18 weights to the apply lane. The apply lane then
reads the batch back from the sample buffer, forms the same basis again and emits the residual.

Arithmetic
==========

The column index is c = 3d + (k + 1), for delay d = 0 to 5 and Doppler bin k = -1, 0, +1. The sample index n
runs from 0 to 511 within a batch.

Doppler rotation
----------------

The phasor of bin k at index n is ::

    P_k(n) = round(32767 cos(2 pi k n / 512)) + j round(32767 sin(2 pi k n / 512))

with rounding half away from zero. The values sit in a quarter-wave ROM of 16-bit entries. Because this
rounding is symmetric about zero, mirroring the index and the sign gives all P_k(n) without error, and
``P_-1(n)`` is the conjugate of ``P_1(n)``.

For bins -1 and +1 the rotated reference r_k(n) is the exact complex product ref(n) P_k(n), after which each
part x becomes (x + 2^14) >> 15 (an arithmetic shift, which rounds ties up) and is saturated to [-32768,
32767]. Bin 0 is the reference itself, r_0(n) = ref(n), with no multiplier, because rounding by 32767 would
lose one LSB above half scale.

Basis column c is x_c(n) = r_k(n - d). Each bin is rotated once a sample, and a delay line passes the result
to the six delays. The delay lines run on across batch boundaries and are zero after a core reset. The first
five samples of a batch therefore use the previous batch's rotated values. The apply lane has a separate ROM,
rotators and delay lines. Because they are fed from the sample buffer in batch order, they hold the same
values that the lanes used.

Sums
----

The lanes sum 189 complex entries a batch, each in exact 48-bit two's complement.

================================  ==========================  =====================
Entry                             Accumulation index a        Sum over the batch
================================  ==========================  =====================
Gram (p, q), 0 <= q <= p <= 17    p(p + 1)/2 + q, 0 to 170    conj(x_p(n)) x_q(n)
Cross c, 0 to 17                  171 + c, 171 to 188         conj(x_c(n)) s(n)
================================  ==========================  =====================

With x = a + bi and y = c + di, conj(x) y = (ac + bd) + (ad - bc)i. Each product is exact (33 bits). A batch
needs at most 42 bits, and a sum cannot overflow. The solve then gives the least-squares weights of X^H X w =
X^H s.

Lane l carries index a = t LANES + l in slot t (t = 0 to C - 1) and keeps it in word t of its two SRAMs, real
part in one and imaginary part in the other (bits 47:0). Indices of 189 and above are idle slots. The first
sample of a batch writes its product without reading the old sum.

Loader
------

The read-out sends the 189 sums to the solve unit in index order, a = 0 to 188 (lane a mod LANES, word a div
LANES). Each part of each sum is converted to FP32 with round to nearest even. The real part of each diagonal
entry (p = q) then takes one FP32 addition of the batch's ``DIAG_LOAD``. The imaginary part of a diagonal
entry is kept as converted and is not used.

FP32 rules
----------

The FP32 operations of the solve unit follow these rules.

* Results are rounded to nearest even.
* A subnormal input is read as zero with its sign.
* A result is rounded as IEEE 754 rounds it, subnormal steps included. If the rounded result is subnormal
  (below 2^-126) it is flushed to zero with the sign of the exact result.
* A result too large for FP32 becomes infinity of its sign.
* A NaN result is 0x7FC00000. Otherwise infinities and NaN follow IEEE 754. For example, inf - inf,
  0 times inf and the square root of a negative number give NaN.
* An exact zero sum is +0 (x - x = +0), and (-0) + (-0) = -0.

Cholesky factorization
----------------------

The columns j = 0 to 17 are factored in order. Entry (i, j), i >= j, starts from A(i, j) and subtracts the
terms t_k = L(i, k) conj(L(j, k)) for k = 0, 1, ..., j - 1, in that order. With L(i, k) = a + bi and L(j, k) =
c + di, each term is formed first as ::

    t.re = round(round(ac) + round(bd)),    t.im = round(round(bc) - round(ad))

and the running value then takes one rounded subtraction a part, v.re = round(v.re - t.re) and v.im =
round(v.im - t.im).

The pivot d_j is v.re of the diagonal entry. If d_j passes the pivot check below, the reciprocal square root
is taken as two correctly rounded operations, s_j = sqrt(d_j) and then r_j = 1 / s_j. The off-diagonal entries
are L(i, j) = (round(v.re r_j), round(v.im r_j)) for i > j. The matrix bank keeps r_j in place of L(j, j).

Substitution
------------

Forward substitution solves L y = c for the cross vector c. ::

    y_i = (c_i - sum of L(i, k) y_k for k = 0 to i - 1, ascending) times r_i

With L(i, k) = a + bi and y_k = c + di, the term is (round(round(ac) - round(bd)), round(round(ad) +
round(bc))), and each subtraction from the running value is rounded.

Back substitution solves L^H w = y. ::

    w_i = (y_i - sum of conj(L(k, i)) w_k for k = 17 down to i + 1) times r_i

With L(k, i) = a + bi and w_k = c + di, the term is (round(round(ac) + round(bd)), round(round(ad) -
round(bc))). In both directions the final scaling is two rounded products by the real r_i.

Pivot and non-finite checks
---------------------------

A pivot passes only if it is a positive normal number. Zero of either sign, a negative value, infinity and NaN
fail it. At the first failing column j the factorization stops, all 18 weights of the batch are zero, and the
batch reports ``pivot_fail`` with column j.

If all pivots pass but any part of any w_i is infinite or NaN, all 18 weights are zero and the batch reports
``nonfinite``. Only w is checked. An intermediate y that overflows shows up in w.

Weight conversion
-----------------

Each part of each w_i is rounded to nearest even to signed 20-bit fixed point with 16 fraction bits and
saturated to [-2^19, 2^19 - 1], which is about -8 to +8. A saturation in any part reports ``weight_sat``.

When the batch's ``CANCEL`` bit is 0, the factorization still runs and still reports a pivot failure, but the
substitutions are skipped, so its solve latency is shorter, and the weights are zero and neither ``nonfinite`` nor
``weight_sat`` is reported. The output then equals the surveillance input.

Apply
-----

The residual of sample n is ::

    e(n) = s(n) 2^16 - sum over c of w_c x_c(n)

computed exactly, with the complex product (a + bi)(c + di) = (ac - bd) + (ad + bc)i. Because the sum is
exact, its order is free. Each part is then (e + 2^15) >> 16, which rounds half up at the integer position,
and is saturated to [-32768, 32767].

Batch timing
============

The lanes share the 189 accumulations of a sample, and a sample takes C = ceil(189 / LANES) cycles. The basis
register is loaded once a sample and holds for all C slots. The broadcast to the lanes therefore changes once
in C cycles.

=====================  ======  ======  ======  ======  ======  ======
LANES                       3       4       5       6       7       8
=====================  ======  ======  ======  ======  ======  ======
C (cycles a sample)        63      48      38      32      27      24
Batch period, 512 C    32,256  24,576  19,456  16,384  13,824  12,288
=====================  ======  ======  ======  ======  ======  ======

At five lanes a sample takes 38 cycles, or 37 MS/s, against the line rate of 15.36 MS/s (one sample every
91.8 cycles). The input FIFO hides the read-out at the line rate.

Phases of a batch
-----------------

==============  ==========================================
Phase           Cycles at five lanes
==============  ==========================================
Accumulation    38 a sample, 19,456 a batch
Read-out        208 a batch, the lanes' drain and 189 beats
Solve           4,392 measured, bound 12,000
Apply           9 a sample, 4,608 a batch
==============  ==========================================

In the lanes the SRAM read data is registered before the 48-bit add, and the sum is registered before the
write. No cycle holds both a macro access and the add. The read-modify-write of one entry spans about 6
cycles, well under the C cycles between two visits. The read-out starts when the batch's last sample has left
the lanes and the solve unit has a free matrix bank, and the lanes take no sample meanwhile. The apply lane
runs two complex multiply-accumulates a cycle over the 18 columns, and output backpressure stalls only the
apply.

The sustained rate at the full input rate is C cycles a sample plus 208 cycles a batch (the lanes' drain and
the read-out): 19,664 cycles a batch at five lanes (512 x 38 + 208) and 16,592 at six (512 x 32 + 208). After
the last slot of a batch the lanes drain, and batch control holds the read-out until the last write-back has
reached the SRAMs. Only then come the 189 read-out beats. At five lanes the testbench measures 38.4 cycles a
sample.

Solve schedule
--------------

The loop that limits the solve is the rounded subtraction of a term from the running value, one FP32 addition
of about 4 cycles with operand forwarding. A term's products and sum take about 8 more cycles, outside that
loop. Because the rows of one column are independent, the solve unit issues the terms round robin over the
rows of a column (for k, for i = j to 17), and one term enters the pipeline a cycle. A column with fewer rows
than the loop latency (the last three) waits on an interlock. A row accumulator file holds the running values
of the current column.

The substitutions go column by column. When y_k is known, each row i > k subtracts its term k. The rows thus
interleave while each keeps its term order. Back substitution does the same with k descending.

The single-port matrix bank gives one access a cycle. Each round k of a Cholesky column needs one extra read
of L(j, k) besides the reads of L(i, k), and each L(i, j) and r_j is written back.

=======================================================  ===========================
Step                                                     Cycles (plan estimate)
=======================================================  ===========================
Drain of the input FIFO and lanes after the last sample  up to about 140
Read-out, the lanes' drain and 189 beats                 208 (measured)
Cholesky, 969 terms and 18 reciprocal square roots       about 3,400
Forward and back substitution, 306 terms                 about 1,700
Weight conversion and delivery                           about 50
Solve latency, estimate                                  about 5,500, bound 12,000
Solve latency, measured (``workload``, largest)          4,392
=======================================================  ===========================

With one term a cycle, the 969 Cholesky terms take about 1,070 issue cycles, because the last three columns
wait on the loop. The rest of the Cholesky figure is the reciprocal square root, the pipeline drain and the
write-back of each column. The measured solve latency of 4,392 cycles is 20% under the estimate. It is kept
well under 7,000 so that at eight lanes the solve latency and the apply (about 9,200 cycles) would also fit
within the 12,288-cycle batch period.

Solve latency
-------------

The solve latency of a batch runs from the cycle in which its 512th sample is accepted at ``s_axis`` to the
cycle after the solve unit's ``weights_done``, which is the first cycle in which the apply lane holds all 18
weights. It is counted in clk cycles, saturates at 65,535 and is reported in ``SOLVE_CYCLES``. It must be at
most 12,000 cycles, to hold the receiver's latency budget (Kodiak-ECA requirements, Targets).

Double buffers and interlocks
-----------------------------

Read-out, solve and apply of a batch overlap the accumulation of the next. Four interlocks keep them apart.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Resource
     - Taken
     - Freed
     - Who waits
   * - Lanes
     - First sample of a batch leaves the FIFO
     - End of the batch's read-out
     - The next batch's first sample
   * - Sample-buffer bank b mod 2
     - First sample of batch b leaves the FIFO
     - End of the apply of batch b (its last sample processed; beats waiting for the sink do not hold the bank)
     - The first sample of batch b + 2, then the FIFO and ``s_axis_tready``
   * - Matrix bank
     - ``load_start`` of a batch
     - ``weights_done`` of that batch
     - Read-out, when both banks hold unsolved batches (``load_ready`` is 0)
   * - Pending weight set
     - ``weights_done`` of batch b
     - End of the apply of batch b - 1 (the set becomes the one in use)
     - Nobody. The sample-buffer interlock guarantees that it is free when weights arrive.

Because the pending weight set is separate, output backpressure never delays a solve. A long stall of
``m_axis_tready`` holds the apply of batch b and with it bank b mod 2. The input then stops at the first
sample of batch b + 2, and no sample is lost. Read-out, solve and apply must end within one batch period, or
the input stalls. They need about 9,200 cycles of the 19,456 at five lanes.

Configuration in force
----------------------

A batch uses the configuration (``CANCEL`` and ``DIAG_LOAD``) that the core adopts in the cycle in which the
batch's first sample is accepted at ``s_axis``. The core adopts whatever its PENDING register holds then, and
the batch keeps that configuration through its solve and apply. A write in mid-batch therefore applies from
the next batch on. In the weight hold database ``HOLD`` is adopted with them.

Measured figures
----------------

The testbench prints two figures in its workload run, where the input is always valid and the output always
ready. ``sample_cycles`` is the number of clk cycles per accepted sample from the first sample of batch 2
(batches count from 0 after a reset) to the last sample of the final batch. ``solve_cycles`` is the largest
solve latency in the run.

==================  ==========================  ===============  ========  ======
Figure              Sign-off goal               Limit            Measured  Result
==================  ==========================  ===============  ========  ======
``sample_cycles``   ``bench_sample_cycles``     at most 38.5     38.4      met 
``solve_cycles``    ``bench_max_solve_cycles``  at most 12,000   4,392     met
==================  ==========================  ===============  ========  ======

The sample goal follows the lane count. At five lanes, as set at the first synthesis, the accumulation takes
ceil(189/5) = 38 cycles a sample, and the batch's read-out adds the rest of the allowance.

Clocks and modes
================

==========  ============  =============  ======================================
Clock       Period, func  Period, shift  Domain
==========  ============  =============  ======================================
``clk``     709 ps        10 ns          Everything except the register block
``pclk``    10 ns         10 ns          APB slave and registers
==========  ============  =============  ======================================

The two clocks are asynchronous. ``clk`` may run at any period from its rated one (709 ps, 666 ps in the
1.5 GHz grade) to 3 ns, with ``pclk`` at 10 ns. Clock uncertainty is 21 ps for setup and 8 ps for hold, and
cells and nets are derated by 5% early and late. The SRAM macros have a typical view only. They are derated by
10%, and any timing or power figure that rests on them is an estimate.

==========  =========================  ==============================================
Mode        Constraints                Case analysis
==========  =========================  ==============================================
``func``    ``constraints/func.sdc``   ``scan_en`` = 0
``shift``   ``constraints/shift.sdc``  none (``scan_en`` free), both clocks at 10 ns
==========  =========================  ==============================================

The ``shift`` mode leaves ``scan_en`` free and times it against each clock at half the shift period, into the
scan enable of every scan flop and the test enable of every clock gate. With ``scan_en`` held at 1, the test
enable of each clock gate would be 1, a timer would pass no edge through it, and neither those paths nor the
shift paths of gated registers would be timed. The flow repairs timing with ``constraints/flow.sdc``, which
leaves ``scan_en`` free as well and gives it 14 core periods.

Resets
======

``rst_n`` resets the core and ``presetn`` the register block. Both are active low and asynchronous at the
pins. Each is synchronized in its domain by ``reset_synchronizer`` (two flops), which stretches the
active-high internal reset by two more cycles after the pin rises. All flops reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. Each clock must therefore run while its reset is asserted. The
clock gates are enabled while their domain's reset is asserted, which lets gated registers see edges and reset
too.

===========  ================  ==============  ===========================
Pin          Minimum low time  Internal reset  Domain
===========  ================  ==============  ===========================
``rst_n``    16 clk cycles     ``core_reset``  Core, everything but APB
``presetn``  4 pclk cycles     ``apb_reset``   Register block
===========  ================  ==============  ===========================

Each internal reset asserts at the 3rd or 4th rising edge of its clock after the pin falls, and ends at the
5th or 6th rising edge after the pin rises. The minimum lengths cover the synchronizer, the one-cycle latency
of the clock gates and the handshake flops of the crossings, with margin. During operation you can assert the
two resets in any order and overlap them. At power-up, assert both for at least these lengths with both clocks
running. At power-up, keep ``presetn`` low until ``rst_n`` has been low for at least 5 clk edges, so that
the two resets overlap (see Integration).

The stream ports follow ``core_reset`` at once. The rest of the core takes it through two register stages, a
root and one copy in each unit, lane pair and lane, so it enters and leaves reset two clk cycles after the
ports close and open. Every register still sees the full reset length, so the minimum low time is unchanged.

A core reset alone returns the whole datapath to idle. The sample index returns to 0 and the FIFOs empty, the
delay lines become zero, both weight sets are marked empty (every weight is written again before a batch uses
it), and a partial batch's sums are discarded. A batch in read-out or solve is dropped without a status event,
and the rest of a batch in apply is not emitted. The register block is untouched. On leaving reset, the core
asks the register block for the configuration and takes no sample until it holds one (``config_valid``).
``s_axis_tready`` rises one clk cycle after ``config_valid``. The Kodiak-ECA interface gives the time from
the end of a core reset to ``config_valid``.

An APB reset alone returns the registers to their defaults and clears the sticky flags. The core keeps
running. The defaults then cross to the core like any write and apply from the next batch that starts after
they arrive.

The Kodiak-ECA interface gives the port behaviour during and after each reset, in each phase of a batch.

Clock-domain crossings
======================

Configuration and status cross between ``pclk`` and ``clk`` by four-phase request and acknowledge handshakes.
The request and acknowledge bits pass two-flop ``synchronizer`` instances, and the data bundle stays unchanged
while its request is up.

Configuration
-------------

An APB write takes effect in the registers at once. A write to ``CONTROL`` or ``DIAG_LOAD``, and the end of an
APB reset, mark the configuration dirty. When the handshake is idle and the configuration is dirty, the pclk
side loads the snapshot register ``{CANCEL, DIAG_LOAD}``, clears dirty and raises the request. The clk side
copies the snapshot into its PENDING register at once and acknowledges. A write that arrives while a transfer
is under way marks dirty again and is sent as soon as the handshake is idle. The core adopts PENDING at a
batch's first sample. The Kodiak-ECA interface gives the measured crossing times, and a configuration write
made at least 8 pclk plus 12 clk cycles before a batch's first sample is used by that batch.

The snapshot register is never reset and is loaded only while the handshake is idle. A reset on either side
therefore cannot change it while the other side captures it, and no torn value can be adopted. After a core
reset PENDING is empty, and the core raises a request level that the pclk side synchronizes and treats as
dirty.

Status
------

When the weights of a batch are done, the core forms a status event of ``pivot_fail``, ``fail_column``,
``nonfinite``, ``weight_sat`` and the solve latency. It is loaded into a message register, which is never
reset and is loaded only while its handshake is idle, and is sent by the same scheme. If a second event
arrived while one still waited, the flags would be ORed and the column and cycles taken from the newer one.
That cannot happen at the specified rates, because solves end thousands of clk cycles apart and a transfer
takes a few hundred at most.

On the pclk side an event sets the sticky flags it carries, sets ``FAIL_COLUMN`` when it carries a pivot
failure, writes ``SOLVE_CYCLES`` and increments ``BATCH_COUNT``. The sticky flags live only in the register
block. A write of one clears a flag at once, but an event that arrives in the same pclk cycle wins, and the
flag stays set.

Timing of the crossings
-----------------------

Each crossing path (the snapshot and message registers, and each request or acknowledge bit into its first
synchronizer stage) is bounded by ``set_max_delay -ignore_clock_latency`` of 709 ps with ``set_false_path
-hold``. The clocks are not declared as asynchronous groups, which would remove the bound. ``rst_n`` and
``presetn`` are bounded the same way into the first stage of their synchronizers.

Scan and clock gating
=====================

The design is full scan. Each flop is swapped for its scan twin after the floorplan, and the chains are
stitched by location after the first global placement. After the clock tree they are stitched again, a group of
flops on one clock net at a time, so that few neighbours in a chain hang on different leaves (run 010). A chain
holds at most 500 flops, all of one clock, and needs no lockup latch. The design has 40 chains: 39 on ``clk``
of at most 481 flops and one on ``pclk`` of 154. ``scan_in`` and ``scan_out`` are ports of the RTL
(``scan_out`` is tied to 0 there). Chains shift at 100 MHz in ``shift`` mode.

A register group that shares an enable (8 bits or more) is clocked through ``clock_gate``, one ICG cell whose
test enable is ``scan_en`` and whose enable is the group enable ORed with the domain's reset. The SRAM
wrappers gate each macro clock pin while that port is not accessed. The snapshot and message registers are
gated by their load enable alone, since they have no reset.

No gate enable depends on an input port or on a single flop of large fan-out, because a gate checks its
enable against the early clock at the gate, which stands 130 to 150 ps ahead of its registers in the tree. The
few registers that load on a stream handshake (the output register and the input's pointers and sample index)
take a plain enable instead. The core reset reaches the gate enables through a registered copy in each unit,
lane pair and lane.

Floorplan
=========

The die is a 3:2 rectangle, wider than tall, with signals on M1 to M7 and the chip's grid on M8 and M9. The
input stream's pins are on the west edge and the output stream's on the east edge. APB, scan, ``clk`` and
``rst_n`` are on the north edge.

Size
----

The plan was sized for six lanes. Release 1.0 has five, and the six-lane derivative is built from the same RTL.

==================================  ============  ================  ===================
Item                                Plan          Release 1.0       Six-lane derivative
==================================  ============  ================  ===================
Accumulation lanes                  6             5                 6
Synthesized cells                   about 82,000  82,559            87,781
Cells after routing                 n/a           89,725            not built yet
Cell area after routing (um2)       about 11,000  14,135            not built yet
SRAM macros                         16            14                16
Accumulator SRAMs, 8.36 by 28 um    12            10                12
Macro area (um2)                    7,020         6,554             7,022
Die (um)                            205 by 137    207.36 by 138.24  213.84 by 142.56
Die area (um2)                      about 28,000  28,665            30,485
Hold buffers after routing          about 6,800   2,020             not built yet
==================================  ============  ================  ===================

Release 1.0's figures are those of its routed database in run 011, which the release run 012 rebuilt unchanged,
and its hold buffers are counted by class in run 010. The derivative's figures come from its first synthesized
netlist and its floorplan. The cell area after routing includes the hold buffers and the clock tree. It is
larger than the plan's because the solve unit is about three times the plan's share of cells.

The die is a 3:2 rectangle sized from the synthesized netlist at 66% starting utilization of cells and macros.
Its sides are rounded to whole steps of eight rows (2.16 um), which also keeps the macro pins on M4 tracks.
Release 1.0's netlist, unchanged since run 007, holds 12,275 um2 of cells and 6,554 um2 of macros, which fill
65.7% of its die. The derivative's first netlist holds 13,033 um2 of cells and 7,022 um2 of macros by
synthesis's report (20,055.5 um2). ``flow/floorplan.py`` sizes the die from the LEF outlines of the cells and
macros, which it counts as 20,198 um2, so 66% needs about 30,600 um2. Rounding the sides gives 213.84 by
142.56 um, which those outlines fill to 66.3%. The derivative keeps this die whatever later netlists hold, and
sign-off holds it there as a goal on ``die_area_um2``.

Regions
-------

The pins of each macro are on one vertical edge (M4), and each macro faces the logic that uses it. The macros
obstruct M1 to M4 only, and signals cross them on M5 to M7. The macros are placed by ``flow/floorplan.py``,
which reads the die and macro sizes by query and reports overlaps, pin facing and channel widths.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Place
     - Contents
   * - Lane band
     - South, y from 0 to about 45 um, whole width
     - The accumulator SRAMs as five lane pairs at a 41.5 um pitch. The real-part SRAM is mirrored to turn
       both pin edges toward a channel of about 24.7 um (the plan had 15 um), which holds that lane's read
       registers, adders and hold buffers. The backs of neighbouring pairs stand one to two sites apart, to
       keep the macros' M1 to M3 obstructions at spacing. The rest of the lane sits above its pair.
   * - Basis generator
     - Centre, above the lane band
     - Broadcast register, placed centrally to feed both halves of the lane band
   * - Input stage
     - West of the basis generator
     - Skid FIFO and sample index, beside the west pins
   * - Solve unit
     - North centre
     - The two matrix SRAMs flush with the north edge, pins facing a 20 um channel between them, and the
       loader facing the lanes
   * - Sample buffer
     - North east, from y = 54 um to the north edge
     - The two SRAMs side by side, one mirrored, flush with the east edge. Both pin edges face one 15 um
       channel that holds their read and write registers
   * - Apply lane
     - West of the sample buffer
     - The east output pins stand between the lane band's macros and the sample buffer
   * - Register block
     - North west
     - Beside the APB pins

The lane band and the sample buffer stack to 138 um, the full height, with 26 um of rows between the lane
macros and the sample buffer.

Clock tree
==========

The clock tree of ``clk`` is built over its registers, and ``pclk`` has a small tree over the register block.
The clock wires are given M5's RC for the tree, and the constraints are read again after the tree, with clocks
propagated. The registers at the stream ports sit near the mean clock arrival, from which the port budgets
count.

Each of the 24 macro clock pins hangs on its wrapper's clock gate. After the tree is built, ``flow/cts.tcl``
moves each gate up the register tree behind a clock buffer of its own. It tries each tree net up to six levels
above the gate's leaf and keeps the one with the best hold slack at the macro's inputs, up to 20 ps, with
setup at the macro's inputs and outputs breaking ties. Every gate settles four or five levels up, so that the
SRAMs are clocked 78 ps (SS) and 46 ps (FF) ahead of the mean register (runs 010 and 011).

=============================================  ============
Figure (sign-off at SS, run 011)               Value
=============================================  ============
Mean clock latency of ``clk``                  314 ps
Skew of ``clk``                                51.3 ps
Largest clock slew                             35.3 ps
Spread of the port registers about the mean    17.7 ps
=============================================  ============

The latency is set by the number of levels. The large clock gates need three or four buffer levels below them
(the solve unit's engine gate drives 3,777 registers), and the rest of the tree is balanced to them. Wire is
under 10% of the latency.

Each macro input needs 50 ps of hold at every corner plus the 8 ps of uncertainty. The macro clock-to-output is
218 ps (240 ps derated, from the typical view) and its setup is 50 ps. Macro outputs are therefore registered
before any logic, and macro inputs are driven from flops. Hold is repaired at the fast corner with buffers.
Because the SRAMs are clocked ahead of the registers that drive them, and the scan chains are stitched again
along the tree (Scan and clock gating), 2,020 hold buffers stand after routing, against 6,650 before run 010.
Of these, 397 are at SRAM inputs, 410 at scan inputs and 1,188 at functional D inputs, with 25 others. Most
functional ones come from the repair at global routing to the flow's hold margin of 10 ps. The margin is kept,
because a block's hold reads 4 to 6 ps worse in flat timing at the chip than alone.

Power
=====

Grid
----

The grid has M1 and M2 rails, M5 pairs every 2.7 um, M6 and M7 straps every 5.4 um, and M8 and M9 straps on
the chip grid's 20 um pitch (M8 2 um wide, M9 1.6 um wide). The supply pins are the M9 straps, where the chip's
grid lands, and the static IR drop is judged from them. It must be at most 3% of each rail (21 mV at the
typical corner's 0.7 V). The drop above the M9 straps belongs to the chip. Macro supply pins (M4) are joined
to the core's M6 straps by a macro grid of M5 pairs every 1.08 um over each macro. Because the platform gives
M8 and M9 no resistance, the grid script sets their RC, and vias between M6 and M7 use a cut pitch.

Budget by region
----------------

Sign-off counts each macro's Liberty clock energy of 1.345 pJ a clock edge and adds the requirements' macro
estimates on top (1.5 mW for a 64x64, 3 mW for a 256x64 and 5 mW for a 256x128 macro). At 1.41 GHz a clock pin
that toggles in each cycle costs 3.8 mW, and an accumulator SRAM clocked on both ports in every cycle would
draw 7.6 mW. The wrappers gate each macro clock while it is idle. The matrix banks then draw clock energy at
most during the solve (about a fifth of a batch period), and the sample buffers for 512 accesses a batch.

The figures below are sign-off's power of the routed database (TT, 0.7 V, activity of the ``workload`` run at
the full input rate), split by placement region. They are estimates, because they rest on typical-only SRAM
models. Clock tree buffers count in the region where they are placed.

=====================================  ===========  ==============  =====  =====  ========
Region                                 Macro clock  Macro estimate  Logic  Total  Density
                                       (mW)         (mW)            (mW)   (mW)   (W/mm2)
=====================================  ===========  ==============  =====  =====  ========
Lane band, 207 by 45 um                68.7         15              23.3   107.0  11.5
Solve unit                             0.6          6               1.3    7.9
Sample buffer and apply lane           0.4          10              2.5    12.9
Basis generator, input stage and rest                               5.9    5.9
Whole block, 207 by 138 um             69.7         31              33.0   133.7  4.7
=====================================  ===========  ==============  =====  =====  ========

The lane band holds four fifths of the power in a third of the area, and the grid is densest there. The
plan's budget for six lanes was 183 mW.

Six-lane derivative
===================

The derivative ``kodiak_eca_lanes6`` is the plan's own size: six lanes, 16 SRAMs and 32 cycles a sample. It is
built from the same RTL with ``KODIAK_ECA_LANES6`` defined, which sets ``LANES`` to 6 and ``SCAN_CHAINS`` to
43 (``make LANES=6``). The module keeps the name ``kodiak_eca``. Interfaces, clocks, modes, constraints and
limits are release 1.0's, except the scan width, the outline and the sustained-rate goal of at most 32.5
cycles a sample (32 for the accumulation plus the read-out).

Outline
-------

The outline is fixed at 213.84 by 142.56 um (30,485 um2) from the derivative's first synthesized netlist, as
the Size table derives it, and the floorplan check holds the die to it.

Lane band
---------

Six pairs at release 1.0's pitch of 41.5 um would need 249 um, more than the width. The band is therefore laid
out anew from the data flow. Each lane reads both of its SRAMs in a slot, adds the 48-bit product and writes
the sum back in the next cycle, so its read registers, adders and write registers must sit between its two pin
edges. The basis broadcast register, by contrast, feeds every lane once a slot through its three pair copies,
and can sit at the centre of the band above the macros.

=========================================  ===============================================================
Item                                       Value
=========================================  ===============================================================
Pair pitch                                 213.84 / 6 = 35.64 um
Accumulator SRAM                           8.36 by 28 um, pins on one vertical edge (M4)
Pair                                       Real-part SRAM mirrored at the pitch's west end (pins east),
                                           imaginary-part SRAM at its east end (pins west)
Lane channel                               35.64 - 2 x 8.36 - one site = 18.86 um by 28 um (528 um2)
Gap between neighbouring pairs' backs      one site (0.054 um), which keeps the M1 to M3 obstructions at
                                           spacing
Band height                                about 45 um, macros from y = 0 to 28 um
=========================================  ===============================================================

The channel is 6 um narrower than release 1.0's 24.7 um, so it holds the loop and its hold buffers, while each
lane's multipliers sit above its pair. After placement (run 015) the channels are filled to 35% to 67%, the
whole band to 59% and the sample buffer's channel to 50%, against 41% to 65% and 58% in release 1.0. Of the
1,152 read and write registers of the six loops, 1,129 lie in their own channel. The three pair copies of the
broadcast register sit together at the band's centre (x of 107 to 117 um, y of 50 to 53 um).

Power grid
----------

A sixth lane raises the band's power density about 1.16 times. On release 1.0's strap offset of 5 um the last
M8 and M9 straps end at x = 205 um, which would leave the east pair's outer SRAM fed sideways. The derivative
centres the pattern of M8 and M9 straps on the die instead. The first strap stands 1.92 um from the west edge
and 1.28 um from the south edge, so a strap of one net lies over each edge SRAM and one of the other net
within 3.6 um of it. The feed points for sign-off are the crossings of those straps (``scripts/power_sources.py``
writes them from the floorplan). The rest of the grid is release 1.0's.

Before routing, ``make LANES=6 grid-drop`` estimated the drop from the placed design at 0.7 V, with the
macros' clock energy and estimates and an activity of 0.11, and projected it to sign-off by the ratio that
release 1.0's placed and routed databases gave (0.82 for VDD and 0.86 for VSS). The estimate does not need a
stronger band grid (run 014), and sign-off of the routed database then read 1.87% on VDD and 1.35% on VSS at
153.7 mW, of which the SRAMs draw 115.1 mW (run 016, estimates).

======================================  ==================  ==================
Place                                   VDD, projected (%)  VSS, projected (%)
======================================  ==================  ==================
West pair, real-part SRAM               1.77                0.96
West pair, imaginary-part SRAM          1.33                1.36
East pair, real-part SRAM               1.54                1.15
East pair, imaginary-part SRAM          1.23                1.24
East sample buffer                      0.26                0.28
======================================  ==================  ==================

Scan and clock tree
-------------------

The derivative has 19,524 flops on ``clk`` and 154 on ``pclk``. They take 42 ``clk`` chains of 464 or 465 flops
and one ``pclk`` chain, 43 in all. The 12 accumulator SRAMs have two clock gates each, so 28 macro clock gates
take their place in the register tree by the search of the Clock tree section.

1.5 GHz grade
=============

The grade ``kodiak_eca_lanes6_1500`` is the six-lane derivative closed at a ``clk`` period of 666 ps (1.5 GHz
is 666.7 ps, rounded down to a whole picosecond), as a physical drop-in for it. It is built from the same RTL
with the same define (``make LANES=6 GRADE=1500``, into ``build/lanes6_1500/``) and keeps the derivative's
ports, outline, pin positions, M8 and M9 grid and feed points, scan chains, modes, clocks and constraints. Only
the core period and the bounds that follow it change: the constraints take the period from the grade's modes,
and the longest crossing bound is one core period, 0.666 ns. The ``pclk`` and scan shift periods stay at
10 ns. At 32.39 cycles a sample the grade takes 46.3 MS/s.

Budgets at 666 ps
-----------------

========================================  ==========================  ==========================
Item                                      Derivative (709 ps)         Grade (666 ps)
========================================  ==========================  ==========================
Setup and hold uncertainty                21 ps and 8 ps              21 ps and 8 ps
Input stream after its 320 ps             368 ps                      325 ps
Output stream before its 285 ps           403 ps                      360 ps
Port registers about their mean arrival   at most 35.45 ps            at most 33.3 ps
Longest crossing bound                    0.709 ns                    0.666 ns
========================================  ==========================  ==========================

Every register path has 43 ps less than at 709 ps. The layout flow closes the grade with the derivative's
settings: synthesis and the flow's repair read the period and map the critical chains of the lane and apply
multipliers to faster cells, so SLVT rises to 13.5% of cells after routing (8.3% in the derivative), within the
28% cap at every stage. Sign-off reads +13.3 ps of setup slack at SS and +5.4 ps of hold at FF on the closed
database (run 021).

Clock latency
-------------

A chip balanced for the derivative keeps its interface budgets if the grade's mean ``clk`` latency stays
within 20 ps of the derivative's at SS and FF, with delay added at the root of the tree where it is shorter.
The grade's tree is not shorter, so no delay was added: sign-off reads a mean latency of 318.1 ps at SS against
the derivative's 308 ps, and the project's clock report gives mean register arrivals of 345 ps at SS and
184 ps at FF against 333 and 177 ps (runs 016 and 021).

Drop and hold
-------------

Clock and logic power rise with the frequency, from 153.7 to 161.6 mW at TT on the workload (estimates).
Before routing the drop was projected at 1.86% on VDD and 1.43% on VSS (run 020), and sign-off reads 1.96%
and 1.41% on the routed database (run 021), within 3%, on the derivative's grid. The SRAMs are clocked 69 ps
ahead of the mean register at SS (50 ps in the derivative), so the SRAM inputs need 386 hold buffers where the
derivative has 940, and 1,443 in all against 2,599.

Pins
----

The pin placer chooses each pin's position within its edge span from the placement, so a layout of its own
would move the pins. The grade therefore places every signal pin from a table of the derivative's pins (layer,
centre and size, ``flow/pins_lanes6.tcl``, written by ``make LANES=6 pin-table`` from the derivative's routed
DEF), and the view check compares the grade's LEF outline and pins with the derivative's.

Testbench at 666 ps
-------------------

Sign-off runs the testbench at the first clock's period, so the grade's bench runs at 666 ps. The
``core_reset`` run sweeps the end of a core reset over the arrival of a configuration transfer, after a
DIAG_LOAD write and after an APB reset, and asks for one trial in which ``s_axis_tready`` rises in the first
cycle allowed, 67 clk cycles after the reset. The sweeps were laid out for 709 ps (starts of 7 and 49 clk
cycles, 16 trials), and at 666 ps the one over an APB reset never reached that cycle (shortest wait 69). The
transfer leaves the register block a fixed time after the aligned pclk edge, so the bench now moves each
start by that time counted in clk cycles and gives each sweep the trials that cover the time of 16 trials at
709 ps. At 666 ps the sweeps start at 13 and 58 clk cycles with 18 trials, and both reach the first cycle
allowed in trial 8. At 709 ps they are the released sweeps. The RTL and its crossing are the derivative's.

Weight hold ECO
===============

Release 1.3 adds ``HOLD`` (``CONTROL`` bit 1) to the six-lane derivative's recovered database as a functional
ECO, ``kodiak_eca_lanes6_hold``, so that the chip keeps the signed-off layout apart from a few cells and their
wires. Release 1.0, the derivative and its 1.5 GHz grade keep the released function, and their RTL, benches and
vectors stay as released. The Kodiak-ECA interface gives the function (Weight hold) and the lead time of a
write.

``HOLD`` follows ``CANCEL`` through every register that carries it, and each new register stands beside its
``CANCEL`` twin, under the twin's clock gate where it has one.

========================  ==================  ==============================================================
Register                  Unit                Function
========================  ==================  ==============================================================
``control_hold``          Register block      ``CONTROL`` bit 1, reset 0 by the APB reset
``snapshot_hold``         Config crossing     Snapshot beside ``snapshot_cancel``, never reset
``config_hold``           Config crossing     PENDING, 0 in a core reset and reloaded like ``config_cancel``
``accepted_hold``         Stream input        Taken at a batch's first sample
``load_hold``             Batch control       Kept with the batch until its read-out
``bank_hold[1:0]``        Solve unit          Kept with the batch's matrix bank
``solve_hold``            Solve unit          Taken with ``solve_cancel`` when the solve starts
``adapted``               Solve unit          An adapted set stands, under the status gate
========================  ==================  ==============================================================

A batch is held when ``solve_hold``, ``solve_cancel`` and ``adapted`` are all 1. A held batch's weight beats
are solved and converted as usual, but ``weight_valid`` stays 0, so the apply lanes' pending sets keep the
previous batch's weights, and ``weights_done`` still comes in the same cycle and hands that set to the apply.
``NONFINITE`` and ``WEIGHT_SAT`` are cleared in a held batch's status, while ``PIVOT_FAIL``, ``FAIL_COLUMN``,
``SOLVE_CYCLES`` and ``BATCH_COUNT`` are as usual. At the last weight beat of an unheld batch ``adapted``
takes 1 when the batch delivers its own weights and 0 when it delivers zeros, and a held batch leaves it. A
core reset clears it. ``CANCEL`` at 0 forces zero weights, so such a batch is never held.

The change is a patch in ``eco/`` to the RTL, the model, the vector generator and the benches. Make applies it
to a copy of the project in ``build/lanes6_hold/``, synthesizes the copy for the equivalence check, and runs a
script on the recovered database that adds the registers and their gates, stitches each new register into its
twin's scan chain and routes only the nets that it adds or reconnects.

Vt rules and leakage recovery
=============================

Synthesis and repair may use RVT, LVT and SLVT cells. SLVT must stay at most 28% of cells at every stage
(synthesis, placement, clock tree, routing and the final database), and ``scripts/vt_mix.py`` counts the mix
at each.

After the first clean sign-off, leakage recovery is an ECO on that database. It swaps cells to a higher
threshold of the same footprint where slack allows, with no change to placement or routing. RVT must then be
at least 35% of cells and SLVT at most 28%, setup at SS and hold at FF stay met, and the ECO is signed off
separately at the same limits. TT leakage is reported before and after as an estimate. The SRAM views give
each macro a fixed leakage of 128.9 uW, which the ECO cannot change.

Integration
===========

``make final`` builds the routed database from the RTL, and ``make views`` writes the hand-off views of the
closed and the recovered databases. The Kodiak-ECA integration notes describe the views, the pins with their
spans, the supplies, clocks, resets, port budgets and scan protocol.

Pins by edge
------------

=======  ====================================================================================
Edge     Pins
=======  ====================================================================================
West     ``s_axis_*`` (M4), in the span between the lane band's macros and the north edge
East     ``m_axis_*`` (M4), in the span between the lane band's macros and the sample buffer
North    ``clk`` and ``rst_n`` at the centre (M5), APB with ``pclk`` and ``presetn`` over the
         west 45%, ``scan_en``, ``scan_in`` and ``scan_out`` over the east 45%
=======  ====================================================================================

Supply and clock
----------------

The supply pins are the M9 straps (1.6 um wide, 20 um pitch), and the chip's grid lands on M8 and M9. The drop
above the M9 straps is the chip's. The block's own static drop at TT is 2.53% on VDD and 1.36% on VSS (run 011),
against the limit of 3%. These figures are estimates, because the SRAM power rests on typical-only models.

The mean clock latency of ``clk`` is 314 ps at SS from the pin to the registers, with a skew of 51 ps (run 011).
Budget the chip's ``clk`` tree and the stream interfaces against that latency.

Reset order at power-up
-----------------------

At power-up, keep ``presetn`` low until ``rst_n`` has been low for at least 5 clk edges, so that the two
resets overlap. Until its internal reset asserts, the core runs from its power-up state and can raise status
events. A register block that has left reset by then records them, and a core reset keeps the registers, so
``STATUS``, ``BATCH_COUNT`` and ``SOLVE_CYCLES`` can read non-zero after a reset in which no batch ran. When the
core leaves reset, it takes a configuration from the register block. If the core leaves reset more than about
60 ns before the APB reset takes hold, it can adopt a configuration from registers that hold no defined value
yet.

At power-up the flops hold unknown values until the internal core reset asserts (the 3rd or 4th rising clk
edge after ``rst_n`` falls), and the stream ports are undefined until then. From a random start state the
routed netlist can offer an ``m_axis_tvalid`` beat in clk cycle 2. Ignore both streams until ``rst_n`` has
been low for 5 clk edges.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - ``NONFINITE``
     - Cannot be raised from the ports. The Gram entries are integers, so every pivot that passes is far too
       large for the weights to overflow. The path is tested by the solve unit's own testbench
       (``make unit-solve``, in CI), with five non-finite cases checked bit-exactly against the model.
   * - Mutant survivor: sample count bit 8
     - Sign-off's mutant that holds bit 8 of the input stage's sample count at 1 outside reset survives, because
       no port or register can show it. The count then runs from 256 to 511 twice a batch, so ``batch_ended``
       also pulses after sample 255 and restarts the solve timer, and the configuration register beside the
       port follows PENDING again until sample 256. The previous batch's solve ends about 4,000 cycles after
       its read-out, while sample 255 of the next batch can only be accepted once 251 samples have left the
       4-entry FIFO, about 9,500 cycles after the read-out at five lanes (6,000 at eight). Batch control takes
       its copy of the configuration when sample 0 leaves the FIFO, before sample 256 can arrive.
       ``SOLVE_CYCLES`` is checked against the port timing of every batch to the cycle.
   * - Mutant survivor at six lanes: a lane's pipeline clock gate
     - In the six-lane derivative, sign-off's control mutant that holds ``valid_2`` at 1 in the enable of
       lane 5's pipeline clock gate survives. The gate then also clocks the lane's product pipeline in idle
       slots. Every register behind it loads unconditionally, and whether its value is written back is
       decided by ``valid_late``, which runs on the free clock. The mutant changes the clock power only,
       which no port or register can show.

Sign-off names
==============

Every level is the flat block ``kodiak_eca`` built from the same RTL, and each has a closed and a recovered
configuration. Both include the level's locked limits, the shared tables (``signoff/kodiak_eca.common.toml``),
the modes at the level's core period and the feed points of the grid. The recovered configuration also
includes ``signoff/kodiak_eca.frozen.toml``. ``make`` selects the build configuration with ``LANES`` and
``GRADE``.

==================  =====================================  ==========================================  ================================================
Item                Release 1.0                            Six-lane derivative                         1.5 GHz grade
==================  =====================================  ==========================================  ================================================
Level               ``kodiak_eca``                         ``kodiak_eca_lanes6``                       ``kodiak_eca_lanes6_1500``
Closed              ``signoff/kodiak_eca.toml``            ``signoff/kodiak_eca_lanes6.toml``          ``signoff/kodiak_eca_lanes6_1500.toml``
Recovered           ``signoff/kodiak_eca_leakage.toml``    ``signoff/kodiak_eca_lanes6_leakage.toml``  ``signoff/kodiak_eca_lanes6_1500_leakage.toml``
Locked limits       ``signoff/kodiak_eca.limits.toml``     ``signoff/kodiak_eca_lanes6.limits.toml``   ``signoff/kodiak_eca_lanes6_1500.limits.toml``
Modes               ``signoff/kodiak_eca.modes.toml``      ``signoff/kodiak_eca.modes.toml``           ``signoff/kodiak_eca_lanes6_1500.modes.toml``
Feed points         ``signoff/kodiak_eca.power.toml``      ``signoff/kodiak_eca_lanes6.power.toml``    ``signoff/kodiak_eca_lanes6.power.toml``
Design file         ``design.json``                        ``designs/kodiak_eca_lanes6.json``          ``designs/kodiak_eca_lanes6_1500.json``
Make                ``make`` (``LANES=5``)                 ``make LANES=6``                            ``make LANES=6 GRADE=1500``
Define              none                                   ``KODIAK_ECA_LANES6``                       ``KODIAK_ECA_LANES6``
Layout settings     ``flow/config.mk``                     ``flow/config_lanes6.mk``                   ``flow/config_lanes6_1500.mk``
Build folder        ``build/``                             ``build/lanes6/``                           ``build/lanes6_1500/``
Core period         709 ps                                 709 ps                                      666 ps
Scan chains         40                                     43                                          43
==================  =====================================  ==========================================  ================================================

The modes are ``func`` and ``shift`` and the clocks ``clk`` and ``pclk`` at every level. The testbench
figures are ``sample_cycles`` and ``solve_cycles``, with the goals ``bench_sample_cycles`` and
``bench_max_solve_cycles``.
