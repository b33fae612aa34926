# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# mesh
# M8 and M9 straps are as wide as the layers allow (2 um) and 1 um apart, the
# wide-metal spacing, so each 16 um bump footprint covers two or three of each
# supply; the SRAMs at the die edges draw their current tens of um along them
# to the nearest bump. M6 and M8 run the same way, so narrow M7 straps join
# them. Cuts above M6 are spread to the deck's via spacing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.0 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 6.0 -offset 2.7
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sample buffers and reference memories
# M5 straps across the M4 supply pins, kept clear of the macro edges
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# power memories
# These draw 2.5 mW each on 8.4 um of width, where the core's M7 straps, one
# pair every 10.8 um, give a macro one M7 strap of each supply or none. M7
# straps at a quarter of that pitch carry the current from M6 up to M8 over
# the macro itself.
define_pdn_grid -name sram_dense -macro -cells {fakeram7_256x32} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram_dense -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram_dense -layer M7 -width 0.544 -pitch 2.7 -offset 0.4
add_pdn_connect -grid sram_dense -layers {M4 M5}
add_pdn_connect -grid sram_dense -layers {M5 M6}
add_pdn_connect -grid sram_dense -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_dense -layers {M7 M8} -cut_pitch 0.078
