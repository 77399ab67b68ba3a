Run 37: release 1.5
===================

Run 37 is ``make signoff`` (``-j3``, ``CHECK_THREADS=8``,
``SIGNOFF_ARGS=--record``) as one command on a clean checkout of commit
2734717, 143 minutes 20 seconds from start to end. It builds both levels from
the RTL at the 1 GHz grade, signs each level off at 1 GHz and 850 MHz, and
runs every own check and simulation with its planted bad input. The final
DEFs have the same checksums as those of the same commit built step by step
in the working build before it, where the two flow faults below were found.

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

   * - Fault of release 1.4
     - Cause
     - Mend
     - Run, release 1.4 and release 1.5
   * - a time reference lost and locked again while a port clock pauses in
       a switch into 10G is never seen as invalid in the port domain, which
       takes the Gray time's jump as a valid time
     - the partition's time crossing clears the port side's valid only on a
       port edge that samples ``core_time_valid`` low, and that low time
       (at least 13.9 ns at 850 MHz) fits inside the pause (up to 24.32 ns)
     - the valid bit that crosses into the port domain stays low until the
       time has been valid for 50 core_clk cycles after its load
       (commit 7028c53), longer than the pause and three port_clk_10
       periods at either grade
     - ``relock_switch``: fails in 1 to 5 of 16 rounds on every seed tried
       at both grades (``core_time_valid fell at 6038.4 ns, and the port
       time moved from fffff991 to 00000061 before its valid was seen
       low``, and the RTL's ``time_steps_forward``); passes

The run's deciding check is bound into the partition by the testbench of
``make bench``. On release 1.4's RTL every check at the ports passes, because
the simulator samples the jumped Gray code whole. All seventeen runs pass at
both grades (``make bench``, 46.9 s and 42.0 s). Windows of a port at 10G are
now judged with a margin of 7 ticks instead of 4, since frames there start 4
or 5 ticks after the opening. The same margin applies to the after-close
check at 10G.

A throwaway run of the testbench, outside the suite, found a weakness that
release 1.5 keeps and the README lists. After a pause of its clock the port
acts on its first three edges on the time that its synchronizer held before
the pause. With a forward jump of 1000 ticks inside the pause, a section
left 950 ticks after its window closed by the new reference, on releases 1.4
and 1.5 alike.

Partition
---------

The first build of the new RTL failed sign-off at 1 GHz in one item, the
port buffer test of the electrical check (18 of 19 items passed): seven
``cfg_eaxc_enable`` inputs, every bit but bit 4, met logic with no buffer
between. That report was not kept.

Timing-driven global placement had put buffers named ``rebuffer*`` on these
inputs, so the port buffering passed those ports by, and the tree step's
repair then took the buffers out. The placement step now removes such cells
on input nets before the port buffering (commit 51e14c5). Its message reads
``17 buffers taken off input ports``, but it counts the cells that it found.
14 were buffers and came off. The other three (``rebuffer1``,
``rebuffer832`` and ``rebuffer842``) are inverters, which the removal
refuses, and they stay. The commit's message gives 17 as well. In the routed
partition every input port, the constant test inputs aside, meets a buffer
(sign-off's electrical check, 19 of 19).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - placement (ideal clocks, estimated wires)
     - +62.4 ps
     - +6.4 ps
   * - tree, repaired
     - +32.5 ps
     - +10.0 ps
   * - routed, extracted (the flow's own report)
     - +39.4 ps
     - +8.7 ps

The netlist has 29,341 cells (29,319 in run 36), and 36,179 logic cells are
placed (37,628). Core and die are those of run 36: 80.136 x 123.120 um and
82.296 x 125.280 um. The router left 0 markers. 1.84% of the logic cells are
SLVT (4.60% in run 36).

Top
---

The top's RTL, outline (730.512 x 234.360 um) and scripts are those of run 36
but for the trim step.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - placement
     - +39.0 ps
     - not repaired yet
   * - tree, repaired (func25)
     - +20.7 ps
     - +3.6 ps
   * - shift hold repaired
     -
     - +15.0 ps
   * - global route, repaired
     - +12.2 ps
     - +6.2 ps
   * - ECO step (shift hold, SRAM leads), extracted
     - -48.6 ps (func25, both modes in one session)
     - +10.4 ps (shift, fast); shift hold -5.7 ps before the step's
       repair, +15.7 ps after it
   * - trim step, extracted
     - +16.7 ps
     - +6.9 ps (shift, fast)

With the new partition's views, the trim step of run 36 ended at -9.3 ps on
``resp_tready`` to ``u_config.resp_tlast`` (flat -2.2 ps). Every hold cell
left on the path was one that shift needs, and none could shrink. The trim
step now also gives a logic cell of such a path a faster threshold of the
same footprint, the cell with the most delay first, while every hold path
through it keeps 5 ps (commit 2734717). It made the OR2 ``_36425_``, the AO32
``_47846_`` and the hold cell ``hold1850`` faster and took two hold cells
out::

   trim: cells made smaller or faster: _36425_ _47846_ hold1850
   trim: func25_slow setup 16.7 ps, hold 38.4 ps (extracted), ...
   trim: shift_fast setup 716.6 ps, hold 6.9 ps (extracted), worst hold resp_tready -> u_config.resp_tlast$_SDFFE_PP0P_/D

.. list-table::
   :header-rows: 1

   * - ``resp_tready`` to ``resp_tlast``
     - Setup, trim step (views)
     - Setup, flat
     - Hold, flat (fast)
   * - run 36's trim step on the new partition
     - -9.3 ps
     - -2.2 ps
     - not recorded
   * - commit 2734717
     - +16.7 ps
     - +12.2 ps
     - +9.3 ps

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
     - +49.5 ps (``u_core.u_header.length[0]`` to ``close[19]``)
     - +7.9 ps (shift, fast, ``core_time[30]`` to ``u_core.time_q[30]``)
   * - ``fhr_port`` (850 MHz)
     - SIGNOFF PASS, 27 passed
     - +139.2 ps
     - +7.9 ps (shift, fast)
   * - ``fhr_top_1ghz``
     - SIGNOFF PASS, 29 passed
     - +16.1 ps (``ingest_tdata[375]`` into ``u_ingest.input_data[375]``)
     - +8.9 ps (shift, fast, ``resp_tready`` to ``u_config.resp_tlast``)
   * - ``fhr_top`` (850 MHz)
     - SIGNOFF PASS, 29 passed
     - +186.8 ps
     - +8.9 ps (shift, fast)

The partition's figures: 6.76 mW at 1 GHz and 6.50 mW at 850 MHz, static drop
0.29% on VDD and 0.40% on VSS at 1 GHz against 1%, 99.61% of lines and 99.26%
of branches, 26 of 30 and 18 of 20 mutants with the survivors of run 36. The
top's: 52,128 placed logic cells, 182.6 mW at 1 GHz and 163.0 mW at 850 MHz
with the SRAMs and partitions, static drop 0.56% on VDD and 0.54% on VSS at
1 GHz against 2%, 99.65% of lines and 99.31% of branches, 30 of 30 and 20 of
20 mutants. ``runs/signoff.csv`` holds each configuration's recorded figures,
taken from the ``figures`` of its ``report.json`` to six digits, because the
checkout in which ``--record`` wrote them was not kept.

Own checks
----------

Every own check and simulation of ``make signoff`` passed, and each planted
bad input failed as planted:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout-port``, ``check-layout-top``
     - pass: SLVT 1.84% and 14.84%, partition utilization 57.97% at the
       floorplan and 64.85% routed, widest channel 11.68 um
   * - ``make clocks-port``, ``clocks-top``
     - 0 checks fail in any mode or corner; core_clk insertion at most
       553.5 ps, skew 48.1 ps in the top's registers, 22.4 ps in each
       partition and 25.1 ps across partitions; port clock skew 5.2 ps
       (slow) and 6.9 ps (fast) over each partition's 445 port-domain
       registers; scan_clk 58.6 ps (slow) over all 92,750 registers in
       shift; SRAM leads 45.1 to 83.2 ps (fast) and 80.4 to 118.3 ps (slow)
   * - ``make flat-top`` at 1 GHz
     - 0 path groups fail; functional setup +12.2 ps (slow), hold +9.3 ps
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

Outside ``make signoff``, on the same layout: ``make rate-switch-sdf`` and
``rate-switch-sdf-fast`` keep every beat at both corners and fail only the
literal 1.280 ns pulse limit (low phase 1.270 to 1.271 ns slow and 1.273 to
1.274 ns fast at 25G, ``signoff/pending``), and ``make activity`` carries
199.04 Gb/s on the final netlists and gives 104.49 mW for the top at the
typical corner. The landing checks passed on a clean clone of commit 2734717
in 30 minutes 28 seconds, beside the top's sign-off runs.

What was not run
----------------

``relock_switch`` is in the second bench of both sign-off configurations, but
sign-off's bench leaves out the bound check that decides it, and sign-off
was not run on release 1.4's RTL with it. No ECO of run 36's routed layout
was tried, since the partition's netlist changed. The three surviving mutants
of the partition that have no proof still have no run.
