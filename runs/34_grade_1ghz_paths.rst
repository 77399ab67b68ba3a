Run 34: release 1.2 timed at 1 GHz
==================================

Release 1.2's routed layouts (run 33, commit 8fcceb2) were timed with the
constraints of the 1 GHz grade before any change, to list what the grade
breaks. The constraints are those of commit 0f159f5, whose mode files differ
from release 1.2's only in the core period (1000 ps) and its setup
uncertainty (30 ps). The report comes from ``flow/checks/grade_paths.tcl``,
the script of ``make grade-paths``, run one level and mode a session on run
33's databases:
the ECO partition's DEF and SPEF, the top's final DEF and ``5_4_eco.spef``
over the ECO's partition views, and the final netlists of both levels for the
flat run. Slack is setup at the slow corner with OCV, the uncertainty and
extracted wires, one path per failing endpoint.

Each failing endpoint falls in one class. A path inside one level has the
whole period, so it loses 176.5 ps less 5.3 ps of uncertainty against
850 MHz. A path from a pin has its own budget: a partition input has 40% of
the period and loses about 65 ps, and the ingest and ready inputs of the top
keep their budgets in picoseconds (530 and 590 ps from the mean arrival) and
lose the whole 171 ps.

.. list-table:: Failing endpoints by class, func25
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - WNS
     - TNS
   * - partition
     - inside
     - 22
     - -18.5 ps
     - -127.4 ps
   * - top, over the views
     - from pin
     - 7
     - -135.4 ps
     - -348.9 ps
   * - top, over the views
     - inside
     - 13
     - -65.4 ps
     - -311.7 ps
   * - flat
     - from pin
     - 12
     - -139.0 ps
     - -381.8 ps
   * - flat
     - inside
     - 189
     - -65.4 ps
     - -1,330.7 ps

func10 fails on the same endpoints with the same figures, since only the
port clocks change between the two modes and no port-clock path fails. No
path fails in shift (worst +588.8 ps in the partition, +530.1 ps in the
top). No path across a partition's pins fails in the flat run.

Paths by structure
------------------

The rows of the flat run in func25, worst first, each one structure with its
bit indices and copies folded (``u_port*`` is any partition):

.. code-block:: text

   from pin -139.0 ps   1  resp_tready -> u_config.u_resp_gate.u_cell/ENA
   from pin -116.5 ps   1  resp_tready -> u_config.resp_tvalid/D
   from pin  -87.3 ps   1  resp_tready -> u_config.resp_tlast/D
   inside    -65.4 ps   4  u_time_unit.u_count_sync.stage[*][*] -> u_time_unit.count_core[*]
   inside    -36.1 ps   3  u_ingest.skid_valid -> u_ingest.stage_entry[*]
   inside    -18.5 ps  16  u_port*/u_core.u_tracker...open_q[*] -> u_port*/u_core.u_scheduler.time_ok[*]
   inside    -18.4 ps  16  u_port*/u_core.u_scheduler.time_limit[*] -> u_port*/u_core.u_scheduler.time_ok[*]
   inside    -15.7 ps   1  u_config.index[*] -> u_config.entry_closing
   inside    -14.0 ps   2  u_config.index[*] -> u_config.read_data[*]
   from pin  -10.4 ps   8  ingest_tdata[*] -> u_ingest.input_data[*]
   inside    -10.2 ps   8  u_port*/u_core.time_q[*] -> u_port*/u_core.u_scheduler.time_limit[*]
   inside     -6.5 ps  48  u_port*/u_core.u_tracker.apply_time[*] -> u_port*/u_core.u_tracker...open_q[*]
   inside     -5.0 ps  88  u_port*/u_core.u_header.eaxc[*] -> u_port*/u_core.u_regs.sections_sent[*]
   inside     -3.9 ps   1  u_column2.response_valid -> u_config.read_data[*]
   inside     -1.5 ps   1  u_config.state[*] -> u_config.read_data[*]
   inside     -0.6 ps   1  u_ingest.free_eaxc[*] -> u_ingest.ring_words[*]
   from pin   -0.1 ps   1  ingest_tvalid -> u_ingest.input_valid/D

The partition's boundary paths keep positive slack at 1 GHz. The worst from
each input group of the partition alone, at the slow corner in func25 (the
script's boundary lines, added after the first sessions of this run and read
in a second session of the partition on the same inputs):

.. list-table::
   :header-rows: 1

   * - From
     - Worst slack
     - Endpoint
   * - ``ring_rd_data``
     - +56.7 ps
     - ``u_core.u_read_buffer.g_slot[0].data_q[389]``
   * - ``ring_wr_*``
     - +159.1 ps
     - ``u_core.u_tracker.notice_time[23]``
   * - ``cfg_*``
     - +141.4 ps
     - ``u_core.eaxc_enable[6]``
   * - ``core_time``
     - +147.5 ps
     - ``u_core.time_q[7]``

The read data into the read buffer comes to +56.7 ps, so the read path keeps
its four stages and the read latency, the credits and the scheduler's
eligibility offset stay as they are (design review S2).

Where the delay lies
--------------------

``resp_tready`` to the response gate
   About 255 ps of padding from three steps sit between the port and the
   fork to the gate and the response registers (finding G2 of release 1.2).
   The cause is the layout, so the fix is in the top's flow: every hold
   repair now keeps the nets that the enable shares with the response
   registers, and their drivers, out of its reach
   (``flow/fhr_top/keep_enable.tcl``), and padding goes on each register's
   own branch.

Timing unit
   Of the 977 ps from ``u_count_sync.stage[1][29]`` to ``count_core[2]``,
   about 750 ps are the Gray decode, which synthesis mapped as a chain of
   eleven XOR and full-adder cells, and 150 ps are four hold cells in front
   of ``count_core``. The decode is cut in the RTL inside its XOR levels
   (design review S1).

Ingest lookup
   ``skid_valid`` selects every bit of the head beat, and its fan-out costs
   about 360 ps of buffers before the eAxC ID reaches the 64 compares into
   ``stage_entry``. The ID compare is to read a register of its own.

Window compare
   ``time_ok`` is the sign of the 32-bit difference of ``time_limit`` and
   the head's opening time, which synthesis mapped as a ripple of about
   twenty AO and OA cells (about 780 ps of the 944 ps). The compare is to be
   restructured in the RTL with the same function.

Smaller misses
   The rows from -15.7 ps down (the configuration index, the ingest input
   registers, ``time_limit``'s adder, the tracker's opening time and the
   sections counter) lie within 2% of the period. They are left to the
   layout at 1 GHz, whose repair targets the new period, and are checked
   again at its placement.

What was not run
----------------

Hold was not reported here, since no hold check depends on the period.
Only the slow corner was timed for setup.
