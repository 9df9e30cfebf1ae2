# Bad input for the routing-layer rule: one routed signal net's wire is
# replaced by a 10 um path on TopMetal1, above the Metal5 limit
#
# Usage: CHECK_DB=IN.odb BAD_OUT=OUT.odb openroad -no_init -exit scripts/bad_high_wire.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
if {$layer eq "NULL"} {
  puts "bad_high_wire: FAIL  no TopMetal1 layer"
  exit 1
}
set target NULL
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set target $net
    break
  }
}
if {$target eq "NULL"} {
  puts "bad_high_wire: FAIL  no routed signal net"
  exit 1
}
lassign [[lindex [$target getITerms] 0] getAvgXY] found x y
if {!$found} {
  set box [$target getTermBBox]
  set x [$box xMin]
  set y [$box yMin]
}
odb::dbWire_destroy [$target getWire]
set wire [odb::dbWire_create $target]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$encoder end
write_db $::env(BAD_OUT)
puts "bad_high_wire: [$target getName] now routed on TopMetal1"
