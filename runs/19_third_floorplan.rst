Run 19: a third floorplan, between the square and the narrow partitions
=======================================================================

The requirements ask for an outline of about 4.5:1. Two floorplans had been
built: square partitions (runs 02 to 04 and 08, 4.6:1 to 5.2:1), whose read
buses ran sideways over the SRAMs and overflowed global routing by 21,268
tracks with a 4.6 um row gap, and narrow partitions (run 11 on, 3.1:1), each
centred over its SRAM pair, routed and signed off. Run 19 builds a third, with
the partition of ``RE_PER_CYCLE = 2`` and an aspect between the two, and
judges it at global route and after the clock tree.

Limits that set the shape
-------------------------

A pair's 512-bit read bus leaves the SRAMs on the edges that face the ring
channel and climbs to the partition's ring pins, which span 56 um at the
centre of its south edge. Where the partition's centre is offset from the
pair's by ``d``, every bit needs a horizontal track over that stretch. The
11.04 um row gap gives 230 tracks on M4 (48 nm pitch) and 172 on M6 (64 nm),
and the 84 um over the SRAMs gives 1,312 on M6 less the grid's M6 straps, as
the macros block M1 to M4. One bus fits, and two overlapping buses do not fit
in the row gap, so each bus must end its jog before the next pair's starts:
``d`` plus half the pin span must stay under the 89.9 um pair pitch, so ``d``
may reach about 60 um.

The die-area goal of 176,000 um2 sets the other bound. The height is the
SRAM band (10.8 + 84 + 11.04 um), the partition and the 3.24 um north band;
the width is seven partition pitches, a partition and two 10 um side bands,
with the pitch at least the partition's width plus a 4.2 um channel and at
least the 89.9 um pair pitch. At 4.5:1 within 176,000 um2 the height may be
197.8 um at most, so the partition is at most 88.7 um tall and, at 58%
utilization (about 10,070 um2 of die at ``RE_PER_CYCLE = 2``), at least
113.5 um wide. The outline is then 957 um wide and 189,300 um2, 7.6% over the
goal. The widest outline within the goal has partitions about 95 um wide,
near 3.8:1. Run 19 builds that one.

Result
------

``make final-top`` with ``core_aspect_ratio`` 1.11 in the partition's
settings, the RTL and flow of commit 4ba0809, 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Narrow (trial build of the same commit)
     - Run 19
   * - partition
     - 82.30 x 122.58 um
     - 95.15 x 105.84 um
   * - outline
     - 731.38 x 231.66 um, 3.16:1, 169,430 um2
     - 810.86 x 214.92 um, 3.77:1, 174,270 um2
   * - pair offset from its partition
     - 0.1 um
     - up to 33.4 um
   * - column registers' mean arrival after the tree, slow
     - 316 to 489 ps, balanced to 505 ps
     - up to 756 ps (column 2), balanced to 756 ps
   * - global route overflow after repair, before the extra passes
     - 29,308
     - 33,859
   * - setup WNS at global route, before and after repair
     - -159.4 and +27.4 ps
     - -127.6 and +2.0 ps
   * - detailed routing
     - 0 markers
     - 58 markers after two rounds of repair, no extraction (a short or
       open)

The congestion of run 19 lies in the ingest band and the row gap between
x = 500 and 600 um, where the placer gathered most of the top's own logic
(columns 4 and 5 took 1,153 of 1,859 root sinks). Its tree put one column's
registers 250 ps behind the others, so the balanced insertion would miss the
595 ps target by more than 150 ps. The narrow floorplan keeps every clock
target but the SRAM lead, routes clean and meets timing with margin, so it
stays. The outline stays listed as a miss at 3.16:1, with 4.5:1 out of reach
within the die-area goal as derived above.

Not run: the ECO step, extraction and the sign-off command on run 19.
