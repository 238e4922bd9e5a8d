Run 021: the grade's second layout, with the derivative's pins, and its sign-off
================================================================================

``make LANES=6 GRADE=1500 final`` rebuilt the grade at commit 9cb5e34, which places every signal pin from the
derivative's pin table (run 020, Sign-off and pins). Synthesis was unchanged, and the layout was redone from
the floorplan on eight threads. The routed database is the grade's closed database.

The pin hook (``flow/io_drop_in.tcl``) stops the layout if any signal pin is not in the table. Both it and
the table's generator were seen to fail on a bad input: with the row of ``s_axis_tdata[7]`` taken out of a copy
of the table, the hook stopped on the grade's placement database with ``pins: 1 signal pins are not in``
the table, and ``scripts/pin_table.py`` refused a copy of the derivative's DEF with one pin turned to the east
orientation (``pin s_axis_tdata[0] is placed in orientation E, not N``).

Layout
------

======================================  ======================  ======================  ======================
Figure                                  Derivative (run 015)    Grade, first (run 020)  Grade, this run
======================================  ======================  ======================  ======================
Setup after placement repair (SS)       +13.8 ps                +12.2 ps                +16.2 ps
Setup at global routing (SS)            +10.0 ps                +10.7 ps                +9.4 ps
Setup after routing (SS)                +14.6 ps                +5.7 ps                 +8.5 ps
Global routing overflow, violations     0, 0                    0, 0                    0, 0
Standard-cell area after routing        15,349 um2              15,073 um2              15,081 um2
Hold buffers                            2,599                   1,644                   1,443
======================================  ======================  ======================  ======================

The setup figures are the layout flow's own timer. ``make LANES=6 GRADE=1500 vt-mix`` counts SLVT at 9.0%
after synthesis, 10.2% after placement, 11.1% after the tree and 13.5% after routing and in the final
database (RVT 57.5%, LVT 29.0%), within the 28% cap at every stage (8.3% at most in the derivative).

``make LANES=6 GRADE=1500 hold-classes``::

   class              buffers      %  area um2  endpoints
   SRAM input             386   26.7      25.4        474
   scan input             448   31.0      36.4        354
   functional D           567   39.3      43.9        458
   other                   41    2.8       3.6      18804
   mixed                    1    0.1       0.1          2
   total                 1443  100.0     109.4      20092

Against the derivative (940 at SRAM inputs, 454 scan, 1,121 functional, 2,599 in all) no class grew. The
SRAM-input class fell to 386 because the SRAMs are clocked 69 ps ahead of the mean register at SS (50 ps in
the derivative): the 28 macro clock gates took their places by the released search at levels 3 to 6 of the
register tree (1, 13, 12 and 2 gates), against 2 to 4 in the derivative.

``make LANES=6 GRADE=1500 clock-report``, beside the derivative's of run 016 (ps, late arrivals)::

   clock  corner  register min/mean/max  macro min/mean/max  spread  macro-register
   grade
   clk        SS        330 / 345 / 357     204 / 276 / 329      27             -69
   clk        TT        231 / 242 / 252     139 / 190 / 228      21             -52
   clk        FF        173 / 184 / 196     103 / 143 / 171      22             -42
   derivative (run 016)
   clk        SS        304 / 333 / 353     241 / 283 / 348      49             -50
   clk        TT        214 / 233 / 249     164 / 196 / 238      34             -37
   clk        FF        161 / 177 / 190     122 / 147 / 177      29             -30

The grade's tree is not shorter: its mean register arrival is 12 ps later at SS and 7 ps later at FF, within
the 20 ps of finding G3, so no delay was added at the root. ``make LANES=6 GRADE=1500 grid-drop`` projected
1.86% on VDD and 1.43% on VSS, as for the first layout.

Sign-off
--------

``make LANES=6 GRADE=1500 signoff-closed SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record`` took 34.3 minutes, with a
peak of 23.9 GB in its process tree. Every physical, timing, equivalence and structural check passed. The four
checks that run the locked testbench are open, each on the one run that fails at 666 ps (design review, G6),
and stand in the pending list::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   OPEN  bench        13 of 14 items passed
           fail run/test=core_reset,seed=5: BENCH FAIL at 21946.0 ns (clk cycle 32952): no trial took a
           configuration in the first cycle allowed (shortest wait 69 clk cycles)
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      18 of 20 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN kodiak_eca_lanes6_1500 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the level's row in ``runs/signoff.csv``. Coverage and the mutants stop at the failing run before
they measure anything, so the grade has no coverage or mutant figure of its own. Its RTL is the derivative's,
whose figures at 709 ps are 99.2% of lines, 98.4% of branches and 29 of 30 mutants (run 018).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, closed (run 016)
     - Grade, closed
   * - Core period
     - 709 ps
     - 666 ps
   * - Setup slack, func, SS
     - +19.0 ps
     - +13.3 ps
   * - Hold slack, FF, func and shift
     - +8.8 ps
     - +5.4 ps
   * - Port registers about their mean arrival, clk, SS (bar)
     - 12.2 ps (35.45 ps)
     - 8.1 ps (33.3 ps)
   * - Clock latency (mean at SS), skew, largest slew
     - 308 ps, 42.5 ps, 31.5 ps
     - 318.1 ps, 24.1 ps, 29.8 ps
   * - Mean clk arrival at TT and FF
     - not in run 016's record
     - 224.1 ps, 171.0 ps
   * - Static drop, VDD and VSS (TT, estimate)
     - 1.87%, 1.35%
     - 1.96%, 1.41%
   * - Power at TT on the workload (estimate), of it SRAMs and clock network
     - 153.7 mW, 115.1 mW, 5.8 mW
     - 161.6 mW, 120.2 mW, 7.0 mW
   * - Leakage at TT (estimate)
     - 2.163 mW
     - 2.221 mW
   * - Cells placed, cell area, utilization with macros
     - 96,781
     - 94,238, 14,947 um2, 72.5%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Sustained rate, solve latency (bench)
     - 32.39 cycles a sample, 4,362 cycles
     - 32.41 cycles a sample, 4,362 cycles

The drop came out where run 020 projected it (1.86% and 1.43%), worst at the west edge pair's real-part SRAM
on VDD (13.7 mV) and at the east edge pair's imaginary-part SRAM on VSS (9.9 mV). The plan expected about
2.0% on VDD at the higher clock power.

Worst paths
-----------

``make LANES=6 GRADE=1500 worst-paths`` gives the ten worst setup paths at SS and the five worst hold paths at
FF in each mode (``build/lanes6_1500/flow/worst_paths.txt``). In the func mode at SS (rank, slack, path,
cause):

* 1, +13.3 ps: the solve unit's running-sum FP32 adder (real part), stage 4's magnitude to stage 5's exponent.
  Normalization, an adder chain of 17 stages.
* 2, +19.3 ps: the apply unit's ``even_x_difference`` to its k2 multiplier's partial products. Adder chain of
  13 stages.
* 3 and 7, +19.6 and +20.3 ps: lane 1's ``y_i`` to its k1 multiplier's partial products. Adder chains of 15
  and 17 stages.
* 4 and 6, +19.8 and +20.1 ps: the solve loader's diagonal-load adder, stage 4 to stage 5's exponent.
  Normalization, 17 stages.
* 5, +19.9 ps: lane 2's accumulator loop, ``read_im[8]`` to ``write_im[23]``. Adder chain of 14 stages, with the
  capture clock 54 ps early after CRPR.
* 8 and 9, +20.5 and +20.7 ps: the solve unit's running-sum FP32 adders (imaginary and real), stage 4 to stage
  5's exponent. Normalization, 16 and 17 stages.
* 10, +20.8 ps: the solve unit's term adder (imaginary), stage 4 to stage 5, with the capture clock 26 ps early
  after CRPR.

The lane and apply multipliers' chains, which the plan expected near -24 ps, stand at +19.3 to +20.3 ps,
because synthesis and the flow's repair built them from faster cells at this period (run 020). The worst is
now the FP32 adders' normalization in the solve unit, 6 ps below the rest. The accumulator loop's capture clock
is 54 ps early after CRPR, so useful skew would return that much if a later change needed it (finding G2). The
first layout's worst path, ``scan_in[23]`` at +9.4 ps through hold buffers (run 020), is not among these ten.

In the shift mode at SS the ten worst setup paths are the register block's crossings from the ``pclk`` side
into the ``clk`` side (request, snapshot and status message bits), at +481.3 to +493.8 ps against their bound
of one core period.

The five worst hold paths are the same in both modes. The two worst are scan inputs straight from their
ports, ``scan_in[9]`` at +5.4 ps and ``scan_in[13]`` at +7.3 ps: the port's hold budget is 0 ps from the mean
clock arrival, and the capturing flop is clocked 36 ps after it. The next three are scan inputs fed straight
from a neighbour's QN, at +9.6 to +10.1 ps, within the flow's 10 ps repair margin, the same class as the
derivative's five. The worst hold slack is 3.4 ps less than the derivative's (+8.8 ps). It is met, and was
left as it is; why the flow's hold repair stopped lower on these two ports was not traced here (run 023 traces
it).
