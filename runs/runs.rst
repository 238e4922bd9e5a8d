Runs
====

Each row is a run that decided something, with its record beside this file. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode unless a row says otherwise. Slack figures before the clock tree
use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2, macros apart)
   * - 001 lane count
     - 7ef7254
     - synthesis
     - -14 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,297
   * - 002 first placement
     - 45d272a
     - detailed placement
     - -23.6
     - -3,525
     - not run
     - 0.099 (placement)
     - not run
     - 14,400
