# Constraints of one mode and corner as the layout was timed

# Load the layout without constraints. The port delays count from the clock arrival that
# the parasitics give, so the mode's constraints are read after them.
source flow/corners.tcl
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

write_sdc $::env(VIEW_DIR)/$::env(DESIGN_TOP)_$::env(VIEW_MODE)_$::env(FLOW_CORNERS).sdc
