# fhr_top release database

# The top's [frozen] table of an ECO compares its layout with the release's.
# The release flow keeps DEF files, so this writes the release's final
# layout as a database of the sign-off command's own OpenROAD.

set platform $::env(FLOW_HOME)/platforms/asap7

# Load the release layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(PORT_LEF)
read_def $::env(LAYOUT_DEF)

# Write it as a database
write_db $::env(LAYOUT_ODB)
puts "release db: wrote $::env(LAYOUT_ODB) from $::env(LAYOUT_DEF)"
