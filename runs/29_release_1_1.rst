Run 29: release 1.1
===================

Run 29 is ``make -j3 signoff CHECK_THREADS=10 SIGNOFF_ARGS=--record`` on a
clean checkout of commit 028a15a with an empty build folder, followed by
``signoff run signoff/NAME.toml --release`` of each level on the same build
in a folder of its own. The partition's figures equal those of run 22, since
its RTL and scripts are unchanged, and the top's layout equals that of run
28, DEF and hold buffers alike. The whole make took 107 minutes: the
partition reached GDS in 12 minutes and the top in 20, the partition's
sign-off took 23 minutes beside the top's layout, the top's 61 minutes, and
the own checks 11 minutes.

The top's sign-off::

    PASS  slack        72 of 72 items passed
    PASS  corners      14 of 14 items passed
    PASS  clocks       21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fhr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the partition's ended in ``SIGNOFF PASS fhr_port: 27 passed``.

The top's release run (-j 6, 86 minutes, beside the own checks and the
delayed simulations) ended so::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS fhr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's first release run (-j 3, 101 minutes, beside the top's
sign-off, the own checks and both delayed simulations) failed its rtl item::

    FAIL  rtl          4 of 5 items passed
            fail registers: 4 of 10307 registers' next states differ from the RTL: u_rate_mux.fast_enable, u_rate_mux.grant_slow, u_rate_mux.u_acknowledge_seen.stage[0], u_rate_mux.u_acknowledge_seen.stage[1]
    SIGNOFF FAIL fhr_port (not signed off): 27 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The same netlist and RTL had passed the rtl check with 6 of 6 items in the
partition's sign-off of ``make signoff`` an hour before (10,270 of 10,273
registers proved, 3 on the random runs), and in both runs of release 1.0.
That run's check read the design three ways (its folder holds written,
Verilog and optimised reads), counted 10,307 registers against 10,273, and
had no random item. Its cause was not traced further. A second release run
of the partition on the same build, in a folder of its own (``-j 6``, 49
minutes, beside the top's release run), passed::

    PASS  rtl          6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS fhr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Own checks
----------

Every own check and simulation of ``make signoff`` passed, and every planted
fault failed as it must, but for one target: under ``-j3`` the planted
hand-off faults started before the hand-off views that they copy and stopped
at their guard ("run make handoff first"). Run alone once the views stood,
``make handoff-bad`` failed on both planted faults (34 s). The ``Makefile`` of
commit a5f86fb runs it after the views.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clocks-top``, every mode at both corners
     - 0 checks fail. core_clk insertion 548.7 ps in the top and 529.8 to
       544.9 ps in the partitions, skew 60.1 ps in the top and 15.0 ps across
       partitions; scan_clk skew over all 91,444 registers in shift 62.3 ps
       (slow) and 50.5 ps (fast), the partitions' means 2.2 and 3.2 ps apart;
       every SRAM pair's earliest register 52.2 to 64.9 ps ahead at the fast
       corner (bound 32 ps) and its latest at most 113.1 ps ahead at the slow
       one (bound 150 ps); 4 hold buffers on the SRAM inputs' paths
   * - ``make flat-top``, every mode at both corners
     - 0 path groups fail. func25 setup +31.6 ps (slow) and hold +8.6 ps
       (fast); shift hold +28.0 ps (slow) and +8.6 ps (fast)
   * - ``make check-layout-top``
     - 0 checks fail; end bays 11.664 and 11.678 um, SLVT 13.24%
   * - ``make sims``, ``make formal``
     - every target passes; the busy proof of partition survivor 2 passes
   * - ``make handoff``
     - both levels PASS

Worst paths
-----------

The five worst setup paths at the slow corner and hold paths at the fast
corner of each level, over all three modes, from the sign-off's timing
reports (``timing/MODE/SS`` and ``timing/MODE/FF``). Where func25 and func10
share a path, it is listed once.

.. list-table:: fhr_port
   :header-rows: 1

   * - Check
     - Slack
     - Startpoint
     - Endpoint
   * - setup
     - +124.2 ps
     - ``ring_rd_data[389]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[389]``
   * - setup
     - +134.2 ps
     - ``ring_rd_data[383]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[383]``
   * - setup
     - +138.9 ps
     - ``ring_rd_data[1]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[1]``
   * - setup
     - +147.0 ps
     - ``ring_rd_data[370]``
     - ``u_core.u_read_buffer.g_slot[1].data_q[370]``
   * - setup
     - +148.2 ps
     - ``ring_rd_data[370]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[370]``
   * - hold
     - +7.4 ps (shift)
     - ``ring_rd_data[303]``
     - ``u_core.u_read_buffer.g_slot[2].data_q[303]``
   * - hold
     - +7.5 ps (shift)
     - ``ring_rd_data[205]``
     - ``u_core.u_read_buffer.g_slot[1].data_q[205]``
   * - hold
     - +7.6 ps
     - ``u_core.u_tracker.notice_kind[1]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[39]`` (SI)
   * - hold
     - +8.2 ps
     - ``u_core.u_tracker.g_ring[4].g_entry[0].length_q[16]``
     - ``u_core.u_read_buffer.g_slot[2].open_q[0]`` (SI)
   * - hold
     - +8.2 ps
     - ``u_core.u_tracker.notice_time[8]``
     - ``u_core.u_header.fields[38]`` (SI)

The partition's setup is limited by the SRAM read data into the read
buffer's registers, whose input delay is the top's 60% of the core period
counted from the mean clock arrival, and its longest read-buffer path takes
the rest. Its hold is limited by the same inputs in shift, where their zero
minimum delay counts from the mean scan_clk arrival, and by scan links, which
hold repair leaves near its margin.

.. list-table:: fhr_top
   :header-rows: 1

   * - Check
     - Slack
     - Startpoint
     - Endpoint
   * - setup
     - +38.3 ps
     - ``resp_tready``
     - ``u_config.u_resp_gate.u_cell`` (ENA)
   * - setup
     - +63.7 ps
     - ``resp_tready``
     - ``u_config.resp_tvalid``
   * - setup
     - +91.9 ps
     - ``resp_tready``
     - ``u_config.resp_tlast``
   * - setup
     - +116.8 ps
     - ``u_time_unit.u_count_sync.stage[1][29]``
     - ``u_time_unit.count_core[2]``
   * - setup
     - +137.2 ps
     - ``u_time_unit.u_count_sync.stage[1][29]``
     - ``u_time_unit.count_core[5]``
   * - hold
     - +15.7 ps
     - ``u_time_unit.u_count_sync.stage[0][6]``
     - ``u_time_unit.u_count_sync.stage[1][6]``
   * - hold
     - +16.2 ps
     - ``u_column2.write_data[188]``
     - ``u_column2.write_data[194]`` (SI)
   * - hold
     - +16.4 ps
     - ``u_column4.write_data[433]``
     - ``u_column4.write_data[410]`` (SI)
   * - hold
     - +16.4 ps
     - ``u_config.read_data[3]``
     - ``u_config.read_data[5]`` (SI)
   * - hold
     - +16.5 ps
     - ``u_column0.write_data[510]``
     - ``u_column0.write_data[371]`` (SI)

The top's setup is limited by ``resp_tready``: its 590 ps input budget and
about 200 ps of hold cells that the shift-mode repair placed ahead of the
fork to the response gate, whose clock pin sits at the column root ahead of
its registers. The time unit's count into its core copy follows. Its hold is
limited by a synchronizer's second stage and by scan links, which hold
repair leaves near its margin.

Rate switching with cell delays
-------------------------------

``make rate-switch-sdf`` and ``make rate-switch-sdf-fast`` ran on the final
netlists of this build, seeds 1 to 8 each, side by side on three threads
each (48 and 47 minutes).

.. list-table::
   :header-rows: 1

   * - Corner
     - Frames
     - Beats
     - Lost or repeated
     - Switches (in a frame)
     - 25G high and low phase
     - Switching and beats
     - 1.280 ns limit
   * - slow
     - 1,372 of 1,372
     - 122,108
     - 0
     - 1,024 (1,003)
     - 1.297 to 1.298 and 1.262 to 1.263 ns
     - PASS
     - FAIL
   * - fast
     - 1,367 of 1,367
     - 121,663
     - 0
     - 1,024 (1,010)
     - 1.288 to 1.289 and 1.271 to 1.272 ns
     - PASS
     - FAIL

The stall of release 1.0's delayed run came from the bench: its traffic
started on a time_clk edge, and the first header beat reached the ingest
registers about 20 ps before their clock edge. The bench now drives and
samples every interface from its own clock arrival, and the SRAM model takes
its Liberty timing in delayed runs.

Not run
-------

``make activity`` was not run on this layout; its 105.5 mW for the top at the
typical corner is of release 1.0 (run 22). ``make reset-rate`` ran on the
RTL, which is that of release 1.0: the port reset fails as listed, and the
core reset passes.
