# Commands of the synthesis, layout and equivalence tools

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
VIEWER_TOOL ?= openroad
EXTRACT_TOOL ?= openroad

SYNTH_RUN = $(SYNTH_TOOL) --run-record $(BUILD_DIR)/synth_record.json tools/synth.tcl
# The layout tool's threads are the level's unless a caller pins them, as CI does for its
# flows side by side
PNR_THREADS ?= $(FLOW_THREADS)
PNR_RUN = $(PNR_TOOL) -no_splash -exit -threads $(PNR_THREADS)
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -no_splash -no_init -exit
EXTRACT_RUN = $(EXTRACT_TOOL) -no_splash -no_init -exit -threads $(FLOW_THREADS)
LOG_CHECK = sh tools/check_logs.sh
EQUIV_FLOW = sh tools/equiv.sh
