Run 17: the top signed off
==========================

The top was built again by ``make final-top`` once the rail-to-strap via
stacks took the wider cut pitch (commit 23f9d99), on the partition of
run 15, and went through ``signoff run signoff/fhr_top.toml --record`` with
8 cores, from a clean checkout of that commit with the same build folder. It
took 70 minutes and ended in ``SIGNOFF PASS``. Run 15's whole sign-off of the
partition had passed before it started, so the levels check found it.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        33 of 33 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        72 of 72 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       21 of 21 items passed
    PASS  sdc          47 of 47 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 19 (all): rtl/port/fhr_gate.sv:84: u_port0.u_gate.head_last stuck at 1 ...
            note: survivor 108 (control): rtl/top/fhr_ingest.sv:287: u_ingest.stage_entry[39] stuck at 1 ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 356 of the die's 1776 windows
            note: 193714 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS fhr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - setup WNS
     - +37.6 ps
     - +12.8 ps (func25 and func10, slow)
   * - hold WNS
     - +13.5 ps
     - +14.5 ps (shift, fast), +14.9 ps (func, fast)
   * - DRC rules beyond a stock block's
     - V6.S.1-2-3, 74,061 markers
     - none
   * - static IR drop
     - 0.32%
     - 0.63% (4.4 mV)
   * - power on the workload, typical corner
     - 111.4 mW, the partitions not counted
     - 162.7 mW: 50.5 mW for the eight partitions at their own run's
       6.31 mW, 95.5 mW for the SRAMs (their Liberty and the
       specification's 3.5 mW each), 16.7 mW in the top's own cells
   * - placed cells, own cell area
     - 56,527, 7,492 um2
     - 60,344, 7,725 um2
   * - hold buffers: tree step, shift step, global route, ECO
     - 3,829, 1,440, not counted, 2,430
     - 4,037, 1,646, 5,092, 1,810
   * - SLVT share of the top's own cells
     - 16.1%
     - 16.4% (9,878 of 60,344)

The via stacks now carry two cuts a layer where they had up to thirteen, and
the partitions' power now counts. The static drop doubled, and is still a
third of its 2% limit. Power rose because the levels check found run 15 this
time, so each partition counts with that run's power, which run 16 left out. The worst setup
paths are the ingest inputs, whose hold padding for the fast corner in both
modes takes up to about 490 ps at the slow corner (``ingest_tdata[243]`` to
``u_ingest.input_data[243]``, +12.8 ps at sign-off, +4.9 ps in the flow's
own timing).

The own checks on this layout (``make check-layout-top clocks-top flat-top
scan-flush-top rate-switch``):

* The layout check passes: SLVT 16.4%, channels at most 11.68 um, signal
  wires on M2 to M7.
* All 18 chains flush on the final netlists (9,213, 131, and 10,124 and 342
  in each partition), and the rate-switching run passes.
* The top's own core_clk registers spread from 605.0 ps (earliest early
  arrival) to 713.2 ps (latest late arrival) at the slow corner, 108.1 ps
  against 80 ps, with a mean of 656.0 ps against the plan's 595 ps. The
  partitions' registers stay within 87.2 ps across the eight copies (limit
  100 ps). In shift, scan_clk spreads over 119.5 ps among the top's own
  registers.
* Flat timing misses setup in func25 and func10 at the slow corner by up to
  9.1 ps on 17 of the same ingest inputs. Read flat, the mean core_clk
  arrival from which the input budget counts takes in the partitions'
  registers, which arrive later than the top's own. Flat hold passes in
  every mode, shift included (+8.8 ps at the fast corner).
* At the routed stage the SRAM pairs lead their write and arbiter registers
  by 28.7 to 48.7 ps at the fast corner and by -21.6 to 37.1 ps at the slow
  one, against the plan's 25 to 35 ps. Hold at the SRAM inputs passes at
  sign-off.
