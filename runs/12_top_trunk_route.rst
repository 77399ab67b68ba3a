Run 12: the top routed on its trunk
===================================

The top was rebuilt on the narrow partitions of run 11 (scripts of commit
bb6ce23, RTL of commit 3eccec1) and taken through its clock trees, routing,
fill and extraction by ``make final-top``, then timed one mode and one corner
a session by ``make timing-route-top``.

The floorplan now follows the partitions: 733.97 x 234.90 um (3.1:1), every
SRAM pair centred under its partition (0.14 um off), the row gap 11.04 um.
Three faults of the floorplan were found on the way, each by a routing or
placement report:

* 139 column registers had been placed in the 2.16 um north band, over the
  partitions and 130 um from their SRAMs, and the clock tree followed them
  there and back. The north band now keeps rows only over each partition's
  egress pins.
* 122 router shorts stood on M5 pins at the south and north edges, against
  the via stacks from the M2 rails at the die edge up to the M7 straps. The
  rows now start 1.08 um inside the die.
* With the ring ports spread over the whole south edge of each partition, the
  global route overflowed by 7,346 tracks (3,984 on M6) and detailed routing
  ended with 615 violations in the row gap. With the ring ports over the ring
  channel (run 11) the overflow fell to 3,549 and detailed routing ended
  clean.

The core clock runs from the test mux along a binary trunk of equal arms in
the ingest band (five buffer stages, 89.9 um between taps) to one tap under
each column. The builder's own tree of run 08 had clocked registers of one
column 270 ps apart at the fast corner and missed hold by 178 ps after
repair. Building the gated branches first and the column trees over them
let the builder see each gate's tree, and hold after repair came to +9 ps in
the placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure, extracted wires
     - func25 and func10
     - shift
   * - setup WNS, slow corner
     - +94.6 ps
     - +351.6 ps
   * - hold WNS, slow corner
     - +14.5 ps
     - -403.6 ps (TNS -135,451 ps)
   * - hold WNS, fast corner
     - +7.5 ps
     - -241.1 ps (TNS -104,035 ps)
   * - core_clk insertion, slow corner
     - 325 to 639 ps
     -
   * - router DRC after fill
     - 0
     - 0

In shift every hold miss lay between the levels or across the time unit's
crossings: the partitions took scan_clk straight from its port, some 400 ps
ahead of the top's registers behind the core trunk, and the time and core
trees, unrelated in the functional modes, both carry scan_clk in shift. The
next run clocks the partitions' scan pins from the top's test-muxed core
clock (commit 45ee8c2) and repairs hold in shift before routing.

This run was not taken to sign-off.
