Run 23: the scan trunk
======================

The top was built again from its placement of run 22 with a trunk of its
own for scan_clk in place of the tree builder's two trees. A line of BUFx16f
repeaters carries scan_clk from its west pin to the ingest band's centre,
where it feeds both test muxes and a binary trunk beside the core trunk with
a tap under each column and two repeaters up to each partition's scan pin.
Each pin was aimed at its core pin's arrival in shift plus the view's core
latency less the middle of its registers' latency in the partition's new
shift view. The run used a working version of the scripts that commits
b5b013b and e2b9376 hold in their final form, and the own checks of the
routed top (``make clocks-top flat-top`` on its final DEF and SPEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - scan_clk skew over all 91,444 registers in shift, slow
     - 180.1 ps
     - 91.8 ps
   * - the same, fast
     - 130.9 ps
     - 74.8 ps
   * - flat hold in shift, slow and fast
     - -44.2 and -64.8 ps
     - +28.0 and +8.6 ps
   * - flat func25 setup, slow
     - +112.4 ps
     - +53.2 ps

The partitions' registers still came in 23 to 51 ps after the top's mean at
the slow corner: the routed scan path was slower than the placement estimate,
and the delay step can only add delay. The SRAM pairs were judged for the
first time against the bounds of each corner (32 ps fast, 0 ps slow for the
earliest register, 150 ps for the latest); every pair missed at the fast
corner, and 5,084 hold buffers stood on the SRAM inputs' paths.
