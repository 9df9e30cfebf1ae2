# After global placement

# Drop the fences once the units are placed. Repair and clock buffers join
# no group, and legalization would push them out of a fenced unit.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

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
