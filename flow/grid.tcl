# Taps and power grid
source flow/setup.tcl
read_db $results/5_pins.odb

# Taps
# Rows are cut one halo around each macro; the 20 um pin channels keep rows long enough for taps.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, straps on M5, M6 and M7; the M7 straps are the supply pins that the top joins from M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own M6-M7 cuts stand 34 nm apart, under the 45 nm that the kit's via spacing rule asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM grids
# The SRAMs carry their supplies on M4; the core's M5 straps cross them and join them here.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} \
    -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $results/6_grid.odb
write_def $results/6_grid.def
