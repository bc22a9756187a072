source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Failures are counted by kind, and the first few of each kind are printed.
set failures {}
proc fail {kind message} {
  global failures
  dict lappend failures $kind $message
  if {[llength [dict get $failures $kind]] <= 5} {
    puts "check_place: FAIL $message"
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# Every warning while the mode's constraints are read counts, since each one is a name that
# matched nothing or a command that did not take.
utl::teeStringBegin
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail constraints "reading $::env(CHECK_SDC): $message"
}
foreach line [split [utl::teeStringEnd] "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    fail constraints "$::env(CHECK_SDC): $line"
  }
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# Shift mode holds every clock gate open, and OpenSTA times no register behind a gate whose
# enable is held at 1, so this part runs in functional mode alone. There the paths from the
# scan-in ports are false by design, and a chain head that only they reach is not counted.
# Spare flops have their clock tied low by design, and only they may be unclocked.
if {$::env(CHECK_TIMING)} {
  utl::teeStringBegin
  check_setup -verbose
  set report [utl::teeStringEnd]
  set listing ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb listing]} {
      if {![regexp {^(unconstrained endpoint|unclocked register)} $listing]} {
        fail constraints "check_setup: $line"
      }
    } elseif {[string match Warning* $line]} {
      fail constraints "check_setup: $line"
    } elseif {[string match "unclocked register*" $listing] && [regexp {^  (\S+)$} $line -> pin]} {
      if {![string match spare_* $pin]} {
        fail constraints "unclocked register pin $pin"
      }
    } elseif {[string match "unconstrained endpoint*" $listing] && [regexp {^  (\S+)$} $line -> endpoint]} {
      set starts [lmap start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {get_full_name $start}]
      set others [lsearch -all -inline -not -glob $starts {scan_in\[*}]
      if {[llength $starts] == 0 || [llength $others] > 0} {
        fail constraints "unconstrained endpoint $endpoint"
      }
    }
  }
}

# PLACEMENT
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    fail placement "[$inst getName] is not placed"
  }
}
if {[catch {check_placement -verbose} message]} {
  fail placement "check_placement: $message"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail macros "macro $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail supplies "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supplies "check_power_grid $net: $message"
  }
}

if {[dict size $failures] > 0} {
  dict for {kind messages} $failures {
    puts "check_place: [llength $messages] failures in $kind"
  }
  exit 1
}
puts "check_place: PASS ($::env(CHECK_SDC))"
