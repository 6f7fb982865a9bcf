# Release 1.4: the low-power variant (adccal_lp), release 1.2's patched RTL with its memory
# clocks gated, implemented anew in release 1.2's outline and pins at 1.0 GHz

LP_LEVEL := adccal_lp
LP_BUILD := build/adccal_lp
LP_SOURCES := $(LP_BUILD)/src
LP_STAMPS := $(LP_BUILD)/stamps
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_RTL_FILES = $(sort $(wildcard $(LP_SOURCES)/rtl/*.v))
LP_SHIFT_SDC := $(LP_SOURCES)/constraints/$(notdir $(SHIFT_SDC))
LP_SIGNOFF_THREADS := 8

# The base's stage rules, run by a sub-make that reads lp/config.mk. The variant's
# synthesis is built here and taken as built there.
LP_MAKE = $(MAKE) --no-print-directory VARIANT=$(LP_LEVEL) -o $(LP_BUILD)/synth.v

.PHONY: lp-sources lp-synth lp-floorplan lp-global lp-place lp-cts lp-grt lp-route lp-eco \
        lp-finish lp-gds lp-final-image lp-ci lp-verify lp-ci-flow lp-spef lp-handoff lp-signoff \
        lp-path-classes lp-images lp-power-groups lp-register-groups

ifeq ($(VARIANT),)

# Release 1.2's patched copy with the variant's own patch on top
$(LP_STAMPS)/sources.hash: $(ECO_SOURCES)/applied FORCE
	@mkdir -p $(LP_STAMPS)
	$(call input_hash,$(sort $(shell find $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/constraints -type f)) $(LP_PATCHES),)

$(LP_SOURCES)/applied: $(LP_STAMPS)/sources.hash
	rm -rf $(LP_SOURCES)
	mkdir -p $(LP_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/constraints $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do \
	    echo "Applying $$patch"; \
	    patch -d $(LP_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

lp-sources: $(LP_SOURCES)/applied

# Synthesis of the variant's RTL, with the base's script and settings
$(LP_STAMPS)/synth.hash: $(LP_SOURCES)/applied FORCE
	$(call input_hash,$(LP_RTL_FILES) tools/synth.tcl $(FLOW_SDC),SYNTH_VT SYNTH_DONT_USE)

$(LP_BUILD)/synth.v: $(LP_STAMPS)/synth.hash
	@echo "Synthesis of the low-power variant"
	rm -rf $(LP_BUILD)/synth_stages
	RTL_DIR=$(LP_SOURCES)/rtl RTL_FILES="$(LP_RTL_FILES)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(LP_BUILD)/synth_stages SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_REPORT_DIR=$(LP_BUILD) \
	$(subst $(BUILD_DIR)/,$(LP_BUILD)/,$(SYNTH_RUN)) > $(LP_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(LP_BUILD)/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl $@ > $(LP_BUILD)/synth_cells.txt
	cat $(LP_BUILD)/synth_cells.txt

lp-synth: $(LP_BUILD)/synth.v

lp-floorplan: $(LP_BUILD)/synth.v
	$(LP_MAKE) $(LP_BUILD)/2_floorplan.odb

lp-global: $(LP_BUILD)/synth.v
	$(LP_MAKE) global

lp-place: $(LP_BUILD)/synth.v
	$(LP_MAKE) place

lp-cts: $(LP_BUILD)/synth.v
	$(LP_MAKE) cts

lp-grt: $(LP_BUILD)/synth.v
	$(LP_MAKE) grt

lp-route: $(LP_BUILD)/synth.v
	$(LP_MAKE) route

lp-eco: $(LP_BUILD)/synth.v
	$(LP_MAKE) eco

lp-finish: $(LP_BUILD)/synth.v
	$(LP_MAKE) finish

lp-gds: $(LP_BUILD)/synth.v
	$(LP_MAKE) gds

lp-final-image: $(LP_BUILD)/synth.v
	$(LP_MAKE) final-image

# The variant's pictures beside the others in runs/
lp-images: $(LP_BUILD)/synth.v
	$(LP_MAKE) $(LP_BUILD)/floorplan.png $(LP_BUILD)/final.png
	convert $(LP_BUILD)/floorplan.png -colors 64 runs/floorplan_lp.png
	convert $(LP_BUILD)/final.png -colors 64 runs/layout_lp.png

# Continuous integration: the variant's lock, design, bench, coverage and mutants (its RTL is
# not release 1.2's), and its flow through global placement with the flow checks, the
# floorplan check, the proof against its RTL and the early sign-off
lp-ci: lp-verify lp-ci-flow

lp-verify: $(LP_SOURCES)/applied
	signoff run signoff/adccal_lp.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	    --out build/signoff/ci_lp

lp-ci-flow: $(LP_BUILD)/synth.v
	$(LP_MAKE) global
	$(LP_MAKE) ci-checks
	$(LP_MAKE) check-floorplan CHECK_DEF=$(LP_BUILD)/3_1_global.def
	$(LP_MAKE) equiv RTL_DIR=$(LP_SOURCES)/rtl RTL_FILES="$(LP_RTL_FILES)"
	signoff run signoff/adccal_lp.toml --early $(LP_BUILD)/3_1_global.def

# Worst setup slack by class of path on a stage of the variant, for the closure record
LP_STAGE ?= 3_place

lp-path-classes:
	@mkdir -p $(LP_BUILD)/path_classes
	CHECK_LAYOUT=$(LP_BUILD)/$(LP_STAGE).odb CHECK_CORNER=SS CHECK_SDC=$(FLOW_SDC) \
	$(PNR_RUN) -log $(LP_BUILD)/path_classes/$(LP_STAGE).log \
	    scripts/path_classes.tcl > /dev/null 2>&1 || { tail -5 $(LP_BUILD)/path_classes/$(LP_STAGE).log; exit 1; }
	@sed -n '/^Worst setup slack by class/,$$p' $(LP_BUILD)/path_classes/$(LP_STAGE).log | grep -v "^\[" \
	    | tee $(LP_BUILD)/path_classes/$(LP_STAGE).txt

# Power by group from a sign-off run's per-instance table, with the macros' fixed figures of
# the specification (POWER_RUN=build/signoff/adccal_eco gives release 1.2's)
POWER_RUN ?= build/signoff/$(LP_LEVEL)
MACRO_FIXED_MW := fakeram7_128x64=2.5 fakeram_256x64=1.5 fakeram7_256x32=1.5

lp-power-groups:
	python3 scripts/power_groups.py $(POWER_RUN)/power/instances.tsv $(addprefix --macro ,$(MACRO_FIXED_MW))

# Register groups of at least 16 on an ungated clock whose outputs rarely change, the candidates
# for clock gates of their own, with their power on the workload
lp-register-groups:
	python3 scripts/register_groups.py $(POWER_RUN) --minimum 16

# Hand-off views and set of the variant, with the base's view and model-check rules
lp-spef: $(LP_BUILD)/synth.v
	$(LP_MAKE) $(LP_BUILD)/views/$(DESIGN_TOP).spef

lp-handoff: $(LP_BUILD)/synth.v
	$(LP_MAKE) handoff

# Sign-off of the variant's layout, then its own checks. The frozen check compares with release
# 1.2's final layout, which is built first where it is missing.
LP_SIGNOFF_STATUS := $(LP_BUILD)/signoff_status.txt

lp-signoff: $(LP_BUILD)/synth.v $(ECO_BUILD)/6_final.odb
	$(LP_MAKE) gds final-image
	signoff run signoff/adccal_lp.toml -j $(or $(SIGNOFF_THREADS),$(LP_SIGNOFF_THREADS)) $(SIGNOFF_ARGS); echo "lp-signoff $$?" > $(LP_SIGNOFF_STATUS)
	$(MAKE) --no-print-directory lp-own-checks; echo "lp-own-checks $$?" >> $(LP_SIGNOFF_STATUS)
	@cat $(LP_SIGNOFF_STATUS); ! grep -qv ' 0$$' $(LP_SIGNOFF_STATUS)

endif

include lp/checks.mk
