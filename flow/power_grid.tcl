# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, M5 and M6 straps spread the current, and the M8/M9 mesh carries it from the
# feed points. M7 straps join M6 to M8 and leave four fifths of M7 to signals.
# M8 and M9 have about the sheet resistance of M5 in this kit, so the mesh is dense. With 1.6 um straps at 25 um the
# static drop was over 30%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Most of the drop lies in the rails between M5 straps, not in the mesh, so a grade that draws more current
# sets the M5 straps closer (M5_PITCH).
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.24 -pitch $env(M5_PITCH) -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.544
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# A wider cut pitch keeps the V6 and V7 cuts 45 nm apart, as the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their whole width; M5 straps over each macro pick them up.
# The grid's halo is narrower than the rows' keep-out, so the core straps still reach the last rail beside a macro.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.24 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M8 and M9 lack resistance in the technology LEF, which stops grid analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
