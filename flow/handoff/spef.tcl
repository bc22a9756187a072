source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HANDOFF_ODB)

# EXTRACTION
# The technology LEF gives the cuts no resistance, so each cut layer gets the platform's value
# (setRC.tcl, in ohms per cut here), as in the final report and in sign-off.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $::env(HANDOFF_DIR)/mykonos_sfb.spef.raw
write_spef $raw

# CORNER COPIES
# ASAP7 has one set of extraction rules, so every corner gets the same parasitics. The date in the
# header is cleared, so that a rebuild from the same database is equal byte for byte.
set input [open $raw r]
fconfigure $input -translation binary
set header [read $input 4096]
if {![regsub {\n\*DATE "[^"\n]*"} $header "\n*DATE \"\"" header]} {
  error "handoff spef: no *DATE line in the header of $raw"
}
foreach corner {SS TT FF} {
  set output [open $::env(HANDOFF_DIR)/mykonos_sfb_$corner.spef w]
  fconfigure $output -translation binary
  seek $input 4096
  puts -nonewline $output $header
  fcopy $input $output
  close $output
}
close $input
file delete $raw
