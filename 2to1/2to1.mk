# Release 1.5: the 2:1 derivative (adccal_2to1), release 1.4's block at 1.0 GHz in a 2:1 die of
# 197.64 x 98.82 um with its own floorplan, pins, power grid and clock tree

DERIV_LEVEL := adccal_2to1
DERIV_BUILD := build/adccal_2to1
DERIV_SIGNOFF_THREADS := 8

# The variant's synthesized netlist of release 1.6, by its SHA-256 in R61: the derivative starts
# from it
DERIV_NETLIST_SHA256 := df52b161f6e124dc95c5491ddef175a9addad44b488bbfa6962b7b5813e815a9

# The base's stage rules, run by a sub-make that reads 2to1/config.mk. The netlist is release
# 1.4's, taken as built there.
DERIV_MAKE = $(MAKE) --no-print-directory VARIANT=$(DERIV_LEVEL) -o $(DERIV_BUILD)/synth.v

.PHONY: 2to1-synth 2to1-netlist-check 2to1-floorplan 2to1-global 2to1-place 2to1-cts 2to1-grt \
        2to1-route 2to1-eco 2to1-finish 2to1-gds 2to1-final-image 2to1-images 2to1-ci-flow \
        2to1-path-classes 2to1-spef 2to1-handoff 2to1-signoff 2to1-own-checks 2to1-own-checks-fails \
        2to1-floorplan-fails

ifeq ($(VARIANT),)

# Release 1.4's netlist, with its synthesis log, cell counts and stages for the log check and the
# proof, compared on every call and copied only where their content differs, so that the stages
# behind it see the same input
$(DERIV_BUILD)/synth.v: $(LP_BUILD)/synth.v FORCE
	@mkdir -p $(DERIV_BUILD)
	@for file in synth.log synth_cells.txt; do \
	    cmp -s $(LP_BUILD)/$$file $(DERIV_BUILD)/$$file || cp $(LP_BUILD)/$$file $(DERIV_BUILD)/$$file; \
	done
	@diff -r -q $(LP_BUILD)/synth_stages $(DERIV_BUILD)/synth_stages > /dev/null 2>&1 \
	    || { rm -rf $(DERIV_BUILD)/synth_stages; cp -r $(LP_BUILD)/synth_stages $(DERIV_BUILD)/synth_stages; }
	cmp -s $< $@ || cp $< $@

2to1-synth: $(DERIV_BUILD)/synth.v

# The derivative's netlist against the variant's, by hash
2to1-netlist-check: $(DERIV_BUILD)/synth.v
	@sha=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sha" = "$(DERIV_NETLIST_SHA256)" ]; then \
	    echo "PASS: $< equals the variant's synthesized netlist ($$sha)"; \
	else \
	    echo "FAIL: $< has SHA-256 $$sha, the variant's is $(DERIV_NETLIST_SHA256)"; exit 1; \
	fi

2to1-floorplan: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) $(DERIV_BUILD)/2_floorplan.odb

2to1-global: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) global

2to1-place: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) place

2to1-cts: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) cts

2to1-grt: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) grt

2to1-route: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) route

2to1-eco: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) eco

2to1-finish: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) finish

2to1-gds: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) gds

2to1-final-image: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) final-image

# The derivative's pictures beside the others in runs/
2to1-images: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) $(DERIV_BUILD)/floorplan.png $(DERIV_BUILD)/final.png
	convert $(DERIV_BUILD)/floorplan.png -colors 64 runs/floorplan_2to1.png
	convert $(DERIV_BUILD)/final.png -colors 64 runs/layout_2to1.png

# Continuous integration: the derivative's lock and design checks, and its flow through global
# placement from release 1.4's netlist with the flow checks, the floorplan check and its two faults,
# the proof against release 1.4's RTL and the early sign-off. Its function checks are release
# 1.4's on the same RTL, which lp-verify runs.
2to1-ci-flow: $(DERIV_BUILD)/synth.v
	signoff run signoff/adccal_2to1.toml --only lock,design -j 2 --out build/signoff/ci_2to1
	$(MAKE) --no-print-directory 2to1-netlist-check
	$(DERIV_MAKE) global
	$(DERIV_MAKE) ci-checks
	$(DERIV_MAKE) check-floorplan CHECK_DEF=$(DERIV_BUILD)/3_1_global.def
	$(MAKE) --no-print-directory 2to1-floorplan-fails
	$(DERIV_MAKE) equiv RTL_DIR=$(LP_SOURCES)/rtl RTL_FILES="$(LP_RTL_FILES)"
	signoff run signoff/adccal_2to1.toml --early $(DERIV_BUILD)/3_1_global.def

# Worst setup slack by class of path on a stage of the derivative, for the closure record
DERIV_STAGE ?= 3_place

2to1-path-classes:
	@mkdir -p $(DERIV_BUILD)/path_classes
	CHECK_LAYOUT=$(DERIV_BUILD)/$(DERIV_STAGE).odb CHECK_CORNER=SS CHECK_SDC=$(FLOW_SDC) \
	$(PNR_RUN) -log $(DERIV_BUILD)/path_classes/$(DERIV_STAGE).log \
	    scripts/path_classes.tcl > /dev/null 2>&1 || { tail -5 $(DERIV_BUILD)/path_classes/$(DERIV_STAGE).log; exit 1; }
	@sed -n '/^Worst setup slack by class/,$$p' $(DERIV_BUILD)/path_classes/$(DERIV_STAGE).log | grep -v "^\[" \
	    | tee $(DERIV_BUILD)/path_classes/$(DERIV_STAGE).txt

# Hand-off views and set of the derivative, with the base's view and model-check rules
2to1-spef: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) $(DERIV_BUILD)/views/$(DESIGN_TOP).spef

2to1-handoff: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) handoff

# Sign-off of the derivative's layout, then its own checks
DERIV_SIGNOFF_STATUS := $(DERIV_BUILD)/signoff_status.txt

2to1-signoff: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) gds final-image
	signoff run signoff/adccal_2to1.toml -j $(or $(SIGNOFF_THREADS),$(DERIV_SIGNOFF_THREADS)) $(SIGNOFF_ARGS); echo "2to1-signoff $$?" > $(DERIV_SIGNOFF_STATUS)
	$(MAKE) --no-print-directory 2to1-own-checks; echo "2to1-own-checks $$?" >> $(DERIV_SIGNOFF_STATUS)
	@cat $(DERIV_SIGNOFF_STATUS); ! grep -qv ' 0$$' $(DERIV_SIGNOFF_STATUS)

# Own checks of the derivative's final layout and hand-off SPEF: release 1.4's, run in the base's
# make, since a make with the derivative's settings would rebuild the layout under the checks'
# files. The floorplan check goes through the derivative's make, so that it judges its own outline
# and regions. The port registers' arrival is the derivative's own, so their skew is bounded and
# their arrival reported.
DERIV_CHECK_DIR := build/checks_2to1
DERIV_FINAL := $(DERIV_BUILD)/6_final
DERIV_OWN_CHECKS := $(patsubst floorplan,2to1-floorplan-check,$(LP_OWN_CHECKS))
DERIV_OWN_ARGS = OWN_NETLIST=$(DERIV_FINAL).v OWN_DEF=$(DERIV_FINAL).def \
                 OWN_LAYOUT=$(DERIV_FINAL).odb OWN_SYNTH=$(DERIV_BUILD)/synth.v \
                 OWN_SPEF=$(DERIV_BUILD)/views/$(DESIGN_TOP).spef OWN_DIR=$(DERIV_CHECK_DIR) \
                 ECO_NETLIST=$(DERIV_FINAL).v ECO_RESET_TB=$(LP_RESET_TB) LP_NETLIST=$(DERIV_FINAL).v \
                 LP_CHECK_DIR=$(DERIV_CHECK_DIR)/lp

2to1-own-checks: 2to1-spef $(LP_SOURCES)/applied
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) own-checks OWN_CHECKS="$(DERIV_OWN_CHECKS)" $(DERIV_OWN_ARGS)

endif

include 2to1/checks.mk
