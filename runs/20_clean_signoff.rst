Run 20: make signoff from a clean checkout
==========================================

``make signoff CHECK_THREADS=12 SIGNOFF_ARGS=--record`` ran on a clean
checkout of commit 285be92 with an empty build folder. It carries the RTL
changes of this pass (the rate mux's reset, ``RE_PER_CYCLE = 2``), the
bench's new checks and the clock trees of run 18 with the clock gates placed
among their registers. It built both levels from the RTL to GDS in about
45 minutes and ran the partition's whole sign-off, which ended in
``SIGNOFF PASS``::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 29 (all): rtl/port/fhr_gate.sv:40: bit 0 of a constant inverted ...
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       21 of 21 items passed
    SIGNOFF PASS fhr_port

The top's sign-off failed two checks and was stopped:

* ``crossings``: the two entries that listed the paths between the columns
  and the partitions' pins as core_clk paths matched nothing. They were
  needed while each partition's scan pin took scan_clk on a net of its own,
  which put the pins in a domain core_clk+scan_clk; with the scan pin fed
  from the core feed that domain is gone. The entries were removed (commit
  4f75df3).
* ``equiv``: eight of 9,440 macro inputs, the partitions' scan pins, were
  driven from the core tree in the layout and from the scan_clk port in the
  synthesized netlist. Making the layout's connection in the RTL (commit
  8f9a1a9) was tried: the top was built again, but the partition's sign-off
  then failed its bench check (``clock/scan_clk: period_ns is 10.0; the runs
  applied 1.176 ns``), since it reaches the partition through the top's bench
  and the scan pin then ran at the core clock's period. That change was
  reverted (commit 3259254) with the crossing entries, and the layout gives
  the scan pins a net of their own from scan_clk again, delayed to their core
  pins' shift arrival (commit ce775d4). The top was built and signed off
  again as run 21.

The build of commit 8f9a1a9 also showed how much the column trees depend on
placement: with the same flow, two columns' trees took 345 and 398 ps from
their roots to their plain registers, which the tree builder balanced to the
deepest gated branch nearby, and the balance target rose from 497 to 635 ps.
A change to the tree step that hangs each gate deeper than 130 ps on its
column's tap and delays it to the target brought the worse column from 635
to 550 ps at the tree stage; it was not kept or taken further.

Figures of the partition, from its sign-off report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 20
   * - setup WNS, slow
     - +132.0 ps
     - +124.2 ps
   * - hold WNS, fast
     - +8.4 ps
     - +7.4 ps (shift)
   * - synthesized and placed cells
     - 30,581 and 40,373
     - 28,382 and 36,171
   * - die
     - 84.56 x 125.82 um
     - 82.30 x 122.58 um, 10,088 um2 against the goal of 10,850 um2
   * - utilization routed
     - 67.4%
     - 65.9%
   * - power, static IR drop
     - 6.31 mW, 0.16%
     - 5.83 mW, 0.23%
   * - coverage, lines and branches
     - 99.58%, 99.21%
     - 99.59%, 99.22%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20

The own checks on the layouts of this build, before the top was rebuilt:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clocks-top``, slow corner
     - core_clk insertion 523.1 ps in the top's own registers and 513.5 to
       522.5 ps in the partitions; skew 56.0 ps in the top, 19.8 ps in each
       partition, 9.0 ps across partitions; scan_clk over all 91,444
       registers 74.6 ps in shift; port clock insertion 253.2 ps (25G) and
       262.7 ps (10G); SRAM leads missed by five pairs
   * - ``make clocks-port``
     - every session passes
   * - ``make flat-top``
     - passes in every mode: setup +14.2 ps (slow), hold +8.6 ps (fast)
   * - ``make check-layout-port``, ``make check-layout-top``
     - pass: SLVT 3.86% and 16.72%, utilization 57.96% at the floorplan,
       channels at most 11.68 um
   * - ``make scan-flush-port``, ``make scan-flush-top``, ``make xprop-top``,
       ``make rate-switch``
     - pass (the partition's 2 chains of 9,809 and 342 flops and all 18
       chains of the top with its partitions, 90,552 scan flops; no unknown
       sample; shortest pulse 1.280 ns, 38 frames with no error)
   * - ``make formal``
     - the four proofs pass and both planted mutants fail
   * - bad cases
     - ``check-layout-port-bad``, ``check-layout-top-bad`` and
       ``clocks-port-bad`` failed as planted. ``clocks-top-bad`` did not:
       its SRAM fault no longer drove the column 3 lead below zero, so the
       fault was drawn longer (commit 833347e). The run was stopped there,
       before the flat and simulation bad cases, to build the top again.
