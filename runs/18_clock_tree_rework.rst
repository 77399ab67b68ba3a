Run 18: clock trees rebuilt for insertion, skew and flat timing
===============================================================

Run 17 signed off, but the own clock check and the flat check missed: the
top's core_clk registers reached 748.8 ps at the slow corner against the
595 ps insertion target, the partitions' registers 714.7 to 744.9 ps, the
top's own core_clk registers spread over 85.7 ps, scan_clk over the whole
design 93.8 ps in shift, and flat timing missed setup by 9.1 ps on 17 ingest
inputs. These figures come from the clock check of commit eb011da on the
layouts of run 17. Run 18 is three builds of the run-17 RTL and floorplan
(``make final-top`` from the partition's placement, 8 threads) that tried the
fixes one at a time. Its figures are from the own checks of commit eb011da
and from ``make timing-route-top``.

Causes
------

* Both trees were built from regular-threshold buffers: five trunk stages and
  two feed repeaters to each partition pin (about 400 ps), then about 314 ps
  inside the partition's view. OCV of 5% on a tree of 700 ps also puts about
  70 ps between a pin's early and late arrival.
* The flat miss had two parts. In the flat reading the port budgets count from
  the mean arrival over every register of the design, a partition register at
  715.8 ps, while sign-off's view of the top counts from a top register near
  656 ps. And the ingest input registers sat on a gated branch 64 ps later
  than the reference pin at the fast corner, so the minimum input delay of 0
  took up to 175 ps of hold padding there (``HB*`` delay cells), which grows to
  490 ps at the slow corner and eats the 530 ps setup budget.
* The partitions' scan pins were fed by a net of their own from the scan_clk
  port, 45 to 93 ps behind their core pins in shift.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - 18a
     - SLVT buffers in both levels' trees and the top's trunk; each partition's
       scan pin fed from its core feed; the ingest input gate moved to a net
       20 ps ahead of the balance target; each SRAM pair's buffer sized on the
       extracted wires in the ECO step
     - kept: every clock limit met but the SRAM lead, flat timing passes
   * - 18b
     - 18a with every gated branch of the top delayed to the latest one
     - dropped: top skew 71.3 to 70.4 ps only, insertion 18 ps later, scan_clk
       over the whole design 76.6 to 83.3 ps (fails)
   * - 18c
     - 18a with the ECO step free to move each SRAM buffer to another net of
       the core tree within 60 um as well as to size it
     - kept: the leads come nearer the window, most pairs still miss it

Figures at the slow corner in func25 unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Build 18a
   * - core_clk insertion, top's own registers
     - 748.8 ps
     - 541.3 ps
   * - core_clk insertion, partitions
     - 714.7 to 744.9 ps
     - 510.9 to 529.5 ps
   * - partition view latency
     - 314 ps
     - 218 ps
   * - core_clk skew, top's own registers
     - 85.7 ps
     - 71.3 ps
   * - scan_clk skew over the whole design, shift
     - 93.8 ps
     - 76.6 ps
   * - routed setup WNS
     - +12.8 ps
     - +87.9 ps
   * - routed hold WNS, fast
     - +14.5 ps
     - +14.2 ps
   * - flat setup, core_clk
     - -9.1 ps
     - +80.3 ps
   * - flat hold, core_clk, fast
     - +8.8 ps
     - +8.5 ps
   * - SLVT share of the top
     - 16.4%
     - 15.1%

The SRAM pairs' mean leads over their write and arbiter registers in build
18c, slow and fast corner, columns 0 to 7: 46.3/43.9, 35.0/33.8, 27.8/23.3,
19.0/19.6, 18.6/24.5, 31.5/29.6, 24.8/22.2 and 35.5/23.8 ps against 25 to
35 ps. The ECO step's own estimate before routing again was within the window
for six pairs (for example 31.0/30.3 ps for column 0), so the new wires and
the legalized buffer move the lead by up to 15 ps. Build 18a, with sizing
alone, left the pairs up to 27 ps outside the window at the fast corner.

What was not run: the sign-off command on these builds; they served to
choose the flow for the rebuild with the RTL changes of this pass.
