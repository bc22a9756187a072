# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Follow-pin rails on M1 and M2 carry the rows. Via stacks take the rails up to thin M5 straps
# and on to the M8 and M9 mesh, whose M9 straps are the block's supply pins. The rails run
# parallel to M8, so the M5 straps give the stacks their crossing; at 0.12 um wide they cost
# about 6% of the M5 tracks. The rails are 0.018 um wide, so a row segment that ends at a macro
# halo is fed from one side only, and a pitch of 5.4 um keeps that side within 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.74
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 are kept to seven rows of cuts (an M6 pad of 0.53 um), because each
# one leaves an M6 pad as tall as the array and M6 shapes may be at most 0.64 um tall (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The memories' supply pins run along M4. M5 straps cross them and stack up to the M8 straps.
# The core grid keeps its straps up to the top and bottom edges of each macro. With the rows' halo
# there as well, the core straps began 0.5 um above the first rail over the register file, and
# that row, fed from 13 um away, dropped 3.7% at a clock buffer.
define_pdn_grid -name macros -macro -cells {fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64} \
  -orient {R0 MY} -halo {1.08 0 1.08 0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.264 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
