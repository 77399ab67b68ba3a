# fhr_top picture

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(PORT_VIEWS)/fhr_port.lef
read_def $::env(TOP_DEF)

# Drop the supply wires and straps from this session alone
# The rails at every row and the M7 straps would otherwise cover the cells.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# Draw the whole outline
# Cells narrower than a few pixels are left out, so the picture is drawn at
# about 4.5 pixels a micrometre.
set block [ord::get_db_block]
set width [expr {round(4.5 * [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]))}]
save_image -width $width $::env(TOP_IMAGE)
puts "picture: wrote $::env(TOP_IMAGE)"
