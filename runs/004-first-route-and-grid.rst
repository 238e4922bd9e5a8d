Run 004: first routing and the power grid
=========================================

The database of run 003 was routed with ``make route`` and taken to GDS with ``make final``. Two faults came
out: metal spacing between the lane pairs' SRAMs, and a static drop over the 3% limit in the lane band.

SRAM spacing
------------

Global routing ended with no overflow (64 gcell edges over the adjusted capacity, all with free tracks).
Detailed routing left 12 markers after its last round, all of one kind::

   violation type: Metal Spacing
       srcs: inst:g_lane\[2\].u_lane.u_imaginary.u_macro inst:g_lane\[3\].u_lane.u_real.u_macro
       bbox = (124.4060, 0.0000) - (124.4160, 28.0000) on Layer M1

The backs of neighbouring lane pairs were meant to abut, but each macro was snapped to the site grid on its
own, so they stood 10 nm apart and their M1 to M3 obstructions broke the 18 nm spacing. ``flow/floorplan.py``
now places the imaginary-part SRAM of each pair one to two sites short of the next pair. Detailed routing then
ends with no marker, in 11 s.

Static drop
-----------

``signoff run --only power,ir`` on that GDS gave 134.5 mW and failed on both rails::

   fail drop/VDD: 4.9429 % (at most 3), 34.6 mV at g_lane[3].u_lane.u_imaginary.u_macro (161.644, 13.92)
   fail drop/VSS: 4.0733 % (at most 3), 28.5 mV at g_lane[4].u_lane.u_imaginary.u_macro (203.116, 13.92)

A map of the drop in 10 um squares showed 27 to 35 mV at the ten accumulator SRAMs, 10 to 21 mV on the rows of
the lane band and under 7 mV elsewhere. An accumulator SRAM draws about 13 mA (7.6 mW of clock energy from its
Liberty and the 1.5 mW estimate), and its 19 M4 supply straps a net met only one or two of the core grid's M5
straps (0.12 um wide, a pair every 5.4 um), so all of it passed through a few V4 and V5 cuts. The rows of the
lane band, which switch every cycle, reached a via stack only every 5.4 um along their 18 nm rails.

The macro grid now has its own M5 pairs every 1.08 um over each SRAM, joined to the M4 straps below and the
core's M6 straps above, and the core's M5 pairs stand every 2.7 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop, flow's own analysis (SS, 0.63 V), VDD and VSS
     - 4.73%, 3.76%
     - 2.96%, 2.86%
   * - Drop, sign-off (TT, 0.7 V, workload activity), VDD and VSS
     - 4.94%, 4.07%
     - see run 005
   * - Detailed routing markers
     - 12
     - 0
   * - Design area after routing, macros included
     - 21,281 um2
     - 21,254 um2

The same database also had the SRAMs' clock gates moved up the register tree after the tree was built, to
clock the SRAMs with their registers (run 003). It saved 38 of 5,192 hold buffers at the tree stage, and run
005 took it out again.

The SRAM power rests on the kit's typical-only Liberty and the estimates of the requirements, so these drops
are estimates.
