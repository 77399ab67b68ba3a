Run 27: scan pins aimed by the mean register latency
====================================================

Each scan pin was aimed by the partition's mean register latency from the
pin in shift (246.8 ps) rather than the middle of its range, with the 5% late
derate applied in the ECO step, so that the flat mean arrival over every
register, from which the tester's zero minimum delays count, equals the top's
own at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - top's registers, mean arrival in shift
     - 717.6 ps
     - 476.4 ps
   * - partitions' registers, mean arrival in shift
     - 724.6 to 735.5 ps
     - 494.8 to 503.1 ps
   * - scan_clk skew over all registers
     - 69.9 ps, met
     - 55.9 ps, met

The partitions' registers still came in 18 to 27 ps after the top's at the
fast corner, where the two paths scale differently, and flat hold in shift
missed by 4.1 ps on ``resp_tvalid`` at the fast corner. Flat func25 setup was
+124.1 ps, and 431 hold buffers stood on the SRAM inputs' paths.
