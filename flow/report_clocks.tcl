source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set corner $::env(CORNERS)
if {[env_var_exists_and_non_empty REPORT_SPEF]} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set block [ord::get_db_block]

# One corner is loaded per run, because with two the fast corner's clock arrivals take the slow
# corner's delays in places.
if {[llength $corner] != 1} {
  error "report_clocks: load exactly one corner, not '$corner'"
}
set tree_limit [expr {[env_var_exists_and_non_empty TREE_MATCH_PS] ? $::env(TREE_MATCH_PS) : 10.0}]
set hold_limit [expr {[env_var_exists_and_non_empty HOLD_AREA_PCT] ? $::env(HOLD_AREA_PCT) : 8.0}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "report_clocks: FAIL $message"
}

# Latency of the rising edge at a clock pin, midway between its early and late arrival.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
    return 0.0
  }
  expr {($early + $late) / 2.0}
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "min %6.1f  mean %6.1f  max %6.1f  (%d pins)" [lindex $sorted 0] $mean [lindex $sorted end] \
    [llength $values]
}

# INSERTION DELAY
# Registers and macros are counted apart, since the macros' clock pins hang on the register tree.
set memories [get_cells -filter "ref_name =~ fake*" *]
set memory_names {}
foreach memory $memories {
  lappend memory_names [get_full_name $memory]
}
set mean_latency {}
set pin_latency {}
foreach clock {clk s_axi_aclk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set owner [get_full_name [get_cells -of_objects $pin]]
    set time [latency $pin]
    if {$owner in $memory_names} {
      lappend macros $time
    } else {
      lappend registers $time
      dict set pin_latency $clock [get_full_name $pin] $time
    }
  }
  if {![llength $registers]} {
    fail "$clock reaches no register"
    continue
  }
  dict set mean_latency $clock [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "insertion %-10s %-5s registers %s" $clock $corner [summary $registers]]
  if {[llength $macros]} {
    puts [format "insertion %-10s %-5s macros    %s" $clock $corner [summary $macros]]
  }
}
if {[dict size $mean_latency] == 2} {
  set difference [expr {[dict get $mean_latency s_axi_aclk] - [dict get $mean_latency clk]}]
  puts [format "tree match %-5s s_axi_aclk mean less clk mean %.1f ps (limit %.1f)" $corner $difference \
    $tree_limit]
  if {abs($difference) > $tree_limit} {
    fail [format "the s_axi_aclk tree is %.1f ps off the clk tree at %s" $difference $corner]
  }
}

# PORT REGISTERS
# Port budgets count from the mean arrival, so every register behind a port is reported against
# it. The bar is sign-off's clocks check. The reset ports are left out, since their bound ignores
# clock latency.
foreach {group ports clock} {
  sb_in {sb_*} clk
  td_out {td_*} clk
  axi {s_axi_aw* s_axi_w* s_axi_b* s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_arprot* s_axi_r*} s_axi_aclk
} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set clock_pins {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -group_path_count 10000 -endpoint_path_count 1] {
      lappend clock_pins {*}[get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] \
        -filter "is_clock == 1"]
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -group_path_count 10000 -endpoint_path_count 1] {
      lappend clock_pins {*}[get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] \
        -filter "is_clock == 1"]
    }
  }
  set worst 0.0
  set worst_pin none
  set count 0
  foreach name [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]] {
    if {![dict exists $pin_latency $clock $name]} {
      continue
    }
    set offset [expr {[dict get $pin_latency $clock $name] - [dict get $mean_latency $clock]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $name
    }
    incr count
  }
  if {!$count} {
    fail "no registers found behind the $group ports"
    continue
  }
  puts [format "port skew %-6s %-5s %4d registers, worst %+.1f ps from the %s mean at %s" \
    $group $corner $count $worst $clock $worst_pin]
}

# HOLD BUFFERS BY ENDPOINT GROUP
# Repair names its hold buffers hold<N>. Each is charged to the unit of the first register or
# macro that its first load leads to, or to the ports when that is an output.
proc endpoint_of {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {![llength $sinks]} {
      return ""
    }
    set inst [lindex $sinks 0]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
      return $inst
    }
  }
  return ""
}

set cell_area 0.0
set hold_area 0.0
set groups {}
set group_area {}
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  set endpoint [endpoint_of $inst]
  set unit port
  if {$endpoint ne ""} {
    set name [$endpoint getName]
    if {$name in $memory_names} {
      set unit memory
    } elseif {![regexp {^([a-z_]+)\.} $name -> unit]} {
      set unit top
    }
  }
  dict incr groups $unit
  dict set group_area $unit [expr {([dict exists $group_area $unit] ? [dict get $group_area $unit] : 0.0) + $area}]
}
foreach unit [lsort [dict keys $groups]] {
  puts [format "hold buffers %-12s %5d  %8.1f um2" $unit [dict get $groups $unit] [dict get $group_area $unit]]
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $groups]]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers total %d, %.1f um2, %.2f%% of %.1f um2 cell area (limit %.1f%%)" $hold_count \
  $hold_area $hold_pct $cell_area $hold_limit]
if {$hold_pct >= $hold_limit} {
  fail [format "hold buffers take %.2f%% of the cell area" $hold_pct]
}

if {[llength $failures]} {
  puts "report_clocks: FAIL, [llength $failures] failures"
  exit 1
}
puts "report_clocks: PASS"
