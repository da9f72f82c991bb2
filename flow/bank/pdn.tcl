# l15_bank power grid: M1 and M2 rails, M5 and M6 straps, pins on M6, SRAMs joined from M5

source flow/bank/settings.tcl
read_db $build/floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M5 runs at half the pitch of the M6 pins. At the pins' own pitch, a cell could sit 2.7 um along its rails from the
# nearest strap, and clock buffers there dropped up to 0.49%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Data and tag SRAMs
# Their supply pins are M4 bars across their whole width, so the core's M5 straps cross them and drop vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $data_sram $tag_sram] \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# Sharer SRAM
# It draws 5.7 mW in 8.4 x 28 um, four times the density of a data SRAM, and with only the core's two straps
# across it the drop reached 0.89%. Straps every 1.08 um give its bars more vias to M5 and M6. They start 1 um
# in from the pin edge to leave the pins' access free.
define_pdn_grid -name sharer -voltage_domains CORE -macro -cells [list $sharer_sram] \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sharer -layer M5 -width 0.12 -spacing 0.072 -pitch $sharer_m5_pitch -offset 1.0
add_pdn_connect -grid sharer -layers {M4 M5}
add_pdn_connect -grid sharer -layers {M5 M6}

pdngen

# Every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn.odb
