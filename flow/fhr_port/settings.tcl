# fhr_port layout settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set site asap7sc7p5t

# Floorplan
# The top's 12 um channels fix the partition's width at 82.30 um, so the core
# keeps 1484 sites across and a larger netlist adds rows only.
set core_utilization 0.58
set core_sites 1484
set core_margin 1.08
set row_height 0.27
set site_width 0.054

# Pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set north_pin_span 24.0
set core_side_ports {ring_* cfg_* core_clk scan_clk core_rst_n core_time* port_active}
set ring_ports {ring_*}
set ring_pin_span 56.0
set north_ports {egress_* port_clk_25 port_clk_10 port_rst_n}
set west_ports {scan_in* scan_en test_mode}
set east_ports {scan_out*}

# Routing
set min_routing_layer M1
set max_routing_layer M6
set min_signal_layer M2
set min_clock_layer M4

# Power grid
set supply_pin_layer M6
set ir_drop_share 0.01

# Placement
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set place_density 0.66
set utilization_growth 0.06

# Scan
set scan_enable_port scan_en
set scan_skip_pattern {\.stage\\?\[[0-9]+}
set scan_chains {
  {core u_core_clock_mux.u_cell scan_in[0] scan_out[0]}
  {port u_port_clock_mux.u_cell scan_in[1] scan_out[1]}
}
