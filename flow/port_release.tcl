# The port cells go back to the legaliser. The tree builder moves clock gates towards their registers, so the gates
# among them are legalised here and then held, to stay at their pins.
foreach inst $::bse_port_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
set held 0
foreach inst $::bse_port_cells {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "port registers: $held clock gates held at their pins"

# chains stitched by location
source $::env(BSE_ROOT)/scripts/scan_stitch.tcl
