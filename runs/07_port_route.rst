Run 07: clock tree and routing of the partition
===============================================

The placed partition of run 06 went through the clock tree, setup and hold
repair after the tree with the constraints read again, global route, detailed
route, fill and extraction (``make cts-port route-port timing-route-port``, 6
threads). Each mode was then timed one corner a session on the extracted
wires. The whole sequence took under two minutes after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - core_clk skew at the registers, slow and fast
     - 44.3 ps and 27.6 ps
     - 80 ps
   * - core_clk insertion delay, slow
     - 270 to 315 ps
     - 595 ps
   * - port clock through both muxes, slow (25G and 10G)
     - 255 to 277 ps, skew 21.5 and 20.0 ps
     - 420 ps
   * - setup WNS, slow, func25 and func10
     - core_clk +153.0 ps, port clock +779 ps, egress +1012 ps
     - 0
   * - setup WNS, slow, shift
     - +3441 ps
     - 0
   * - hold WNS, fast, every mode
     - +5.8 ps
     - 0
   * - slew, capacitance and fanout
     - no violation in any mode or corner
     -
   * - global route overflow
     - 233, 5, then 0 after one more iteration
     - 0
   * - router DRC
     - 0 after iteration 5, and 0 after fill
     - 0
   * - cell area
     - 6,216 um2 placed, 6,665 um2 routed (61% to 65%)
     -
   * - SLVT share
     - 1.7%
     - 28%

The tree left egress_clk on the clock root, about 200 ps ahead of the egress
registers, and egress_tready missed hold by 152 ps at the slow corner and 83 ps
at the fast one. The clock tree script now connects the egress_clk port to the
leaf net of the egress registers, which is what the interface specification
calls egress_clk.

Hold repair added 3,704 buffers, 2,172 of them on core-side inputs whose
minimum input delay of 0 counts from the mean clock arrival, so every register
later than the mean needs padding, and 394 on scan links. A hold margin of
-6 ps is kept for flat timing at the top.

The skew figures spread latency over register clock pins with derates off.
The timer's own skew report counts the clock gates' CLK pins, which a gate
needs about 118 ps early, and reads about 165 ps. Equivalence of the routed
netlist, the sign-off run and IR drop were not run on this layout.
