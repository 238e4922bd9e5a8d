Run 008: shared constraint files
================================

The functional, shift and flow constraints repeated most of their text, so a change to a clock, a derate or a
port budget had to be made in three files for the flow and sign-off to stay alike. The shared parts now stand
in seven files that every mode reads, and each mode file keeps only what differs.

=======================  ======================================================================
File                     Contents
=======================  ======================================================================
``clocks.sdc``           ``clk`` and ``pclk``, uncertainty, propagation after the tree
``derates.sdc``          On-chip variation derates, and 10% on the SRAM macros
``boundary.sdc``         Drivers, loads and the mean clock arrival that port budgets count from
``stream_ports.sdc``     Input and output stream budgets
``apb_ports.sdc``        APB budgets
``scan_ports.sdc``       Scan inputs and outputs, at half the period of their chain's clock
``crossings.sdc``        Reset pins and the crossings between ``clk`` and ``pclk``
``func.sdc``             Case analysis ``scan_en`` = 0, and the delay of ``scan_en``
``shift.sdc``            Case analysis ``scan_en`` = 1, and the delay of ``scan_en``
``flow.sdc``             ``scan_en`` free, timed against both clocks with its multicycle
=======================  ======================================================================

Each mode file sets ``timing_mode`` (``func``, ``shift`` or ``flow``) and sources the shared files by their
paths from the project root, which is where sign-off, the make targets and the clock report read constraints.
The 10 ns ``clk`` and the half-period port budgets of the shift mode are chosen in the shared files by
``timing_mode``, so the functional mode and the flow take the same figures from one place.

Synthesis gathers ``flow.sdc`` and every file that it sources into one file beside the netlist, and reads that
same file. A copy that still sourced relative paths would break where the layout reads it, and one with
absolute paths would tie the build to one checkout and leave the floorplan's content stamp unchanged when a
shared file changes. The synthesis stamp hashes every file in ``constraints/``. A missing or computed source
stops synthesis, which matters because the synthesis SDC reader only warns on a source it cannot read. Given a
flow file that sourced a missing file, the previous script exited 0 and synthesized 92,215 cells with no clock
from the constraints, against 82,573 with them. The new script stops there with exit status 1, before any
netlist or copy is written, and so does a ``source`` whose path is computed.

Sign-off timing
---------------

The timing group ran on the routed design of run 007 with the saved old files, through a copy of the
configuration, and then with the new ones (``signoff run signoff/kodiak_eca.toml --only timing -j 4``, 19 and
18 minutes). All 124 items pass in both,
and every item text and figure is the same but the count of exceptions::

   exceptions/reasons:
     old pass: 0 of 22 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
     new pass: 0 of 12 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   exceptions figure exceptions: 22 -> 12
   204 items and figures compared, 4 differ

Sign-off counts an exception once for each source line. The ten bounds and hold cuts of the reset pins and
crossings stood in both mode files and now stand once in ``crossings.sdc``, and with the two case analyses
that makes 12. The endpoints they cover are unchanged. The constraints as read (``effective.sdc``) are the same
line for line in both modes at all three corners, as is every path report, and the timing tables differ only
in the file and line of each call.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old files
     - New files
   * - Setup slack, func, SS
     - +18.471 ps
     - +18.471 ps
   * - Setup slack, shift, SS
     - +523.856 ps
     - +523.856 ps
   * - Hold slack, FF (both modes)
     - +7.083 ps
     - +7.083 ps
   * - Port skew, clock skew, clock slew
     - 20.3 ps, 37.8 ps, 34.8 ps
     - 20.3 ps, 37.8 ps, 34.8 ps
   * - Timed and excepted endpoints
     - 78,160 and 264
     - 78,160 and 264
   * - Exceptions counted
     - 22
     - 12
   * - Synthesized netlist, SHA-256
     - ``80609175...98aa``
     - ``80609175...98aa``

Synthesis and layout
--------------------

Synthesis with the new files wrote a netlist equal byte for byte to the one in ``build/flow/synth``, with the
same timing and area reports. The layout hooks read the gathered copy. Read into the placed database as
``scan.tcl`` reads it, and into the clock tree database with ``clock_tree_built`` set as ``cts.tcl`` reads it,
the old and new copies gave the same written constraints (998 lines after the tree, with 528 port delays
counted from a reference pin and both clocks propagated). The clock report on the routed database gave the same
latency and skew with the new ``func.sdc``. The early run on the placed design, which CI runs, and the crossings
check pass with the new files, the crossings item for item as in run 007.

Step labels and a stop on an unknown ``timing_mode`` were added after the timing runs. With them, ``func.sdc``
and ``shift.sdc`` read into the routed database with the tree built still give the same written constraints as
the old files, synthesis still gives the same netlist, and the early run still passes.

What is left
------------

``runs/signoff.csv`` still records 22 exceptions, so the record check of the next whole run fails until that
figure is renewed with ``--record``. The next ``make`` reruns the layout from the floorplan, because the
gathered copy differs in text from the old one, although it holds the same commands. The other sign-off checks
that may read the constraints, such as power, were not rerun. The report's list of inputs hashes only the mode
files that the configuration names, not the files that they source.
