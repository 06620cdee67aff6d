# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the top straps on M8 and M9, whose M9 shapes are
# the block's supply pins. M6 and M8 both run horizontally, so sparse M7 straps join them. They
# take a tenth of the M7 tracks and leave the rest to signals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M7 M8}

# The default via arrays break the kit's cut spacing above M6, where V6 cuts need 45 nm between
# them and V8 cuts a wider pitch than pdngen picks.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Macro supply pins are M4 bars across the whole macro. The core M5 straps pass over them, and the
# macro grid adds denser M5 straps and the M4 to M5 vias. It has no halo, so the core straps reach
# the macro edge and the rails of the first rows beside it still get their vias.
define_pdn_grid -name sram_grid -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
