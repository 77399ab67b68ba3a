Run 38: release 1.6
===================

Run 38 is ``make signoff`` (``-j3``, ``CHECK_THREADS=8``,
``SIGNOFF_ARGS=--record``) as one command on a clean checkout of commit
18a7162, 105 minutes 7 seconds from start to end. It builds both levels from
the RTL at the 1 GHz grade, signs each level off at 1 GHz and 850 MHz, and
runs every own check and simulation with its planted bad input. The final
DEFs have the same checksums as those of the working build in which the
trim step's fault below was found and mended.

.. image:: images/fhr_top_routed.png
   :width: 80%

.. image:: images/fhr_port_placed.png
   :width: 40%

The routed top (``flow/fhr_top/image.tcl``) and the placed partition
(``flow/fhr_port/picture.py``) of this run.

The mended fault
----------------

.. list-table::
   :header-rows: 1

   * - Fault of release 1.5
     - Cause
     - Mend
     - Run, release 1.5 and release 1.6
   * - after a loss and re-lock of the time reference inside the pause of a
       switch into 10G, the gate judges a section that waits behind a held
       beat by the time from before the pause, and sends it up to 2,717
       ticks after its close by the new reference, or before its new opening
     - a stopped port clock samples nothing, so on the first two edges after
       the pause both synchronizer stages of ``fhr_time_sync`` still hold
       the time and valid bit from before it, and the valid history clears
       only on the third edge
     - the rate mux marks the first two output edges after either half's
       enable rises, from flops of that half's clock; the port counts its
       time as invalid on them and restarts its valid history from the
       first sample after the pause (commit 4dcd3b1)
     - ``relock_pause``: fails at both grades on seeds 18 to 23, 41 and 77
       (``port 2 started section 702 ... 188 ticks before its window opens``,
       ``port 5 offered section 816 ... 2104 ticks after its window
       closed``, ``LATE_COUNT went from 0 to 0 over B``); passes on those
       seeds and on seeds 100 to 119

The run's twelve rounds take the held beat on the first, second or third 10G
edge after the pause, each with a forward and a backward jump of 400 to 3000
ticks, and are decided at the egress and at LATE_COUNT and SECTIONS_SENT. On
release 1.5's RTL, a scratch copy of the run with no limit on failures failed
all 320 rounds of seeds 100 to 119 that took the beat on the first or second
edge, and none that took it on the third. All eighteen runs pass at both
grades (``make bench``).

The mark of each half reaches the port domain only while that half drives
the port clock or the output is stopped. Each rate mode therefore cuts the
other half's arc of the marks' OR cell, as it does for the clock merge
(commit af982f3). Sign-off's crossing search does not follow disabled arcs and
found 256 crossings from the other half's mark flops in each rate mode. They
are listed as static crossings, the slow half's in func25 and the fast half's
in func10 (commit 9161b49), and two assertions in the mux check that each
half's mark stays low while the other half's enable is high (commit f34955b).
A mux whose fast mark ignores its enable fails one of them in the rate run
at 1661 ns. Synthesis ignores the assertions: the partition's netlist is the
same with and without them.

Partition
---------

The netlist has 29,455 cells (29,341 in run 37), 10,443 registers (10,439),
and 5,731.2 um2 of cells with scan, against 5,721.2 um2 for run 37's RTL
synthesized again here. 58% of 456 rows holds 5,722.4 um2, so the core takes
457 rows: 80.136 x 123.390 um, and a die of 82.296 x 125.550 um
(10,332 um2). 36,688 logic cells are placed (36,179). The router left 0
markers. 4.31% of the logic cells are SLVT (1.84% in run 37).

Top
---

The top's RTL, floorplan scripts and settings are those of run 37. Its
outline grows with the partition to 730.512 x 234.630 um (3.11:1).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - placement
     - +57.5 ps
     - not repaired yet
   * - tree, repaired (func25)
     - +9.5 ps
     - +8.1 ps
   * - shift hold repaired
     -
     - +15.0 ps
   * - global route, repaired
     - -2.5 ps
     - +13.4 ps
   * - ECO step (shift hold, SRAM leads), extracted
     - -78.3 ps (func25, both modes in one session)
     - shift hold -10.8 ps before the step's repair, +8.7 ps after it
   * - trim step, extracted
     - +19.5 ps (same session)
     - +9.6 ps (shift, fast)

The first build used the trim step of run 37, which took hold cells only off
port input paths. It ended at -51.1 ps in its own session, and sign-off's
slack check of the top at 1 GHz failed::

   fail setup/func25/SS: -0.031416 ns (at least 0), u_ingest.stage_entry[24]$_DFF_P_/QN
     to u_ingest.head_eaxc[15]$_DFF_P_/D; 7 of 28316 endpoints miss, by 0.09616 ns in all

The failing paths are the top's own ingest paths. Six hold cells (about
250 ps) sit in front of ``head_eaxc[15]``, placed by the tree, shift and ECO
repairs. The trim step now takes every path under its aim, with the same hold
test in func25 and shift at both corners (commit 13cc445). It took 20 hold
cells out and made one faster::

   trim: round 1, 18 paths under the aim, 18 hold cells out
   trim: round 2, 3 paths under the aim, 3 hold cells out
   trim: func25_slow setup 19.5 ps, hold 45.8 ps (extracted), ...
   trim: shift_fast setup 729.1 ps, hold 9.6 ps (extracted), worst hold ingest_tdata[193] -> ...

.. list-table::
   :header-rows: 1

   * - Top at 1 GHz
     - Setup, sign-off (views)
     - Hold, sign-off
   * - trim step of run 37
     - -31.4 ps
     - +6.2 ps
   * - commit 13cc445
     - +27.6 ps
     - +6.2 ps

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (slow)
     - Hold WNS
   * - ``fhr_port_1ghz``
     - SIGNOFF PASS, 27 passed
     - +98.0 ps (``ring_rd_data[379]`` into
       ``u_core.u_read_buffer.g_slot[3].data_q[379]``)
     - +9.1 ps (fast, ``g_slot[0].data_q[147]`` to
       ``g_slot[3].data_q[147]``, scan input)
   * - ``fhr_port`` (850 MHz)
     - SIGNOFF PASS, 27 passed
     - +163.1 ps
     - +9.1 ps (fast)
   * - ``fhr_top_1ghz``
     - SIGNOFF PASS, 29 passed
     - +27.6 ps (``ingest_tuser[6]`` into ``u_ingest.head_eaxc[3]``)
     - +6.2 ps (shift, fast, ``resp_tready`` to ``u_config.resp_tlast``)
   * - ``fhr_top`` (850 MHz)
     - SIGNOFF PASS, 29 passed
     - +198.3 ps
     - +6.2 ps (shift, fast)

The partition's figures: 6.83 mW at 1 GHz and 6.56 mW at 850 MHz, static drop
0.33% on VDD and 0.28% on VSS at 1 GHz against 1%, 99.61% of lines and 99.26%
of branches, 26 of 30 and 18 of 20 mutants with the survivors of run 37. The
top's: 50,294 placed logic cells, 183.0 mW at 1 GHz and 163.3 mW at 850 MHz
with the SRAMs and partitions, static drop 0.57% on VDD and 0.56% on VSS at
1 GHz against 2%, 99.66% of lines and 99.31% of branches, 30 of 30 and 20 of
20 mutants. ``runs/signoff.csv`` holds each configuration's recorded figures,
written by ``--record`` in the run's checkout.

Own checks
----------

Every own check and simulation of ``make signoff`` passed, and each planted
bad input failed as planted:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout-port``, ``check-layout-top``
     - pass: SLVT 4.31% and 13.28%, partition utilization 57.95% at the
       floorplan and 64.84% routed, widest channel 11.68 um
   * - ``make clocks-port``, ``clocks-top``
     - 0 checks fail in any mode or corner; core_clk insertion at most
       551.6 ps, skew 48.2 ps in the top's registers, 23.0 ps in each
       partition and 9.8 ps across partitions; port clock skew 7.7 ps
       (slow) and 6.4 ps (fast) over each partition's 445 port-domain
       registers; scan_clk 48.2 ps (slow) over all 92,750 registers in
       shift; SRAM leads 45.2 to 79.4 ps (fast) and 80.8 to 118.2 ps (slow)
   * - ``make flat-top`` at 1 GHz
     - 0 path groups fail; functional setup +15.2 ps (slow), hold +9.2 ps
       (fast)
   * - ``make sims``
     - scan flush of every chain of the top and of the partition, the
       four-state run, and rate switching on the RTL and on the final
       netlists pass
   * - ``make reset-rate``, ``reset-rate-netlist``
     - 45 of 45 cases on every seed, on the RTL and on the final netlists
   * - ``make reset-rate-bad-clear``
     - the planted old clear fails 7 of 45 cases, as required
   * - ``make formal``
     - every mutant proof passes and every planted task fails
   * - ``make handoff``, ``handoff-bad``
     - both levels' views pass with the SDC of both grades; both planted
       faults fail

Outside ``make signoff``, on a build of the same commit's layout with the
same DEF checksums: ``make rate-switch-sdf`` and ``rate-switch-sdf-fast``
keep every beat at both corners and fail only the literal 1.280 ns pulse
limit (low phase 1.272 ns slow and 1.275 to 1.276 ns fast at 25G, against
1.270 and 1.273 ns in run 37; ``signoff/pending``), and ``make activity``
carries 199.04 Gb/s on the final netlists and gives 104.86 mW for the top at
the typical corner (104.49 mW in run 37). The partition's sign-off runs of
run 38 ran beside these gate-level runs and beside a function check
(``make function-1ghz-port``, 986 s) of that build.

What was not run
----------------

Sign-off was not run on release 1.5's RTL with ``relock_pause`` in its
second bench. No ECO of run 37's routed layouts was tried, since the
partition's netlist changed. No ECO script or patch became unused. The three
surviving mutants of the partition that have no proof still have no run. The
outline grows from 3.12:1 to 3.11:1, because the partition's cells outgrew
456 rows by 8.8 um2 at 58%; the cells of run 37 left 1.2 um2 below that
bound, less than the mend's four new registers take, and no smaller form of
the mend was tried.
