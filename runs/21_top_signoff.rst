Run 21: the top built again and signed off
==========================================

The top was built again by ``make final-top`` in the checkout of run 20, at
commit 06b666c, on the partition of run 20, whose RTL and scripts are
unchanged since. The partitions' scan pins take scan_clk on a net of their
own again, so that the layout keeps the RTL's connection, and the bench has
the checks that catch the last two new mutants. The sign-off ran as
``signoff run signoff/fhr_top.toml --record`` with 10 cores, took 54
minutes and ended in ``SIGNOFF PASS``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        33 of 33 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       21 of 21 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          47 of 47 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fhr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks ran on this layout with ``make`` on the same targets as
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clocks-top``, slow corner
     - core_clk insertion 533.3 ps in the top's own registers and 508.4 to
       523.1 ps in the partitions; skew 66.3 ps in the top, 19.8 ps in each
       partition, 14.6 ps across partitions; port clock insertion 253.0 ps
       (25G) and 262.8 ps (10G), skew 4.2 ps; time_clk skew 2.6 ps. Missed:
       scan_clk in shift over all 91,444 registers, 180.1 ps (the top's own
       66.3 ps, across the partitions 14.5 ps); SRAM leads of columns 0, 1,
       2 and 7
   * - ``make flat-top``
     - functional modes pass (setup +112.4 ps slow, hold +8.6 ps fast); shift
       misses hold by 44.2 ps (slow) and 64.8 ps (fast) on 35 endpoints
   * - ``make check-layout-top``
     - passes: SLVT 15.99%, channels at most 11.68 um, signals on M1 to M7
   * - ``make scan-flush-top``, ``make xprop-top``, ``make rate-switch``
     - pass
   * - bad cases
     - every one failed as planted; ``clocks-top-bad`` only once its faults
       were moved to where this layout passes (commit f4ba1fa)

Causes of the misses
--------------------

In shift the partitions' scan pins come in 115 to 130 ps after their core
pins in the placement estimate (``cts:`` lines of the tree step), and about
130 ps after the routed top's own registers. Their net is a tree of its own
from the scan_clk port, and the tree builder balances that port's sinks to
the deepest register behind the test muxes, so the delay step, which can
only add delay, finds nothing to do. Three feeds were tried: from the core
feed (run 20: 74.6 ps over all registers, but the layout then differs from
the RTL, and the RTL cannot make that connection), from the port (this run)
and from the net at the core mux's scan input (scan pins 330 to 345 ps late
at the tree stage, not taken further). A trunk for the scan pins built like
the core trunk remains the way to meet the target.

The flat shift hold misses follow from the same lateness: the response
outputs' zero minimum delay counts in the flat reading from the mean
scan_clk arrival over every register, which the partitions' late registers
set, while the sign-off view of the top counts from the top's own registers.
The other endpoints are the second stages of the partitions'
write-pointer synchronizers, which the flat reading times in shift as paths
of one clock; the partition's own sign-off passes hold there in shift
(+7.4 ps, run 20), and why the flat reading differs was not traced in this
pass.

Figures of the top from its sign-off report, against run 17:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 21
   * - setup WNS, slow
     - +12.8 ps
     - +123.1 ps
   * - hold WNS, fast
     - +14.5 ps
     - +15.1 ps
   * - static IR drop
     - 0.63%
     - 0.43% (3.0 mV)
   * - power on the workload, typical corner
     - 162.7 mW
     - 158.2 mW, 142.1 mW of it in the partitions and SRAMs
   * - placed cells, own cell area
     - 60,344, 7,725 um2
     - 57,116, 7,453 um2
   * - die
     - 733.97 x 234.90 um
     - 731.38 x 231.66 um, 169,431 um2 against the goal of 176,000 um2
   * - coverage, lines and branches
     - 99.63%, 99.26%
     - 99.64%, 99.27%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

The partition's whole sign-off was run once more on the same checkout with
the final bench and ``--record``, so that ``runs/signoff.csv`` holds both
levels' figures. It ended in ``SIGNOFF PASS`` with the figures of run 20,
and its mutant check caught 27 of 30 and 18 of 20, survivor 29 now caught
by the time run.
