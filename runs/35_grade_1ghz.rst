Run 35: both levels at 1 GHz
============================

Run 35 built both levels from the RTL at the 1 GHz grade with ``make
final-top`` and signed them off against the limits of both grades. The RTL
is that of commit b799147: release 1.2's RATE_SELECT rule folded in, and the
three changes that run 34 called for. The partition was built by the scripts
of commit afd6a6c, whose core keeps 1484 sites across, and the top by those of
commit a53fd48, with the enable's shared nets kept out of every hold repair
and the new trim step. A first top of the same RTL without the trim step
(scripts of commit 4113956) read -22.2 ps flat on three port input paths
and is the "before" column below. Every stage ran with 8 threads.

Sign-off runs are ``signoff run`` of the four configurations on this build,
each with ``--record``. None ran alone: the partition's at 1 GHz ran beside
the top's trim step, flat timing and a landing-check run, and the others
side by side with each other and the own checks. Finding G1 (the partition's
rtl check under load) did not recur.

.. image:: images/fhr_top_routed.png
   :width: 80%

.. image:: images/fhr_port_placed.png
   :width: 40%

The routed top (``flow/fhr_top/image.tcl``) and the placed partition
(``flow/fhr_port/picture.py``) of this run.

Changes and what they gained
----------------------------

.. list-table::
   :header-rows: 1

   * - Path of run 34
     - Slack at 1 GHz, run 34
     - Change
     - Slack, run 35
   * - ``resp_tready`` to the response gate's enable
     - -139.0 ps (flat)
     - hold repairs keep off the nets shared with the response registers
       (``flow/fhr_top/keep_enable.tcl``)
     - +108.6 ps (top over its views, before the trim)
   * - ``u_count_sync`` to ``count_core``
     - -65.4 ps
     - decode registered inside its XOR levels
     - passes; not among the failing paths
   * - ``skid_valid`` to ``stage_entry``
     - -36.1 ps
     - the ID compares read ``head_eaxc``
     - passes; not among the failing paths
   * - ``open_q`` and ``time_limit`` to ``time_ok``
     - -18.5 ps
     - prefix carry compare
     - passes; the partition's worst path is +80.5 ps
   * - ``time_q`` to ``time_limit``
     - -10.2 ps
     - prefix carry on the lead add
     - passes
   * - ``ingest_tdata`` to ``input_data``, ``resp_tready`` to
       ``resp_tvalid`` and ``resp_tlast``
     - -10.4 ps, and the padding of G2
     - trim step (``flow/fhr_top/trim.tcl``)
     - -16.9 and -22.2 ps flat before the trim; every port input path
       passes after it

The smaller rows of run 34 (the configuration index, the tracker's opening
time, the sections counter) closed in the layout at the new period with no
RTL change.

Partition
---------

The floorplan holds the core at 80.136 um across, so the larger netlist
(29,019 cells synthesized against 28,365 in release 1.2) added rows only:
80.136 x 121.770 um core, 82.296 x 123.930 um die (10,199 um2), 57.89%
utilization at the floorplan with the scan flops in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - placement (ideal clocks, estimated wires)
     - +13.1 ps
     - +7.4 ps
   * - tree, repaired
     - +63.0 ps
     - -0.4 ps
   * - routed, extracted (the flow's own report)
     - +78.0 ps
     - +9.3 ps

The router left 0 markers. 2.89% of the logic cells are SLVT.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - placement
     - +24.7 ps
     - not repaired yet
   * - tree, repaired (func25)
     - +18.2 ps
     - +10.7 ps
   * - shift hold repaired
     - 
     - +15.0 ps
   * - global route, repaired
     - -1.8 ps
     - +12.6 ps
   * - ECO step (shift hold, SRAM leads), extracted
     - -15.8 ps (func25, both modes in one session)
     - +6.8 ps (shift, fast)
   * - trim step, extracted
     - +13.4 ps
     - +5.8 ps (shift, fast)

The enable's shared nets found by the query were ``resp_tready``, the port
buffer's output, and the two AND outputs that feed the gate's enable and
the response registers, with their three drivers. The trim step took 71 hold
cells off the ingest and ready input paths and made two smaller; the
router then routed the 75 joined or changed nets with 0 markers. The trim
step's own session times both modes and corners at once; there the shift
hold at the fast corner went from +6.8 to +5.8 ps, and an earlier version of
the step, which judged each cell against its delay without the wire it
drives, had taken it to +1.6 ps.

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
     - +82.3 ps (``ring_rd_data[285]`` into the read buffer)
     - +7.6 ps
   * - ``fhr_port`` (850 MHz)
     - SIGNOFF PASS, 27 passed
     - +147.4 ps
     - +7.6 ps
   * - ``fhr_top_1ghz``
     - SIGNOFF PASS, 29 passed
     - +12.7 ps (``ingest_tuser[8]`` into ``u_ingest.head_eaxc[5]``)
     - +10.2 ps (shift, fast)
   * - ``fhr_top`` (850 MHz)
     - SIGNOFF PASS, 29 passed (a second start with 14 jobs; the first, with 4, was stopped after its slack check had passed)
     - +183.4 ps
     - +10.2 ps (shift, fast)

Excerpt of the top's run at 1 GHz, slow corner, func25 (the five worst
core_clk paths of ``timing/func25/SS/setup.rpt``):

.. code-block:: text

   +0.0127 ns  ingest_tuser[8]  -> u_ingest.head_eaxc[5]
   +0.0178 ns  ingest_tdata[68] -> u_ingest.input_data[68]
   +0.0183 ns  ingest_tuser[4]  -> u_ingest.head_eaxc[1]
   +0.0186 ns  ingest_tuser[8]  -> u_ingest.input_user[8]
   +0.0187 ns  ingest_tuser[6]  -> u_ingest.head_eaxc[3]

The response-ready paths, timed in a session of the top over its views at
both corners: the gate's enable +109.1 ps, ``resp_tvalid`` +31.3 ps and
``resp_tlast`` +14.9 ps of setup at the slow corner, with 16.5 to 50.5 ps of
hold at the fast corner in func25 and shift.

The partition's figures at 1 GHz: 29,019 cells synthesized, 6,323.5 um2 of
cells, 6.71 mW, static drop 0.27% on VDD and 0.33% on VSS against 1%. The
partition's mutant check caught 26 of 30 and 18 of 20 and the top's 29 of 30
and 19 of 20; the four survivors without a proof are listed in the README.

Own checks
----------

Every own check of ``make signoff`` ran on the final layouts and passed,
and each planted bad input failed as planted:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout-port``, ``check-layout-top``
     - pass: SLVT 2.89% and 14.13%, partition utilization 57.89% at the
       floorplan, widest channel 11.68 um, layers as planned
   * - ``make clocks-port``, ``clocks-top``
     - 0 checks fail in any mode or corner; core_clk insertion at most
       562.3 ps, skew 50.8 ps in the top's registers and 21.0 ps in each
       partition, 32.7 ps across partitions, scan_clk 65.2 ps over all
       91,494 registers in shift, SRAM leads 48.4 to 85.4 ps (fast) and
       66.4 to 120.7 ps (slow)
   * - ``make flat-top`` at 1 GHz
     - 0 path groups fail; functional setup +7.0 ps (slow), hold +9.3 ps
       (fast), shift hold +32.5 ps (slow) and +9.3 ps (fast)
   * - ``make grade-paths``
     - 0 failing endpoints at either level or flat, in every mode
   * - ``make sims``
     - scan flush of all 18 chains of the top and of the partition, the
       four-state run, and rate switching on the RTL and on the final
       netlists pass
   * - ``make reset-rate``, ``reset-rate-netlist``
     - 45 of 45 cases on every seed, on the RTL and on the final netlists
   * - ``make reset-rate-bad-clear``
     - the planted old clear fails 7 of 45 cases, first on port 3's reset
       alone, as required
   * - ``make formal``
     - every mutant proof passes
   * - ``make handoff``, ``handoff-bad``
     - both levels' views pass, with the SDC of both grades (the core_clk
       period of each checked); both planted faults fail
   * - ``make model``
     - both ring protocol models pass (the read latency and credits did
       not change)

The landing checks (``bash .ci/run``) passed on a clean clone of commit
a53fd48 in 19 minutes 25 seconds.

What was not run
----------------

The delayed rate-switching runs (``make rate-switch-sdf`` and
``rate-switch-sdf-fast``) and ``make activity`` were not run on this layout.
``make signoff`` was not run as one command from a clean checkout; its steps
were run on one build by hand in the order that it gives.
