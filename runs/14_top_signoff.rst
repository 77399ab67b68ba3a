Run 14: first whole sign-off of the top
=======================================

The top was built by ``make final-top`` from the RTL of the freeze (commit
6584b35) with the scripts of commit c1bfa56 and the partition of runs 11 and
13, and then taken through ``signoff run signoff/fhr_top.toml --record`` with
4 cores. Three changes since run 12 decided the result:

* The columns and the partition feeds are balanced to the latest of them by
  delay buffers after the column trees are built. In this build the deep
  gated branch of column 6 set the target at 881 ps in the placement
  estimate, against the plan's 595 ps.
* Hold in shift is repaired before routing, with its buffers kept through the
  setup repair at global route, and the partitions' scan pins are delayed to
  the shift-mode arrival of their core pins. The top's chains are stitched
  again by clock leaf after the tree.
* Soft placement blockages keep logic out of the row gap under each
  partition's ring pins. The global route overflow fell from 5,896 to 3,459,
  and detailed routing ended with one short, whose two nets the router's last
  repair left open.

The placement estimate after the tree read setup +17.3 ps and hold +7.0 ps in
func25, with 12,655 hold buffers at the clock-tree stage and 4,183 more for
shift. The top's own cells take 8,173 um2 after routing.

Sign-off
--------

::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    OPEN  structure    6 of 7 items passed
            fail drivers: ... scan_out[0]
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  crossings    9 of 11 items passed
            fail unlisted/func25: 5608 crossings with no [[crossing]] entry:
            u_column0.cfg_valid (core_clk) to u_port0.cfg_valid
            (core_clk+scan_clk) ...
    OPEN  lvs          5 of 7 items passed
            fail wells: 1832 n-wells reach no tap (fill every row) ...
            fail opens: 2 of 69505 nets open: net28148 ..., net4595 ...
    PASS  grid         7 of 7 items passed
    PASS  bench        33 of 33 items passed
    PASS  power        (every item but the stale pending row)
    OPEN  parasitics   0 of 3 items passed
    PASS  electrical   (every item but the stale pending row)
    OPEN  slack        66 of 72 items passed
            fail hold/shift/SS: -0.26806 ns, u_time_unit.offset[21] to
            u_time_unit.offset_core[21]; 48 of 28198 endpoints miss
            fail output_hold/shift/SS: -0.034412 ns, ... to scan_out[1]
    PASS  corners      (every item but the stale pending row)
    PASS  coverage     3 of 3 items passed
    PASS  macros       (every item but the stale pending row)
    PASS  rtl          (every item but the stale pending row)
    OPEN  routing      5 of 6 items passed
            fail opens: 2 of 69503 signal nets open
    PASS  ir           (every item but the stale pending row)

The rows marked "every item but the stale pending row" failed only on the
pending list of the run's start, which still named those checks from before
the top was routed; the list has been brought to this run.

The functional modes meet setup and hold at every corner. Shift misses hold
by up to 268 ps at the slow corner: the time unit's crossings into the core
domain, which the functional modes do not time, are paths of one clock in
shift, with the time tree some 600 ps ahead of the balanced core tree, and
the shift repair before routing did not hold at the extracted wires.

::

    OPEN  gatesim      22 of 24 items passed
            fail synth/test=rate,seed=10: fails from seed3: ... egress5_clk
            ran 59 cycles in a port reset at 10G
            fail final/test=rate,seed=10: the same

The gate-level miss is the partition's rate-mux fault, seen through the top:
the mux's slow side drops its acknowledge for one cycle when the
synchronized grant falls in the cycle in which the synchronized reset
arrives, and the fast clock then runs through a reset at 10G. The bench's
own rate run fails the same way in RTL on about 40% of other seeds.

The run was not finished when this pass landed, 80 minutes after it
started. The DRC deck had judged 75 of its 356 windows, and the mutant
check and the timing audits behind the clocks, sdc, constrained and
exceptions checks were still running, so the run has no verdict and levels
and record were not reached. Its figures above are those that it had
printed.
