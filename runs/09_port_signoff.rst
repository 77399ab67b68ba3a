Run 09: first whole sign-off of the partition
=============================================

The routed partition of run 07 was written as DEF and GDS (``make
final-port``, which merges the cell layouts with KLayout) and the whole
sign-off ran on it (``signoff run signoff/fhr_port.toml -j 8``, 30 minutes,
about 19 GB at its peak). Its main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func25, slow corner
     - +165.1 ps
   * - hold slack, fast corner
     - +5.7 ps
   * - clock skew, port skew, clock slew, clock latency
     - 33.8 ps, 16.5 ps, 26.2 ps, 340.9 ps
   * - placed cells, utilization
     - 37,704, 65.4%
   * - die
     - 108.432 x 98.01 um
   * - router and DRC violations
     - 0 and 0 (16,830 markers in 13 rules that stock blocks break too are
       not judged; the deck ran on 36 of 110 windows)
   * - power, IR drop
     - 6.199 mW, 0.195% against the partition's 1%
   * - line and branch coverage
     - 98.96% and 98.95%

The first run failed structure, equiv, rtl, gatesim, power and ir on one
fault of the clock tree script::

    FAIL  structure  fail loop: (clkbuf_0_egress_clk, clkbuf_2_1__f_egress_clk, clkbuf_leaf_10_egress_clk)
                     fail drivers: egress_clk
    OPEN  power      the workload ... fails on the final netlist: ingest_tready has been low for 20000 cycles

The script had moved the egress_clk port onto the egress registers' leaf net
but left the root net with the port's name, so a written netlist joined the
port to the root and drove one net from the clock mux and from the leaf
buffer, in a loop through the tree. The script now renames the root net
egress_clk_root and gives the leaf net the port's name. The rebuilt DEF
differs from the first only in those two names, and structure, equiv,
gatesim, power and ir then passed. The crossings check found the rate mux's
grant and acknowledge handshake unlisted, and its entry now names
``u_rate_mux.grant_slow`` and ``u_rate_mux.slow_acknowledge``.

Still open after the fixes, each in ``signoff/pending``:

* rtl: 1,891 of 10,575 registers' next states differ from the RTL, starting
  with the scheduler's credits, while the final netlist equals the
  synthesized one register by register.
* electrical: 44 core-side inputs reach logic with no buffer, because the
  placement script has no port-buffering step.
* mutants: the partition's own draw catches 19 of 30 (bar 26); control logic
  passes.
* record: no recorded whole run yet.

DRC, LVS and the timing checks were judged on the first build and not run
again on the renamed one, whose geometry is the same.
