source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# REVISION REPORT
# Timing of one revision at one corner in one mode, on its hand-off SPEF of that corner, for the
# before-and-after table of an ECO (scripts/revision_table.py): worst and total negative slack
# for setup and hold, the worst transition, and each net named in REPORT_NETS. One corner is
# loaded per session, since with two the fast corner takes slow delays in places. Every line
# that the table reads starts with "revision_report:", and the session fails rather than print
# a figure that it could not measure.
if {[llength $::env(CORNERS)] != 1} {
  error "revision_report: load exactly one corner, not '$::env(CORNERS)'"
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set block [ord::get_db_block]
set corner [dict get {slow SS typical TT fast FF} $::env(CORNERS)]
set mode $::env(REPORT_MODE)

set mode_corner "$mode $corner"
proc say {args} {
  puts "revision_report: $::mode_corner [join $args { }]"
}

# A time in ps (the Liberty's unit), or an error where nothing was timed.
proc ps {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    error "revision_report: no time measured ($value)"
  }
  format %.1f $value
}

# SLACK
# The TNS sums the negative slack of every
# endpoint, so it is zero where the WNS is not negative.
foreach {kind flag} {setup max hold min} {
  set wns [worst_slack -$flag]
  set tns [total_negative_slack -$flag]
  say "$kind wns [ps $wns] tns [ps $tns]"
}

# COEFFICIENT READ
# The path from the coefficient macro's read data into the tap rotation, one of the critical
# paths that the floorplan keeps short.
set read_data [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_128x64" *] -filter "direction == output"]
if {![llength $read_data]} {
  error "revision_report: no coefficient macro output found"
}
set read_path [lindex [find_timing_paths -through $read_data -path_delay max] 0]
say "coefficient read setup [ps [get_property $read_path slack]]"

# A net that no timed path crosses in this mode (a constant under its case analysis) reads
# "untimed" for its slack.
proc path_ps {value} {
  if {$value ne "" && [string is double $value] && abs($value) > 1e20} {
    return untimed
  }
  return [ps $value]
}

# NETS
# For each net that REPORT_NETS names by its driver pin (a pattern, as
# "regs.address[2]$_DFF_P_/QN") and for the nets of the chains of buffers and inverters that it
# drives: its loads, the worst transition on any of its pins, and the worst setup and hold slack
# through its driver, with the named pin as its root and the number of buffers between as depth.
set nets {}
proc walk {net root depth} {
  lappend ::nets $net $root $depth
  if {$depth >= 16} {
    error "revision_report: a chain of more than 16 buffers from $root"
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      walk [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $root \
        [expr {$depth + 1}]
    }
  }
}
foreach pattern $::env(REPORT_NETS) {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "revision_report: no pin matches $pattern"
  }
  foreach pin $pins {
    walk [get_nets -of_objects $pin] [get_full_name $pin] 0
  }
}
foreach {net root depth} $nets {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    error "revision_report: net [get_full_name $net] has no driver"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set slew 0.0
  foreach other [concat [list $driver] $loads] {
    set value [get_property $other slew_max]
    if {$value eq ""} {
      error "revision_report: no transition at [get_full_name $other]"
    }
    set slew [expr {max($slew, $value)}]
  }
  say "net [get_full_name $net] root $root depth $depth driver [get_full_name $driver] loads [llength $loads]" \
    "transition [ps $slew]" \
    "setup [path_ps [get_property $driver slack_max]] hold [path_ps [get_property $driver slack_min]]"
}
