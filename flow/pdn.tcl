# TAPS
# Halos match the macro halo, so rows stop at the halo and the narrow gap between back-to-back pairs gets none.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $tap_row_min_width

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and SRAMs, M7 straps that lift M6 to M8, and an
# M8/M9 mesh whose M9 straps are the block's supply pins. The notch obstructions cut every strap at its edge.
# Run 05's grid (M5 every 10.8 um, M7 every 43.2 um) dropped 6.46% on VDD: M6 carried each SRAM's
# current up to 21.6 um sideways to an M7 strap, and the pair channels, whose registers draw the most
# current per area, had one M5 strap of each rail. M7 every 10.8 um shortens the M6 runs to 5.4 um, and
# M5 every 5.4 um gives each channel row three feeds. Both use vertical layers only, away from the
# horizontal crowding at the notch corner.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.192 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32

# The cut pitches on V6 and V8 keep pdngen's via arrays to the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supplies are M4 stripes across the whole macro, which the core grid's M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $ram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
