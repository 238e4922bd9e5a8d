======================
Kodiak-ECA interface
======================

Kodiak-ECA takes one beam's samples on an AXI4-Stream at its west edge, returns the cancelled residual on an
AXI4-Stream at its east edge, and is configured over APB at its north edge. The core and both streams run on
``clk``. The APB slave and its registers run on ``pclk``, which is asynchronous to ``clk``. The arithmetic,
the batch timing and the reset lengths are in the Kodiak-ECA specification.

Ports
=====

Budgets are for the ``func`` mode and count from the mean clock arrival at the registers. For an input the
budget is the latest arrival after the clock edge, and for an output it is the time that the receiver takes
before the next edge. All minimums are 0. In the ``shift`` mode each port gets half of the 10 ns period.
Inputs are driven by a BUFx4_ASAP7_75t_R, and outputs drive 10 fF.

==================  ===  ===========  =====  ============  ==================================
Port                Dir  Width        Clock  Edge          Budget
==================  ===  ===========  =====  ============  ==================================
``clk``             in   1                   north centre  709 ps period
``rst_n``           in   1                   north centre  asynchronous, active low
``s_axis_tdata``    in   64           clk    west          320 ps
``s_axis_tvalid``   in   1            clk    west          320 ps
``s_axis_tready``   out  1            clk    west          320 ps
``m_axis_tdata``    out  32           clk    east          285 ps
``m_axis_tvalid``   out  1            clk    east          285 ps
``m_axis_tlast``    out  1            clk    east          285 ps
``m_axis_tready``   in   1            clk    east          285 ps
``pclk``            in   1                   north west    10 ns period
``presetn``         in   1                   north west    asynchronous, active low
``paddr``           in   12           pclk   north west    5 ns
``psel``            in   1            pclk   north west    5 ns
``penable``         in   1            pclk   north west    5 ns
``pwrite``          in   1            pclk   north west    5 ns
``pwdata``          in   32           pclk   north west    5 ns
``prdata``          out  32           pclk   north west    5 ns
``pready``          out  1            pclk   north west    5 ns
``pslverr``         out  1            pclk   north west    5 ns
``scan_en``         in   1            both   north east    half the period, every mode
``scan_in``         in   40           chain  north east    half the period, every mode
``scan_out``        out  40           chain  north east    half the period, every mode
==================  ===  ===========  =====  ============  ==================================

The table gives the core period of release 1.0 and the six-lane derivative (``clk`` period of 709 ps). The
derivative's 1.5 GHz grade runs faster (``clk`` period of 666 ps) with the same port budgets in time, because
they are set by the wires across the chip. After the 21 ps setup uncertainty its inputs keep 325 ps after their
delay and its outputs 360 ps before theirs, against 368 and 403 ps at 709 ps. ``clk`` may run at any period
from its rated one to 3 ns, with ``pclk`` at 10 ns.

``rst_n`` and ``presetn`` reach only the first stage of their reset synchronizers, within one core period.
``scan_en`` must be 0 in functional operation. It reaches scan flops and clock gates on both clocks, so the
``shift`` mode times it against each (``both`` in the table), and the ``func`` mode holds it at 0. Each scan
chain holds flops of one clock only, and its ports are timed against that clock. Bits 0 to 38 are the 39
chains on ``clk`` and bit 39 is the chain on ``pclk`` (``SCAN_CHAINS`` is 40). The six-lane derivative has 43
chains of at most 500 flops, so its ``scan_in`` and ``scan_out`` are 43 bits wide. Bits 0 to 41 are its 42
chains on ``clk`` and bit 42 is its chain on ``pclk`` (``SCAN_CHAINS`` is 43). In the RTL ``scan_in`` is unused
and ``scan_out`` is tied to 0, because the chains are stitched during layout.

Input stream
============

Each beat carries one sample, four 16-bit two's-complement values.

===========  ======================
Bits         Value
===========  ======================
15:0         Reference I
31:16        Reference Q
47:32        Surveillance I
63:48        Surveillance Q
===========  ======================

A beat is accepted at a rising edge of ``clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1. The
stream has no ``tlast``. The first beat accepted after a core reset is sample 0 of batch 0, and every 512
accepted beats form a batch.

``s_axis_tready`` is 0 while the core is in reset, until the core holds a configuration, and while the 4-entry
input FIFO is full. The FIFO fills because the lanes take one sample every C cycles, because the lanes are
busy with a read-out, because the next batch's sample-buffer bank is still being applied, or because both
matrix banks hold unsolved batches.

Output stream
=============

Each beat carries the residual e(n) of one input sample, in input order, one output beat for each input beat.

===========  ======================
Bits         Value
===========  ======================
15:0         Residual I
31:16        Residual Q
===========  ======================

``m_axis_tlast`` is 1 on the 512th beat of each batch. ``m_axis_tdata`` and ``m_axis_tlast`` are meaningful
only while ``m_axis_tvalid`` is 1. Once ``m_axis_tvalid`` is 1 it stays 1, with data and ``m_axis_tlast``
unchanged, until the beat is taken or a core reset starts. The apply lane produces at most one beat every 9
cycles. A batch's first beat can appear only after its weights are held, which is its solve latency after its
last input sample, and after the previous batch's last beat has been produced.

With ``CANCEL`` at 0 for a batch, its output equals its surveillance input.

APB slave
=========

The slave has no wait states. Outside reset ``pready`` is 1, and an access takes two pclk cycles (setup and
access phase). A write takes effect at the pclk edge that ends its access phase. During a read access phase
``prdata`` holds the register's value, and outside one it is 0. ``paddr`` is a byte address and ``paddr[1:0]``
is ignored.

An access to an offset that the map does not list gets ``pslverr`` = 1 in its access phase, reads 0 and has no
effect. ``pslverr`` is 0 outside the access phase of such an access. A write to a read-only register is
ignored without an error.

Register map
------------

==========  ================  ======  ============  ============================================
Offset      Name              Access  Reset         Contents
==========  ================  ======  ============  ============================================
0x000       ``ID``            RO      0x4B454341    "KECA"
0x004       ``CONTROL``       RW      0x00000001    Bit 0 ``CANCEL``, bit 1 ``HOLD``
0x008       ``DIAG_LOAD``     RW      0x3F800000    FP32 diagonal load (1.0)
0x00C       ``STATUS``        W1C/RO  0x00000000    Sticky flags and ``FAIL_COLUMN``
0x010       ``LANES``         RO      LANES         The lane count
0x014       ``SOLVE_CYCLES``  RO      0x00000000    Bits 15:0, solve latency of the latest batch
0x018       ``BATCH_COUNT``   RO      0x00000000    Bits 15:0, batches solved since APB reset
==========  ================  ======  ============  ============================================

Bits that the map does not name read 0 and ignore writes. ``BATCH_COUNT`` wraps at 65,536, and
``SOLVE_CYCLES`` saturates at 65,535.

``CANCEL`` at 1 subtracts the weighted basis. At 0 the batch's weights are zero and no weight flag is raised,
but a pivot failure is still reported. ``HOLD`` exists only in the weight hold database,
``kodiak_eca_lanes6_hold`` (release 1.3). Up to release 1.2 bit 1 is reserved, reads 0 and ignores writes, so
software written for those releases that writes 0xFFFFFFFF to ``CONTROL`` sets ``HOLD`` on release 1.3. Write
0x1 to cancel without a hold. ``DIAG_LOAD`` is added to the real part of each Gram diagonal entry
under the solve unit's FP32 rules, so a subnormal value acts as zero.

===========  ==================  ======  ===================================================
Bits         Field               Access  Set by
===========  ==================  ======  ===================================================
0            ``PIVOT_FAIL``      W1C     A batch whose pivot was not a positive normal number
1            ``NONFINITE``       W1C     A batch with an infinite or NaN weight
2            ``WEIGHT_SAT``      W1C     A batch with a saturated weight part
12:8         ``FAIL_COLUMN``     RO      Column (0 to 17) of the latest pivot failure
===========  ==================  ======  ===================================================

The three flags of ``STATUS`` are sticky. Writing 1 to a flag clears it, and writing 0 leaves it.
``FAIL_COLUMN`` changes only with a new pivot failure.

Weight hold
-----------

``HOLD`` stops the canceller from adapting, for example while a target crosses the direct path and would
otherwise be partly cancelled by weights fitted to it. A batch takes ``HOLD`` together with ``CANCEL``. A batch
with both bits at 1 is read out and solved as usual and reports ``PIVOT_FAIL``, ``FAIL_COLUMN``,
``SOLVE_CYCLES`` and ``BATCH_COUNT`` as usual. When an adapted set stands behind it, the batch delivers no
weights and raises neither ``NONFINITE`` nor ``WEIGHT_SAT``, and its output is cancelled with the weights that
the previous batch used.

An adapted set stands when the last batch that delivered weights delivered its own solved weights. A core
reset, a batch with ``CANCEL`` at 0 and a batch whose weights were zeroed by a pivot failure or a non-finite
value clear it. A held batch with no adapted set behind it delivers its own weights like an unheld batch, so
a hold never leaves the direct path uncancelled.

==========  ========  ============  ==========================  ============  =========================
``CANCEL``  ``HOLD``  Adapted set   Output cancelled with       Weight flags  Adapted set afterwards
==========  ========  ============  ==========================  ============  =========================
0           0 or 1    any           nothing (output = input)    none          cleared
1           0         any           the batch's own weights     as solved     stands, cleared if zeroed
1           1         none          the batch's own weights     as solved     stands, cleared if zeroed
1           1         stands        the previous batch's set    none          unchanged
==========  ========  ============  ==========================  ============  =========================

The done timing and the solve latency are the same for a held batch. ``HOLD`` acts from the first batch
whose first sample is accepted after the write reaches PENDING (see below), so the tracker must set it one
batch period plus 8 pclk and 12 clk cycles before a target can reach the basis's cells. The sink sees batch
boundaries only through ``m_axis_tlast``, which ends a batch's output about one batch period after its first
sample. ``CONTROL`` is one register, so write both bits together. The last write of either bit wins.

Configuration and status timing
===============================

The crossing times below are upper bounds. They were measured by the register block's own testbench
(``make unit-registers``). A time counts from the pclk edge that ends the write, from the end of the internal
core reset, or from the clk cycle in which the solve latency ends.

=====================================================================  ====================================
Crossing                                                               Time
=====================================================================  ====================================
APB write to PENDING, handshake idle                                   at most 1 pclk plus 4 clk
APB write to PENDING, transfer in flight                               at most 8 pclk plus 12 clk
End of core reset to ``config_valid``                                  at least 66 clk, at most 76 clk
                                                                       plus 12 pclk
Status event to the registers, handshake idle                          at most 2 clk plus 4 pclk
Status event to the registers, message in flight                       at most 10 clk plus 12 pclk
=====================================================================  ====================================

A batch uses the PENDING value in the cycle in which its first sample is accepted. A configuration write made
at least 8 pclk plus 12 clk cycles before that cycle is used by the batch. A write that ends after that cycle
is not. For a write in between, the batch or the next one may be the first to use it.

A batch's status event updates the sticky flags, ``FAIL_COLUMN``, ``SOLVE_CYCLES`` and ``BATCH_COUNT``
together, within the status bound above. The batch's first output beat cannot appear before its solve latency
ends, so the registers hold the batch's status at most that bound after its first output beat appears.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - An APB write while a configuration transfer is under way
     - The register takes the value at once, and a read returns it. The transfer in flight carries the
       earlier snapshot unchanged, and the new value follows in a second transfer within 8 pclk plus 12 clk
       cycles.
   * - Two writes before one batch boundary, to one register or to both
     - The batch uses the latest value that reached PENDING before its first sample, as the bound above
       decides. ``CANCEL`` and ``DIAG_LOAD`` are always adopted as a pair that stood together in the
       registers.
   * - A configuration write in mid-batch
     - The running batch keeps the configuration it adopted at its first sample through its solve and its
       apply. The new value applies from the next batch.
   * - A write of one to a flag in the pclk cycle in which an event sets the same flag
     - The event wins and the flag stays 1. ``FAIL_COLUMN`` takes the event's column.
   * - A write of one to a flag in any other cycle around an event
     - A clear in an earlier cycle takes effect, and the event then sets the flag again. A clear in a later
       cycle clears the flag. Flags that the event does not set are cleared as written.
   * - A read of ``STATUS``, ``SOLVE_CYCLES`` or ``BATCH_COUNT`` in the cycle in which an event arrives
     - The order is free. The read returns the value before or after the event, and the next read returns
       the value after it.
   * - A second status event while the first still waits (not possible at the specified rates)
     - The flags are ORed, ``FAIL_COLUMN`` and ``SOLVE_CYCLES`` take the newer values, and ``BATCH_COUNT``
       counts one.
   * - ``s_axis_tready`` low while a beat is offered
     - The source holds the beat. No sample is lost, and the outputs are the same as without the stall.
   * - ``s_axis_tvalid`` and ``m_axis_tready`` both toggling at random
     - The outputs are the same as with no stall. Only their timing changes.
   * - ``m_axis_tready`` low for any time
     - Only the apply stalls. The solve of the next batch goes on and its weights wait in the pending set,
       so the solve latency is unchanged. The input stops at the first sample of the batch after next until
       the stalled batch's apply ends. No sample is lost or repeated.

Resets
======

During a core reset ``s_axis_tready`` and ``m_axis_tvalid`` are 0. During an APB reset ``pready`` is 0, and an
APB access waits in its access phase until the reset ends. Until the internal reset asserts (Kodiak-ECA
specification, Resets) the ports keep working. A beat accepted in those cycles is discarded by the reset, and
an output beat taken in them is valid. At power-up the flops hold unknown values until then, and the streams
must be ignored.

At power-up, keep ``presetn`` low until ``rst_n`` has been low for at least 5 clk edges, so that the two resets
overlap. A register block that leaves reset earlier can record status events that the core raises from its
power-up state, and a core reset keeps them. A core that leaves reset more than about 60 ns before the APB reset
takes hold can adopt the registers' undefined power-up values as its configuration. During operation the two
resets can be asserted in any order.

Reset in each phase
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase
     - Core reset alone
     - APB reset alone
   * - Accumulation
     - The partial batch and the FIFO contents are lost. The next accepted beat is sample 0 of batch 0.
     - The core goes on. The running batch keeps its configuration.
   * - Read-out or solve
     - The batch is lost, with no status event and no output.
     - The core goes on. An event that arrives after the reset is recorded on the default values.
   * - Apply
     - The rest of the batch is not emitted, and no ``m_axis_tlast`` ends it. Output beats not yet taken
       are lost.
     - The core goes on, and the output is unchanged.
   * - Configuration transfer in flight
     - No torn value is adopted. After the reset the core asks again and receives the values in the
       registers.
     - No torn value is adopted. PENDING may first take the value from before the reset, then the defaults
       follow within the bound above.
   * - Status transfer in flight
     - The event is recorded once or not at all.
     - The event is recorded once, after the reset, or not at all.

An APB reset returns the registers to their defaults and clears the flags, ``FAIL_COLUMN``, ``SOLVE_CYCLES``
and ``BATCH_COUNT``. The defaults reach PENDING like a write and apply from the next batch that starts after
them. A core reset leaves the registers as they are. Both resets together act as each alone, and the core
takes its first sample once both have ended and the defaults have reached PENDING.

First access after a reset
--------------------------

The table gives the first cycle in which each port can act once a reset ends. A reset ends when its internal
reset does (Kodiak-ECA specification, Resets), at the 5th or 6th rising edge of its clock after the pin rises.

=================  ===========================  ===========================  ===========================
Port               ``rst_n`` alone              ``presetn`` alone            Both
=================  ===========================  ===========================  ===========================
``pready``         1 throughout                 1 from the edge that ends    1 from the edge that ends
                                                the APB reset                the APB reset
``s_axis_tready``  1 from the 67th clk edge     Unaffected                   1 from the 67th clk edge
                   after the core reset ends,                                after the core reset ends,
                   at the earliest                                           at the earliest
``m_axis_tvalid``  With the first output of     Unaffected                   With the first output of
                   batch 0                                                   batch 0
=================  ===========================  ===========================  ===========================

After a core reset, ``s_axis_tready`` stays 0 until the core holds a configuration (``config_valid``). So that
any message that the reset cut off can settle, the core takes no configuration at the first 65 rising clk edges
after the internal reset ends. A transfer that reaches the core before then is dropped, and the core then asks
the register block again. A transfer that arrives later is taken at the next edge. ``config_valid`` therefore
rises at the 66th edge after the reset ends when a transfer, from a write or from the end of an APB reset,
arrives just in time. Otherwise it rises later, within 76 clk plus 12 pclk cycles when the register block is
out of reset. ``s_axis_tready`` rises one clk cycle after ``config_valid``, at the 67th edge after the reset
ends at the earliest, which is the 72nd or 73rd rising clk edge after ``rst_n`` rises. The core's units leave
reset two clk cycles after the stream ports, well before that.

A beat offered in the first cycle after the reset waits and is accepted as sample 0 when ``s_axis_tready``
rises. The first output beat comes from batch 0. APB accesses are not affected by a core reset, and a write
during one completes at once.

After an APB reset, ``pready`` rises when the internal reset ends, and the first access completes in its
access phase with no wait state. It reads the defaults, or the first status event that has arrived since.

What a core reset loses
-----------------------

A core reset loses the beats in the input FIFO, the sums of the partial batch, any batch in read-out, solve or
apply with its status event where that had not been sent, the output beats not yet taken, both weight sets,
the delay-line history, the PENDING configuration and, in the weight hold database, the adapted set. It
keeps the APB registers, the sticky flags and the counts. The outputs after the reset are those of a fresh design fed from its first sample on.
