# l15_top power grid

source flow/top/views.tcl
read_db $::env(TOP_RESULTS)/floorplan.odb
read_sdc constraints/l15_top.sdc
set block [ord::get_db_block]
proc dbu {um} { ord::microns_to_dbu $um }
proc um {dbu} { ord::dbu_to_microns $dbu }

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDCG -inst_pattern {^u_clkgen$} -pin_pattern {^VDDCG$} -power
add_global_connection -net VSSCG -inst_pattern {^u_clkgen$} -pin_pattern {^VSSCG$} -ground
global_connect

# The generator's supply is a domain of its own over the generator and its keep-out, so the core
# mesh leaves that corner to the generator's straps.
set generator [$block findInst u_clkgen]
set box [$generator getBBox]
set keepout 5.0
set region [odb::dbRegion_create $block clkgen_supply]
odb::dbBox_create $region [expr {[$box xMin] - [dbu $keepout]}] [expr {[$box yMin] - [dbu $keepout]}] \
    [expr {[$box xMax] + [dbu $keepout]}] [expr {[$box yMax] + [dbu $keepout]}]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name CLKGEN -region clkgen_supply -power VDDCG -ground VSSCG

# Core mesh
# Rails on M1 and M2, M5 straps in the strips and channels, and an M8 and M9 mesh fed from the bumps.
# Each net has an M9 strap every 10 um, so a 16 um bump pad covers at least one of its own.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank partitions
# M7 straps across each bank join its M6 pins to the M8 mesh above.
# With a 1 um halo the core's M5 straps stopped short of the first rail beside each bank, which was
# then fed only from the channels (6.2% of drop on it in top_full_1), so the halo is 0.5 um.
define_pdn_grid -name bank -macro -cells l15_bank -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# Clock generator
# Its own M9 straps, one for each net over its pin, rise to the generator's two bumps and end in
# top pins there, and short M8 straps take them down to its M7 pins.
define_pdn_grid -name clkgen -voltage_domains CLKGEN -pins {M9}
add_pdn_stripe -grid clkgen -layer M8 -width 1.2 -spacing 0.8 -pitch 32.0 -offset 23.4 -nets {VDDCG VSSCG}
add_pdn_stripe -grid clkgen -layer M9 -width 1.6 -spacing 22.4 -pitch 48.0 -offset 6.2 -nets {VDDCG VSSCG}
add_pdn_connect -grid clkgen -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name clkgen_pins -macro -instances u_clkgen -voltage_domains CLKGEN -grid_over_boundary
add_pdn_connect -grid clkgen_pins -layers {M7 M8}

pdngen

# The M5-to-M8 via stacks under the M8 straps, cut to the deck's M6 width (eco_grid.tcl gives the reason)
source flow/top/eco_grid.tcl
eco_grid_stacks $block

check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDDCG
check_power_grid -net VSSCG

write_db $::env(TOP_RESULTS)/pdn.odb
