# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and the M9 straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
    -pitch $::env(PDN_M9_PITCH) -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}

# M8 runs parallel to the rails and cannot reach them, so each rail rises to the M9 straps
# that cross it by a narrow stack. The column limit keeps the stack off most signal tracks
# on M3 to M7, and the cut pitch keeps the V6 cuts apart.
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch $::env(PDN_RAIL_VIA_PITCH) \
    -max_columns $::env(PDN_RAIL_VIA_COLUMNS)

# Join the macros' M4 pins to M9 through M5 and M8 straps over each macro only
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $::env(DESIGN_MACROS) \
    -halo [lrepeat 4 $::env(PDN_MACRO_HALO)]
add_pdn_stripe -grid macro_grid -layer M5 -width $::env(PDN_MACRO_M5_WIDTH) \
    -pitch $::env(PDN_MACRO_M5_PITCH) -offset 1.0
add_pdn_stripe -grid macro_grid -layer M8 -width $::env(PDN_MACRO_M8_WIDTH) \
    -pitch $::env(PDN_MACRO_M8_PITCH) -offset 1.0
add_pdn_connect -grid macro_grid -layers {M4 M5}

# Stack M5 to M8 in short columns, so that M6 keeps its tracks across the macros
add_pdn_connect -grid macro_grid -layers {M5 M8} -cut_pitch 0.114 -max_rows $::env(PDN_MACRO_VIA_ROWS)
add_pdn_connect -grid macro_grid -layers {M8 M9} -cut_pitch 0.114

pdngen
