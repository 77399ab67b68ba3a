Runs 30 to 33: release 1.2
==========================

Release 1.2 is release 1.1 with one functional ECO: RATE_SELECT keeps its
value through a reset of either domain alone and returns to 25G only when the
core and port resets are asserted together (design review F5). Each run is
``make -j3 signoff CHECK_THREADS=8`` on a clean checkout with an empty build
folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Sign-off arguments
     - Outcome
   * - 30
     - 23c657d
     - ``--record``
     - the partition's sign-off PASS; the top's FAIL on its frozen start,
       which was the final layout itself; ``make xprop-top`` failed on a
       bench that still expected the old rule; every other own check passed
   * - 31
     - c98ccfb
     - ``--record``
     - stopped during the partition's sign-off once the top's fault was
       found
   * - 32
     - 7ca4365
     - ``--record``
     - stopped during the top's layout, to run the release bars in the make
       itself and save a second pass of both sign-offs
   * - 33
     - 8fcceb2
     - ``--release``
     - ``SIGNOFF PASS`` at both levels; every own check passed, six netlist simulations after a rerun on the same build (see Own checks)

Run 33 is the release. Its sign-off runs are ``signoff run --release`` of
both ECO configurations, started by ``make signoff`` on the build that it
made, the partition's with nothing beside it. Their record check compares
the figures with the rows that run 30 wrote to ``runs/signoff.csv``.

The layouts of release 1.1 that the runs rebuilt equal those of run 29
byte for byte (``6_final.def`` of the partition and ``5_3_fill.def`` of the
top were compared), and the ECO's layouts and final netlists of runs 30 and 33
equal each other (``6_final.def``, ``5_3_fill.spef`` and ``6_final.v`` of the
partition byte for byte, its GDS in every byte but the 228 date records of its
library and cells).

The change
----------

``eco/rate_keep.patch`` changes the clear of ``u_core.u_regs.rate_select``
from the port reset seen in core_clk to that reset and the core reset seen in
the same cycle, and brings the signoff bench, the reset-rate bench, the
four-state bench and the reference model to the new rule. make applies it to
a copy under ``build/rate_keep/src/``. The patched design goes through the
release's synthesis script; the top's netlist from it equals release 1.1's
byte for byte, since the partition is a black box there.

``flow/fhr_port/eco_cone.tcl`` walks back from the register's D pin in the
patched netlist to registers and ports: 35 cells and 14 leaf nets, all of
them register outputs (``request_valid``, ``request_write``,
``request_addr[7:0]``, ``request_data[0]``, ``rate_select`` itself, the core
reset synchronizer and the port reset synchronizer in core_clk).
``flow/fhr_port/eco.tcl`` then works on the partition's routed
``6_final.def`` of release 1.1:

.. code-block:: text

   eco: 74543 cells in build/fhr_port/6_final.def
   eco: 35 cells added, 4 cells removed: _46010_, _46009_, _46008_, rebuffer1502
   eco: 396 fill cells cleared within 5 um of (69.39, 22.37) um
   eco: 49 nets to route again
   eco: 0 markers left after routing
   eco: 400 start cells removed (4 logic, 396 fill), 0 moved or changed

The 35 new cells are placed by the legalizer with every other cell locked,
one of them 3.3 um from its start because no nearer site was free. The 49
nets are the 35 cone outputs and the 14 leaf nets; their wires were
destroyed and routed again after an incremental global route. 391 fill cells
fill the gaps again, and the supplies are connected. The whole step takes
about a minute and a half on 8 threads.

.. image:: images/fhr_port_rate_keep.png
   :width: 50%

The picture shows 24 um of the routed partition of run 33 around the new
cells, drawn in red over the cell outlines by ``make picture-rate-keep``.

Sign-off of the ECO
-------------------

The partition's release run (``-j 8``, 40 minutes, with nothing beside it)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS fhr_port_rate_keep: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's release run (``-j 8``, 67 minutes, beside the own checks)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS fhr_top_rate_keep: 31 passed; not applicable: antenna, rebuilt, faults

The partition's ``[frozen]`` table keeps ports, pins, pin order, outline,
clock tree and placement against release 1.1's ``6_final.def``, with the 4
removed cells under ``except``. Its goals, bounded from the planned change:

.. code-block:: text

   cells_added      35 (at most 35)
   cells_removed     4 (at most 4)
   cells_resized     0 (at most 0)
   cells_moved       0 (at most 0)
   nets_rerouted    64 (at most 70)

The sign-off counts 64 nets routed again. A comparison of the two DEFs gives
them as the 35 new nets, the 4 nets of the removed cells, the 14 leaf nets,
5 nets that lost a pin to a removed cell, and 6 neighbours whose wires the
detailed router changed while it made room for the new ones. The top's table keeps its ports, netlist, clock tree, placement,
pins, pin order and outline against release 1.1's layout, with every goal at
0. The equivalence proof of ``make equivalence-rate-keep`` found the ECO's
netlist equal to the patched synthesis register by register, and the patched
synthesis equal to the patched RTL from both resets; the sign-off's equiv
and rtl checks compare against the patched netlist and RTL as well.

Before and after
----------------

Release 1.1 is run 29's sign-off, release 1.2 run 33's. Slack is the worst of
each mode at each corner.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - fhr_port, 1.1
     - fhr_port, 1.2
     - fhr_top, 1.1
     - fhr_top, 1.2
   * - setup, func25, slow
     - +124.2 ps
     - +123.9 ps
     - +38.3 ps
     - +38.3 ps
   * - setup, func25, fast
     - +283.4 ps
     - +283.4 ps
     - +290.0 ps
     - +290.0 ps
   * - setup, func10, slow
     - +124.2 ps
     - +123.9 ps
     - +38.3 ps
     - +38.3 ps
   * - setup, func10, fast
     - +283.4 ps
     - +283.4 ps
     - +290.0 ps
     - +290.0 ps
   * - setup, shift, slow
     - +769.5 ps
     - +769.5 ps
     - +708.2 ps
     - +708.3 ps
   * - setup, shift, fast
     - +980.6 ps
     - +980.6 ps
     - +965.2 ps
     - +965.3 ps
   * - hold, func25, slow
     - +27.4 ps
     - +27.4 ps
     - +45.5 ps
     - +45.5 ps
   * - hold, func25, fast
     - +7.6 ps
     - +7.6 ps
     - +15.7 ps
     - +15.7 ps
   * - hold, func10, slow
     - +27.4 ps
     - +27.4 ps
     - +45.5 ps
     - +45.5 ps
   * - hold, func10, fast
     - +7.6 ps
     - +7.6 ps
     - +15.7 ps
     - +15.7 ps
   * - hold, shift, slow
     - +27.4 ps
     - +27.4 ps
     - +45.5 ps
     - +45.5 ps
   * - hold, shift, fast
     - +7.4 ps
     - +6.8 ps
     - +15.7 ps
     - +15.7 ps
   * - cell area
     - 6,313.9 um2
     - 6,316.4 um2
     - 7,051.6 um2
     - 7,051.6 um2
   * - placed cells
     - 36,171
     - 36,202
     - 51,166
     - 51,166
   * - DRC markers
     - 0
     - 0
     - 0
     - 0
   * - IR drop
     - 0.23%
     - 0.23%
     - 0.38%
     - 0.38%
   * - power
     - 5.83 mW
     - 5.83 mW
     - 157.64 mW
     - 157.65 mW
   * - wire length
     - 207,283 um
     - 207,499 um
     - 1,344,847 um
     - 1,344,847 um


The ECO moved the partition's worst setup slack by 0.3 ps and its worst hold
slack (a shift path from ``ring_rd_data[303]``) by 0.6 ps, through the
extracted coupling of the rerouted nets, and the top's figures not at all
but for shift setup (+708.2 to +708.3 ps at the slow corner) from the new
views.

Worst paths
-----------

The five worst setup paths at the slow corner and hold paths at the fast
corner of each level over all three modes, from run 33's timing reports.
They are the paths of release 1.1; the ECO's cone is on none of them.

.. list-table:: fhr_port
   :header-rows: 1

   * - Check
     - Slack
     - Modes
     - Startpoint
     - Endpoint
   * - setup
     - +123.9 ps
     - func25, func10
     - ``ring_rd_data[389]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[389]``
   * - setup
     - +133.8 ps
     - func25, func10
     - ``ring_rd_data[383]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[383]``
   * - setup
     - +138.5 ps
     - func25, func10
     - ``ring_rd_data[1]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[1]``
   * - setup
     - +146.7 ps
     - func25, func10
     - ``ring_rd_data[370]``
     - ``u_core.u_read_buffer.g_slot[1].data_q[370]``
   * - setup
     - +147.8 ps
     - func25, func10
     - ``ring_rd_data[370]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[370]``
   * - hold
     - +6.8 ps
     - shift
     - ``ring_rd_data[303]``
     - ``u_core.u_read_buffer.g_slot[2].data_q[303]``
   * - hold
     - +6.9 ps
     - shift
     - ``ring_rd_data[205]``
     - ``u_core.u_read_buffer.g_slot[1].data_q[205]``
   * - hold
     - +7.6 ps
     - func25, func10, shift
     - ``u_core.u_tracker.notice_kind[1]``
     - ``u_core.u_read_buffer.g_slot[0].data_q[39]``
   * - hold
     - +7.8 ps
     - shift
     - ``ring_rd_data[205]``
     - ``u_core.u_read_buffer.g_slot[3].data_q[205]``
   * - hold
     - +7.8 ps
     - shift
     - ``ring_rd_data[205]``
     - ``u_core.u_read_buffer.g_slot[2].data_q[205]``


.. list-table:: fhr_top
   :header-rows: 1

   * - Check
     - Slack
     - Modes
     - Startpoint
     - Endpoint
   * - setup
     - +38.3 ps
     - func25, func10
     - ``resp_tready``
     - ``u_config.u_resp_gate.u_cell``
   * - setup
     - +63.7 ps
     - func25, func10
     - ``resp_tready``
     - ``u_config.resp_tvalid``
   * - setup
     - +91.9 ps
     - func25, func10
     - ``resp_tready``
     - ``u_config.resp_tlast``
   * - setup
     - +116.8 ps
     - func25, func10
     - ``u_time_unit.u_count_sync.stage[1][29]``
     - ``u_time_unit.count_core[2]``
   * - setup
     - +137.2 ps
     - func25, func10
     - ``u_time_unit.u_count_sync.stage[1][29]``
     - ``u_time_unit.count_core[5]``
   * - hold
     - +15.7 ps
     - func25, func10, shift
     - ``u_time_unit.u_count_sync.stage[0][6]``
     - ``u_time_unit.u_count_sync.stage[1][6]``
   * - hold
     - +16.2 ps
     - func25, func10, shift
     - ``u_column2.write_data[188]``
     - ``u_column2.write_data[194]``
   * - hold
     - +16.4 ps
     - func25, func10, shift
     - ``u_config.read_data[3]``
     - ``u_config.read_data[5]``
   * - hold
     - +16.4 ps
     - func25, func10, shift
     - ``u_column4.write_data[433]``
     - ``u_column4.write_data[410]``
   * - hold
     - +16.5 ps
     - func25, func10, shift
     - ``u_column0.write_data[510]``
     - ``u_column0.write_data[371]``


Own checks and simulations
--------------------------

In run 33, every own check and simulation of ``make signoff`` passed on the
ECO's layouts, and every planted fault failed as it must, but for six
gate-level simulations (``scan-flush-port``, ``scan-flush-top``,
``rate-switch-final``, their two scan-flush planted faults and
``reset-rate-netlist``). Under ``-j3`` they started before the partition's
final netlist was written and stopped at their input guard ("build the
layout first"). Run again on the same build once the netlist stood, they
passed, and the planted faults failed (8 minutes). Commit e54e61a
writes the netlists before the own checks in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clocks-top``, every mode at both corners
     - 0 checks fail; the figures equal run 29's: core_clk insertion
       548.7 ps in the top and 529.8 ps at most in the partitions, skew
       60.1 ps in the top and 15.0 ps across partitions; scan_clk skew over
       all 91,444 registers 62.3 ps (slow) and 50.5 ps (fast); every SRAM
       pair's earliest register 52.2 to 64.9 ps ahead at the fast corner and
       its latest at most 113.1 ps ahead at the slow one; 4 hold buffers on
       the SRAM inputs' paths
   * - ``make clocks-port``
     - 0 checks fail; core_clk skew 19.8 ps (slow), the partition's trees
       unchanged by the ECO
   * - ``make flat-top``, every mode at both corners
     - 0 path groups fail. func25 setup +31.7 ps (slow; +31.6 ps in run 29)
       and hold +8.6 ps (fast); shift hold +28.0 ps (slow) and +8.6 ps
       (fast)
   * - ``make check-layout-port``, ``check-layout-top``
     - 0 checks fail; partition SLVT 3.87% (1,401 of 36,202 cells),
       utilization 57.96% at the floorplan
   * - ``make reset-rate``
     - 45 of 45 cases on seeds 1 and 2 and on seed 3 from a random state
       (112, 99 and 117 s)
   * - ``make reset-rate-netlist``
     - 45 of 45 cases on the ECO's netlists (64 s, run again after the race above)
   * - ``make reset-rate-release``
     - fails as it must on release 1.1's RTL: 38 of 45 cases, the port
       reset of port 3 at 10G reading RATE_SELECT 0
   * - ``make xprop-top``, ``rate-switch``, ``rate-switch-all``,
       ``rate-switch-final``, ``scan-flush-port``, ``scan-flush-top``
     - every target passes; the scan chains of both levels flush
   * - ``make formal``
     - every mutant proof passes, and every planted task fails
   * - ``make equivalence-rate-keep``
     - equivalent in both steps (exit 0)
   * - ``make handoff``, ``handoff-bad``
     - both levels PASS; both planted faults fail

On run 30's netlists, which equal run 33's, the delayed rate-switching runs
passed their switching, beat and delay checks on eight seeds each (1,373
frames slow and 1,366 fast, none lost or repeated) and failed the literal
1.280 ns pulse limit as listed (1.262 ns slow, 1.271 ns fast), and ``make
activity`` gave 102.9 mW for the workload (15.0 mW in the top's own cells,
39.5 mW in the SRAMs, 5.8 to 6.4 mW in each partition).

What failed or went unchecked
-----------------------------

* Run 30's ``make xprop-top`` failed on both seeds: after a port reset at
  10G the four-state bench still expected every port back at 25G. The bench
  in the patch now expects 10G (commit c98ccfb); the check and its planted
  faults were run again on run 30's build and in run 33.
* Run 30's top sign-off stopped its frozen check with "frozen.start is the
  final layout itself", since the top's DEF is unchanged. The start is now
  release 1.1's layout written as a database by
  ``flow/fhr_top/release_db.tcl``.
* The reset-rate bench checks RATE_SELECT and the rate after each case and
  every pulse through the run, but not that a port at 25G written to 10G
  inside a port reset stops its clock inside that reset.
* The delayed rate-switching runs and ``make activity`` ran on run 30's
  netlists and SPEF, which equal run 33's byte for byte.
* Runs 31 and 32 were stopped by hand. Run 31's make went on with the top's
  sign-off and the own checks after its partition's run was stopped, and
  they loaded the machine for a quarter of an hour during run 30's top
  sign-off until they were stopped too.

Finding G1: the partition's first release run of 1.1
-----------------------------------------------------

The three sign-off runs of release 1.1's partition in run 29 read the same
build. Their reports give identical hashes for all 41 inputs, and the netlist
that the rtl check reads is the same file in all three, as are the RTL file
list and order. What differed was the load of the machine. The failing run
shared it with the top's sign-off on ten cores, both delayed simulations and
the own checks, and ran 101 minutes against 31 and 49 for the passing ones.
Its rtl check ended after 5,512 s against 1,596 and 1,909 s, its equiv check
after 1,356 s against 238 and 342 s, and its corners check after 3,240 s
against 261 and 618 s. Its report counts 10,307 register points against
10,273, has no random item, and only its folder holds the check's second,
optimised read of the design, which the check makes after a first comparison
has found a difference. A repeat of the rtl check alone on the same build on
a quiet machine passed in 5 minutes with the passing runs' counts (10,270 of
10,273 registers proved, 3 on the random runs).

The result of the check therefore followed the load of the machine and not
what it read. The report does not say that anything in the check was cut
short, so a verdict that changes with load is taken as a fault of the sign-off
command. No row stands for it, since nothing fails now; if it comes back, its
row in ``signoff/pending`` reads ``tool: the rtl check's verdict changed with
the machine's load on identical inputs``, and a repeat of ``signoff run
--only rtl`` on a quiet machine stands in. ``make signoff`` now runs the
partition's sign-off with nothing beside it, and the release runs of release
1.2 ran side by side with nothing else on the machine, as the passing second
release run of run 29 did.

Finding G2: hold cells on resp_tready
--------------------------------------

The top's smallest setup slack, resp_tready to the response gate's enable
(``u_config.u_resp_gate.u_cell/ENA``, +38.3 ps in func25 at the slow
corner), was traced on the stage databases of run 29 without changing the
top's layout. About 255 ps of the path lie between the port and the fork to
the gate, in three cells added by three steps:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master (final)
     - Delay, slow
     - Added by
   * - ``input14601``
     - HB2xp67
     - 55.2 ps
     - the port buffer of placement, a BUFx2 that the tree step's repair
       swapped to HB1xp67, the route step to BUFx3 SLVT and the ECO step's
       shift repair to HB2xp67
   * - ``hold363``
     - HB4xp67
     - 116.4 ps
     - func25 hold repair of the tree step (``flow/fhr_top/cts.tcl``)
   * - ``hold86``
     - HB3xp67
     - 83.2 ps
     - shift hold repair before routing (``flow/fhr_top/shift_hold.tcl``)

The enable's setup slack went from +207.1 ps after the tree to +87.3 ps after
its repair, +3.8 ps after the shift repair (placement estimates), +79.5 ps
after routing and +35.9 ps after the ECO step (extracted wires).

The checks that asked for the padding are hold checks on the D pins of the
response registers ``u_config.resp_tvalid`` and ``resp_tlast``, launched and
captured on core_clk in func25 and on scan_clk in shift. In both modes
``resp_tready`` has a minimum input delay of 0 against the register nearest
the mean clock arrival (``set_input_delay -min 0``), so the data starts at
that register's early clock arrival and is captured at the response
register's late one, with no credit for the clock path that they share. At
the fast corner that gap is 40 to 60 ps:

* Tree step, func25, fast corner: ``resp_tvalid/D`` arrived at 337.2 ps
  against a required 357.9 ps (-20.7 ps) and ``resp_tlast/D`` at -17.1 ps.
  The enable had +71.8 ps. The hold repair put ``hold363`` at the first
  driver after the port, whose net was the fork itself, because both of its
  loads failed: the gate's AND also feeds ``resp_tlast``.
* Shift step, fast corner, scan_clk to scan_clk: both register ends already
  met hold (``resp_tvalid/D`` +0.2 ps at 512.0 ps against 511.8 ps,
  ``resp_tlast/D`` +12.2 ps); only the step's 15 ps hold margin called for
  ``hold86``. In shift these scan registers capture SI, and the D-pin hold
  that was timed comes from the library's unconditioned arc.
* ECO step: every shift hold path through the port buffer had at least
  +31.1 ps against the step's 5 ps margin, yet a replay of the repair
  swapped the buffer to a hold cell, which costs the enable 43.6 ps. Which
  rule of the repair chose it was not established.

The fix for the next change of the top's layout is to keep the hold repairs
off the fork: before each repair, the nets and the port buffer that the
enable shares with the response registers are set don't-touch, found by
their fan-in cone, so that padding lands on each register's own D branch. A
trial of that on the tree and shift steps (placement estimates, not routed
or signed off) left the enable at +194.7 ps after the shift step, against
+3.8 ps, with every hold end met. Whether the shift-mode D-pin hold checks
on scan registers and the 15 ps shift margin should stay is a question for
the constraints, not the layout, and was left open.
