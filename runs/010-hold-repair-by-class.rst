Run 010: hold repair fixed at its causes
========================================

The routed database of run 007 held 6,650 hold buffers, 7% of its placed cells. ``scripts/hold_classes.py``
counts them by the endpoints that each buffer's chain reaches, walking through later repair buffers::

   class              buffers      %  area um2  endpoints
   SRAM input            2684   40.4     223.1       1010
   scan input            3546   53.3     276.9       3037
   functional D           149    2.2      11.3        163
   other                   13    0.2       1.2      19029
   mixed                  258    3.9      22.0        262
   total                 6650  100.0     534.5      23404

Both large classes had one cause each, and both are now fixed in ``flow/cts.tcl`` after the tree is built and
before timing repair. Each attempt ran the flow from the clock tree (``make final`` on the placed design of
run 007, eight threads) and was then timed by sign-off (``signoff run signoff/kodiak_eca.toml --only
slack,clocks -j 4``, about 19 minutes, with the constraints of run 007).

SRAM inputs
-----------

Each macro clock pin hung on its wrapper's clock gate, whose clock pin sat on a leaf of the register tree. The
macro was therefore clocked one gate after the registers that drive its inputs, and each input took about
50 ps of buffers to cover the macro's 50 ps hold time at FF. A worst path of run 007, at FF::

   151.9 ^ g_lane[0].u_lane.write_enable$_DFF_P_/CLK
   254.9 v g_lane[0].u_lane.u_real.u_macro/wen_in        (through hold19955, hold19956)
   199.4 ^ g_lane[0].u_lane.u_real.u_macro/wclk          (clkbuf_leaf_94_clk, then the gate, 20.0 ps)
    18.2   slack (MET)

After the tree, each of the 24 macro clock gates is now tried behind a clock buffer of its own on each tree net
up to six levels above its leaf, and the level with the best hold slack at the macro's inputs is kept, up to
20 ps, with setup at its inputs and outputs breaking ties. Every gate settled four or five levels up. For the
first regfile, as the flow timed it before repair::

   cts: macro clock 0 level 0 hold -33.4 ps setup 413.9 ps
   cts: macro clock 0 level 3 hold -1.0 ps setup 355.6 ps
   cts: macro clock 0 level 4 hold 11.2 ps setup 344.8 ps
   cts: macro clock 0 level 5 hold 33.3 ps setup 298.4 ps

Attempt 1 hung the gate itself on the nets one and two levels up and used a buffer only above that. It cut the
SRAM class from 2,684 to 389 buffers, but the port registers spread to 32.9 ps about their mean arrival at
SS, against 20.3 ps and a limit of 35.45 ps.

Scan inputs
-----------

The chains were stitched by location before the tree, so nearly every neighbour pair crossed between leaves or
gated branches, and a capture flop clocked 30 ps after its neighbour needed buffers on its scan input. The
chains are now restitched after the tree: each domain's flops are grouped by the clock net at their clock
pins (628 groups), the groups are cut in x order into one strip a chain of equal length, and each strip is
stitched down its west half and up its east half a group at a time, by nearest neighbour inside a group.
The chains keep their domains and scan ports, 40 chains with at most 481 flops. Attempt 2 added this to
attempt 1 and cut the scan class from 3,546 to 423 buffers.

Port skew
---------

Attempt 3 put a buffer at every level, so that no gate loads an upper tree net with its wire, but the port
spread grew to 33.7 ps. The register that set it was ``u_solve.g_bank[0].u_bank.port_write``, the end of a
scan chain, whose leaf had lost the heavy clock pin of the SRAM gate beside it and so ran 34 ps ahead of the
mean. The ends of a chain are port registers, since ``scan_in`` and ``scan_out`` are ports. Attempt 4 moves
the macro gates before the chains are restitched, and puts at each end of a chain, of the three groups nearest
that end, the one clocked nearest the domain's mean arrival. The spread fell to 17.7 ps, now set by
``u_input.count[2]``. Attempt 4 is kept.

Results
-------

Leakage is the standard cells' state-independent leakage at TT from ``scripts/leakage_report.py`` (the SRAMs
add an estimated 1,804.6 uW in every column). Utilization counts cells and macros in the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Attempt 1
     - Attempt 2
     - Attempt 3
     - Attempt 4 (kept)
   * - Hold buffers: SRAM, scan, functional, other and mixed
     - 2,684, 3,546, 149, 271
     - 389, 4,067, 471, 148
     - 393, 423, 829, 26
     - 393, 421, 917, 24
     - 397, 410, 1,188, 25
   * - Hold buffers in all
     - 6,650
     - 5,075
     - 1,671
     - 1,755
     - 2,020
   * - Hold WNS, FF, func and shift
     - +7.1 ps
     - +7.8 ps
     - +10.1 ps
     - +10.1 ps
     - +9.8 ps
   * - Hold WNS, SS, func and shift
     - +17.1 ps
     - +19.3 ps
     - +15.4 ps
     - +19.2 ps
     - +25.0 ps
   * - Setup WNS, SS, func
     - +18.5 ps
     - +16.8 ps
     - +15.1 ps
     - +17.6 ps
     - +15.5 ps
   * - Port registers, largest distance from the mean arrival (SS, limit 35.45 ps)
     - 20.3 ps
     - 32.9 ps
     - 31.5 ps
     - 33.7 ps
     - 17.7 ps
   * - Placed cells
     - 94,311
     - 92,758
     - 89,295
     - 89,445
     - 89,725
   * - Cell area, utilization with macros
     - 14,501 um2, 73.5%
     - 14,361 um2, 73.0%
     - 14,102 um2, 72.1%
     - 14,124 um2, 72.1%
     - 14,135 um2, 72.2%
   * - Standard-cell leakage, TT (estimate)
     - 148.2 uW
     - 139.4 uW
     - 140.8 uW
     - 149.2 uW
     - 145.7 uW

What remains
------------

The functional class now holds most of the buffers, and it varies from run to run (829 to 1,188) because it is
made at global routing, where the flow repairs every endpoint below its hold margin of 10 ps. In attempt 4 the
worst hold slack was -1.3 ps before that repair, and 1,287 buffers lifted the endpoints between 0 and 10 ps,
mostly in ``u_solve``, ``u_apply`` and the broadcast copies. The margin is kept, because a block's hold is
known to read 4 to 6 ps worse in flat timing at the chip than alone. The SRAM class that is left sits on the
inputs whose registers are clocked early in their own branch, and the scan class on group boundaries where the
next group is clocked later. No crossing has a hold buffer, since every crossing has a false hold path.

Not checked in these attempts: power, drop, routing, DRC, LVS and the bench on the netlist. The closing
sign-off runs them on the kept flow.
