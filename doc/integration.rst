Lucerne-FHR integration notes
=============================

Lucerne-FHR is delivered as one hard block, ``fhr_top``, which contains eight
hardened ``fhr_port`` partitions and sixteen ``fakeram7_256x256`` SRAMs. Its
outline is 730.512 x 234.630 um in ASAP7 (run 38), with the long axis east to
west. You place it between the SerDes and MAC ring to the north and the DDR
subsystem to the south. The ports and their behaviour are given in the
Lucerne-FHR interface specification. These notes give what you need to place,
clock, power and time the block in the chip.

The block that you receive is the layout of run 38 (release 1.6). It is built
at the 1 GHz grade and signed off at both grades, 1 GHz and 850 MHz, so one
layout and one set of views serve either grade. Every figure names the run that made
it, and the runs are listed in the project's run table.

Pins
----

Every signal pin is on M5 on the north and south edges and on M4 on the west
and east edges. No pin is on the corners' first micron but ``scan_in[1]`` and
``scan_in[0]``, which sit 0.8 and 0.9 um above the south-west corner on the
west edge. The positions below are those of run 38.

.. list-table::
   :header-rows: 1
   :widths: 42 16 10 32

   * - Pins
     - Edge
     - Layer
     - Position (um from the west or south corner)
   * - egressN_tdata, egressN_tkeep, egressN_tuser, egressN_tlast,
       egressN_tvalid, egressN_tready, egressN_clk
     - north
     - M5
     - above partition N, 41.7 to 691.6, ports in MAC order from west (0) to
       east (7)
   * - port_clk_25_N, port_clk_10_N, port_rst_n_N
     - north
     - M5
     - at the west end of the egress group of port N, 38.7 to 671.5
   * - ingest_tdata, ingest_tkeep, ingest_tuser, ingest_tlast,
       ingest_tvalid, ingest_tready
     - south
     - M5
     - 316.9 to 413.8
   * - resp_tdata, resp_tkeep, resp_tlast, resp_tvalid, resp_tready
     - south
     - M5
     - 320.2 to 357.0
   * - core_clk, core_rst_n, time_clk, time_rst_n, time_ref_valid,
       time_ref_symbol
     - south
     - M5
     - 329.4 to 363.7
   * - scan_clk, scan_en, test_mode, scan_in, scan_out
     - west and east
     - M4
     - 0.8 to 225.0

Each port's two clocks sit just west of its egress pins and its reset among
the westmost of them, so the MAC of port N connects to one group of pins
23.9 um wide. Chain ``c`` enters at ``scan_in[c]`` and leaves at
``scan_out[c]``, chains 0 to 9 on the west edge and 10 to 17 on the east
edge.

Clocks
------

The clocks are asynchronous to each other, and you must not constrain paths
between them at chip level. The block contains its own synchronizers. The
insertion delays below are measured from the block's pin to the register clock
pins at the slow corner with 5% OCV, on the latest register (make
``clocks-top``, run 38). The tree's delays do not depend on the period, so
they hold at both grades of core_clk.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Insertion delay
     - Skew
     - Source in the chip
   * - core_clk
     - 1000 MHz in the 1 GHz grade, 850 MHz in the 850 MHz grade
     - 551.6 ps to the top's registers, 536.4 to 546.3 ps to the
       partitions' registers
     - 48.2 ps in the top, 23.0 ps in each partition, 9.8 ps across
       partitions
     - chip PLL
   * - port_clk_25_N
     - 390.625 MHz
     - 180.9 to 181.5 ps through the rate and test muxes
     - 7.7 ps at the slow corner and 6.4 ps at the fast corner, over each
       partition's 445 port-domain registers, in func25, late arrivals
     - MAC of port N
   * - port_clk_10_N
     - 156.25 MHz
     - 179.4 to 179.9 ps through the rate and test muxes
     - 7.7 ps at the slow corner and 6.4 ps at the fast corner, over each
       partition's 445 port-domain registers, in func10, late arrivals
     - MAC of port N, running on a port that never uses 10G as well
   * - time_clk
     - 122.88 MHz
     - 137.3 ps
     - 3.7 ps
     - timing reference, sent with its data
   * - scan_clk
     - 100 MHz
     - 757.6 ps to the latest register, in shift
     - 48.2 ps over all registers (49.4 ps at the fast corner), the
       partitions' means within 3.1 ps of each other (9.4 ps at the fast
       corner)
     - tester, in shift only

The planned core_clk insertion delay is 595 ps, and the block's tree stays
under it at every register.

The MAC of port N must sample and drive the egress stream on ``egressN_clk``.
This output is the port clock after the block's glitch-free rate mux. It
leaves the block after the edge of the port clock in use by the delays in the
table below, which include 5% OCV (make ``clocks-top``, run 38). Without OCV,
the simulations with cell delays give 193 ps at the slow corner and 119 to
120 ps at the fast corner at 25G (``make rate-switch-sdf`` and ``make
rate-switch-sdf-fast``, run 38).

.. list-table::
   :header-rows: 1

   * - Rate
     - Port clock
     - Slow corner
     - Fast corner
   * - 25G
     - port_clk_25_N
     - 203.8 to 204.5 ps
     - 125.9 to 126.3 ps
   * - 10G
     - port_clk_10_N
     - 202.3 to 202.9 ps
     - 124.7 to 125.1 ps

Never use ``port_clk_25_N`` or ``port_clk_10_N`` for the egress stream,
because only ``egressN_clk`` shows the edge at which the rate changes. During
a rate switch the clock pauses, and the switch adds no pulse shorter than the
clock's own phases.

Every buffer and the rate mux's OR cell along the port clock path fall
slower than they rise, so ``egressN_clk`` is high longer than it is low in
every cycle. The phases below come from simulations of the final netlists
with the SDF of each corner, over seeds 1 to 8 (``make rate-switch-sdf`` and
``make rate-switch-sdf-fast``, run 38), and are the same at every port within
2 ps. Without cell delays each phase is 1280 ps at 25G. The low phase at 25G
is under the 1.280 ns that the interface specification gives for the
shortest pulse (see Known misses).

.. list-table::
   :header-rows: 1

   * - Corner
     - Rate
     - High phase
     - Low phase
     - Duty-cycle distortion
   * - slow
     - 25G
     - 1.288 ns
     - 1.272 ns
     - 16 ps
   * - slow
     - 10G
     - 3.205 to 3.206 ns
     - 3.194 to 3.195 ns
     - 10 to 12 ps
   * - fast
     - 25G
     - 1.284 to 1.285 ns
     - 1.275 to 1.276 ns
     - 8 to 10 ps
   * - fast
     - 10G
     - 3.203 to 3.205 ns
     - 3.195 to 3.197 ns
     - 6 to 10 ps

Port timing
-----------

Each port is timed against one clock. The core budgets count from the mean
clock arrival at the block's port registers, so the block's own insertion
delay cancels out of them. The figures are the delays outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Timed against
     - Outside the block
   * - ingest_tdata, ingest_tkeep, ingest_tuser, ingest_tlast, ingest_tvalid
     - core_clk
     - 530 ps input delay
   * - resp_tdata, resp_tkeep, resp_tlast, resp_tvalid
     - core_clk
     - 530 ps output delay
   * - ingest_tready (out), resp_tready (in)
     - core_clk
     - 590 ps
   * - time_ref_valid, time_ref_symbol
     - time_clk, from its pin
     - 40% of the period, 3255 ps
   * - egressN_tdata, egressN_tkeep, egressN_tuser, egressN_tlast,
       egressN_tvalid
     - egressN_clk (from port_clk_25_N in func25, port_clk_10_N in func10)
     - 45% of the port period, 1152 ps at 25G and 2880 ps at 10G
   * - egressN_tready
     - egressN_clk
     - 50% of the port period, 1280 ps at 25G and 3200 ps at 10G
   * - core_rst_n, time_rst_n, port_rst_n_N
     - none (asynchronous)
     - within one core period of the pin (1000 ps at 1 GHz, 1176 ps at
       850 MHz), no hold check
   * - scan_in, scan_out, and every data port in shift
     - scan_clk, from the mean arrival at the top's registers
     - 4000 ps, no minimum
   * - scan_en, test_mode
     - static
     - held by case analysis in every mode

Every port has 4 fF of load and is driven by a BUFx2 in the block's
constraints. The hand-off SDC of each mode gives these budgets as numbers.

Resets
------

Each clock domain has its own active-low reset, which you may assert
asynchronously and in any order. The resets are released through a
synchronizer in every domain that they reach.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Note
   * - core_rst_n
     - 50 ns
     - core logic, rings and configuration
   * - port_rst_n_N
     - 50 ns
     - port N's egress and gate
   * - core_rst_n and port_rst_n_N together
     - 50 ns of overlap
     - RATE_SELECT of port N, which returns to 25G
   * - time_rst_n
     - 30 ns
     - timing unit

Both port clocks of port N must run from the assertion of each reset of port N
until its release, so a power-up reset begins only once they run. The slow
half of the rate mux has no reset and is cleared only by port_clk_10_N edges.
If port_clk_10_N starts late, slow pulses can pass beside the fast clock and
give egressN_clk low phases of about 640 ps.

From release 1.2, RATE_SELECT keeps its value through a reset of either
domain alone, so a port that ran at 10G sends at 10G again after its own reset
or a core reset, and you need not write RATE_SELECT again. It returns to 25G
only when core_rst_n and the port's reset are low together, as at power-up.
What each reset clears, what the ports do while one domain alone is in reset,
and the outcome of an overlap shorter than 50 ns are given in the interface
specification.

Time reference
--------------

``time_ref_symbol`` gives the reference's time of each time_clk edge, in
time_clk ticks, and ``time_ref_valid`` says that the reference is locked. The
block takes the offset in the first cycle that ``time_ref_valid`` is high after
a reset or after it was low, and holds it. If the reference has to jump, you
drop ``time_ref_valid`` and raise it again once the new time is locked.
Sections wait while it is low. Section times ``T`` in the ingest are counted
in the same ticks.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func25 and func10
     - 0
     - 0
     - functional
   * - shift
     - 1
     - 1
     - every register on scan_clk at 100 MHz

While ``test_mode`` is 1, a test mux on every clock root selects ``scan_clk``
and every clock gate is enabled. The block has 18 scan chains, each inside one
clock domain and one level, so none needs a lockup latch. Chain 0 is the top's
core domain, chain 1 its time domain, and chains ``2 + 2p`` and ``3 + 2p`` are
the core and port domains of partition ``p``. Drive the scan inputs and sample
the scan outputs with the shift budgets above, which count from the top's
registers.

Power
-----

The block has one supply, VDD at 0.7 V, and ground VSS. Both are pins on M7:
straps 0.544 um wide that run north to south over the whole outline at a
pitch of 5.4 um, VDD and VSS alternating. Connect the chip grid to them
through M8 vias along every strap, and do not route signals on M7 over the
block. Inside, the M7 straps feed the partitions' M6 pins through M6 to M7
vias, and the SRAMs' M4 pins through a macro grid on M5 and M6.

The static IR drop limit of 3% a rail is shared as 2% in the top and 1% in
each partition, measured from the M7 straps. Any drop in the chip grid comes
on top.

.. list-table::
   :header-rows: 1

   * - Level
     - core_clk
     - Power at the workload
     - Static IR drop, VDD and VSS
     - Share of the limit
   * - fhr_top, with partitions and SRAMs
     - 1 GHz
     - 183.0 mW
     - 0.574%, 0.563%
     - 2%
   * - fhr_top, with partitions and SRAMs
     - 850 MHz
     - 163.3 mW
     - 0.490%, 0.507%
     - 2%
   * - fhr_port, each
     - 1 GHz
     - 6.83 mW
     - 0.330%, 0.277%
     - 1%
   * - fhr_port, each
     - 850 MHz
     - 6.56 mW
     - 0.284%, 0.239%
     - 1%

Every figure comes from the sign-off run of its level at that grade (run 38).
The top counts each SRAM at 3.5 mW at 850 MHz and at 4.12 mW at 1 GHz, and
each partition at the power of its own sign-off run.

For your own power analysis, ``make activity`` writes the workload's activity
on the final netlists of both levels as a SAIF
(``build/activity/fhr_top_workload.saif``, scope ``fhr_tb/dut``). The workload
runs core_clk at 850 MHz and carries 199.04 Gb/s on the netlists. Read in
func25 with the typical libraries, the SRAMs' own Liberty model and the
extracted wires, it gives 104.86 mW for the top: 15.11 mW in the top's own
cells, 39.49 mW in the sixteen SRAMs and 6.02 to 6.64 mW in each partition
(run 38).

Using the partition abstract
----------------------------

You need the partition's views only to time the top at the hierarchy, for
example after an ECO of the top. The partition's LEF and its Liberty at the
slow, typical and fast corners are exactly the files with which the top was
built and signed off. Each Liberty was written from the routed partition with
its clock tree and extracted wires, from constraints without driving cells,
in a session with that corner alone, so the fast view carries the fast
clock-to-output. Read them as a macro named ``fhr_port`` beside the cell
libraries. The top's own views already contain the partitions, so the chip
level never needs the partition's files.

A view leaves out the paths inside the partition. For timing across the
hierarchy, read the partition netlist once and its SPEF once for every copy
(``read_spef -path u_portN``). At 1 GHz the flat functional slacks are
+15.2 ps setup at the slow corner and +9.2 ps hold at the fast corner
(``make flat-top``, run 38), against +27.6 ps and +15.1 ps through the views
in the top's sign-off run (run 38).

Known misses
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - egressN_clk duty cycle
     - with cell delays the low phase of every egress clock is shorter than
       the 1.280 ns that the interface specification gives for the shortest
       pulse, in every cycle and not only at a switch, because the buffers
       and the rate mux's OR cell along the port clock path fall slower than
       they rise. See the duty-cycle table under Clocks. A rate switch adds
       no pulse shorter than the clock's own steady phases.
   * - outline
     - 3.11:1 (run 38) against about 4.5:1. Eight SRAM pairs with every gap
       and end bay at most 12 um make a row of at most 736 um, which caps
       the outline near 3.2:1 at any die area.

The following figures rest on models that are not final, and you should treat
them as estimates:

* The SRAM timing (218 ps clock to output, 50 ps setup and hold) and the
  leads of the SRAM clocks that rest on it, from the typical-only SRAM model
  with a 10% derate on its delay.
* The SRAM power of 3.5 mW each at 850 MHz and 4.12 mW at 1 GHz, and the IR
  drop that depends on it.

Hand-off views
--------------

``make handoff`` writes every view of both levels from the signed-off
layout into ``build/handoff/fhr_port/`` and ``build/handoff/fhr_top/``, and
checks them with ``scripts/check_handoff.py``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - File
     - Written by
     - Checked with
   * - ``LEVEL.gds``
     - ``make final-port``, ``make final-top``
     - sign-off's DRC and LVS at each level; the hand-off check reads one
       top cell of the level's name on the LEF outline
   * - ``LEVEL.lef``
     - ``make views-top`` (partition), ``make views-final-top`` (top)
     - the hand-off check: size, pins with shapes, VDD and VSS; the
       partition LEF equals the one the top was built and signed off with
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, for
       both grades, since a view's arcs do not depend on the core period
     - as the LEF, one corner a session
     - the top's sign-off timing on the partition views against flat timing
       (``make flat-top``, run 38 at 1 GHz: setup +27.6 against +15.2 ps,
       hold +15.1 against +9.2 ps); the hand-off check: pins equal to the
       LEF's, the corner's voltage, timing arcs, no two corners equal
   * - ``LEVEL.v``
     - the netlist step of ``make flat-top``
     - sign-off's LVS and equivalence against the RTL; the hand-off check:
       ports equal to the LEF pins
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the routing step (partition), the ECO step (top)
     - the flat timing and clock checks read it; the hand-off check: design
       name and every port. The kit's extraction rules hold one wire corner,
       so the three files are the same extraction.
   * - ``LEVEL_func25.sdc``, ``LEVEL_func10.sdc``, ``LEVEL_shift.sdc``, and
       ``LEVEL_func25_1ghz.sdc``, ``LEVEL_func10_1ghz.sdc``,
       ``LEVEL_shift_1ghz.sdc``
     - ``make handoff``, from the mode's constraints of each grade on the
       final layout
     - sign-off's timing runs the same mode files; the hand-off check:
       clocks, the grade's core_clk period, port budgets, no project
       procedures left
   * - ``LEVEL.def``
     - ``make final-port``, ``make final-top``
     - the layout and clock checks read it
   * - ``fhr_top_workload.saif`` (in ``build/activity/``)
     - ``make activity``
     - the workload passes on the netlists while it is written, and every
       pin of the design takes its activity from it in the power step;
       ``make activity-bad`` shows that step failing on a renamed scope

The check fails on a missing or empty file and on any disagreement, and
``make handoff-bad`` shows it failing on a LEF without one pin and on a slow
view given as the fast one.
