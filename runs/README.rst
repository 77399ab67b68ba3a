Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the slow corner in func25, with scan flops, clock gates,
5% OCV and the setup uncertainty in. Up to detailed placement the clocks are
ideal and the parasitics estimated from placement; run 07 has a built tree and
extracted wires, with hold at the fast corner. Every run lives under
``build/`` and is rebuilt by its make target. Runs 06 and 07 are of commit
45d41a9, whose RTL and constraints the landing commit keeps. The top of run 06
was placed again from a clean checkout by the landing checks of commit
106b2f6, and its row gives that build: a build over stale partition views had
read +106.3 ps and 46,231 cells.

From run 11 on, slack is the worst over every mode and corner on extracted
wires, hold at the fast corner unless the row says otherwise. Runs 11 and 13
are of the partition of commit 1d62a14 with the RTL of commit 3eccec1, run 12
of the top of commit bb6ce23, and run 14 of the top of commit c1bfa56 with
the RTL of the freeze (6584b35). Run 15 is of the partition scripts of commit
1d62a14 with the RTL of commit f1c6aac, and runs 16 and 17 of the top of
commits 0a3d553 and 23f9d99 on the partition of run 15. Run 18 is of the top
scripts of commits 180613e to 2c2c55b on the RTL and floorplan of run 17,
run 19 of commit 4ba0809 with a partition aspect of 1.11, run 20 of a clean
checkout of commit 285be92 (``make signoff``), run 21 of the top of
commit 06b666c on the partition of run 20, and run 22 of a clean checkout of
commit 099f988 (``make signoff`` and ``signoff run --release``, release 1.0),
whose layouts equal those of runs 20 and 21. Runs 23 to 28 are of the top on
working versions of the scripts of commits b5b013b to 949bb9f, judged by the
own checks alone: their slacks are the flat readings of ``make flat-top``
(func25 setup at the slow corner, shift hold at the fast one). Run 29 is of a
clean checkout of commit 028a15a (``make signoff`` and ``signoff run
--release``, release 1.1), whose top equals that of run 28. Runs 30 to 33 are
of clean checkouts of commits 23c657d, c98ccfb, 7ca4365 and 8fcceb2 (``make
signoff``, which builds release 1.1's layouts and the ECO of release 1.2);
runs 31 and 32 were stopped by hand, and run 33, whose sign-off runs are
``signoff run --release``, is release 1.2. Their layouts are release 1.1's
with the partition's ECO. Run 34 is release 1.2's layouts of run 33 timed with
the constraints of the 1 GHz grade of commit 0f159f5. Run 35 is both levels
built at 1 GHz from the RTL of commit b799147 with the scripts of commit
a53fd48, timed at 1 GHz in the table, and signed off at both grades. Run 36
is ``make signoff`` on a clean checkout of commit d2f6bb3 (release 1.4), whose
second half (the top's trim step, its sign-off runs and every own check) ran
again on the same build with commit 23fd5c2. Run 37 is ``make signoff`` on a
clean checkout of commit 2734717 (release 1.5). Run 38 is ``make signoff`` on
a clean checkout of commit 18a7162 (release 1.6); its first row is the top
of the same RTL with the trim step of commit af982f3, built in the working
build, whose partition equals run 38's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - core_clk WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 01
     - fhr_port
     - detailed placement
     - +150.8 ps
     - 0
     - -6.5 ps
     - not routed
     - not routed
     - core 116.5 x 87.5 um, 33,733 cells
   * - 02
     - fhr_top
     - detailed placement
     - +137.2 ps
     - 0
     - +3.8 ps
     - not routed
     - not routed
     - outline 997.5 x 191.4 um (5.2:1)
   * - 03
     - fhr_port
     - detailed placement
     - +100.9 ps
     - 0
     - -8.4 ps
     - not routed
     - not routed
     - core 106.4 x 95.9 um, 33,737 cells
   * - 04
     - fhr_top
     - detailed placement
     - +93.7 ps
     - 0
     - +4.3 ps
     - not routed
     - not routed
     - outline 918.0 x 199.5 um (4.6:1), 45,861 cells
   * - 05
     - fhr_top
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 11 of 12 runs pass, 182.03 Gb/s; fixed to 12 of 12, 198.99 Gb/s
   * - 06
     - fhr_port
     - detailed placement
     - +105.2 ps
     - 0
     - -8.4 ps
     - not routed
     - not routed
     - 30,542 cells synthesized, 33,572 placed, 61%
   * - 06
     - fhr_top
     - detailed placement
     - +101.2 ps
     - 0
     - +4.3 ps
     - not routed
     - not routed
     - outline 918.0 x 199.5 um (4.6:1), 25,913 cells synthesized, 45,511 placed
   * - 07
     - fhr_port
     - filled, extracted
     - +153.0 ps
     - 0
     - +5.8 ps (fast corner)
     - 0
     - 0
     - 6,665 um2 of cells, 65%
   * - 08
     - fhr_top
     - global route, stopped
     - -325 ps at global route
     - n/a
     - -159.7 ps after the tree
     - 21,268
     - not reached
     - outline 918.0 x 199.5 um
   * - 09
     - fhr_port
     - whole sign-off
     - +165.1 ps
     - 0
     - +5.7 ps (fast corner)
     - 0
     - 0
     - 37,704 cells, 65.4%, die 108.4 x 98.0 um; FAIL with 4 open items
   * - 10
     - fhr_top
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 12 of 12 runs, 198.99 Gb/s; mutants 26 of 30 and 17 of 20
   * - 11
     - fhr_port
     - filled, extracted
     - +132.4 ps
     - 0
     - +4.2 ps (fast corner)
     - not reported
     - 0
     - die 84.56 x 125.82 um, 58.0% sized, 66.6% routed
   * - 12
     - fhr_top
     - filled, extracted
     - +94.6 ps
     - 0
     - +7.5 ps (fast); shift -403.6 ps
     - 3,549
     - 0
     - outline 733.97 x 234.90 um (3.1:1)
   * - 13
     - fhr_port
     - whole sign-off
     - +133.7 ps
     - 0
     - +2.1 ps (shift, fast)
     - not reported
     - 0
     - 40,243 cells, 6,806 um2, 67.2%; FAIL on one gate-level run
   * - 14
     - fhr_top
     - whole sign-off
     - +27.7 ps
     - 0
     - +6.1 ps (fast); shift -268.1 ps
     - 3,459
     - 2 open nets
     - outline 733.97 x 234.90 um, 8,173 um2 of own cells; FAIL
   * - 15
     - fhr_port
     - whole sign-off
     - +132.0 ps
     - 0
     - +8.4 ps (fast, every mode)
     - not reported
     - 0
     - 40,373 cells, 6,822 um2, 67.4%; PASS
   * - 16
     - fhr_top
     - whole sign-off
     - +37.6 ps
     - 0
     - +13.5 ps (fast, every mode)
     - not reported
     - 74,061 V6 spacing markers
     - 56,527 cells, 7,492 um2 of own cells; FAIL on drc and levels
   * - 17
     - fhr_top
     - whole sign-off
     - +12.8 ps
     - 0
     - +14.5 ps (shift, fast)
     - not reported
     - 0 beyond a stock block's
     - 60,344 cells, 7,725 um2 of own cells; PASS
   * - 18
     - fhr_top
     - routed and extracted, no sign-off
     - +87.9 ps
     - 0
     - +14.2 ps (fast, every mode)
     - 12,200 after repair, 0 after the extra passes
     - 0
     - run 17's outline, SLVT trees; flat timing +80.3 ps
   * - 19
     - fhr_top
     - detailed routing, stopped
     - +2.0 ps at global route
     - 0
     - not timed
     - 33,859 after repair, converged in the extra passes
     - 58 markers, no extraction
     - outline 810.86 x 214.92 um (3.77:1)
   * - 20
     - fhr_port
     - whole sign-off from a clean checkout
     - +124.2 ps
     - 0
     - +7.4 ps (shift, fast)
     - 0 after the extra passes
     - 0
     - 36,171 cells, 6,314 um2, 65.9%, die 10,088 um2; PASS
   * - 20
     - fhr_top
     - whole sign-off, stopped
     - not reported
     - 0
     - not reported
     - 0 after the extra passes
     - not reached
     - FAIL on crossings and equiv (the partitions' scan pins)
   * - 21
     - fhr_top
     - whole sign-off
     - +123.1 ps
     - 0
     - +15.1 ps (fast, every mode)
     - 0 after the extra passes
     - 0 beyond a stock block's
     - 57,116 cells, 7,453 um2 of own cells, die 169,431 um2; PASS
   * - 22
     - fhr_port
     - whole sign-off and release bars from a clean checkout
     - +124.2 ps
     - 0
     - +7.4 ps (shift, fast)
     - 0 after the extra passes
     - 0
     - 36,171 cells, 6,314 um2, 65.9%, die 10,088 um2; PASS, release PASS
   * - 22
     - fhr_top
     - whole sign-off and release bars from a clean checkout
     - +123.1 ps
     - 0
     - +15.1 ps (fast, every mode)
     - 0 after the extra passes
     - 0 beyond a stock block's
     - 57,116 cells, 7,453 um2 of own cells, die 169,431 um2; PASS, release
       PASS
   * - 23
     - fhr_top
     - routed, own checks
     - +53.2 ps (flat)
     - 0
     - +8.6 ps (flat, shift, fast)
     - 0
     - 0 markers
     - scan trunk; scan_clk skew 91.8 ps, SRAM pairs outside the new bounds
   * - 24
     - fhr_top
     - routed, own checks
     - -29.7 ps (flat)
     - -48.8 ps
     - -9.0 ps (flat, shift, fast)
     - 0
     - 0 markers
     - end bays 11.66 and 11.68 um, die 169,230 um2; SRAM pairs within bounds
   * - 25
     - fhr_top
     - routed again in full, own checks
     - +62.8 ps (flat)
     - 0
     - -6.3 ps (flat, shift, fast)
     - 0
     - 0 markers
     - scan pins trimmed; skew 84.8 ps
   * - 26
     - fhr_top
     - routed, own checks
     - +123.7 ps (flat)
     - 0
     - -13.3 ps (flat, shift, fast)
     - 0
     - 0 markers
     - response registers ahead of the mean; skew 80.7 ps
   * - 27
     - fhr_top
     - routed, own checks
     - +124.1 ps (flat)
     - 0
     - -4.1 ps (flat, shift, fast)
     - 0
     - 0 markers
     - skew 69.9 ps (slow), 55.9 ps (fast)
   * - 28
     - fhr_top
     - routed, own checks
     - +31.6 ps (flat)
     - 0
     - +8.6 ps (flat, fast)
     - 0
     - 0 markers
     - every clock check and flat path group passes; 4 hold buffers on SRAM inputs
   * - 29
     - fhr_port
     - whole sign-off and release bars from a clean checkout
     - +124.2 ps
     - 0
     - +7.4 ps (shift, fast)
     - 0 after the extra passes
     - 0
     - 36,171 cells, 6,314 um2, 65.9%, die 10,088 um2; PASS; release FAIL on the rtl item in the first run, PASS in the second
   * - 29
     - fhr_top
     - whole sign-off and release bars from a clean checkout
     - +38.3 ps
     - 0
     - +15.7 ps (fast, every mode)
     - 0 after the extra passes
     - 0 beyond a stock block's
     - 51,166 cells, 7,052 um2 of own cells, die 169,230 um2; PASS, release PASS
   * - 30
     - fhr_port
     - release 1.1 rebuilt, ECO, whole sign-off from a clean checkout
     - +123.9 ps
     - 0
     - +6.8 ps (shift, fast)
     - not reported by the incremental route
     - 0
     - 36,202 cells (35 added, 4 removed), 6,316 um2; PASS
   * - 30
     - fhr_top
     - release 1.1's layout with the ECO's partition, whole sign-off
     - +38.3 ps
     - 0
     - +15.7 ps (fast, every mode)
     - 0 after the extra passes
     - 0 beyond a stock block's
     - FAIL on its frozen start only; four-state bench on the old rule
   * - 33
     - fhr_port
     - release bars of the ECO from a clean checkout
     - +123.9 ps
     - 0
     - +6.8 ps (shift, fast)
     - not reported by the incremental route
     - 0
     - 36,202 cells, 6,316 um2, die 10,088 um2; frozen and goals met; release PASS
   * - 33
     - fhr_top
     - release bars with the ECO's partition from a clean checkout
     - +38.3 ps
     - 0
     - +15.7 ps (fast, every mode)
     - 0 after the extra passes
     - 0 beyond a stock block's
     - 51,166 cells, die 169,230 um2; frozen and goals met; release PASS
   * - 34
     - both, flat
     - release 1.2's routed layouts timed at 1 GHz
     - -18.5 ps partition, -135.4 ps top, -139.0 ps flat
     - -127.4 ps partition, -660.6 ps top, -1,712.5 ps flat
     - not reported
     - as run 33
     - as run 33
     - the failing list of the 1 GHz grade by class
   * - 35
     - fhr_port
     - sign-off at 1 GHz and 850 MHz
     - +82.3 ps at 1 GHz
     - 0
     - +7.6 ps (fast)
     - none left after detailed routing
     - 0
     - 35,767 logic cells, die 10,199 um2; SIGNOFF PASS at 1 GHz and 850 MHz
   * - 35
     - fhr_top
     - sign-off at 1 GHz and 850 MHz, after the trim step
     - +12.7 ps at 1 GHz, +7.0 ps flat
     - 0
     - +10.2 ps (shift, fast)
     - none left after detailed routing
     - 0
     - 50,752 logic cells, die 170,218 um2; SIGNOFF PASS at 1 GHz and 850 MHz
   * - 36
     - fhr_port
     - sign-off at 1 GHz and 850 MHz
     - +43.7 ps at 1 GHz
     - 0
     - +5.1 ps (shift, fast)
     - none left after detailed routing
     - 0
     - 37,628 logic cells, die 10,310 um2; SIGNOFF PASS at 1 GHz and 850 MHz
   * - 36
     - fhr_top
     - sign-off at 1 GHz and 850 MHz, with the port buffer of the trim step
     - +16.3 ps at 1 GHz, +11.3 ps flat
     - 0
     - +14.2 ps (shift, fast)
     - none left after detailed routing
     - 0
     - 52,752 logic cells, die 171,203 um2; SIGNOFF PASS at 1 GHz and 850 MHz
   * - 37
     - fhr_port
     - sign-off at 1 GHz and 850 MHz
     - +49.5 ps at 1 GHz
     - 0
     - +7.9 ps (shift, fast)
     - none left after detailed routing
     - 0
     - 36,179 logic cells, die 10,310 um2; SIGNOFF PASS at 1 GHz and 850 MHz
   * - 37
     - fhr_top
     - sign-off at 1 GHz and 850 MHz, after the trim step with faster
       thresholds on logic cells
     - +16.1 ps at 1 GHz, +12.2 ps flat
     - 0
     - +8.9 ps (shift, fast)
     - none left after detailed routing
     - 0
     - 52,128 logic cells, die 171,203 um2; SIGNOFF PASS at 1 GHz and 850 MHz
   * - 38
     - fhr_top
     - trim step of run 37, sign-off's slack check at 1 GHz
     - -31.4 ps (7 ingest endpoints)
     - -96.2 ps
     - +6.2 ps (shift, fast)
     - none left after detailed routing
     - 0
     - die 171,400 um2; slack check FAIL
   * - 38
     - fhr_port
     - sign-off at 1 GHz and 850 MHz
     - +98.0 ps at 1 GHz
     - 0
     - +9.1 ps (fast)
     - none left after detailed routing
     - 0
     - 36,688 logic cells, die 10,332 um2; SIGNOFF PASS at 1 GHz and 850 MHz
   * - 38
     - fhr_top
     - sign-off at 1 GHz and 850 MHz, after the trim step on every path
       under its aim
     - +27.6 ps at 1 GHz, +15.2 ps flat
     - 0
     - +6.2 ps (shift, fast)
     - none left after detailed routing
     - 0
     - 50,294 logic cells, die 171,400 um2; SIGNOFF PASS at 1 GHz and 850 MHz

Areas for the die goal
----------------------

These are the placed areas from which the die area can be fixed as a goal.
Cell areas count standard cells with taps; macro areas are their outlines.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cell area
     - Routed cell area
     - Outline
   * - fhr_port
     - 5,594 um2 with scan in a 9,650 um2 core, 58% (run 20)
     - 6,314 um2, 65.9% (run 20)
     - 82.30 x 122.58 um, 10,088 um2 (run 20)
   * - fhr_top, own cells
     - 5,722 um2 of movable cells (run 14, placement)
     - 7,453 um2 (run 21)
     - 731.38 x 231.66 um, 169,430 um2 (run 21), with eight partitions
       (80,703 um2) and sixteen SRAMs (44,688 um2)

Records
-------

.. toctree::
   :maxdepth: 1

   01_port_first_placement
   02_top_first_placement
   03_square_partition
   05_function_checks
   07_port_route
   08_top_route
   09_port_signoff
   10_function_checks
   11_narrow_partition
   12_top_trunk_route
   13_port_signoff
   14_top_signoff
   15_port_signoff
   16_top_signoff
   17_top_signoff
   18_clock_tree_rework
   19_third_floorplan
   20_clean_signoff
   21_top_signoff
   22_release
   23_scan_trunk
   24_lead_bounds
   25_scan_trim
   26_response_registers
   27_flat_mean
   28_output_margin
   29_release_1_1
   30_release_1_2
   34_grade_1ghz_paths
   35_grade_1ghz
   36_release_1_4
   37_release_1_5
   38_release_1_6
