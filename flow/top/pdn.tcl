# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2, straps on M5 and M6 as in the partitions, and M7 straps over the whole die
# that carry the block's supply pins. The M6 and M7 ring feeds the rows above and below the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_ring -grid core -layers {M6 M7} -widths 0.544 -spacings 0.096 -core_offsets 0.1
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the kit's deck asks for 45, so the pitch is set here
# and in both macro grids.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
# Their supply pins are M6 straps, which the M7 straps cross.
define_pdn_grid -name partition -macro -cells mce_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Queue SRAMs
# Turned on its side, an SRAM has its M4 supply pins running north to south. M6 straps over
# each SRAM cross them and take them up to the M7 straps.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -grid_over_boundary \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

