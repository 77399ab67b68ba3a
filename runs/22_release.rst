Run 22: release 1.0 from a clean checkout
=========================================

``make signoff CHECK_THREADS=12 SIGNOFF_ARGS=--record`` ran on a clean
checkout of commit 099f988 with an empty build folder. The checkout carries
the RTL, constraints and layout scripts of run 21 unchanged. Both levels
reached GDS in 13.5 minutes, the partition's sign-off took 26 minutes and the
top's 51 minutes, and the own checks and simulations 30 minutes more. Both
final DEF files are the same, byte for byte, as those of runs 20 and 21, and
so is every recorded figure: ``--record`` left ``runs/signoff.csv``
unchanged.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - fhr_port
     - ``SIGNOFF PASS fhr_port: 27 passed``
     - ``SIGNOFF PASS fhr_port: 28 passed`` (the record check compares the
       figures with ``runs/signoff.csv``)
   * - fhr_top
     - ``SIGNOFF PASS fhr_top: 29 passed``
     - ``SIGNOFF PASS fhr_top: 30 passed``

The top's release run ended so (excerpt; the partition's is alike)::

    PASS  equiv        6 of 6 items passed, 319 s
    PASS  bench        33 of 33 items passed, 561 s
    PASS  lvs          7 of 7 items passed, 926 s
    PASS  slack        72 of 72 items passed, 1211 s
    PASS  ir           2 of 2 items passed, 1817 s
    PASS  gatesim      24 of 24 items passed, 2024 s
    PASS  clocks       21 of 21 items passed, 2872 s
    PASS  mutants      2 of 2 items passed, 3225 s
    PASS  drc          3 of 3 items passed, 3990 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fhr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs read the build of ``make signoff``, each with its own
output folder (``build/signoff_release/``), the partition's while the top's
sign-off ran. The release bars passed with ``signoff/pending`` holding the
rows of four misses of the own checks below, none of which names an item of
the sign-off command. The row of the fifth, ``rate-switch-sdf``, was added
after the release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - fhr_port
     - fhr_top
   * - setup WNS, slow
     - +124.2 ps
     - +123.1 ps
   * - hold WNS, fast
     - +7.4 ps (shift)
     - +15.1 ps
   * - synthesized cells, die
     - 28,382, 10,088 um2
     - 25,889, 169,430 um2
   * - power at the workload, static IR drop
     - 5.83 mW, 0.23%
     - 158.2 mW, 0.43%
   * - coverage, lines and branches
     - 99.59%, 99.22%
     - 99.64%, 99.27%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20

Own checks
----------

Every own check and planted fault ran in ``make signoff``. Two targets
failed, on the misses listed in ``signoff/pending``, and every planted fault
failed as planted.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``clocks-top``
     - FAIL: SRAM pair leads of columns 1, 2 and 7 at the slow corner (36.8,
       45.1 and 5.3 ps) and 0, 2 and 7 at the fast one (14.4, 44.1 and 6.1
       ps) against 25 to 35 ps; scan_clk over all 91,444 registers in shift
       180.1 ps (slow) and 130.9 ps (fast) against 80 ps. Everything else
       passes: core_clk insertion 533.3 ps, skew 66.3 ps in the top, 19.8 ps
       in each partition and 14.6 ps across them
   * - ``flat-top``
     - FAIL: shift hold -44.2 ps on 17 endpoints (slow) and -64.8 ps on 35
       (fast); every functional session passes
   * - ``check-layout-port``, ``check-layout-top``, ``clocks-port``
     - PASS
   * - ``scan-flush-port``, ``scan-flush-top``, ``xprop-top``,
       ``rate-switch``
     - PASS
   * - ``formal``
     - PASS, and both planted mutants fail
   * - every ``-bad`` target
     - PASS: each failed on its planted fault

The commits after 099f988 add targets that do not touch the layout. After
pulling them into the same checkout, these ran on the build of this run. The
activity targets ran in another build folder on the final netlists and SPEF
files of run 21, which are the same files as this run's, byte for byte:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``handoff``
     - PASS at both levels: LEF, Liberty at three corners, netlist, SPEF at
       three corners, SDC of three modes and GDS agree; the partition's
       abstract is the one the top was built with
   * - ``handoff-bad``
     - PASS: the LEF without ``egress3_tvalid`` and the slow view as the fast
       one both fail
   * - ``rate-switch-all``
     - PASS, seeds 1 to 4 on the RTL
   * - ``rate-switch-final``
     - PASS, seeds 1 to 8 on the final netlists, 5 minutes
   * - ``rate-switch-all-bad``
     - PASS: the unsynchronized mux gives pulses down to 0.097 ns and the
       table script exits with 1
   * - ``rate-switch-sdf``
     - FAIL: steady low phase of every egress clock 1.262 ns, and one port
       without frames in each seed tried (below)
   * - ``rate-switch-sdf-bad``
     - PASS: with no SDF every port's insertion is 0.000 ns and the check
       fails
   * - ``activity``
     - PASS: the workload passes on the final netlists and 100% of the pins
       take their activity from its SAIF (below)
   * - ``activity-bad``
     - PASS: with the scope of ``u_port3`` renamed, 89.07% of the pins are
       annotated and the power step stops

Rate switching
--------------

Each port carries traffic and switches on its own, 16 times a seed,
alternately to 10G and back, on the top netlist with the partition netlist in
all eight copies. The netlists run without cell delays, so the shortest pulse
is that of the logic: 1.280 ns is the high or low time of port_clk_25, and
the check cannot show a margin above it. The beats of a direction are those
of the frames that one of its switches paused. Over the eight seeds 1,372
sections gave 1,372 frames in 122,108 beats, none lost or repeated.

.. list-table:: Rate switching on the final netlists of both levels, seeds 1 to 8
   :header-rows: 1

   * - Port
     - Switch
     - Switches
     - Inside a frame
     - Shortest pulse
     - Beats sent
     - Lost
     - Repeated
   * - 0
     - 25G to 10G
     - 64
     - 64
     - 1.280 ns
     - 5,696
     - 0
     - 0
   * - 0
     - 10G to 25G
     - 64
     - 63
     - 1.280 ns
     - 5,607
     - 0
     - 0
   * - 1
     - 25G to 10G
     - 64
     - 64
     - 1.280 ns
     - 5,696
     - 0
     - 0
   * - 1
     - 10G to 25G
     - 64
     - 64
     - 1.280 ns
     - 5,696
     - 0
     - 0
   * - 2
     - 25G to 10G
     - 64
     - 63
     - 1.280 ns
     - 5,607
     - 0
     - 0
   * - 2
     - 10G to 25G
     - 64
     - 64
     - 1.280 ns
     - 5,696
     - 0
     - 0
   * - 3
     - 25G to 10G
     - 64
     - 61
     - 1.280 ns
     - 5,429
     - 0
     - 0
   * - 3
     - 10G to 25G
     - 64
     - 62
     - 1.280 ns
     - 5,429
     - 0
     - 0
   * - 4
     - 25G to 10G
     - 64
     - 64
     - 1.280 ns
     - 5,518
     - 0
     - 0
   * - 4
     - 10G to 25G
     - 64
     - 62
     - 1.280 ns
     - 5,518
     - 0
     - 0
   * - 5
     - 25G to 10G
     - 64
     - 63
     - 1.280 ns
     - 5,607
     - 0
     - 0
   * - 5
     - 10G to 25G
     - 64
     - 63
     - 1.280 ns
     - 5,607
     - 0
     - 0
   * - 6
     - 25G to 10G
     - 64
     - 63
     - 1.280 ns
     - 5,607
     - 0
     - 0
   * - 6
     - 10G to 25G
     - 64
     - 64
     - 1.280 ns
     - 5,696
     - 0
     - 0
   * - 7
     - 25G to 10G
     - 64
     - 63
     - 1.280 ns
     - 5,607
     - 0
     - 0
   * - 7
     - 10G to 25G
     - 64
     - 64
     - 1.280 ns
     - 5,696
     - 0
     - 0

The longest pause was 24.307 ns (seed 4, port 1), 0.107 ns above the 24.2 ns
that the interface specification takes for a switch into 10G. The pause is
reported and not checked.

Rate switching with the slow corner's delays
--------------------------------------------

``make rate-switch-sdf`` runs the same bench on the same netlists with an SDF
of the slow corner, written from the final layout and the SPEF files of this
run (346,421 cells, every cell, path and interconnect annotated but 665 of
1,036,296 interconnect entries). It fails. Seed 1 was stopped by hand after
10 minutes and seed 3 after 2 minutes, each on a port that had sent no
frame, and the target's own run printed ``FAIL``. The annotation is real:
every egressN_clk follows its port_clk_25_N by 0.262 to 0.263 ns in steady
state, and 0.000 ns without the SDF, where ``make rate-switch-sdf-bad`` fails
as planted.

Two findings stand:

* Every egress clock's high phase is 1.297 ns and its low phase 1.262 ns in
  steady state at 25G, with no switch in progress::

      rate-switch: 222.593 ns egress0_clk low pulse of 1.262 ns, shorter than 1.280 ns

  The difference of the clock path's rise and fall delays takes 18 ps from
  the low phase, which the pulse check (1.280 ns less 2 ps) counts as a short
  pulse. No pulse inside a switch window was shorter than the steady one.
* In every seed tried one port sent no frame (port 6 in seed 1, port 1 in
  seed 2, port 7 in seed 3). Its first section reached the ring with a wrong
  time (12,202,134 ticks against 20,123 on port 0), so the port held it. The
  bench drives the ingest on the ideal core_clk edge, while the constraints
  count input delays from the mean clock arrival at the registers, about
  0.5 ns later at the slow corner, so the input registers can take a beat a
  cycle early. With the ingest driver delayed by 0.5 ns in a copy of the
  bench outside the project, seed 1 ran to its end with 16 switches a port,
  no beat lost or repeated and only the 1.262 ns phase failing, but seed 2
  still stalled on port 1. The SRAM model, which answers with no clock to
  output delay, is a further suspect that was not examined. A design fault is
  not ruled out.

Workload activity and power
---------------------------

``make activity`` ran the ``workload`` run of the testbench (seed 1) on the
final netlists of both levels in the simulator, in four states from a random
register start, on 2 threads: 31 minutes for the simulation and 1 minute for
the power step, at a peak of 10.8 GB. The bench passed on the netlists
(``FIGURE egress_gbps 199.32``), and the SAIF of 253 MB covers the whole run
of 7.955 us, reset and drain included. All 1,388,826 pins of the design took
their activity from it. Power at the typical corner in func25:

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - fhr_top, total
     - 105.52 mW (internal 78.78, switching 24.21, leakage 2.53)
   * - the top's own cells
     - 16.36 mW
   * - sixteen SRAMs, from their Liberty model
     - 39.57 mW, 2.47 mW each
   * - partitions u_port0 to u_port7
     - 6.35, 6.44, 6.42, 5.82, 6.42, 5.83, 5.97 and 6.36 mW

By group, registers take 31.3 mW, logic 17.0 mW, the clock trees 17.6 mW and
the SRAMs 39.6 mW. The figure is the average over the whole run, so it lies
below the power of sustained traffic. The sign-off command's power check
gives 158.2 mW for the top and 5.83 mW for the partition by its own rules,
with the SRAMs at 3.5 mW each, and the two readings are not expected to
agree.

Not checked
-----------

* Fill, tap and decap cells have no Liberty entry and carry no power in the
  activity-based figure.
* The rate switching on the final netlists passes only without cell delays;
  with the slow corner's delays it fails as described above, and the fast
  corner was not simulated.
* Each port's frames are compared with its own first frame, so a fault that
  spoils every frame alike would pass the rate-switching bench. The
  testbench runs of the sign-off command check every frame byte against
  their scoreboard.
