# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid up to M9, with the block pins on M9
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M8_PITCH) -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M9_PITCH) -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Cut pitches keep the upper vias apart: V6 spacing fails at the default, and so do
# the M8 to M9 arrays.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Macros join the M5 straps from their M4 pins
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $::env(DESIGN_MACROS) \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen
