# Release 1.3: the 1.1 GHz grade (adccal_1g1), a new implementation of release 1.2's
# patched RTL in release 1.2's outline and pins

GRADE_LEVEL := adccal_1g1
GRADE_BUILD := build/adccal_1g1
GRADE_STAMPS := $(GRADE_BUILD)/stamps
GRADE_FUNC_SDC := constraints/adccal_1g1_func.sdc
GRADE_SHIFT_SDC := constraints/adccal_1g1_shift.sdc
GRADE_SIGNOFF_THREADS := 8

# The base's stage rules, run by a sub-make that reads grade/config.mk. The grade's
# synthesis is built here and taken as built there.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(GRADE_LEVEL) -o $(GRADE_BUILD)/synth.v

.PHONY: grade-synth grade-floorplan grade-global grade-place grade-cts grade-grt grade-route \
        grade-eco grade-finish grade-gds grade-final-image grade-ci grade-verify grade-ci-flow \
        grade-spef grade-handoff grade-signoff grade-path-classes grade-pin-table grade-port-arrival-reference grade-images

ifeq ($(GRADE),)

# The grade's synthesis is release 1.2's: the patched RTL against release 1.2's functional
# constraints. Against the grade's 909 ps, synthesis upsized to 7,713 um2 and a start of
# 54.2%, over the fixed core's budget, so the speed comes from the layout.
$(GRADE_BUILD)/synth.v: $(ECO_BUILD)/synth.v
	@mkdir -p $(GRADE_BUILD)
	rm -rf $(GRADE_BUILD)/synth_stages
	cp -r $(ECO_BUILD)/synth_stages $(GRADE_BUILD)/synth_stages
	cp $(ECO_BUILD)/synth.log $(ECO_BUILD)/synth_cells.txt $(GRADE_BUILD)/
	cp $< $@
	cat $(GRADE_BUILD)/synth_cells.txt

grade-synth: $(GRADE_BUILD)/synth.v

grade-floorplan: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) $(GRADE_BUILD)/2_floorplan.odb

grade-global: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) global

grade-place: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) place

grade-cts: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) cts

grade-grt: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) grt

grade-route: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) route

grade-eco: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) eco

grade-finish: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) finish

grade-gds: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) gds

grade-final-image: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) final-image

# The port registers' mean late arrival on release 1.1's clock-tree database, which the
# grade's clock-tree stage holds its own to (CTS_PORT_ARRIVAL in grade/config.mk)
grade-port-arrival-reference: $(BUILD_DIR)/4_cts.odb
	STAGE_INPUT=$(BUILD_DIR)/4_cts.odb FLOW_CORNERS="SS FF" \
	$(PNR_RUN) -log $(GRADE_BUILD)/port_arrival_reference.log grade/flow/port_arrival.tcl > /dev/null 2>&1 \
	    || { tail -5 $(GRADE_BUILD)/port_arrival_reference.log; exit 1; }
	@grep "^Port clock" $(GRADE_BUILD)/port_arrival_reference.log

# The grade's pin table, written from release 1.2's final layout
grade-pin-table: $(ECO_BUILD)/6_final.odb
	python3 scripts/pin_table.py $(ECO_BUILD)/6_final.def --output flow/pin_table.tcl \
	    --source "release 1.2's final layout ($(ECO_BUILD)/6_final.def)"

# The grade's pictures beside release 1.2's in runs/
grade-images: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) $(GRADE_BUILD)/floorplan.png $(GRADE_BUILD)/final.png
	convert $(GRADE_BUILD)/floorplan.png -colors 64 runs/floorplan_1g1.png
	convert $(GRADE_BUILD)/final.png -colors 64 runs/layout_1g1.png

# Continuous integration: the grade's lock and design checks, and its flow through global
# placement with the flow checks, the floorplan check, the proof against release 1.2's patched
# RTL and the early sign-off. The grade's RTL is release 1.2's patched copy, whose bench,
# coverage and mutants eco-verify runs, so they do not run twice.
grade-ci: grade-verify grade-ci-flow

grade-verify:
	signoff run signoff/adccal_1g1.toml --only lock,design -j $(CI_THREADS) --out build/signoff/ci_1g1

grade-ci-flow: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) global
	$(GRADE_MAKE) ci-checks
	$(GRADE_MAKE) check-floorplan CHECK_DEF=$(GRADE_BUILD)/3_1_global.def
	$(GRADE_MAKE) equiv RTL_DIR=$(ECO_SOURCES)/rtl RTL_FILES="$(ECO_RTL_FILES)" SYNTH_VT="$(GRADE_CELL_VT)"
	signoff run signoff/adccal_1g1.toml --early $(GRADE_BUILD)/3_1_global.def

# Worst setup slack by class of path (update loops, clock-gate enables, memory reads and
# inputs, ports, crossings) on a stage of the grade, for the closure record
GRADE_STAGE ?= 3_place

grade-path-classes:
	@mkdir -p $(GRADE_BUILD)/path_classes
	CHECK_LAYOUT=$(GRADE_BUILD)/$(GRADE_STAGE).odb CHECK_CORNER=SS CHECK_SDC=$(GRADE_FUNC_SDC) \
	CELL_VT="$(GRADE_CELL_VT)" $(PNR_RUN) -log $(GRADE_BUILD)/path_classes/$(GRADE_STAGE).log \
	    scripts/path_classes.tcl > /dev/null 2>&1 || { tail -5 $(GRADE_BUILD)/path_classes/$(GRADE_STAGE).log; exit 1; }
	@sed -n '/^Worst setup slack by class/,$$p' $(GRADE_BUILD)/path_classes/$(GRADE_STAGE).log | grep -v "^\[" \
	    | tee $(GRADE_BUILD)/path_classes/$(GRADE_STAGE).txt

# Hand-off views and set of the grade, with the base's view and model-check rules
grade-spef: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) $(GRADE_BUILD)/views/$(DESIGN_TOP).spef

grade-handoff: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) handoff

# Sign-off of the grade's layout, then its own checks. The frozen check compares with release
# 1.2's final layout, which is built first where it is missing.
GRADE_SIGNOFF_STATUS := $(GRADE_BUILD)/signoff_status.txt

grade-signoff: $(GRADE_BUILD)/synth.v $(ECO_BUILD)/6_final.odb
	$(GRADE_MAKE) gds final-image
	signoff run signoff/adccal_1g1.toml -j $(or $(SIGNOFF_THREADS),$(GRADE_SIGNOFF_THREADS)) $(SIGNOFF_ARGS); echo "grade-signoff $$?" > $(GRADE_SIGNOFF_STATUS)
	$(MAKE) --no-print-directory grade-own-checks; echo "grade-own-checks $$?" >> $(GRADE_SIGNOFF_STATUS)
	@cat $(GRADE_SIGNOFF_STATUS); ! grep -qv ' 0$$' $(GRADE_SIGNOFF_STATUS)

endif

include grade/checks.mk
