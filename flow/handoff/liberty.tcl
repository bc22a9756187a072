source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# One corner per session, because with several loaded the fast model took the slow corner's
# clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "handoff liberty: load exactly one corner, not '$::env(CORNERS)'"
}
set library $::env(HANDOFF_LIB)
set name [file rootname [file tail $library]]

# CONSTRAINTS
# The corner's stand-alone SDC without its driving cells, because write_timing_model counts the
# clock port's driver into every arc and the chip's own clock tree drives that pin.
set file [open $::env(HANDOFF_SDC) r]
set kept {}
set dropped 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $file
if {!$dropped} {
  error "handoff liberty: no set_driving_cell in $::env(HANDOFF_SDC)"
}
set model_sdc [file rootname $library].model.sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $model_sdc
file delete $model_sdc

# MODEL
write_timing_model -library_name $name -cell_name mykonos_sfb $library
