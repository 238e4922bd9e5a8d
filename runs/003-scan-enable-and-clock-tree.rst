Run 003: scan enable constraints and the first clock tree
=========================================================

The clock tree stage was taken on from the placement of run 002. Its first try (on the netlist of run 002)
showed two faults of the flow's own constraints, both on ``scan_en``, and the RTL's two timing faults that
run 002 found behind the clock gates.

Failing paths
-------------

``constraints/flow.sdc`` timed ``scan_en`` at half of the 709 ps period. After the tree the clock gates stand
about 200 ps earlier than their registers, so every gate's test enable missed, and the setup repair took back
all it had done because the worst end could not be met::

   [INFO RSZ-0094] Found 12310 endpoints with setup violations.
   [INFO RSZ-9930] The repair is taken back (WNS -432.594, TNS -3380674.3, area -0.7%)
   [INFO LPN-0116] The worst path runs from scan_en to u_batch.u_config_gate.u_icg/SE, with slack -323.478.

The delays of ``scan_en`` were all given with ``-add_delay``. When the flow reads the constraints again after
the tree, the pre-tree delays (counted from the ideal clock) stayed beside the new ones, so every ``SE`` pin
failed hold by the tree latency and the hold repair put in 7,003 buffers, most of them on ``scan_en``.

Fix
---

``scan_en`` now gets the delay that sign-off gives it in shift mode, half of the 10 ns shift period, with a
setup multicycle of 14 clk cycles (9,926 ps) and hold on the launch edge. The written reason is that
``scan_en`` is held at 0 in functional operation and changes only while the clocks run at the shift period. The
first delay on the port is set without ``-add_delay``, so it replaces every earlier one when the file is read
again. The RTL change for the gate enables and the core reset (registered reset copies for each unit, lane
pair and lane, and no gate enable from a port) came into the same synthesis.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Setup WNS after the tree and its repair (SS)
     - -323.5 ps
     - +2.7 ps
   * - Setup endpoints failing before that repair
     - 12,310
     - 210
   * - Hold WNS after repair (SS and FF, margin 10 ps)
     - +1.0 ps
     - +9.6 ps
   * - Hold buffers at the tree stage
     - 7,003
     - 5,252
   * - Synthesized cells
     - 82,079
     - 81,852

The tree itself, from the tree builder's report (SS, estimated wires):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion delay
     - Skew
     - Largest slew at a register
   * - ``clk``
     - 18,767
     - 313.6 to 337.3 ps
     - 23.7 ps
     - 39.4 ps
   * - ``pclk``
     - 154
     - 147.9 to 150.3 ps
     - 2.4 ps
     - 26.7 ps

``scripts/clock_report.tcl`` on the tree database reads a register skew of 118 ps (SS) and 63 ps (FF) for
``clk``. Those figures hold the 5% early and late derates and the clock gates, which the tree places one gate
delay ahead of their registers. In the routed database ``scan_en`` reaches the ``SE`` pins of the scan flops
and clock gates through a tree of 1,123 buffers and inverters that the placement's repair built.

What is left
------------

The 24 macro clock pins are hung on the outputs of their clock gates after the tree, and those gates are
balanced as leaves of the tree. At FF a lane SRAM is therefore clocked about 60 ps after the registers that
drive its write data (216 ps against 156 ps), and with its 50 ps hold and 8 ps of uncertainty each such input
needs about five buffers. Of the 5,700 hold buffers at the tree stage, about 3,000 end at SRAM inputs and about
2,500 at the scan inputs of flops whose chain neighbour hangs on another leaf of the tree. The routed database
holds 7,447.
