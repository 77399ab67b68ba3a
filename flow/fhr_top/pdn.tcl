# fhr_top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard-cell rails and M7 straps
# The rails join the straps through via stacks, because M5 and M6 belong to
# the partitions under the north half of the outline. The stacks' cuts are
# spread as at the partitions, or their V6 cuts break the V6 spacing rule.
define_pdn_grid -name core -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}

# Partitions
# Their M6 supply pins meet the M7 straps directly. The default via cuts
# stand too close for the V6 spacing rule, so the cut pitch is widened.
define_pdn_grid -name partitions -macro -cells fhr_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Ring SRAMs
# The M4 supply pins are crossed by M5 and M6 stripes that reach the M7 straps.
define_pdn_grid -name srams -macro -cells fakeram7_256x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check that every strap and macro pin is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
