Run 001: lane count from the first synthesis
============================================

The lane count sets the size of the block. It was chosen from flat synthesis of the whole top at 709 ps with
the flow's own synthesis script (slow corner, RVT, LVT and SLVT, registers kept as written), at commit
7ef7254 with the default changed on the command line.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated setup miss (ps)
   * - 4
     - 76,172
     - 17,489
     - 17,419
     - 21
   * - 5
     - 82,709
     - 18,877
     - 18,851
     - 14

An earlier trial synthesis that kept the units apart gave 72,733 to 104,401 cells for 3 to 8 lanes (about
6,300 cells a lane), with the solve unit at 28,400 cells and the apply lane at 18,800. Six lanes come to about
91,700 cells, so the plan's estimate of 82,000 at six lanes was low, mostly because the solve unit is about
three times the plan's share.

LANES is set to 5, the value nearest 82,000 cells. A sample then takes ceil(189/5) = 38 cycles, so a batch
takes 19,456 cycles at the full input rate, and the block accepts up to 37 MS/s against the line rate of
15.36 MS/s.

The sustained-rate goal of at most 32.5 cycles a sample was derived for six lanes. At five lanes the
accumulation alone takes 38 cycles a sample, so the goal can't be met without changing the lane count away
from the size target. It stands as an open item with its measured figure.

SCAN_CHAINS is set to 40 for about 18,900 registers: 39 core chains of at most 500 flops and one APB chain.

Estimates of setup slack here come from synthesis's own layout estimate, not from placement.
