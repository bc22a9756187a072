source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# The database keeps the clock ports as signals; the abstract marks them for the chip's tree.
foreach name {clk s_axi_aclk} {
  [$block findBTerm $name] setSigType CLOCK
}

# Every layer that the block uses, M1 to M9, is blocked over the whole outline, so the chip
# reaches the block only at its pins and supply straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/mykonos_sfb.lef
