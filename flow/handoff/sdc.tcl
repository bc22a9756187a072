source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

if {[llength $::env(CORNERS)] != 1} {
  error "handoff sdc: load exactly one corner, not '$::env(CORNERS)'"
}
set corner [dict get {slow SS typical TT fast FF} $::env(CORNERS)]
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SOURCE_SDC)

# PROJECT CONSTRAINTS
# The project's SDC places every port budget against the register nearest the mean clock arrival,
# through sign-off's SDC procedures, which chip integration does not have.
set ::clock_tree_built 1
read_sdc $source_sdc

# A revision's SDC may source the base one beside it, which is then taken in line.
proc expand {path} {
  set file [open $path r]
  set lines {}
  foreach line [split [string trimright [read $file] "\n"] "\n"] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend lines {*}[expand [file join [file dirname $path] $name]]
    } else {
      lappend lines $line
    }
  }
  close $file
  return $lines
}
set lines [expand $source_sdc]

# ARRIVALS
# A reference pin adds its late arrival to -max delays and its early arrival to -min delays, so
# the stand-alone file adds the same two numbers to each budget.
set arrivals {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> name clock]} {
    continue
  }
  lassign [at_mean_arrival $clock] -> clock_name -> pin
  if {$pin eq ""} {
    error "handoff sdc: $clock has no reference register; is the tree built?"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "handoff sdc: no arrival at [get_full_name $pin]"
  }
  set mean [mean_clock_arrival $clock]
  dict set arrivals $name [dict create clock $clock_name pin [get_full_name $pin] mean $mean early $early late $late]
  puts [format "handoff sdc: %s %s %s mean %.1f ps, reference %s early %.1f late %.1f" $mode $corner $clock_name \
    $mean [get_full_name $pin] $early $late]
}
if {![dict size $arrivals]} {
  error "handoff sdc: $source_sdc places no budget at the mean clock arrival"
}

# STAND-ALONE TEXT
# Every line is copied except sign-off's procedures and the switch between ideal and propagated
# clocks. Any other line that still needs those procedures stops the script.
set output [list "# Mode $mode at $corner, from [file tail $source_sdc] with the port budgets resolved on the final layout" ""]
set described 0
set pending ""
foreach line $lines {
  if {$pending ne ""} {
    append pending "\n$line"
    if {![info complete $pending]} {
      continue
    }
    if {[regexp {^if \{\$::clock_tree_built\} \{\n\s*set_propagated_clock \[all_clocks\]\n\}$} $pending]} {
      lappend output "set_propagated_clock \[all_clocks\]"
    } elseif {![regexp {^if \{!\[info exists ::clock_tree_built\]\} \{\n\s*set ::clock_tree_built 0\n\}$} $pending]} {
      error "handoff sdc: unexpected clock switch:\n$pending"
    }
    set pending ""
    continue
  }
  if {[regexp {^\s*#.*clock_tree_built} $line]} {
    lappend output "# Propagated, since every budget below is resolved on the built trees."
    continue
  }
  if {[regexp {clock_tree_built} $line]} {
    if {[info complete $line]} {
      error "handoff sdc: unexpected clock switch: $line"
    }
    set pending $line
    continue
  }
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*source\s} $line]} {
    error "handoff sdc: can't take in: $line"
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line]} {
    if {!$described} {
      lappend output "# PORT BUDGETS AT $corner" \
        "# Budgets count from the mean clock arrival at the registers. Each delay below adds the" \
        "# arrival at the register nearest that mean to an input budget, or takes it from an output" \
        "# budget, the late arrival for -max and the early one for -min."
      dict for {name arrival} $arrivals {
        dict with arrival {
          lappend output [format "#   %-10s  mean %.1f ps  %s  early %.3f ps  late %.3f ps" $clock $mean $pin $early $late]
        }
      }
      set described 1
    }
    continue
  }
  if {[regexp {\{\*\}\$(\w+)} $line]} {
    if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(\S.*)$} \
        $line -> indent command name side budget objects]} {
      error "handoff sdc: can't resolve: $line"
    }
    if {![dict exists $arrivals $name]} {
      error "handoff sdc: \$$name is not a mean-arrival reference: $line"
    }
    set arrival [dict get $arrivals $name]
    set sides [expr {$side eq "" ? {-max -min} : [list $side]}]
    foreach side $sides {
      set offset [dict get $arrival [expr {$side eq "-max" ? "late" : "early"}]]
      set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
      set delay [expr "$budget $sign $offset"]
      lappend output [format "%s%s -clock %s %s %.3f %s ;# %s %s %.3f" $indent $command [dict get $arrival clock] \
        $side $delay $objects $budget $sign $offset]
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|clock_arrival} $line]} {
    error "handoff sdc: line needs sign-off's procedures: $line"
  }
  lappend output $line
}
if {$pending ne ""} {
  error "handoff sdc: unterminated clock switch in $source_sdc"
}

set file [open $::env(HANDOFF_SDC) w]
puts $file [join $output "\n"]
close $file
puts "handoff sdc: wrote $::env(HANDOFF_SDC)"
