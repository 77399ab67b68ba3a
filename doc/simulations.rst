Lucerne-FHR simulations
=======================

The testbench checks the function of the RTL. Three further simulations check
what it cannot see: the scan chains of the placed netlists of both levels, the
reset of the top from an unknown power-up state, and the rate mux of a port
switching under traffic. Each one is a make target that prints its progress,
exits non-zero on any miss, and has a ``-bad`` twin that plants a fault and
passes only when the simulation catches it. The simulator's commands and
options are kept in the tool layer under ``tools/``.

Running the simulations
-----------------------

You run the targets from the project root. Each one uses four threads and
writes into ``build/sims/``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target
     - What it runs
     - Time
   * - ``make scan-flush-port``
     - the chains of the placed partition netlist
     - 20 s
   * - ``make scan-flush-top``
     - the chains of the placed top, with the partition netlist in all eight
       copies
     - 40 s
   * - ``make xprop-top``
     - the top RTL in four states from power-up, seeds 1 and 2
     - 15 s
   * - ``make rate-switch``
     - rate switches under traffic on port 0 of the top RTL, seeds 1 and 2
     - 30 s
   * - ``make rate-switch-all``
     - rate switches under traffic on all eight ports of the top RTL, seeds
       1 to 4
     - 30 s
   * - ``make rate-switch-final``
     - the same on the top netlist with the partition netlist in all eight
       copies, seeds 1 to 8
     - 5 min
   * - ``make rate-switch-sdf``
     - the same with the slow corner's delays from an SDF of the final
       layout, seeds 1 to 8, on three threads
     - 1 min for the SDF, then 4 to 6 min a seed
   * - ``make rate-switch-sdf-fast``
     - the same with the fast corner's delays
     - as above
   * - ``make reset-rate``, ``make reset-rate-bad``
     - RATE_SELECT and the rate of every port through the core and port
       resets, seeds 1 and 2 and seed 3 from a random state, and its planted
       fault, both outside ``make sims``
     - 5 to 7 min, and 100 s
   * - ``make reset-rate-netlist``
     - the same bench on the netlists of both levels, seed 1
     - 75 s
   * - ``make reset-rate-bad-clear``
     - the same bench on a copy of the RTL with the planted clear of
       ``tests/cases/old_rate_clear.patch``, seed 1, expected to fail on the
       port reset of port 3
     - 2 min
   * - ``make sims``, ``make sims-bad``
     - all six, and all five planted faults
     - about 8 min together

The targets read the layouts as they stand and never build them, because a
stale layout would otherwise start a rebuild of a whole level. Build them with
``make place-port`` and ``make place-top`` first, or point the variables below
at other builds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``SIMS_PORT_NETLIST``
     - ``build/fhr_port/3_3_placed.v``, the placed partition with its chains
   * - ``SIMS_TOP_DEF``
     - ``build/fhr_top/3_3_place.def``, from which the top netlist is written
       whenever the DEF is newer
   * - ``SIMS_TOP_LEFS``
     - the SRAM LEF of the kit and ``build/fhr_top/views/fhr_port.lef``
   * - ``SIMS_TOP_NETLIST``
     - empty, so that the netlist is written to ``build/sims/top/``. A netlist
       named here is read as it is.
   * - ``SIMS_BUILD``, ``SIMS_THREADS``, ``SIMS_SEED``
     - ``build/sims``, 4, 1
   * - ``SIMS_XPROP_SEEDS``, ``SIMS_RATE_SEEDS``
     - 1 2
   * - ``SIMS_RATE_ALL_SEEDS``, ``SIMS_FINAL_RATE_SEEDS``
     - 1 2 3 4, and 1 to 8
   * - ``SIMS_RATE_SWITCHES``
     - 16, the switches of each port in a seed of ``rate-switch-all``,
       ``rate-switch-final`` and ``rate-switch-sdf``
   * - ``SIMS_SDF_RATE_SEEDS``, ``SIMS_SDF_THREADS``
     - 1 to 8, and 3
   * - ``SIMS_RESET_RATE_SEEDS``, ``SIMS_RESET_RATE_RANDOM_SEEDS``
     - 1 2, and 3
   * - ``SIMS_RESET_RATE_NETLIST_SEEDS``, ``SIMS_RESET_RATE_ARGS``
     - 1, and empty (more plusargs for the reset-rate bench)
   * - ``SIMS_SDF_MIN_INSERTION``
     - 0.1, the least delay in ns from port_clk_25_N to egressN_clk that
       ``rate-switch-sdf`` accepts

The gate-level runs read the kit's Verilog cell models in place. The kit
models only the RVT flavour, so a copy of each netlist in the build folder
names every LVT and SLVT cell by its RVT twin, which has the same function.
The ring SRAMs use the project's own macro model, as in the testbench.

Scan flush
----------

The chains are found in the netlist, never assumed. The tracer starts at each
``scan_out`` bit and walks back through buffers and inverters to the ``QN`` of
a scan flop, then on from that flop's ``SI``, across the partition boundary
where a chain enters a partition, until it reaches a ``scan_in`` bit. A chain
passes the trace when it ends at the ``scan_in`` of its own index, holds at
least one scan flop and is clocked through a single test mux. Every scan flop
of the design must lie on exactly one chain. The ASAP7 scan flop has only a
``QN`` output, so every flop inverts its link, and a chain arrives inverted
when its flops and inverters add up to an odd number.

The shift runs in shift mode (``test_mode`` and ``scan_en`` at 1) with
``scan_clk`` at 100 MHz, while the functional clocks keep running, so that the
test muxes must hold them off. Each chain gets its own pattern: runs of one to
sixteen ones and zeros, then random bits, 336 bits longer than the longest
chain in all. The bench drives one bit before each rising edge of ``scan_clk``
and samples every ``scan_out`` before the same edge. A chain passes when every
bit of its pattern appears at its ``scan_out`` exactly as many cycles later as
the chain has flops, true or inverted as the trace found, and never unknown.

.. list-table:: Chains of the placed netlists
   :header-rows: 1

   * - Chain
     - Level
     - Domain
     - Flops
     - Inverters
     - At scan_out
     - Result
   * - 0, 1 of ``fhr_port``
     - partition
     - core_clk, port clock
     - 10,124 and 342
     - 0
     - true
     - pass
   * - 2 + 2p, 3 + 2p
     - ``u_port0`` to ``u_port7``
     - core_clk, port clock
     - 10,124 and 342 in each copy
     - 0
     - true
     - pass, all sixteen
   * - 0, 1
     - ``fhr_top``
     - core_clk, time_clk
     - none
     - none
     - tied low
     - fail

The partition holds 10,466 scan flops and 117 plain flops, the synchronizer
stages that are kept out of the chains. The top's own chains are not stitched:
its 9,420 flops are plain flops, and ``scan_out[1:0]`` is driven by a tie cell,
so ``scan-flush-top`` fails on chains 0 and 1 while the sixteen partition
chains pass. The shift takes 20,586 cycles of ``scan_clk`` at both levels.

Four-state reset
----------------

The top RTL runs in four states with no initial value anywhere. Every reset
input is unknown for the first 20 ns, while the clocks already run with random
phases. The resets are then asserted together and each is released after its
minimum low time from the interface specification (Resets). From the release
on, the bench samples the control outputs at every falling edge of core_clk
and of each egress clock, through the following sequence.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What happens
   * - power-up, func25
     - core_rst_n and port_rst_n_N low for 50 ns, time_rst_n for 30 ns, then
       300 cycles of port_clk_25 (768 ns)
   * - to func10
     - RATE_SELECT written to 1 on every port, each egress clock period found
       at 6.4 ns
   * - core and time reset at 10G
     - core_rst_n and time_rst_n at their minimum length, then 300 cycles of
       port_clk_10 (1920 ns) with every port still at 10G
   * - port reset at 10G
     - port_rst_n_N at 50 ns, then 300 cycles of port_clk_10, after which every
       port must still run at 10G (release 1.2; on release 1.1's bench, back
       at 25G)

The design's own assertions are held off until the first resets have been
released, because they fire on the unknown resets before them.

.. list-table:: Signals that must never be unknown
   :header-rows: 1
   :widths: 40 60

   * - Always
     - Only while their valid is high
   * - ingest_tready, resp_tvalid, resp_tlast, scan_out, egressN_clk,
       egressN_tvalid, egressN_tlast
     - resp_tdata and resp_tkeep, egressN_tdata, egressN_tkeep and
       egressN_tuser
   * - at each partition: ring_rd_valid, ring_wr_valid, ring_free_valid,
       cfg_valid, cfg_rvalid, cfg_eaxc_enable, core_time_valid, port_active
     - ring_rd_addr, the write notice, the free notice, the configuration
       request and response, core_time

The run passes when no sample is unknown and every egress clock gives at least
300 edges. It passes on both seeds with the RTL of commit 4c71c23. Two
findings of this run were fixed in the RTL before that:

* ``egressN_tlast`` was unknown whenever ``egressN_tvalid`` was low, because
  the output register of ``fhr_egress`` loaded the gate's last flag with no
  beat offered (commit 3eccec1).
* ``egressN_clk`` was unknown for 25 to 31 ns after the power-up reset ended
  (70 ns to at most 101.9 ns). The fast-side enable of ``fhr_clock_mux_rate``
  kept its unknown power-up value through the reset, since no register of the
  mux has an asynchronous reset, so that a port at 25G keeps its clock
  through a later reset. A port reset together with the core reset, as at
  power-up, now sets the fast enable after 12 port_clk_25 cycles, and the
  clock is known about 38 ns after the reset is asserted (commit 4c71c23).

The top-level outputs and every partition boundary net stay known.

Rate switching
--------------

The bench runs the top RTL with every clock at its frequency and a random
phase. Port 0 carries one eAxC with its window opened wide, so that its
sections leave as fast as the port allows. Every section has 24 PRBs at a
mantissa width of 9, giving frames of 708 bytes in 89 beats, and the MAC is
ready on seven cycles in eight at random. Between switches the bench queues
one to three more sections and waits up to 200 core cycles, and then writes
RATE_SELECT to the other rate. Each seed makes sixteen switches.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Pass criterion
   * - pulse width
     - no high or low pulse shorter than 1.280 ns at the rate mux output and
       at egress0_clk, and no unknown edge
   * - frequency
     - from 300 ns after each write's response until the next write, every
       period equals the selected one (2.560 or 6.400 ns) within 2 ps
   * - beats
     - every frame equals the first one, sent before any switch, byte for
       byte, except ecpriSeqid, which must count up by one, and none is
       aborted
   * - traffic
     - as many frames as sections, and at least one switch whose pause falls
       inside a frame

.. list-table:: Rate switching results
   :header-rows: 1

   * - Seed
     - Switches
     - Pauses inside a frame
     - Shortest pulse
     - Longest pause
     - Frames
     - Result
   * - 1
     - 16
     - 16
     - 1.280 ns
     - 24.210 ns
     - 35 of 35, 3,115 beats
     - pass
   * - 2
     - 16
     - 16
     - 1.280 ns
     - 24.278 ns
     - 38 of 38, 3,382 beats
     - pass

The longest pause, 24.278 ns in seed 2, lies within the 24.32 ns that the
interface specification (Resets) takes for a switch into 10G. The pause is
reported but not checked.

Rate switching on every port
----------------------------

The bench ``fhr_rate_switch_all_tb`` runs all eight ports at once and switches
each one on its own. ``make rate-switch-all`` runs it on the top RTL and
``make rate-switch-final`` on the netlists, with the top netlist given in
``SIMS_TOP_NETLIST`` (or written from ``SIMS_TOP_DEF``) and
``SIMS_PORT_NETLIST`` in every partition copy. In ``make signoff`` these are
the final netlists of both levels.

Port p carries one eAxC with ID 0x0151 + 0x100 p and its window opened wide.
Its sections are those of the port 0 bench, frames of 708 bytes in 89 beats,
with I/Q drawn for each port, and its MAC is ready on seven cycles in eight at
random. The bench keeps one section queued behind the frame that a port is
sending. A deeper queue would hold the whole ingest stream, because a ring of
32 words holds less than two sections.

Every port waits for its first frame and then makes ``SIMS_RATE_SWITCHES``
switches (16 by default), alternately to 10G and back to 25G. Before each
write to RATE_SELECT it waits 40 to 400 core cycles and, in seven cases of
eight, until a frame is on its egress and then up to 40 more clock cycles, so
that most pauses fall inside a frame. Each switch opens a window at its write,
which closes at the second period in a row at the new rate. The first period
in the window that equals neither rate is the pause, and a switch whose pause
comes while a frame is between its first and last beat is inside that frame.

The bench samples the egress stream at the falling edge of egressN_clk, so
that the netlist runs without delays and without races at the rising edge.
In the RTL the define ``RATE_MUX_WATCH`` adds a watch on every
``u_rate_mux.clk_out``. The netlists keep no such net, so only egressN_clk is
watched there.

The first frame of a port leaves before its first switch and is the
reference. Every later frame is compared beat by beat (data and tkeep) with
the reference, its ecpriSeqid advanced by one a frame, through their longest
common subsequence. An expected beat outside that subsequence is lost and a
received beat outside it is repeated, so a corrupted beat counts once as
each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Pass criterion
   * - pulse width
     - no high or low pulse shorter than 1.280 ns at egressN_clk, and in the
       RTL at the mux output, and no unknown edge
   * - switch pulses
     - no pulse in a switch window shorter than the same clock's shortest
       steady phase of the same level at 25G in the same run
   * - settling
     - every switch at its new rate within 300 ns of the write's response
   * - frequency
     - from 300 ns after each write's response until the next write, every
       period equals the selected one within 2 ps
   * - beats
     - no beat lost or repeated, every frame 708 bytes, none aborted
   * - traffic
     - on every port as many frames as sections, and the switches finished
       within 2 µs a switch plus 10 µs
   * - switches
     - on every port at least one switch inside a frame in each direction

Each seed ends with three lines a port and a verdict, ``RATE SWITCH PASS`` or
``RATE SWITCH FAIL``. Seed 1 of the RTL gave for port 3::

   rate-table: port 3 25to10 switches 8 inside 8 shortest_ns 1.280 beats 712 lost 0 repeated 0
   rate-table: port 3 10to25 switches 8 inside 8 shortest_ns 1.280 beats 712 lost 0 repeated 0
   rate-table: port 3 all switches 16 inside 16 shortest_ns 1.280 beats 1869 lost 0 repeated 0

The shortest pulse of a direction is taken in the windows of its switches.
Its beats, lost and repeated beats are those of the frames that one of its
switches paused, and the ``all`` line counts every frame of the port. Each
watched clock also reports its steady phases at each rate and its shortest
pulses inside switch windows, for example::

   rate-duty: egress0_clk 25G high 1.280 to 1.280 ns low 1.280 to 1.280 ns difference 0.000 ns over 1161 periods

``tests/sims/rate_switch_table.py`` sums these lines over the seeds and writes
the table per port and direction to ``table.rst`` in the target's folder
(``build/sims/rate_all/`` or ``build/sims/rate_final/``) and to the log. It
exits with 1 on a missing log, a log with no verdict or with a line it cannot
read, a missing port or direction, a failed seed, and a summed row with a
short pulse or a lost or repeated beat. The table is written in every case,
followed by the steady phases of every egress clock over all seeds.

Rate switching with cell delays
-------------------------------

``make rate-switch-sdf`` runs the bench of every port on the final netlists
again with the delays of the slow corner, and ``make rate-switch-sdf-fast``
with those of the fast corner. The egress clocks then show the narrowing that
the cells add, and every interface runs against real clock arrivals. Both
targets read the final netlists and SPEF files that ``make flat-top`` reads
(``CHECK_TOP_NETLIST``, ``CHECK_PORT_NETLIST``, ``CHECK_TOP_SPEF`` and
``CHECK_PORT_SPEF``), run the seeds in ``SIMS_SDF_RATE_SEEDS`` (1 to 8) on
three threads, and write the logs and the table to ``build/sims/rate_sdf/``
and ``build/sims/rate_sdf_fast/``. They are kept out of ``make sims`` for
their run time.

The router writes the SDF of the corner with ``flow/handoff/sdf.tcl``, which
loads the top as the flat timing session does: the corner's libraries, both
netlists linked through the hierarchy, the SPEF of the top and of every
partition copy, and the func25 constraints with the trees propagated. Every
arc is written, including those that func25 disables, because the simulation
runs each port at both rates. The script then prints the mean core_clk
arrival at the top's own registers, taken midway between early and late
arrival as the SDF leaves out the OCV derates: 464.0 ps at the slow corner
and 304.1 ps at the fast one. The file is written again whenever one of its
inputs is newer.

Interfaces and SRAMs
~~~~~~~~~~~~~~~~~~~~

With delays the bench (define ``TIMED_INTERFACES``) drives and samples each
interface where its constraints put the clock, and launches each input in
the middle of its budget.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - Interface
     - Timed from
     - Inputs change
     - Outputs sampled
   * - ingest stream, response
     - the mean core_clk arrival that the SDF step prints
     - 265 ps after it
     - at it
   * - time reference
     - time_clk at its pin
     - 1,628 ps after it
     - none
   * - egress stream
     - egressN_clk at its pin
     - 640 ps after the rising edge
     - at the rising edge

The ingest driver runs on a copy of core_clk delayed by the mean arrival, and
the traffic starts on that clock. Runs without delays keep the ideal edges
and take the egress stream at the falling edge, as before.

The ring SRAM model carries the timing of the macro's Liberty view when
``FHR_SRAM_TIMING`` is defined: 218 ps from clk to rd_out, 50 ps setup and
hold at every input, and a minimum period of 157 ps. The view gives the same
clock-to-output delay for rise, fall, early and late, so the old word holds
until the new one appears. The SDF annotates these paths and checks, and the
simulator is told to do so instead of timing the model at its pins as a
black box (see ``tools/README.rst``).

Checks
~~~~~~

* The simulator's annotation summary must show every cell of the SDF
  matched, the SRAMs included, none missing, no CELLTYPE mismatch, and every
  path and timing check applied.
* A second top, ``fhr_rate_insertion_watch``, times every rising edge of
  egressN_clk from the last rising edge of port_clk_25_N while the port runs
  steadily at 25G, and prints the range per port. Every port must follow its
  clock by at least ``SIMS_SDF_MIN_INSERTION`` (0.1 ns). A netlist without
  delays gives 0.
* The bench's checks are those of the table above. Their verdict is ``RATE
  SWITCH PASS`` or ``RATE SWITCH FAIL``, and the table script leaves the
  1.280 ns limit out of its exit status (``--pulse-limit-apart``).
* The literal 1.280 ns limit is reported on its own line, ``PULSE LIMIT PASS``
  or ``PULSE LIMIT FAIL``. Any difference between the rise and fall delays of
  the clock path narrows one phase of every period, so this limit fails with
  or without a switch. It stays listed as the miss
  ``sims/rate-switch-sdf``, and the target fails while it does, after both
  verdicts have been printed.

Each egress clock's steady phases at both rates, and the distortion between
them, are printed per seed (``rate-duty:``) and summed over the seeds at the
end of ``table.rst``.

Results
~~~~~~~

On the final netlists of release 1.2 (run 30, which equal run 33's) both
corners pass their switching, beat and delay checks on seeds 1 to 8, and both
fail the literal pulse limit. The two runs took 49 minutes side by side,
beside the activity run and a sign-off, 4 to 8 minutes a seed. The runs of
release 1.1's layout (run 29) and release 1.0's (run 22) gave the same phases
and 1,372 and 1,367, and 1,370 and 1,362 frames.

.. list-table:: Rate switching with cell delays, seeds 1 to 8
   :header-rows: 1

   * - Corner
     - Ingest from
     - Insertion
     - Frames
     - Beats, lost, repeated
     - Shortest pulse in a switch
     - Pulse limit
   * - slow
     - 487 ps
     - 0.262 to 0.263 ns
     - 1,373 of 1,373
     - 122,197, 0, 0
     - 1.262 ns
     - fail
   * - fast
     - 312 ps
     - 0.172 to 0.173 ns
     - 1,366 of 1,366
     - 121,574, 0, 0
     - 1.271 ns
     - fail

Every port made 128 switches in each run, 998 and 1,010 of the 1,024
inside a frame. No pulse in a switch was shorter than the clock's own steady
phase, and after reset no timing check fired outside the synchronizer first
stages, the SRAMs' included. The steady phases are the same on every port
within 1 ps:

.. list-table:: Steady phases of egressN_clk
   :header-rows: 1

   * - Corner
     - Rate
     - High
     - Low
     - Difference
   * - slow
     - 25G
     - 1.297 to 1.298 ns
     - 1.262 to 1.263 ns
     - 34 to 36 ps
   * - slow
     - 10G
     - 3.215 to 3.216 ns
     - 3.184 to 3.185 ns
     - 30 to 32 ps
   * - fast
     - 25G
     - 1.288 to 1.289 ns
     - 1.271 to 1.272 ns
     - 16 to 18 ps
   * - fast
     - 10G
     - 3.206 ns
     - 3.194 ns
     - 12 ps

The clock path delays a falling edge more than a rising one in nearly every
stage. At the slow corner the SDF puts 16.5 ps between them from
port_clk_25_0 to egress0_clk: 4.4 ps in the rate mux's OR cell, 3.7 ps in
the partition's leaf buffer ahead of the mux, 7.0 ps in the four buffers of
the tree after it, 1.4 ps in the top's output buffer and 1.6 ps in the first
buffer and the clock gate, of which the wires take back 1.7 ps. The test mux
adds nothing in the functional state.

Before these changes one port per seed sent no frame. The traffic started on
a time_clk edge, and the ingest driver launched the first beat of the first
section at once, off the core clock. With delays that beat reached the
ingest registers about 20 ps before their clock edge (setup violations on
257 input register bits in seed 1 at the slow corner), and the design took
the first I/Q word as the section's header. Port 6 of seed 1 then held a
section time of 837,630,500 ticks instead of 20,125. Without delays the
inputs are taken an edge later, where the beat was stable. The SRAM outputs
already changed 218 ps after their clock in that run, because the simulator
timed the model at its pins from the SDF.

``make rate-switch-sdf-bad`` runs seed ``SIMS_SEED`` with the cell models'
specify blocks but no SDF and with the SRAM model untimed, so that every
delay is zero. It passes only when the insertion check fails on it.

Approximations
~~~~~~~~~~~~~~

* Each corner is simulated with the late value of its delay triples. Clock
  jitter and crosstalk are not covered, and the flat timing sessions remain
  the check of setup and hold.
* The kit models only the RVT flavour, and the simulator skips a cell whose
  CELLTYPE differs from the model it annotates. The target therefore
  annotates a copy of the SDF in which every LVT and SLVT CELLTYPE names its
  RVT twin. The delays stay those of the placed flavour.
* The cell models declare ``timescale 1ns/10ps``, but the simulator rounds
  each SDF value to the design's finest precision, which is the bench's 1 ps.
  Pulses and insertion are therefore measured to 1 ps.
* Timing checks are annotated with their limits and run in the simulator's
  report-only mode, in which a violation does not toggle the notifier of the
  flop. The synchronizer first stages see asynchronous data by design, so
  their violations are expected, and they are written to
  ``tchk_seedN.txt`` in the target's folder without failing the run. A
  flop whose data arrives too late or too early still takes a wrong value,
  but never an unknown one.

Rate through the resets
-----------------------

RATE_SELECT keeps its value through a reset of one domain alone and returns
to 25G only when core_rst_n and port_rst_n_N are low together. A port that
ran at 10G must therefore send at 10G again after either reset alone, with
no configuration write. ``make reset-rate`` runs the bench
``fhr_reset_rate_tb`` on the top RTL, with every clock at its frequency and
a random phase. Seeds 1 and 2 start in four states, and seed 3 starts every
partition from random register values, so the first reset, both domains
together for 50 ns, must clear RATE_SELECT. ``make reset-rate-netlist`` runs
the same bench on the netlists that ``rate-switch-final`` takes.

The bench first runs the two cases of port 3 that it had before: a core
reset alone and a port reset alone at 10G, each for 50 ns while a frame of
708 bytes is on air. It then opens the window of one eAxC on every port
(ID 0x0451 + p - 3) and keeps one section of four PRBs, a frame of 148
bytes, queued behind the frame on air of each port. Each case below waits
until port 3 is in mid-frame, stops the ingest, drives the resets, offers
its access in the first cycle after they end and lets the traffic go on.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Resets and access
   * - power-up
     - every RATE_SELECT reads 0 and every egress clock runs at 25G
   * - port resets alone, two rounds
     - each port_rst_n_N for 50 ns, released 200 ns apart, half the ports
       at 10G and then the other half. After each release a RATE_SELECT read
       of that port, then a section for it.
   * - core reset alone, two rounds
     - core_rst_n for 50 ns with the same rates, a RATE_SELECT read of port
       3 as soon as the ingest takes it, then the window and eAxC entries
       written again
   * - together
     - core_rst_n and every port_rst_n_N overlapping by 50 ns, every port at
       10G, then the core reset with ports 3 and one other at random
   * - staggered
     - ports 3 and the other port released 4 ns and 25 ns before the core
       reset, and the core reset released 0.6 ns before the port resets
   * - short overlap
     - 0.3, 0.8 and 3.4 ns with the core reset first and 2.5 ns with the
       port resets first, either value allowed
   * - write during a port reset
     - RATE_SELECT written from 25G to 10G and back while the two ports are
       held in reset for 600 ns, then read back in the reset
   * - write after both resets
     - core and port 3 reset together, released in either order 3 ns apart
       or at once, and RATE_SELECT written to 1 in the first cycle after
   * - port resets across a period
     - every port reset at eight steps across a core_clk period, then at
       eight steps across the period of its own egress clock
   * - core reset across a period
     - four steps across a core_clk period and four across the egress
       period of port 3

After the resets of each case the bench waits 250 ns and checks every port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Pass criterion
   * - RATE_SELECT
     - reads the value kept, 0 where both resets met, or either where the
       overlap was short
   * - rate
     - every period of egressN_clk over 200 ns equals 6.400 ns or 2.560 ns,
       as RATE_SELECT reads, within 2 ps
   * - traffic
     - the section offered after the reset and two more arrive whole, equal
       to the port's first frame but for tag and ecpriSeqid, and no section
       arrives twice. A frame without tlast and abort is bad in any case.
       Frames of sections that were queued at the reset may be lost or end
       with an abort beat.
   * - pulse width
     - no pulse of any egressN_clk shorter than 1.280 ns and no unknown edge,
       through the whole run

Each case ends with ``RESET RATE NAME PASS`` or ``FAIL`` and the seed with
``RESET RATE PASS`` or ``FAIL``. The target prints only the failing lines,
and every case line stays in ``build/sims/reset_rate/``.

.. list-table:: Results
   :header-rows: 1

   * - Design
     - Seeds
     - Cases
     - Result
   * - RTL with the fix
     - 1, 2 and 3 from a random state
     - 45 of 45 each
     - pass, 129, 119 and 178 s
   * - RTL of release 1.1
     - 1, 2 and 3 from a random state
     - 38 of 45 each
     - fail, 113, 124 and 168 s
   * - netlists of release 1.1
     - 1
     - 38 of 45
     - fail, 75 s

On release 1.1 the port reset returns RATE_SELECT to 0 and the port restarts
at 25G. Every case that starts with a port reset alone at 10G fails, and
the cases that follow pass because the bench then takes the value read.
Seed 1 gave::

   reset-rate: port resets alone, round 1: port 3 RATE_SELECT reads 0, expected 1
   reset-rate: port resets alone, round 1: port 3 RATE_SELECT 0, period 2.560 to 2.560 ns over 78 (25G), 3 of 3 sections whole, 0 bad, 0 repeated, 0 aborted: FAIL
   reset-rate: write of 1 during a port reset alone: port 3 RATE_SELECT reads 0 in the reset, expected 1: FAIL

The first runs of this bench found three places where the first text of the
new reset rules in the interface specification differed from the design, and
the specification now gives the design's behaviour in each:

* A fragment for a port is discarded at the ingest until the core domain sees
  the port reset released, two to three core_clk cycles after the pin, as the
  lookup rules already said. The bench reads RATE_SELECT first and then
  offers the section.
* Staggered resets keep RATE_SELECT only with a gap of at least three
  core_clk periods (3.53 ns); a shorter gap counts as a short overlap. Ports
  released less than one core_clk period before the core reset had RATE_SELECT
  cleared at every phase. The bench uses gaps of 4 ns and more.
* A port at 25G written to 10G during a port reset stops its clock once the
  write reaches the rate mux and restarts at 10G when the reset ends. The
  bench checks the value in the reset and the rate after it; whether the
  clock stops inside the reset is not checked.

``make reset-rate-bad`` runs seed ``SIMS_SEED`` with ``+no_reconfigure``,
so that the eAxC of port 3 stays disabled after the first core reset and its
sections are discarded at the ingest. It passes only when the traffic check
of that reset fails, with 0 of 3 sections.

Workload activity and power
---------------------------

``make activity`` runs the ``workload`` run of the testbench (``+test=workload
+seed=1``, traffic on all eight ports) on the final netlists of both levels and
hands the chip team a SAIF file of that run, together with the power that it
gives. The top netlist is simulated with every partition as the partition
netlist and the SRAMs as the project's macro model, in four states, with every
register starting from a random value. The testbench is the one that sign-off
builds, without the bound checks, and it must still end on its own ``BENCH
PASS``. The whole run is traced, reset and drain included, down to the pins of
every cell of ``fhr_tb.dut``. The kit's cell models are read from copies in
``build/activity/cells/``, because the simulator records no activity inside a
module that is marked as a cell or holds timing checks. The copies leave out
both, and keep the function that the other gate-level runs simulate. Verilator
cannot take this run: with the trace, its build time and memory grow much
faster than the number of partition copies (see ``tools/README.rst``).

The power step reads the typical libraries, links both netlists as one
hierarchy, reads the top SPEF and the partition SPEF once for each copy, and
then the func25 constraints with propagated clocks. It reads the SAIF under the
scope ``fhr_tb/dut`` and reports the power of the whole top, of the top's own
cells, of the sixteen SRAMs together and of each partition copy. Note that
the SRAM figure is what the SRAM Liberty model gives, which need not match the
3.5 mW a macro that the power grid assumes (see the plan), and nothing is
added to it. You give other inputs as below, and the netlists and SPEF files are
never built from this target.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``ACTIVITY_PORT_NETLIST``, ``ACTIVITY_TOP_NETLIST``
     - ``CHECK_PORT_NETLIST`` and ``CHECK_TOP_NETLIST`` of ``tools/checks.mk``
   * - ``ACTIVITY_PORT_SPEF``, ``ACTIVITY_TOP_SPEF``
     - ``CHECK_PORT_SPEF`` and ``CHECK_TOP_SPEF``
   * - ``ACTIVITY_RUN``, ``ACTIVITY_SEED``
     - ``+test=workload +seed=1``, and 1 for the random start state
   * - ``ACTIVITY_BUILD``
     - ``build/activity``
   * - ``ACTIVITY_SIM_THREADS``, ``ACTIVITY_THREADS``
     - 2 for the simulation, which gains little from more and grows in
       memory, and 4 for the power step

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Output in ``build/activity/``
     - Contents
   * - ``fhr_top_workload.saif``
     - the activity of the whole run, scope ``fhr_tb/dut``
   * - ``power.txt``
     - the summary lines, the annotation counts and the power by group
   * - ``power_cells.txt``
     - the power of every leaf cell
   * - ``cells/``
     - the copies of the kit's cell models that the simulation reads
   * - ``logs/``
     - the simulation and power logs

The target fails when the testbench does not pass on the netlists, when no
SAIF is written, or when fewer than 95% of the pins of the design take their
activity from the SAIF. The last check catches a SAIF that does not match the
netlists, such as one from another build or with a renamed scope, where the
power step would quietly fall back to default activities. ``make
activity-bad`` renames the scope of ``u_port3`` in a copy of the SAIF and
passes only when the power step stops on that check. Run ``make activity``
first, because the bad case starts from its SAIF.

Planted faults
--------------

Each ``-bad`` target derives its faulty input in the build folder at run time
and passes only when the simulation fails on the planted fault itself.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Target
     - Fault
     - Seen failing
   * - ``scan-flush-port-bad``
     - the ``SI`` of the middle flop of chain 0 cut, and the ``SI`` of two
       neighbouring flops swapped
     - the trace breaks or strands a flop, and the shift against the intact
       trace misses 10,460 and 5,285 of 10,460 bits on chain 0
   * - ``scan-flush-top-bad``
     - the two links into ``u_port5`` swapped in the top netlist
     - chains 12 and 13 start at the wrong ``scan_in``, and the shift misses
       5,365 of 10,460 bits on each
   * - ``xprop-top-bad``
     - port_rst_n_3 never asserted, and a copy of ``fhr_egress`` with
       ``in_frame`` out of reset
     - egress3_tvalid unknown from the release on, and egressN_tvalid
       unknown on every port after the core reset at 10G
   * - ``rate-switch-bad``
     - a copy of ``fhr_clock_mux_rate`` whose select drives the output
       directly
     - twelve pulses shorter than 1.280 ns, the shortest 0.071 ns
   * - ``rate-switch-all-bad``
     - the same copy of ``fhr_clock_mux_rate`` in every port, seed 1 of the
       bench of every port
     - 105 pulses shorter than 1.280 ns at the eight egress clocks, 9 to 17
       a port, the shortest 0.004 ns, pulses shorter than the steady phases
       of the same clock at both levels of every egress clock, and the table
       script exits with 1
   * - ``rate-switch-sdf-bad``
     - the final netlists with their specify blocks but no SDF and the SRAM
       model untimed, seed 1 of the bench of every port
     - the bench passes, but every egress clock follows its port clock by
       0.000 ns, below the 0.1 ns that the insertion check asks for
   * - ``reset-rate-bad``
     - no window or eAxC entry written after the core reset
     - 0 of 3 sections written after the core reset arrive
   * - ``reset-rate-bad-clear``
     - the clear of release 1.1, by which a port reset alone returns
       RATE_SELECT to 25G, planted by patch in a copy of the RTL
     - port 3 reads RATE_SELECT 0 after its port reset at 10G
   * - ``activity-bad``
     - the scope of ``u_port3`` renamed in a copy of the workload SAIF
     - the power step stops on the share of annotated pins, under 95%
