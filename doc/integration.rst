Lucerne-FHR integration notes
=============================

Lucerne-FHR is delivered as one hard block, ``fhr_top``, which contains eight
hardened ``fhr_port`` partitions and sixteen ``fakeram7_256x256`` SRAMs. Its
outline is 731.38 x 231.66 um in ASAP7 (run 21), with the long axis east to west. You
place it between the SerDes and MAC ring to the north and the DDR subsystem to
the south. The ports and their behaviour are given in the Lucerne-FHR
interface specification. These notes give what you need to place, clock,
power and time the block in the chip.

Hand-off views
--------------

The project's Makefile builds every view from a clean checkout. The README
says which targets build them and how far sign-off has come.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``fhr_top`` with the partitions and SRAMs merged in
   * - LEF
     - abstract of ``fhr_top``: outline, pins, M1 to M7 obstructions and the M7
       supply straps
   * - Liberty
     - timing view of ``fhr_top``, one file for the slow corner (SS, 0.63 V,
       100 C) and one for the fast corner
   * - netlist
     - gate-level Verilog of ``fhr_top``, with the partitions as instances of
       their own netlist
   * - SPEF
     - parasitics of the top and of each partition, at each corner
   * - SDC
     - constraints for func25, func10 and shift

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Edge
   * - ingest_*, resp_*, core_clk, core_rst_n, time_clk, time_rst_n,
       time_ref_valid, time_ref_symbol
     - centre of the south edge
   * - egressN_*, egressN_clk, port_clk_25_N, port_clk_10_N, port_rst_n_N
     - north edge, above partition N, ports in MAC order from west (0) to
       east (7)
   * - scan_clk, scan_en, test_mode, scan_in, scan_out
     - west and east edges

Each port's clocks and reset sit beside its egress pins, so the MAC of port N
connects to one group of pins about 95 um wide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What the chip must provide
   * - core_clk
     - 850 MHz
     - from the chip PLL. The block's tree reaches its latest register 533 ps after the pin at the slow corner with OCV (run 21), against the planned 595 ps.
   * - port_clk_25_N
     - 390.625 MHz
     - from the MAC of port N
   * - port_clk_10_N
     - 156.25 MHz
     - from the MAC of port N, running while the port may use 10G
   * - time_clk
     - 122.88 MHz
     - from the timing reference, sent with its data
   * - scan_clk
     - 100 MHz
     - from the tester, in shift only

The clocks are asynchronous to each other. You must not constrain paths
between them at chip level. The block contains its own synchronizers.

The MAC of port N must sample and drive the egress stream on ``egressN_clk``.
This output is the port clock after the block's glitch-free rate mux. Never
use ``port_clk_25_N`` or ``port_clk_10_N`` for the egress stream, because only
``egressN_clk`` shows the edge at which the rate changes. During a rate switch
the clock pauses, and no high or low pulse on it is shorter than 1280 ps. The
block's egress timing assumes that the MAC uses 45% of the port period for the
egress outputs and 50% for ``egressN_tready``, counted on ``egressN_clk``.

Port timing
-----------

The block assumes the following budgets outside it. The core figures count from
the mean clock arrival at the block's port registers, so the block's own
insertion delay cancels out of them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
   * - ingest_tdata, ingest_tkeep, ingest_tuser, ingest_tlast, ingest_tvalid
     - 530 ps input delay on core_clk
   * - resp_tdata, resp_tkeep, resp_tlast, resp_tvalid
     - 530 ps output delay on core_clk
   * - ingest_tready (out), resp_tready (in)
     - 590 ps on core_clk
   * - time_ref_valid, time_ref_symbol
     - 40% of the time_clk period (3255 ps), from the time_clk pin
   * - egressN outputs
     - 45% of the port period on egressN_clk
   * - egressN_tready
     - 50% of the port period on egressN_clk

Resets
------

Each clock domain has its own active-low reset, which you may assert
asynchronously and in any order. core_rst_n and each port_rst_n_N must stay low for at least 50 ns, and time_rst_n for at least 30 ns.
``port_rst_n_N`` also returns port N to 25G. Both clocks of port N must run
when its reset is released, because the reset is released through a
synchronizer in each of them. What each reset clears, and what the ports do while
one domain alone is in reset, is given in the interface specification.

Time reference
--------------

``time_ref_symbol`` gives the reference's time of each time_clk edge, in
time_clk ticks, and ``time_ref_valid`` says that the reference is locked. The
block takes the offset in the first cycle that ``time_ref_valid`` is high after
a reset or after it was low, and holds it. If the
reference has to jump, you drop ``time_ref_valid`` and raise it again once the
new time is locked. Sections wait while it is low. Section times ``T`` in the
ingest are counted in the same ticks.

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
the core and port domains of partition ``p``. In shift the partitions'
registers take scan_clk up to 180 ps after the top's own registers (run 21),
so drive the scan inputs and sample the scan outputs with the budgets that
the block's shift constraints give, which count from the top's registers.

Power grid
----------

The top straps M7 over the whole outline, and the partitions and SRAMs connect
to those straps inside the block. You connect the chip grid to the block at
via points on its M7 straps, on VDD and VSS alike, and you must not route
signals on M7 over the block. The block's static IR drop limit is 3% of the
supply a rail, measured from those via points, of which 2% is the top's and 1%
each partition's. Any drop in the chip grid comes on top.

Estimates
---------

The following figures rest on models that are not final, and you should treat
them as estimates:

* The SRAM timing (218 ps clock to output) and the hold offsets of the SRAM
  clocks, from the typical-only SRAM model with a 10% derate.
* The SRAM power of 3.5 mW each and the IR drop that depends on it.
