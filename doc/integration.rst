==============================
Kodiak-ECA integration notes
==============================

Kodiak-ECA is delivered as one flat hard block, ``kodiak_eca``, of 207.36 by 138.24 um on ASAP7. It holds five
accumulation lanes and 14 SRAM macros, runs its core on ``clk`` at 1.41 GHz (709 ps) and its APB registers on
``pclk`` at 100 MHz. The receiver carries four instances, one for each surveillance beam. Samples enter on the
west edge and the residual leaves on the east edge. APB, scan, ``clk`` and ``rst_n`` are on the north edge.
Signals stay on M1 to M7, and the supply pins are the block's M9 straps, where your grid lands on M8 and M9.

The function, the ports and the register map are in the Kodiak-ECA specification and the Kodiak-ECA interface.
Figures on this page are from run 011, the sign-off of the closed database, unless a sentence names another
run.
Figures that rest on the SRAM models are estimates (see Known limits). The README's status table says whether
the database you receive is signed off.

Pins
====

Coordinates count from the block's lower-left corner, which is the LEF origin.

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 8 28

   * - Group
     - Pins
     - Edge
     - Layer
     - Span in run 011 (um)
   * - Input stream
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tready`` (66)
     - West
     - M4
     - y = 42.54 to 137.39
   * - Output stream
     - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready`` (35)
     - East
     - M4
     - y = 48.97 to 52.24
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - North
     - M5
     - x = 103.21 and 104.17
   * - APB
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr`` (83)
     - North
     - M5
     - x = 0.78 to 63.28
   * - Scan
     - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]`` (81)
     - North
     - M5
     - x = 130.57 to 190.57

The macros obstruct M4, so ``flow/io.tcl`` keeps the pins of a side edge in the longest stretch of that edge
that no macro placed flush with it touches, with 2 um of clearance. In run 011 that stretch was y = 30 to
138.24 um on the west edge. On the east edge it was y = 30 to 52.24 um, between the lane band's macros and the
sample buffer, and the 35 output pins sit at the 0.096 um pitch of M4 over 3.3 um. Plan the chip's output
wiring to reach them on M4 there and to spread out beyond the block's edge. APB takes the west 45% of the north
edge and scan the east 45%, with ``clk`` and ``rst_n`` at the centre. The script places the pins again in
every flow run, so take the exact positions from the LEF of the views you receive.

Supplies
========

``VDD`` and ``VSS`` each have their own set of M9 straps, which run the full height of the block and are its
supply pins. The M8 straps below them run the full width and end at the east and west edges.

=======  ===============================================  ============================================  ===========
Net      M9 straps, 1.6 um wide                           M8 straps, 2 um wide                          Feed points
=======  ===============================================  ============================================  ===========
``VDD``  10, centred at x = 15 to 195 um, every 20 um     7, centred at y = 15 to 135 um, every 20 um   70
``VSS``  11, centred at x = 5 to 205 um, every 20 um      7, centred at y = 5 to 125 um, every 20 um    77
=======  ===============================================  ============================================  ===========

The M9 straps reach 9 nm past the north and south edges. Below M8 the block has its own grid of M1 and M2
rails, M5 pairs every 2.7 um and M6 and M7 straps every 5.4 um, and each macro has a grid of its own
(Kodiak-ECA specification, Power).

Sign-off's static drop analysis held each rail ideal at the crossings of its M9 and M8 straps, which is a
20 um grid of feed points a rail on M9. Your grid must deliver the supply at every one of these points, with
its M9 on the block's straps of the same net. If it reaches the straps at fewer points, the block's own drop
is larger than signed off and must be analysed again at the chip.

The limit for the block as signed off is 3% static drop on each rail, or 21 mV at TT's 0.7 V. Run 011
measured 2.53% (17.7 mV) on ``VDD`` and 1.36% (9.49 mV) on ``VSS``, both worst at the accumulator SRAMs of lane
0 in the south-west corner. The drop in your grid down to the feed points adds to these figures, so your
budget must set aside the block's share. Most of the current is drawn in the lane band along the south edge
(y = 0 to about 45 um), which took 107 mW of the block's 133.7 mW in run 007 (Kodiak-ECA specification,
Power), so feed
that band with care.

Clocks
======

=========  =============  ==============  ========================  ==============================
Clock      Period, func   Period, shift   Uncertainty, setup/hold   Mean latency, SS / TT / FF
=========  =============  ==============  ========================  ==============================
``clk``    709 ps         10 ns           21 ps / 8 ps              314 / 221 / 169 ps
``pclk``   10 ns          10 ns           21 ps / 8 ps              135 / 92 / 68 ps
=========  =============  ==============  ========================  ==============================

``clk`` may run at any period from its rated one (709 ps, 666 ps in the 1.5 GHz grade) to 3 ns, with ``pclk``
at 10 ns. The two clocks are asynchronous. Configuration and status cross between them inside the block, through
two-flop synchronizers, and each crossing path is bounded to 709 ps. If you time the block flat, keep those
bounds and do not declare ``clk`` and ``pclk`` as asynchronous clock groups, which would remove them
(Kodiak-ECA specification, Clock-domain crossings).

The block carries its own clock trees. The mean latency in the table runs from the clock pin to the clock pins
of the registers, as sign-off measured it in run 011. The ``clk`` tree has a skew of 51.3 ps and a largest slew
of 35.3 ps. The SRAMs are clocked ahead of the registers, 78 ps at SS and 46 ps at FF, so that their inputs need
few hold buffers (run 010). Your clock tree must treat the block's ``clk`` pin as a sink with that latency and balance it
against your own registers, so that the block's registers are clocked together with the chip registers that
drive and take its stream ports.

The timing models show the latency as minimum and maximum clock tree path arcs on ``clk`` and ``pclk``, which
are the earliest and latest clock arrival at the block's sinks, the SRAMs' clock pins among them. At the
smallest input slew they are 145.2 and 311.5 ps at SS and 76.1 and 174.1 ps at FF for ``clk``, and 100.2 and
113.3 ps at SS and 52.6 and 59.7 ps at FF for ``pclk``. The earliest ``clk`` arcs are the SRAMs', and the
latest lie 21 ps and 7 ps below sign-off's latest register arrival (332.5 and 181.5 ps), which counts the
clock port's driving cell. The port budgets count from sign-off's mean register arrival of 314 ps at SS. The
setup, hold and clock-to-output arcs count from the clock pin, so they already hold the latency. The model
gives ``clk`` a minimum period of 699.5 ps at SS, without derates.

Resets and power-up
===================

``rst_n`` resets the core and ``presetn`` the register block. Both are active low and asynchronous at the pins,
and each passes a two-flop synchronizer in its own domain. Every flop resets synchronously, so each clock must
run while its reset is asserted.

===========  ================  ========================
Pin          Minimum low time  Domain
===========  ================  ========================
``rst_n``    16 clk cycles     Core, everything but APB
``presetn``  4 pclk cycles     Register block
===========  ================  ========================

At power-up, start both clocks and hold each reset low for at least its minimum with both clocks running. At
power-up, keep ``presetn`` low until ``rst_n`` has been low for at least 5 clk edges, so that the two resets
overlap; otherwise the register block can record status events that the core raises from its power-up state,
and a core reset keeps them. When the core leaves reset it takes its configuration from the register
block, and a core that leaves reset more than about 60 ns before the APB reset takes hold can adopt registers
that hold no defined value yet. Ignore both streams until ``rst_n`` has been low for 5 clk edges, because the
flops hold unknown values until the internal reset asserts. After ``rst_n`` rises, ``s_axis_tready`` rises at
the 72nd or 73rd rising clk edge at the earliest. During operation the two resets can be asserted in any order.
The Kodiak-ECA interface (Resets) gives the port behaviour during and after each reset.

Port budgets
============

The budgets are the Kodiak-ECA interface's (Ports). The table sums them up.

=======================  ===================================  ===============================  ===========
Interface                Ports                                Budget, func                     Budget,
                                                                                               shift
=======================  ===================================  ===============================  ===========
Input stream             ``s_axis_*``                         320 ps                           5 ns
Output stream            ``m_axis_*``                         285 ps                           5 ns
APB                      ``paddr`` to ``pslverr``             5 ns                             5 ns
Scan                     ``scan_en``, ``scan_in``,            half the period of the chain's   5 ns
                         ``scan_out``                         clock
Resets                   ``rst_n``, ``presetn``               asynchronous                     asynchronous
=======================  ===================================  ===============================  ===========

Every budget counts from the mean clock arrival at the block's registers, not from the ``clk`` pin. An input
may change up to its budget after the clock edge reaches the block's registers, and an output leaves the
receiver its budget before the next such edge. Every minimum is 0. The block's clock latency is therefore in
neither share, and the budgets hold only when the chip registers on the other side are clocked at the block's
mean arrival. A chip register clocked earlier than that gains setup on a path into the block and loses the
same in hold, and the reverse holds for a path out of the block. In run 011 the port registers lay within
17.7 ps of the mean at SS, against sign-off's bar of 35.45 ps, and that spread is inside the block's share.
The block was signed off with every input driven by a BUFx4_ASAP7_75t_R and every output loaded with 10 fF,
so a weaker driver or a larger load takes time from your share.

Scan test
=========

The block is full scan, with 18,898 scan flops in 40 chains. Each chain holds flops of one clock only, so no
lockup latch is needed. Bits 0 to 38 of ``scan_in`` and ``scan_out`` are the 39 chains on ``clk``, of 480 or
481 flops, and bit 39 is the chain on ``pclk``, of 154 flops. The chains are stitched during layout, after
placement and again along the clock tree, so the
RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0. Scan must be simulated on the netlist.

To shift, hold ``scan_en`` at 1 and run ``clk`` and ``pclk`` together at the 10 ns shift period. Every clock
gate takes ``scan_en`` as its test enable and passes the clock while it is 1. ``scan_en`` must be 0 in
functional operation and may change only while both clocks run at the shift period. Sign-off's ``shift`` mode
leaves ``scan_en`` free and times it at SS and FF against each clock at half the shift period (5 ns), into the
scan enable of every scan flop and the test enable of every clock gate; its ``func`` mode holds it at 0. The
layout flow times it against ``clk`` as a 14-cycle multicycle path (9,926 ps), on the condition that no ``clk``
edge captures it sooner than 10 ns after a change. The scan ports get half the period of their chain's clock in
every mode.

ASAP7's scan flop (SDFH) has an inverted output only, so each flop in a chain inverts the bit that it passes
on. A chain with an odd number of flops, counting any inverters between them, gives at ``scan_out`` the
complement of the bit that went into ``scan_in``. In run 011's layout the 24 chains of 481 flops invert, and
the 15 chains of 480 flops and the ``pclk`` chain do not. Lengths and polarities change with each layout.
``scripts/scan_chains.py`` traces every chain in the delivered netlist and writes its length and polarity,
and ``make scan-shift`` shifts patterns through all 40 chains on that netlist and checks them against the
table.

Hand-off views
==============

The views are written for two databases.

* The closed database is the routed database of the layout flow. Its sign-off configuration is
  ``signoff/kodiak_eca.toml``.
* The recovered database is the closed one after the leakage-recovery ECO. Its sign-off configuration,
  ``signoff/kodiak_eca_leakage.toml``, has the same limits. The ECO swaps cells to a higher threshold of the
  same footprint. It moves, adds and resizes no cell and leaves every wire as routed, so the pins, the outline
  and the supply straps are those of the closed database.

``make views`` writes both sets, into ``build/views/closed`` and ``build/views/recovered``, and ``make
views-closed`` or ``make views-recovered`` writes one. The recovered set reads the ECO's database, which ``make
eco`` builds. No view is committed, so build them from the checkout. Each set ends with
``scripts/check_views.py``, which holds every view's ports to the interface's table, the LEF pins to the
placed DEF and the models' latency to sign-off, and leaves its log in ``check.log`` beside the views.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - File
     - Contents
     - Use
   * - ``kodiak_eca.gds``
     - The database's GDS, unchanged. The SRAM macros are empty, because the kit has no layout for them.
     - Chip GDS merge
   * - ``kodiak_eca.lef``
     - Abstract of 207.36 by 138.24 um with 267 signal pins. ``VDD`` and ``VSS`` carry their M9 straps and
       small stubs on M1, M2, M5, M6 and M8 at the edges. Obstructions cover the block's shapes on M1 to M9
       and the threshold implant layers.
     - Chip placement and routing
   * - ``kodiak_eca.v``
     - Netlist without supplies, tap, fill and decap cells.
     - Simulation, equivalence, flat timing
   * - ``kodiak_eca_pg.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell.
     - LVS
   * - ``kodiak_eca_ss.spef``, ``kodiak_eca_ff.spef``
     - Parasitics extracted with the kit's rules. The rules hold one model, so the FF file is a copy of the
       SS one. Capacitance is 11% above sign-off's extraction, and port path arrivals agree within 5 ps.
     - Flat timing
   * - ``kodiak_eca_ss.lib``, ``kodiak_eca_ff.lib``
     - Timing models of the ``func`` mode, libraries ``kodiak_eca_ss`` (0.63 V, 100 C) and ``kodiak_eca_ff``
       (0.77 V, 0 C). Setup, hold and clock-to-output arcs, clock tree paths, minimum period and pulse width.
     - Chip timing with the block as one cell
   * - ``kodiak_eca_shift_ss.lib``, ``kodiak_eca_shift_ff.lib``
     - Timing models of the ``shift`` mode at the same corners, libraries ``kodiak_eca_shift_ss`` and
       ``kodiak_eca_shift_ff``, with the same ports and pins. Both clocks run at 10 ns and ``scan_en`` is free,
       as sign-off times it: ``scan_en`` carries setup and hold arcs to ``clk`` and ``pclk``, and the scan
       ports carry setup, hold and clock-to-output arcs.
     - Chip timing of scan shift with the block as one cell
   * - ``kodiak_eca_func.sdc``, ``kodiak_eca_shift.sdc``
     - Each mode's constraints as sign-off reads them, written out as plain SDC in ps and fF, with no sourced
       file and every pattern expanded.
     - Flat timing

The obstructions follow the block's own shapes rather than covering each layer, and on M7 they cover at most
about half of the block. Keep chip signals off the block on M1 to M7, for example with a routing blockage over
its outline, because the block was signed off with no chip wiring over it.

The timing models are nominal. Derate the instance by the chip's own 5% as you derate your cells. The block's
sign-off derates its SRAMs by a further 10% for their typical-only views, which the models leave out. No arc at
the boundary passes through a macro, because every macro input is driven from a flop and every macro output
is registered. Exceptions given with ``-through`` or ``-to`` are not in the models. Each mode's model is
written in a session of its own at one corner, so that no corner's delays stand in another's model. The
``shift`` models serve the chip's scan paths. To time scan shift flat instead, use the netlist, a SPEF file and
``kodiak_eca_shift.sdc``.

Each port delay in the SDC files counts from one register clock pin (``-reference_pin``), chosen nearest the
mean arrival at both corners, and each file's header records the mean arrivals. Because those pins are inside
the block, the files apply only with the flat netlist. The reasons for the case analysis and the exceptions
stand in the source files in ``constraints/``. Note that the layout tool times a ``-reference_pin`` delay with
the reference pin's early arrival for setup and its late arrival for hold, and sign-off's timer does the
opposite. Port slacks therefore read about 43 ps tighter at SS and 23 ps tighter at FF in the layout tool.

Power and leakage
=================

The figures are sign-off's power of both databases in run 012, at TT (0.7 V) with the activity of the
``workload`` run at the full input rate. They are estimates, because the SRAM figures come from typical-only
models and the requirements' macro estimates. The activity comes from a simulation without cell delays, so
glitch power is left out.

====================================  ===========  ===========
Figure                                Closed       Recovered
====================================  ===========  ===========
Total power                           132.9 mW     132.4 mW
SRAM macros                           100.7 mW     100.7 mW
Clock network                         5.1 mW       5.1 mW
Leakage                               1.913 mW     1.863 mW
Leakage of the 14 SRAM macros         1.805 mW     1.805 mW
====================================  ===========  ===========

The SRAM leakage is the kit's figure of 128.9 uW a macro. No threshold swap changes it, so the recovery ECO
works on the standard cells' part, which it takes from about 0.11 to 0.06 mW. The project's own estimate from
the cells' state-independent leakage gives 145.7 and 74.4 uW at TT, and 1,067 and 618 uW at SS (run 009). The
Kodiak-ECA specification (Power) splits the power by region.

Six-lane derivative
===================

The six-lane derivative, ``kodiak_eca_lanes6``, is a second hard block built from the same RTL. Its cell is
also named ``kodiak_eca``, so a chip can hold one of the two, not both under that name. Everything on this
page holds for it, except what this section gives.

==========================  ======================================  ======================================
Item                        Release 1.0                             Six-lane derivative
==========================  ======================================  ======================================
Outline                     207.36 by 138.24 um                     213.84 by 142.56 um
Lanes, SRAM macros          5, 14                                   6, 16
Sustained input rate        38.4 cycles a sample                    32.4 cycles a sample (44 MS/s)
``scan_in``, ``scan_out``   40 bits (39 on ``clk``, 1 on ``pclk``)  43 bits (42 on ``clk``, 1 on ``pclk``)
``VDD`` M9 straps           x = 15 to 195 um, every 20 um           x = 11.92 to 211.92 um, every 20 um
``VSS`` M9 straps           x = 5 to 205 um, every 20 um            x = 1.92 to 201.92 um, every 20 um
``VDD`` M8 straps           y = 15 to 135 um, every 20 um           y = 11.28 to 131.28 um, every 20 um
``VSS`` M8 straps           y = 5 to 125 um, every 20 um            y = 1.28 to 141.28 um, every 20 um
Feed points, VDD and VSS    70 and 77                               77 and 88
==========================  ======================================  ======================================

The pins stand on the same edges and layers as release 1.0's, placed by the same rule on the wider edges, so
take their positions from the LEF of the derivative's views. Its 43 scan chains hold 464 or 465 flops on
``clk`` and 154 on ``pclk``, and ``make LANES=6 scan-shift`` traces and shifts them on its netlist.

The derivative's M8 and M9 straps are centred on the die, so their positions differ from release 1.0's. Your
grid must land on them at the feed points above.

Sign-off of the derivative's databases gave the figures below, at TT with the ``workload`` activity (closed
database in run 016, recovered database in run 017). They are estimates for the same reasons as release 1.0's.

======================================  ======================  ======================
Figure                                  Closed                  Recovered
======================================  ======================  ======================
Total power                             153.7 mW                153.3 mW
SRAM macros                             115.1 mW                115.1 mW
Clock network                           5.8 mW                  5.8 mW
Leakage                                 2.163 mW                2.118 mW
Static drop, ``VDD`` and ``VSS``         1.87% and 1.35%         the same grid and cells
Setup slack at SS, hold slack at FF     +19.0 ps, +8.8 ps       +8.6 ps, +8.8 ps
Mean ``clk`` latency at SS              308 ps                  308 ps
======================================  ======================  ======================

The recovery ECO swapped 17,920 cells to a higher threshold (RVT 80.6%, SLVT 2.7%), with no cell moved or
added. ``make LANES=6 views`` writes the derivative's views into ``build/lanes6/views/``, with the same files
and checks as release 1.0's.

1.5 GHz grade
=============

The grade ``kodiak_eca_lanes6_1500`` is the six-lane derivative closed at a ``clk`` period of 666 ps, built from
the same RTL (``make LANES=6 GRADE=1500``). It is a physical drop-in for the derivative: the same cell name
``kodiak_eca``, ports, outline of 213.84 by 142.56 um, signal pins on the same layers and at the same places,
M8 and M9 straps and feed points, 43 scan chains, modes and clocks. Everything in the derivative's section
holds for it, except what this section gives. The grade is release 1.2: its closed and recovered databases
are signed off at 666 ps (run 026).

Clocks and port budgets
-----------------------

``clk`` runs at 666 ps in the ``func`` mode, and ``pclk`` and the shift clocks stay at 10 ns. The port
budgets in time are the derivative's (320 ps in and 285 ps out on the streams, 5 ns on APB), so after the
21 ps setup uncertainty the stream inputs keep 325 ps after their delay and the outputs 360 ps before theirs,
against 368 and 403 ps at 709 ps. The scan ports keep half the period of their chain's clock. Each crossing
inside the block is bounded to 666 ps.

The mean ``clk`` latency from the pin to the registers, as sign-off measures it:

=============  ==========================  ==========================
Corner         Derivative                  Grade (run 021)
=============  ==========================  ==========================
SS             308.4 ps                    318.1 ps
TT             216.7 ps                    224.1 ps
FF             165.0 ps                    171.0 ps
=============  ==========================  ==========================

The derivative's figures come from sign-off's clocks check run alone on its closed database, which is
byte-identical to release 1.1's (run 019); run 016 gave 308 ps at SS.

The grade's latency lies 6.0 to 9.7 ps later than the derivative's, within 20 ps at every corner, so a chip whose tree was balanced
for the derivative keeps its stream budgets with the grade in its place; no delay was added at the grade's
root. The ``clk`` tree has a skew of 24.1 ps and a largest slew of 29.8 ps, and the port registers lie within
8.1 ps of the mean at SS (bar 33.3 ps).

The grade's least hold slack is at the scan inputs: +5.4 ps (closed) and +4.8 ps (recovered) at FF, from
``scan_in[9]`` to the first flop of chain 9, which sits under the solve engine's clock gate 32 ps after the
reference register (run 023). It is counted with a minimum input delay of 0 from the mean ``clk`` latency, so a
scan input that changes earlier than the mean latency at FF, less that slack, fails hold inside the block.
The derivative keeps more (+8.8 ps, run 016). The two figures differ
only in the reference register (run 024): two registers lie within 0.005 ps of the mean at their midpoints,
but the recovered database's is clocked 0.6 ps earlier at its early edge, and the minimum input delay counts
from that edge. A chip that times the scan inputs from another register sees the slack move by such fractions.

Views and figures
-----------------

``make LANES=6 GRADE=1500 views`` writes the grade's views into ``build/lanes6_1500/views/``, with the same
files as the derivative's. The view check also holds the grade's LEF outline and signal pins to the
derivative's LEF, and its interface period to 666 ps.

Sign-off of the grade's databases gave the figures below, at TT with the ``workload`` activity (closed
database in run 021, recovered in run 022). They are estimates for the same reasons as release 1.0's.

======================================  ======================  ======================
Figure                                  Closed                  Recovered
======================================  ======================  ======================
Total power                             161.6 mW                161.0 mW
SRAM macros                             120.2 mW                120.2 mW
Clock network                           7.0 mW                  7.0 mW
Leakage                                 2.221 mW                2.147 mW
Static drop, ``VDD`` and ``VSS``         1.96% and 1.41%         the same grid and cells
Setup slack at SS, hold slack at FF     +13.3 ps, +5.4 ps       +9.8 ps, +4.8 ps
Mean ``clk`` latency at SS              318.1 ps                318.1 ps
======================================  ======================  ======================

The recovery ECO swapped 22,890 cells to a higher threshold (RVT 75.2%, SLVT 4.7%), with no cell moved or
added. It kept every port path at least 25 ps above its own setup margin, so that sign-off's one-corner timing
of the port paths stays met (run 022).

Weight hold ECO
===============

The weight hold database ``kodiak_eca_lanes6_hold`` (release 1.3) is the derivative's recovered database with
``HOLD`` added as a functional ECO. It replaces the derivative in place. Its cell name ``kodiak_eca``, ports,
outline, pins, grid, feed points, scan ports, modes and clocks are the derivative's, and the view check holds
its LEF outline and signal pins to the derivative's LEF. Everything in the derivative's section holds for it.

What changes for the chip is one register bit. ``CONTROL`` bit 1 is ``HOLD`` (Kodiak-ECA interface, Weight
hold), and it was reserved up to release 1.2. Software that wrote 0xFFFFFFFF to ``CONTROL`` on release 1.1
must write 0x1 instead, or it holds the weights.

Nothing physical changes for the chip. The ECO added 41 cells on fill sites beside the registers that carry
``CANCEL`` and rerouted only the 89 nets that it added or reconnected, so every other cell and wire on M1 to M7,
the clock tree and the M8 and M9 straps are as in release 1.1. Sign-off gave the figures below on the workload
at TT (run 027). The 43 scan chains hold nine more flops in all, 467 at most in one chain.

======================================  ======================  ======================
Figure                                  Release 1.1, recovered  Weight hold database
======================================  ======================  ======================
Setup slack at SS, hold slack at FF     +8.6 ps, +8.8 ps        +8.6 ps, +8.8 ps
Mean ``clk`` latency at SS and FF       308.36 and 165.04 ps    308.37 and 165.05 ps
Total power                             153.26 mW               153.27 mW
Leakage                                 2.118 mW                2.118 mW
Static drop, ``VDD`` and ``VSS``        1.87% and 1.35%         1.87% and 1.35%
======================================  ======================  ======================

``make LANES=6 hold-views`` writes its views into ``build/lanes6_hold/views/``, with the same files as the
derivative's.

Known limits
============

The Kodiak-ECA specification (Integration, Known limits) lists the limits of the design itself. At five lanes
the block takes 38.4 cycles a sample, or 37 MS/s against the line rate of 15.36 MS/s, and ``NONFINITE`` cannot
be raised from the ports.

The kit gives the SRAM macros a typical-only Liberty view and no layout. These results rest on that view:

* the timing of every path to and from a macro, which sign-off times at SS and FF from the typical view with a
  10% derate on the macros,
* the SRAM power (100.7 mW of 132.9 mW) and leakage (1.805 mW of 1.913 mW), and
* the static drop of both rails, which is computed from that power.

The GDS holds the macros as empty cells, and the block's DRC and LVS took them as black boxes. In run 011 the
DRC deck ran on 59 of the die's 294 windows. For simulation, ``tb/models/`` holds the project's models of the
three macros, which the block's gate-level runs use.

The abstract has not been tried in a chip router, LVS has not been run on the supply netlist, and the block
has not been timed flat at a chip top.
