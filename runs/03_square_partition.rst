Run 03 and 04: a square partition
=================================

The partition's core aspect (height to width) went from 0.75 to 0.9, giving a
core of 106.4 x 95.9 um and a die of 108.5 x 98.0 um at the same 58%. The top
placed with views of this partition came to 918.0 x 199.5 um, 4.6:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01/02
     - Run 03/04
   * - partition die
     - 118.5 x 89.9 um
     - 108.5 x 98.0 um
   * - top outline
     - 997.5 x 191.4 um (5.2:1)
     - 918.0 x 199.5 um (4.6:1)
   * - end pair offset from its partition's centre
     - 115 um
     - 80.3 um
   * - partition core_clk WNS
     - +150.8 ps
     - +100.9 ps
   * - top core_clk WNS
     - +137.2 ps
     - +93.7 ps

The end pairs still stand 80 um off their partitions' centres, against about
20 um in the plan, because the partition holds 1.3 times the planned cells.
Every top channel stays at or under 11.68 um, and the gap between the rows is
4.56 um.
