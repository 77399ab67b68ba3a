Run 36: release 1.4
===================

Run 36 is ``make signoff`` (``-j3``, ``CHECK_THREADS=8``,
``SIGNOFF_ARGS=--record``) as one command on a clean checkout of commit
d2f6bb3. It builds both levels from the RTL at the 1 GHz grade, signs each
level off at 1 GHz and 850 MHz, and runs every own check and simulation with
its planted bad input. The RTL mends the four faults of release 1.3 that the
README lists, and the scripts are those of release 1.3 with one change to the
top's trim step. The layouts equal those of the same commits built by hand in
the working build before (the final DEFs have the same checksums).

.. image:: images/fhr_top_routed.png
   :width: 80%

.. image:: images/fhr_port_placed.png
   :width: 40%

The routed top (``flow/fhr_top/image.tcl``) and the placed partition
(``flow/fhr_port/picture.py``) of this run.

The mended faults
-----------------

.. list-table::
   :header-rows: 1

   * - Fault of release 1.3
     - Cause
     - Mend
     - Run, release 1.3 and release 1.4
   * - a later fragment beat waiting on a full ring holds the stream after
       its port goes into reset
     - the ingest decides a fragment's write at its first beat and never
       looks at the port again
     - a waiting later beat whose port is in reset issues the abort mark and
       is discarded with the rest of its fragment
     - ``stall_reset``: fails (``ingest_tready is low behind a full ring of
       port 5, which is in reset``); passes
   * - after a one-PRB section, the next head of its eAxC loses to a
       later-opening head
     - a two-word section ends its lock before the new head's row of the
       precedence matrix is written
     - no header grant while a row is being rebuilt
     - ``order_short``: fails (``port 5 sent sections 799, 801, 800``);
       passes
   * - a section is offered after its close behind a frame tail that the MAC
       holds
     - the gate decides as soon as the tail is in the egress registers
     - the gate decides only while the egress holds no beat
     - ``late_tail``: fails (``offered ... 40 ticks after its window
       closed``); passes
   * - SECTIONS_SENT counts late and reset drops
     - the count is taken at the header builder, before the gate and the
       FIFO's drop
     - per-eAxC two-bit Gray counts of frames started on the egress, crossed
       into the core domain
     - ``sent_count``: fails (``SECTIONS_SENT[0] rose by 2, but 1 frames
       reached the egress``); passes

``stall_reset`` also requires the cut section to leave as an aborted frame
and a new section of its entry to follow once the reset ends. A first version
of the run without that check left the mutant that holds the ingest's
``issue_abort`` at 0 alive; with it the mutant fails the run. The ``order``
run now requires SECTIONS_SENT to equal the frames sent, and it too fails on
release 1.3's RTL. All sixteen runs pass at both grades (``make bench``,
35.5 s), and the workload reaches 198.97 Gb/s at 1 GHz and 199.03 Gb/s at
850 MHz.

Partition
---------

The netlist grew from 29,019 to 29,319 cells (the Gray counts, the section
counters and the gate's eAxC register), so the floorplan, which keeps 1484
sites across, added one row pair: core 80.136 x 123.120 um, die
82.296 x 125.280 um (10,310 um2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - placement (ideal clocks, estimated wires)
     - +56.4 ps
     - +6.1 ps
   * - tree, repaired
     - +70.8 ps
     - +10.0 ps
   * - routed, extracted (the flow's own report)
     - +36.1 ps
     - +8.9 ps

The router left 0 markers. 4.6% of the logic cells are SLVT (2.9% in run 35).

Top
---

The top's outline follows the taller partitions: 730.512 x 234.360 um
(3.12:1, 171,203 um2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - placement
     - +76.8 ps
     - not repaired yet
   * - tree, repaired (func25)
     - +29.5 ps
     - +8.1 ps
   * - shift hold repaired
     -
     - +15.1 ps
   * - global route, repaired
     - +4.1 ps
     - +12.9 ps
   * - ECO step (shift hold, SRAM leads), extracted
     - -64.3 ps (func25, both modes in one session)
     - +5.2 ps (shift, fast)
   * - trim step, extracted
     - +16.7 ps
     - +5.2 ps (shift, fast)

The first build of this RTL, with release 1.3's trim step, ended at -1.1 ps
on ``resp_tready`` to ``u_config.resp_tlast`` (flat -6.4 ps): the step could
take out no more of the path's four hold cells, since the path kept only
18.1 ps of hold in shift at the fast corner, and a smaller HB3 broke the
shrink margin. The trim step now also tries a faster threshold of the same
footprint, smallest and fastest first, under the same hold test. It took four
hold cells out and made two smaller or faster, and the path reached +16.7 ps
(flat +11.3 ps).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (slow)
     - Hold WNS
   * - ``fhr_port_1ghz``
     - SIGNOFF PASS, 27 passed (commit d2f6bb3)
     - +43.7 ps (``time_q[9]`` to the scheduler's ``time_limit[31]``)
     - +5.1 ps (shift, fast)
   * - ``fhr_port`` (850 MHz)
     - SIGNOFF PASS, 27 passed (commit d2f6bb3)
     - +120.2 ps
     - +5.1 ps (shift, fast)
   * - ``fhr_top_1ghz``
     - SIGNOFF PASS, 29 passed (commit 23fd5c2); on d2f6bb3 SIGNOFF FAIL, 28 passed,
       electrical
     - +16.3 ps (``ingest_tdata[150]`` into ``u_ingest.input_data[150]``)
     - +14.2 ps (shift, fast)
   * - ``fhr_top`` (850 MHz)
     - SIGNOFF PASS, 29 passed (commit 23fd5c2); on d2f6bb3 SIGNOFF FAIL, 28 passed,
       electrical
     - +187.0 ps
     - +14.2 ps (shift, fast)

On commit d2f6bb3 both top runs failed one item::

   FAIL  electrical   18 of 19 items passed, 746 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: time_rst_n

Timing-driven global placement had left a buffer on ``time_rst_n``
(``rebuffer13175`` in ``3_1_global.def``), so the port buffering passed the
port by, and the placement's repair then took the buffer out. The trim step
now buffers every input port, clock inputs aside, that meets logic directly
(commit 23fd5c2). It found ``time_rst_n`` alone, and its timing report did
not move. With it, both top runs pass the electrical check (19 of 19).

The partition's figures: 29,319 cells synthesized, 37,628 placed, 6.89 mW at
1 GHz and 6.62 mW at 850 MHz, static drop 0.25% on VDD and VSS against 1%,
99.61% of lines and 99.25% of branches, 26 of 30 and 18 of 20 mutants. The
top's: 26,239 cells synthesized, 52,752 placed, 183.9 mW at 1 GHz and 164.2 mW at 850 MHz with the SRAMs and partitions, static drop 0.47% on VDD and 0.55% on VSS at 1 GHz against 2%, 99.65% of lines and 99.30% of branches, 30 of 30 and 20 of 20 mutants.

Own checks
----------

Every own check of ``make signoff`` ran on commit d2f6bb3, and again on the
same build with commit 23fd5c2 after the top's trim step. In the second
pass every check passed and each planted bad input failed as planted:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout-port``, ``check-layout-top``
     - pass: SLVT 4.60% and 14.03%, partition utilization 57.96% at the
       floorplan and 65.70% routed, widest channel 11.68 um
   * - ``make clocks-port``, ``clocks-top``
     - 0 checks fail in any mode or corner; core_clk insertion at most
       566.8 ps, skew 65.4 ps in the top's registers, 17.8 ps in each
       partition and 28.8 ps across partitions, scan_clk 65.4 ps over all
       92,702 registers in shift, SRAM leads 51.2 to 91.1 ps (fast) and
       54.0 to 115.9 ps (slow)
   * - ``make flat-top`` at 1 GHz
     - 0 path groups fail; functional setup +11.3 ps (slow), hold +8.9 ps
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
     - every mutant proof passes and every planted task fails; on commit
       d2f6bb3 it stopped where the planted scheduler patch no longer
       applied
   * - ``make handoff``, ``handoff-bad``
     - both levels' views pass with the SDC of both grades; both planted
       faults fail

Outside ``make signoff``, on the same layout: ``make rate-switch-sdf`` and
``rate-switch-sdf-fast`` keep every beat at both corners and fail only the
literal 1.280 ns pulse limit (low phase 1.266 to 1.267 ns slow and 1.274 to
1.275 ns fast at 25G, ``signoff/pending``), and ``make activity`` carries
199.04 Gb/s on the final netlists and gives 105.73 mW for the top at the
typical corner. The landing checks passed on a clean clone of commit
733e9a0 in 25 minutes 43 seconds, beside the sign-off runs.

What was not run
----------------

The whole ``make signoff`` was not run again on a clean checkout of commit
23fd5c2. Its first half, the layouts and the partition's sign-off runs, is
that of commit d2f6bb3, whose RTL, partition scripts and partition
configurations 23fd5c2 keeps. The three surviving mutants of the partition
have no run.
