# A copy of the globally placed database with an illegal macro and an unconnected supply
# pin, for ci_place_checks.tcl (make ci-place-broken)

read_db $::env(DPD_CHECK_DB)
set block [ord::get_db_block]

# macros: the second table macro moved onto the first
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
puts "broken: [$second getName] on [$first getName]"

# supply: one cell's VDD pin taken off its net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    [$inst findITerm VDD] disconnect
    puts "broken: [$inst getName]/VDD unconnected"
    break
  }
}

write_db $::env(DPD_BROKEN_DB)
