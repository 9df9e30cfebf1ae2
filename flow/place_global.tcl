# After global placement

# Spread the placement to the lower density from where it stands, with the
# read registers still held at their banks
global_placement -skip_initial_place -density $::env(FDE_SPREAD_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Release the read registers, so that legalization can space them out
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place: released $released fixed registers"

# Stitch the scan chains by place
source [file join [file dirname [info script]] scan_stitch.tcl]
