Run 025: the core-reset sweeps over the clk period
==================================================

The top-level bench's ``core_reset`` run (seed 5) sweeps the end of a core reset over the arrival of a
configuration transfer, once after a DIAG_LOAD write and once after an APB reset, and asks that one trial take
the configuration in the first cycle allowed, ``CONFIG_MIN_CLK`` + 1 = 67 clk cycles after the reset ends. The
released sweeps were laid out for a 709 ps clk: core delays of 7 and 49 clk cycles, 16 trials. At the grade's
666 ps the sweep over an APB reset never reached that cycle (shortest wait 69, run 021; design review, G6).

The bench's change
------------------

Each trial ends the reset one clk cycle later against the same pclk edges. The transfer leaves the register
block on a pclk edge about 7 pclk cycles (DIAG_LOAD write) or 10 pclk cycles (APB reset) after the aligned
edge, a time that the clk period does not change, and the core may take it a fixed number of clk cycles after
the reset ends. The trial that meets the first cycle allowed therefore moves by that transfer time counted in
clk cycles. The bench now moves each sweep's start by the difference between the transfer time in clk cycles
at the run's period and at 709 ps (``SETTLE_PERIOD``), going no lower than zero. It gives the sweep as many
trials as cover the time of 16 trials at 709 ps, 11.3 ns, which is more than one pclk cycle. At 709 ps the
start is 7 and 49 and there are 16 trials, exactly as released. Each sweep now also logs its start and the
trial that took the first cycle allowed. ``git diff 0337d8c -- tb/kodiak_eca_tb.sv`` shows only the sweep task,
its comments, its start and trial count in the sweep's log line, the new log line and the calls that name
each transfer's pclk cycles. No check, limit or other constant changed.

The probe
---------

``make reset-sweep`` (the commit of this record; the bench change is 1efbfe0) builds the bench with Verilator
as sign-off's bench check does, with the six-lane and the five-lane RTL, and release 1.1's bench from commit
0337d8c with the six-lane RTL. It runs ``+test=core_reset +seed=5`` at each period and tabulates both sweeps
with ``scripts/reset_sweep_table.py``. "hit" is the first trial that took the first cycle allowed. Release
1.1's bench logs no trial, so its column reads n/a. The three builds and ten runs took under four minutes.
The table script fails on a log that it can't read in full. Given a log cut off after the first sweep, and
a log without its BENCH line, it stopped with exit 1 and named what was missing.

The table below is the output of ``scripts/reset_sweep_table.py`` as ``make reset-sweep`` printed it:

.. table::

   ========  ======  =========  ===============  ======  ========  ===  ===============  ======  ========  ===  ====
   bench     RTL     period ns  DIAG_LOAD start  trials  shortest  hit  APB reset start  trials  shortest  hit  run
   ========  ======  =========  ===============  ======  ========  ===  ===============  ======  ========  ===  ====
   bench     lanes5  0.709      7                16      67        7    49               16      67        7    pass
   bench     lanes6  0.600      25               19      67        7    75               19      67        7    pass
   bench     lanes6  0.640      17               18      67        8    64               18      67        8    pass
   bench     lanes6  0.666      13               18      67        8    58               18      67        8    pass
   bench     lanes6  0.690      9                17      67        8    53               17      67        8    pass
   bench     lanes6  0.709      7                16      67        7    49               16      67        7    pass
   bench     lanes6  0.750      1                16      67        8    41               16      67        8    pass
   bench     lanes6  0.800      0                15      67        3    33               15      67        8    pass
   released  lanes6  0.666      7                16      67        n/a  49               16      69        n/a  fail
   released  lanes6  0.709      7                16      67        n/a  49               16      67        n/a  pass
   ========  ======  =========  ===============  ======  ========  ===  ===============  ======  ========  ===  ====

Every sweep of the changed bench reaches the first cycle allowed, from 600 to 800 ps, with the hit at trial 7
or 8 and at least six trials after it, so the trials in which the transfer comes one and two cycles early are
in every sweep. At 800 ps the DIAG_LOAD sweep would start at -4, starts at zero, and hits in trial 3. Release
1.1's bench at 666 ps fails as in run 021, at the same time and cycle (21,946.0 ns, clk cycle 32,952; shortest
wait 69). At 709 ps the logs of the two benches on the six-lane RTL differ only in the sweep lines above. Every
other line, including every wait of every trial, is the same, and both runs end at 64 us with BENCH PASS.

Sign-off's checks on the grade
------------------------------

With the four rows of the core-reset run taken out of ``tb/pending``, ``make LANES=6 GRADE=1500 bench`` ran
sign-off's lock, design, bench, coverage and mutant checks on the grade's RTL at 666 ps:

(excerpt of its output and report, lines shortened)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        14 of 14 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 220 s
   lines     99.222 % (at least 90), 1403 of 1414 covered
   branches  98.415 % (at least 90), 621 of 631 covered
   all       96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 29 (all): rtl/stream_input.sv:79: bit 8 of the value after 'if (accept) begin' stuck at 1
   note: survivor 102 (control): rtl/accumulation_lane.sv:120: g_lane[5].u_lane.valid_2 stuck at 1 in
         'valid_2 | (|valid_late)', in the logic of g_lane[5].u_lane.u_pipeline_gate.enable

These are the grade's first coverage and mutant figures. They are the derivative's at 709 ps (run 016), with
the same two survivors, which the README lists as weaknesses: bit 8 of the input stage's sample index only
restarts the solve timer early, and mutant 102 holds lane 5's pipeline clock gate enabled in idle slots. Both
change nothing that a port or register shows. The checks took 388 s in all.

The gate-level runs on the grade's netlists are part of the release run that follows (run 026).
