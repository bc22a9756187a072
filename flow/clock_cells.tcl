# CLOCK-TREE CELLS
# A cell that drives a clock net or gates a clock is part of the frozen clock tree, and no ECO
# step swaps, sizes or clones it. Registers are the tree's sinks: they may take another flavour,
# which keeps their layout and wires, but no other size, and a register's clock pin is no input
# to sharpen.
proc clock_net {net} {
  expr {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}
}

proc clock_tree_cell {cell} {
  if {[regexp {^ICG} [get_property $cell ref_name]]} {
    return 1
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[clock_net [get_nets -quiet -of_objects $pin]]} {
      return 1
    }
  }
  return 0
}

proc register_cell {cell} {
  regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]
}
