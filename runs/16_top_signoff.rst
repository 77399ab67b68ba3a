Run 16: whole sign-off of the top, every check but DRC met
===========================================================

The top was built by ``make final-top`` with the scripts of commit 0a3d553 on
the partition of run 15, and went through
``signoff run signoff/fhr_top.toml --record`` with 8 cores, started together
with run 15. It took 80 minutes. The changes since run 14 that decided the
result:

* The time tree's scan input is delayed to the core registers' arrival in
  shift (16 buffers), so the time unit's crossings no longer start some
  700 ps early in shift. Placed shift hold before repair went from -728 to
  -202 ps on the layout of run 14.
* The shift step's hold buffers are kept from the functional sizing and
  threshold swaps at global route, which had undone them in run 14.
* Hold repair may use the kit's hold cells. The hold buffers after the tree
  fell from 12,655 to 3,829, and the ingest band, where the router had left
  opens, emptied.
* Detailed routing starts on M2 as in the partitions. The router left no
  marker.
* A new ECO step repairs shift hold on the extracted wires (-9.4 ps to
  +8.3 ps in the flow's own timing, 2,430 buffers) and routes only the
  touched nets, again with no marker left.
* The top's taps are the partitions' tap cell, the chains' old output
  buffers are removed when a chain is stitched again, and the paths between
  the columns and the partitions are listed as core_clk paths in the
  functional modes.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  slack        72 of 72 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        33 of 33 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        21 of 21 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks, constrained, sdc, exceptions, equiv, macros, grid,
          electrical, corners, parasitics, placement, size, design, goals
    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 74061 of 'Min. spacing between V6 : 45nm'
            at (234.15, 83.16) in fhr_top ... (in the grid's via arrays,
            give add_pdn_connect a wider -cut_pitch)
            note: the deck ran on 356 of the die's 1776 windows
    FAIL  levels       0 of 1 items passed
            fail fhr_port: no run of its own has judged this GDS
    SIGNOFF FAIL fhr_top (not signed off): 27 passed; failed: drc, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 16
   * - setup WNS
     - +27.7 ps (func, slow)
     - +37.6 ps (func25 and func10, slow)
   * - hold WNS
     - +6.1 ps (func, fast); shift -268.1 ps (slow)
     - +13.5 ps (every mode, fast)
   * - router markers, open nets
     - 2 open nets
     - none
   * - lines, branches covered
     - not finished
     - 99.63%, 99.26%
   * - mutants caught, all and control
     - not finished
     - 96.7% (29 of 30), 95% (19 of 20)
   * - power, static IR drop
     - not reported
     - 111.4 mW (95.5 mW of it in the SRAMs, the partitions not counted,
       since the levels check had not found their run), 0.32%
   * - own cells, utilization of the core
     - 8,173 um2
     - 7,492 um2 in 56,527 cells, 80.8% with the macros
   * - SLVT share of the top's own cells
     - 8.5%
     - 16.1% (9,110 of 56,527)

The DRC markers are all in the via stacks that join the M2 rails to the M7
straps, whose V6 cuts stood 34 nm apart against 45 nm. The partitions' and the
SRAMs' M6-to-M7 vias already had a wider cut pitch, and the rail stacks now
take the same (commit 23f9d99). Run 14 had not reached these windows.

The levels check ran at the start of this run, while run 15, started at the
same moment, had emptied its folder. A levels-only run after run 15 had
passed reads ``PASS  levels  1 of 1 items passed``.

The own checks on this layout (``make check-layout-top clocks-top
flat-top``) pass the layout check, and fail three figures:

* core_clk skew among the top's own registers at the slow corner, 109.7 ps
  counted from the earliest early arrival (603.8 ps) to the latest late one
  (713.5 ps), against 80 ps. The late arrivals alone spread over 80.2 ps.
* scan_clk skew in shift, 116.5 ps at the slow corner and 81.9 ps at the
  fast one. The partitions' scan pins take scan_clk 80 to 110 ps after their
  core pins do in shift.
* flat timing in shift at the fast corner: output hold misses by up to
  20.5 ps at 28 ports (``resp_tdata``, ``ingest_tready``). Read flat, the
  mean scan_clk arrival that the port budgets count from takes in the
  partitions' registers, which come later than the top's own.

Functional flat timing passes at both corners (setup +33.9 ps in func25 at
the slow corner). The partitions' core_clk skew across the eight copies is
79.8 ps at the slow corner (limit 100 ps).
