Run 08: first clock tree and global route of the top
====================================================

The top of run 06 was rebuilt with views of the routed partition of run 07,
written one corner a session from its filled DEF and SPEF, and taken through
``make cts-top`` and the global route of ``flow/fhr_top/route.tcl`` (8
threads). The views carried 257 to 299 ps of core_clk latency at the slow
corner. The committed view script still writes views from the placed
partition with no tree delay, so it needs the routed partition's SPEF before
this run can be repeated from make alone.

The planned trunk along the ingest band was built first, with 16 buffers and
every column tap at the same depth. Each trunk stage cost about 75 ps, so the
taps switched at about 430 ps, and the tree builder then delayed the ring
registers to the partition's own tree, which put them near 850 ps. Branches
behind clock gates are not balanced by the builder and came in at about
1,100 ps. A trunk balanced by its shape, ahead of a 280 ps partition tree,
cannot meet 595 ps of insertion in this floorplan: it needs about 270 ps or
less from the core_clk port to each partition pin. The run fell back to the
builder's own tree with the SRAM clock pins taken off the root and each pair
hung on its own BUFx8 of the register tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - core_clk insertion, slow, placement wires
     - 449 to 788 ps
     - 595 ps
   * - time_clk insertion and skew
     - 151 ps, 0.9 ps
     - 80 ps skew
   * - SRAM pair lead over its registers, columns 0 to 7
     - 31.8, 18.0, 8.4, 27.5, 26.0, -6.2, 6.3, 29.5 ps
     - 25 to 35 ps
   * - setup WNS after the tree, func25
     - +94.2 ps
     - 0
   * - hold WNS after the tree, func25
     - -159.7 ps (TNS -13,089 ps); repair stopped at its buffer limit after
       11,168 buffers
     - 0
   * - global route overflow
     - 21,268 after 50 extra passes, 14,847 of them on M6
     - 0

The worst congestion, 140% at (313.5, 99.2) um, lies in the 4.6 um gap between
the SRAM tops and the partitions' south edges, where the 512-bit read buses and
the ring channel pins meet the partitions' core-side pins. Detailed routing,
fill and timing on extracted wires were not run.

The next run must widen that gap or spread the partitions' core-side pins
along their south edges, bring the trunk's delay down by hanging the partition
pins earlier on it and clocking the gates early by their own branch delay,
iterate each pair's lead into its window, and find the fast-corner hold misses
before repair.
