#!/usr/bin/env tclsh

proc fail {message} {
  puts stderr "scan_shift_sim: FAIL: $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform [file join $::env(FLOW_HOME) platforms asap7]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Signal pins of a LEF macro by bus name: direction, bus and highest bit. An empty key marks
# a macro without signal pins, and "" is returned where the file lacks the macro.
proc lef_pins {path cell} {
  set found 0
  set pins {}
  set pin ""
  set text [read_file $path]
  if {![regexp -line "^MACRO\\s+$cell\\s*\$" $text]} {
    return ""
  }
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {!$found} {
      set found [expr {[lrange $words 0 1] eq [list MACRO $cell]}]
      continue
    }
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set direction input
        set use signal
      }
      DIRECTION {
        set direction [string tolower [lindex $words 1]]
      }
      USE {
        set use [string tolower [lindex $words 1]]
      }
      END {
        if {[lindex $words 1] eq $cell} {
          dict set pins {} {}
          return $pins
        }
        if {$pin ne "" && [lindex $words 1] eq $pin && $use ni {power ground}} {
          set base $pin
          set index 0
          set bus [regexp {^(\w+)\[(\d+)\]$} $pin -> base index]
          if {![dict exists $pins $base] || [dict get $pins $base msb] < $index} {
            dict set pins $base [dict create direction $direction bus $bus msb $index]
          }
          set pin ""
        }
      }
    }
  }
  return ""
}

# ARGUMENTS
set usage "usage: scan_shift_sim.tcl (-odb FILE | -netlist FILE) -chains FILE \[-lef FILE\]... \[-work DIR\]"
set odb ""
set netlist ""
set chain_file ""
set lefs {}
set work [file join $root build scan shift]
foreach {option value} $argv {
  switch -- $option {
    -odb {set odb $value}
    -netlist {set netlist $value}
    -chains {set chain_file $value}
    -lef {lappend lefs $value}
    -work {set work $value}
    default {fail $usage}
  }
}
if {[llength $argv] % 2 || ($odb eq "") == ($netlist eq "") || $chain_file eq ""} {
  fail $usage
}
foreach path [list $odb $netlist $chain_file {*}$lefs] {
  if {$path ne "" && ![file isfile $path]} {
    fail "$path does not exist"
  }
}
file mkdir $work

# NETLIST
if {$odb ne ""} {
  set netlist [file join $work netlist.v]
  file delete $netlist
  write_file [file join $work write_netlist.tcl] "read_db [file normalize $odb]\nwrite_verilog $netlist\n"
  if {[catch {exec openroad -no_init -exit [file join $work write_netlist.tcl] >& [file join $work write_netlist.log]}]
      || ![file isfile $netlist]} {
    fail "openroad could not write the netlist, see [file join $work write_netlist.log]"
  }
}
set netlist_text [read_file $netlist]

# CHAIN TABLE
set chains {}
set chain ""
foreach line [split [read_file $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+) length (\d+) inversions (\d+)$} $line -> chain clock length inversions]} {
    if {[dict exists $chains $chain]} {
      fail "chain $chain appears twice in $chain_file"
    }
    dict set chains $chain [dict create clock $clock length $length inversions $inversions flops {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $chain ne ""} {
    dict with chains $chain {
      lappend flops [string map {\\ {}} $name]
    }
  } elseif {[string trim $line] ne ""} {
    fail "unreadable line in $chain_file: $line"
  }
}
for {set i 0} {$i < 16} {incr i} {
  if {![dict exists $chains $i]} {
    fail "chain $i is missing from $chain_file"
  }
  if {[dict get $chains $i length] != [llength [dict get $chains $i flops]]} {
    fail "chain $i lists [llength [dict get $chains $i flops]] flops for a length of [dict get $chains $i length]"
  }
}
if {[dict size $chains] != 16} {
  fail "$chain_file holds [dict size $chains] chains, not 16"
}

# NETLIST AGAINST TABLE
# Every scan flop of the netlist must sit in exactly one chain. Spare flops (spare_*) stay off
# the chains, with their clock and inputs tied low, and must be in none.
set scan_flops {}
set spare_flops 0
foreach {-> name} [regexp -all -inline -line {^\s*SDFH\w+\s+\\?(\S+)\s*\(} $netlist_text] {
  set name [string map {\\ {}} $name]
  if {[string match spare_* $name]} {
    incr spare_flops
    continue
  }
  dict set scan_flops $name 0
}
dict for {i chain} $chains {
  foreach name [dict get $chain flops] {
    if {![dict exists $scan_flops $name]} {
      fail "chain $i lists $name, which is no scan flop of the netlist"
    }
    dict incr scan_flops $name
  }
}
dict for {name count} $scan_flops {
  if {$count != 1} {
    fail "scan flop $name is in $count chains"
  }
}
puts "scan_shift_sim: [dict size $scan_flops] scan flops in the netlist, all in the chain table, and $spare_flops spare flops in none"

# CELL MODELS
# The platform ships RVT models only, so each Vt gets a renamed copy. The specify blocks are
# dropped and their delayed inputs tied to the pins. Flop outputs get 20 ps, so that a flop
# behind more clock buffers than its neighbour still samples the old value.
set models {}
foreach vt {R L SL} {
  set text ""
  foreach source [glob [file join $platform verilog stdcell asap7sc7p5t_*_RVT_TT_*.v]] {
    set cells [read_file $source]
    regsub -all {specify.*?endspecify} $cells {} cells
    foreach {line names} [regexp -all -inline -line {^\s*wire\s+(delayed_[^;]*);} $cells] {
      set assigns ""
      foreach name [split [string map {" " ""} $names] ,] {
        if {[string match *__* $name]} {
          append assigns "  wire $name;\n"
        } else {
          append assigns "  wire $name = [string range $name 8 end];\n"
        }
      }
      set cells [string map [list $line $assigns] $cells]
    }
    regsub -all {buf \((QN?), } $cells {buf #(0.02) (\1, } cells
    if {$vt ne "R"} {
      regsub -all {primitive.*?endprimitive} $cells {} cells
      regsub -all {_ASAP7_75t_R\M} $cells "_ASAP7_75t_$vt" cells
    }
    append text $cells \n
  }
  set path [file join $work cells_$vt.v]
  write_file $path $text
  lappend models $path
}

# STAND-INS FOR CELLS WITHOUT A MODEL
# Macros and physical cells get a module from their LEF with outputs at 0. In shift mode
# every scan flop takes SI, so a macro output reaches no flop.
set defined {}
foreach path $models {
  foreach {-> name} [regexp -all -inline -line {^module\s+(\w+)} [read_file $path]] {
    dict set defined $name 1
  }
}
set missing {}
foreach {-> cell} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\(} $netlist_text] {
  if {$cell ni {module input output inout wire assign} && ![dict exists $defined $cell]} {
    dict set missing $cell 1
  }
}
set stand_ins ""
set lef_files [concat $lefs [glob [file join $platform lef *.lef]]]
foreach cell [lsort [dict keys $missing]] {
  set pins ""
  foreach lef $lef_files {
    set pins [lef_pins $lef $cell]
    if {$pins ne ""} {
      break
    }
  }
  if {$pins eq ""} {
    fail "no model and no LEF for $cell"
  }
  set ports {}
  set declarations ""
  set assigns ""
  dict for {base pin} [dict remove $pins {}] {
    lappend ports $base
    set range [expr {[dict get $pin bus] ? "\[[dict get $pin msb]:0\] " : ""}]
    append declarations "  [dict get $pin direction] $range$base;\n"
    if {[dict get $pin direction] eq "output"} {
      append assigns "  assign $base = '0;\n"
    }
  }
  append stand_ins "module $cell ([join $ports {, }]);\n${declarations}${assigns}endmodule\n\n"
}
set stand_in_file [file join $work stand_ins.v]
write_file $stand_in_file $stand_ins
puts "scan_shift_sim: [dict size $missing] cells replaced from LEF ([join [lsort [dict keys $missing]] {, }])"

# TABLE FOR THE BENCH
set words ""
for {set i 0} {$i < 16} {incr i} {
  append words [format "%08x\n%08x\n" [dict get $chains $i length] [dict get $chains $i inversions]]
}
set table [file join $work chains.hex]
write_file $table $words

# SIMULATION
set bench [file join $root tests scan_shift_tb.sv]
set binary [file join $work scan_shift.vvp]
file delete $binary
if {[catch {exec iverilog -g2012 -o $binary -s scan_shift_tb $bench $netlist {*}$models $stand_in_file \
    >& [file join $work iverilog.log]}]} {
  fail "iverilog failed, see [file join $work iverilog.log]"
}
set log [file join $work vvp.log]
file delete $log
catch {exec timeout 3600 vvp -n $binary +chains=$table >& $log}
if {![file isfile $log]} {
  fail "vvp did not run"
}
set result [read_file $log]
puts -nonewline $result
if {![regexp -line {^SCAN SHIFT PASS} $result]} {
  fail "the shift simulation did not pass, see $log"
}
puts "scan_shift_sim: PASS"
