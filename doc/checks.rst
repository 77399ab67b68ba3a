Lucerne-FHR layout and timing checks
====================================

Lucerne-FHR is built as two hardened levels: the partition ``fhr_port`` and the
top ``fhr_top``, which holds eight copies of the partition (``u_port0`` to
``u_port7``) and sixteen ``fakeram7_256x256`` SRAMs. The sign-off command times
each level against the other's timing view. The checks described here measure
what it does not: the targets of the Lucerne-FHR design plan on the final
layouts, the clock trees register by register, and timing across both levels
at once. Each check fails on a miss and also on any input it cannot read, such
as a missing file, a DEF line it does not know or a register whose clock
arrival it cannot find.

Running the checks
------------------

You run each check from the project root once both levels are routed. The
layout checks take a few seconds. The clock and timing checks run one mode at
one corner in each session, with four threads, for every mode (func25, func10
and shift) at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - What it checks
     - Time
   * - ``make check-layout-port``
     - SLVT share, utilization and layers of the routed partition
     - 6 s
   * - ``make check-layout-top``
     - SLVT share, channels and layers of the routed top
     - 5 s on the placed top
   * - ``make clocks-port``
     - clock trees of the partition
     - 30 s
   * - ``make clocks-top``
     - clock trees of the top with its partitions, and the SRAM lead
     - 4 min
   * - ``make flat-top``
     - setup and hold of the top with its partitions, flat
     - 3 min
   * - ``make handoff``
     - the hand-off views of both levels against each other
     - 30 s after the views are written
   * - ``make grade-paths``
     - a report, not a check: the failing setup paths of the routed layouts
       at the slow corner, by class and structure, for each level and flat
     - 10 min

Each result that a check prints is marked ``PASS``, ``FAIL`` or ``note``, so
you can find the misses with ``grep FAIL``. The logs of the clock and timing
sessions are written to ``build/checks/logs`` and the worst paths of each
flat session to ``build/checks/reports``.

The inputs default to the final layouts of both levels, and the mode files to
those of the 1 GHz grade, at which the layouts are built. You can point any
of them elsewhere on the make command line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``CHECK_PORT_DEF``
     - the partition's ``6_final.def``
   * - ``CHECK_PORT_SCAN_DEF``
     - the partition's ``3_1_scan.def``, its synthesized cells with the scan
       flops in, in the core as sized
   * - ``CHECK_PORT_SPEF``
     - the partition's ``5_3_fill.spef``
   * - ``CHECK_TOP_DEF``
     - the top's ``6_final.def``
   * - ``CHECK_TOP_SPEF``
     - the top's ``5_5_trim.spef``, from the trim step that follows the ECO
       step after routing
   * - ``CHECK_TOP_PORT_LEF``
     - the partition's view that the top's flow writes,
       ``build/fhr_top/views/fhr_port.lef``
   * - ``CHECK_PORT_NETLIST``, ``CHECK_TOP_NETLIST``
     - netlists that make writes from the two final DEF files

Before the top is routed, you can try the clock and timing checks on the top
with its clock trees by setting ``CHECK_TOP_DEF`` to ``4_2_repaired.def`` and
``CHECK_TOP_SPEF`` to ``build/checks/fhr_top_estimated.spef``. Make then
estimates the top's wires from placement, so the figures are estimates and the
layer check of the top fails, because no net is routed.

Layout checks
-------------

``scripts/check_layout.py`` reads the routed DEF with the technology, cell and
macro LEF files.

.. list-table::
   :header-rows: 1
   :widths: 20 50 12 18

   * - Check
     - What is measured
     - Limit
     - Source
   * - SLVT share
     - SLVT logic cells (``_SL``) against all logic cells (``_SL``, ``_L``
       and ``_R``) of the level's own layout
     - at most 28%
     - design plan, Budgets
   * - utilization at the floorplan
     - the cell area of the synthesized partition with its scan flops
       against the core that was sized for it
     - 58%, within 0.5 points
     - design plan, Budgets and Floorplan
   * - channels
     - from the macro placements and LEF sizes: the seven gaps between
       partitions, the eight ring channels, the seven gaps between SRAM
       pairs, the gap between the SRAM row and the partition row, the north
       and south bands, and the end bays between the die's west and east
       edges and the ends of the SRAM row and of the partition row
     - at most 12 um each
     - design plan, Floorplan
   * - signal and clock layers
     - every wire and via of the nets, and every pin
     - M6 in the partition, M7 in the top
     - design plan, Power grid
   * - supply straps
     - the layers of the strap wires of VDD and VSS, of their rails and of
       their vias
     - straps on M5 and M6 in the partition, on M7 with M5 and M6 over the
       SRAMs in the top, rails on M1 and M2, nothing above the level's top
       layer
     - design plan, Power grid

Taps, fillers and decaps are left out of the SLVT share. They hold no logic,
and the fillers and decaps take the flavour of the rows that they fill, so
counting them would only dilute the share. The top's share leaves out its
partitions and SRAMs, which are counted in their own layouts.

The utilization check holds the floorplan figure to 58%. The routed figure is
printed with its growth over the floorplan, which comes from the clock trees
and the repair, and is not judged.

Clock checks
------------

``flow/checks/clock_report.tcl`` reads the routed layout with its extracted
wires and the constraints of one mode at one corner. The top is read flat, as
for the timing check below, so that its report sees every register inside the
partitions. The constraints' OCV derates stay in, so each figure comes from
the slow or fast analysis as timing sees it. Every limit is judged at both
corners. The slow corner bounds the insertion delays, and the fast corner
matters as much for skew and the SRAM lead, which guard hold.

A clock's latency at a register is the arrival of its rising edge at the
register's clock pin, counted from the clock's pin on the level under check.
The insertion delay of a group of registers is its latest late arrival, so
the limit holds for every register, not for the mean. Skew is the spread of
clock arrival over a group in one analysis at one corner: the latest late
arrival less the earliest late arrival. The report prints the skew with OCV
beside it for information. That figure is the latest late arrival less the
earliest early one, so it also holds the spread that the derates put between
the two analyses, and it is about twice the skew (174.0 ps against 85.7 ps
for the top's own core_clk registers at the slow corner in run 17). SRAMs and
clock gates are not counted as registers. A generated clock inside a level
counts with the clock whose name it extends, such as ``port_clk_25_mux`` with
``port_clk_25``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - Figure
     - Group of registers
     - Limit
     - Source
   * - core_clk insertion delay
     - every register of the top and of its partitions, from the top's
       ``core_clk`` pin, printed for the top's own registers and for each
       partition copy
     - 595 ps
     - design plan, Clock tree
   * - port clock insertion delay
     - the registers behind each rate mux, from the top's port clock pin
       (``port_clk_25_N`` in func25, ``port_clk_10_N`` in func10), or from
       the partition's own pin in its report
     - 420 ps
     - design plan, Clock tree
   * - skew within a domain
     - the registers of one clock in one level: the top's own, each
       partition copy's, the registers behind each rate mux, the rate mux's
       own registers, and time_clk's
     - 80 ps
     - design plan, Clock tree
   * - scan_clk skew over the top
     - every register on scan_clk in shift, the partitions' included
     - 80 ps
     - design plan, Clock tree
   * - skew across partitions
     - the spread of the partitions' mean late arrivals, for each clock that
       reaches registers in several partitions (core_clk, or scan_clk in
       shift), with the spread of their latest arrivals printed beside it
     - 100 ps
     - design plan, Clock tree
   * - forwarded clocks
     - the arrival at each egress clock output with the registers that launch
       the data timed against it
     - 80 ps
     - design plan, Clock tree
   * - SRAM lead
     - the clock arrival of the earliest register that drives an SRAM pair's
       inputs less the pair's latest arrival, and of the latest register less
       the pair's earliest; the hold buffers met on the way back from the
       SRAM inputs are counted and printed
     - 32 to 150 ps at the fast corner, 0 to 150 ps at the slow one
     - design plan, Clock tree
   * - slew
     - every pin of each clock tree: buffers, gates, muxes and clock pins
     - the limit that the timer applies at the pin
     - partition constraints, cell libraries

The partition's report prints the insertion delay of its core_clk registers
from its own pin as a note. The plan's clock tree section gives the partition
no latency budget of its own, so no limit applies there. The port clocks are
judged at 420 ps in both reports, because their tree lies almost wholly
inside the partition.

The scan_clk registers are judged over the whole top as well as group by
group. The chains of one shift domain run through the top and every
partition, and the partitions' scan pins arrive later than their core pins.

The registers of an SRAM pair are found by walking back from each data,
address and control input of both SRAMs through any buffers to the
registers that drive it. In each column these are the 512 write registers
and the arbiter's ``sram_enable``, ``sram_write`` and ``sram_address``
registers, 522 in all. The window is judged on the means, as the design plan
states the lead for a pair against its registers as a group. The report also
prints the span from the earliest register less the later SRAM to the latest
register less the earlier SRAM. Hold at each SRAM input depends on its own
register, and the timing sign-off judges it at every corner. The route stage's
report compares the mean over the registers with a single SRAM of the pair,
with the derates off.

The rate mux's own registers take the port clock ahead of the mux, on a small
tree of their own. They are reported apart from the registers behind the mux,
as ``rate mux``, and have no insertion limit.

A figure that cannot be measured fails. This covers a clock of the mode that
reaches no register (core_clk, the port clock of the mode's rate and, in the
top, time_clk in func25 and func10, and scan_clk in shift), a port clock with
no register behind its rate mux, and a main clock that misses a partition. It
also covers a register with no arrival and an SRAM pair whose clock pins or
driving registers cannot be read.

The partition's constraints set a 160 ps limit on every pin, clock pins
included. The top's constraints set none, so the libraries' limits apply there.

Flat timing
-----------

``flow/checks/flat_timing.tcl`` links the top's netlist over the partition's,
reads the top's extracted wires and the partition's for each copy under its
instance name, and times one mode at one corner. Make writes the two netlists
from the final DEF files. The session needs about half a minute.

The top's constraints see each partition through its timing view, which
carries the partition's own exceptions. In the flat session the script gives
them again in every copy, as the partition's constraints state them: the rate
mux arc of the unused rate is cut, and the synchronizer inputs, the egress
FIFO rows and the late-count sample are bounded to one core period with no
hold check.

The session prints the worst slack, the total negative slack and the count of
failing endpoints of each path group, for setup and for hold, and the five
worst paths of each that cross a partition boundary. It fails on any negative
slack, at either corner, and when more than 1% of the nets have no wires in the
SPEF files, which means that a SPEF file does not belong to its netlist.

Hand-off views
--------------

``make handoff`` gathers the views of each level in ``build/handoff/LEVEL/``
and runs ``scripts/check_handoff.py`` on each folder. The check reads every
file itself and fails on a missing or empty file or on any of the following.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Fails when
   * - LEF
     - the macro is not named after the level, has no size, a pin has no
       shape, or the supply pins are other than VDD and VSS
   * - Liberty, each corner
     - the library is not ``LEVEL_CORNER``, its nominal voltage is not the
       corner's (0.63, 0.7 and 0.77 V), the cell's pins differ from the LEF's,
       it has no timing arc, or two corners' files are equal
   * - netlist
     - the level's module is missing or its ports differ from the LEF's pins
   * - SPEF, each corner
     - it names another design or lacks a port
   * - SDC, each mode
     - it is written for another design, has no core_clk or no port delay,
       still calls a procedure or sources a file, or shift equals func25
   * - GDS
     - it has more than one top cell, the top cell is not the level, or its
       extent is not the LEF's outline within 1 nm
   * - partition abstract
     - the partition's LEF or Liberty differs from the view that the top was
       built with (``build/fhr_top/views``)

The mode constraints are written by ``flow/handoff/sdc.tcl``, which reads
each mode's SDC on the final layout with its trees built, so that the port
budgets that count from the mean clock arrival become plain numbers.

Proof of the compressor's busy term
-----------------------------------

The port core takes a new Ethernet header (``eth_load``) only while the
compressor's ``busy`` is low and the other terms of the load hold: a changed
header, every read credit returned, the section reader and the packer idle
and the header slot free. Sign-off's mutant check keeps one partition mutant
that no bench run sees, a ``busy`` without the collect and emit stages
(``collect_done``, ``collect_beats`` and ``emit_valid``). It differs from the
design at the compressor's own output, so the compressor's miter cannot
prove it. ``make formal-busy`` proves it equal to the design where ``busy``
is read, in three tasks of ``formal/fhr_compressor_busy.sby``, each on abc
pdr with RE_PER_CYCLE as the partition sets it.

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Task
     - Units kept
     - Proven
     - Assumed
   * - stream
     - ``fhr_port_core`` with its scheduler, read buffer and section reader
     - the head rules below, and the compressor's input rules: every beat
       of a section carries its width, and a PRB's beats run from its first
       to its last, at most as many as the collect stage holds
     - nothing
   * - empty
     - ``fhr_port_core`` with its section reader, header builder,
       compressor and packer
     - ``collect_done``, ``collect_beats`` and ``emit_valid`` are 0 in every
       cycle in which the other terms of the load hold
     - the head rules
   * - miter
     - the compressor against a copy with the mutant's patch
       (``formal/mutants/compressor_busy.patch``)
     - ``busy`` equal wherever the load reads it, and the other outputs
       equal as in the compressor's miter
     - the input rules and the empty stages

The head rules describe the entries that the read buffer offers the section
reader:

* a header entry is taken only between sections, and a word or an abort
  token only inside a section
* an abort token is the last entry of its section
* an entry that is offered and not taken stays as it is

Each of the two core tasks keeps the real ``fhr_port_core`` and cuts the
units that it does not name. A cut unit's outputs take any value in every
cycle, so a task covers every behaviour of the units that it cuts. Every
assumption of one task is proven in another, and none rests on the bench.
The clock gates are read as the enables that they make, as in the
compressor proofs, and ``test_mode`` is held at 0. In the miter the other
terms of the load are a free input. A task that ends with anything but
PASS, an undecided proof included, fails the target. The prover writes no
trace for a failed empty or miter task, so such a task ends as ERROR with
the engine's FAIL in its log, which is what the bad target looks for.

On the RTL of release 1.0 the three tasks pass in about 1, 1 and 4 minutes.
``make formal`` runs them after the gate and compressor proofs, and then the
planted faults of ``make formal-busy-bad``.

Planted faults
--------------

Each check has a target that runs it on a planted fault and passes only when
the check fails for the planted reason.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Target
     - Planted fault
     - Expected failure
   * - ``make check-layout-port-bad``
     - ``tests/cases/fhr_port_bad_layout.def``: 60% SLVT cells, a 63% core,
       a signal wire and a supply pin on M7, a strap on M3 in place of M5
     - SLVT share, utilization, signal layers, pin layers, supply straps
   * - ``make check-layout-top-bad``
     - ``tests/cases/fhr_top_bad_layout.def`` with its own partition view: a
       24 um gap between partitions, a 20 um ring channel, a signal wire and
       a strap on M8, half its cells SLVT. Then a copy of the top's final
       DEF with the die 40 um wider to the east
     - SLVT share, both channels, signal layers, supply straps. Then the
       end bays, with the east end of the SRAM row widest at 40 um or more,
       while every other channel group passes
   * - ``make clocks-port-bad``
     - in a copy of the partition's SPEF file, the leaf clock net of
       ``port_active`` drawn twenty times as long and the rate mux's output
       net sixty times as long
     - core_clk skew and slew, port_clk_25 insertion
   * - ``make clocks-top-bad``
     - func25: the top's wire into ``u_port3/core_clk`` drawn 45 times as
       long, its wire to the column 3 SRAM pair's clock pins twenty times as
       long, and the rate mux's output net sixty times as long in every
       partition copy. Shift: the top's wire into ``u_port5/scan_clk`` drawn
       a hundred times as long
     - func25: skew across partitions with ``u_port3`` late, core_clk
       insertion of ``u_port3`` while ``u_port0`` passes, the insertion of
       all eight port clocks, a negative mean lead for the column 3 pair. Shift:
       scan_clk skew across the partitions with ``u_port5`` late, while
       ``u_port5``'s own passes
   * - ``make flat-top-bad``
     - the top's wire into ``u_port0/core_time[24]`` drawn ten times as long
     - core_clk setup on a path into ``u_port0``
   * - ``make handoff-bad``
     - a copy of the hand-off folders with ``egress3_tvalid`` taken out of
       the top's LEF (``tests/cases/drop_lef_pin.py``), and the partition's
       slow Liberty copied over its fast one
     - the top's Liberty and netlist pins against the LEF; the fast view's
       library name, voltage and equality with the slow one, and its
       difference from the view the top was built with
   * - ``make formal-busy-bad``
     - the scheduler's header grant without the section lock
       (``tests/cases/planted_fhr_scheduler.patch``) in task stream, the
       packer busy only while it sends a header
       (``tests/cases/planted_fhr_packer.patch``) in task empty, and the
       miter without the empty stages
     - the head rules, the empty stages at the load, and ``busy`` where
       the load reads it

``tests/cases/scale_spef_net.py`` writes the faulty SPEF files into
``build/checks/bad`` at run time. The top's functional faults are planted
at the slow corner and its shift fault at the fast corner, where the layout
of run 21 passes every item that the target expects to fail. The top's
target runs two sessions and takes about three minutes.

``tests/cases/widen_def_die.py`` writes the top's DEF with the wide bay into
the same folder. The wide bay is told from the good layout's own bays by its
width, because the final top of run 22 had end bays of 12.10 and 12.11 um at
the SRAM row and failed the end bays too (run 29: 11.66 and 11.68 um). ``make check-layout-top-bad`` takes
about 20 s.
