# REGISTER BLOCK SEEDS RELEASED (PRE_RESIZE_TCL of the compact layout)
# The cells that flow/seed_registers.tcl fixed for global placement may move again in repair
# and legalisation. The spare cells, which are fixed as well, keep their places.
source flow/test_nets.tcl

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match regs.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released == 0} {
  error "release_seeds: no seeded register block cell found"
}
puts "release_seeds: $released register block cells free again"
