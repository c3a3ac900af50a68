# nqe: technology set-up, synthesis and layout through placement

BUILD := build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
TECH_TCL := $(TECH_DIR)/tech.tcl
SDC_FUNC := constraints/nqe_func.sdc
SDC_SHIFT := constraints/nqe_shift.sdc

include tools/tools.mk
include tools/equivalence.mk
include tools/scan.mk
include tools/xcheck.mk
-include protocol/model.mk
-include $(TECH_DIR)/tech.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# A stage runs again when the hash of its inputs changes, not their dates
STAMP = python3 scripts/stamp.py

.PHONY: tech synth floorplan pins scan_swap taps pdn global_place scan_stitch place margins early check-floorplan clean FORCE

# Technology set-up
tech: $(TECH_TCL)

$(TECH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ tech/setup.py --value "$(FLOW_HOME)"

$(TECH_TCL) $(TECH_DIR)/tech.mk &: $(TECH_DIR)/inputs.sha
	python3 tech/setup.py --out $(TECH_DIR)

# Synthesis
synth: $(SYNTH_DIR)/nqe.v

$(SYNTH_DIR)/inputs.sha: $(TECH_TCL) FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(TECH_TCL) $(LIBS_SS) $(MACRO_LIBS) --value "$(SYNTH_MARGIN)"

$(SYNTH_DIR)/nqe.v: $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	/usr/bin/time -o $(SYNTH_DIR)/synth.time -f "synth: %e s, %M kB" $(SYNTHESIZE) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_count.py $(SYNTH_DIR)/cell_usage.rpt > $(SYNTH_DIR)/units.rpt
	python3 scripts/margins.py --note --synth-log $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/synth.rpt

# Layout stages, each from the database of the one before
define stage
$(2): $(PNR_DIR)/$(1).odb

$(PNR_DIR)/$(1).sha: $(3) FORCE
	@mkdir -p $(PNR_DIR)
	@$(STAMP) $$@ flow/$(2).tcl flow/setup.tcl tools/pnr_hook.tcl $(SDC_FUNC) $(TECH_TCL) $(3)

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha
	/usr/bin/time -o $(PNR_DIR)/$(1).time -f "$(2): %e s, %M kB" $(LAYOUT) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }
	python3 scripts/margins.py --note $(PNR_DIR)/$(1).rpt
endef

$(eval $(call stage,1_floorplan,floorplan,$(SYNTH_DIR)/nqe.v))
$(eval $(call stage,2_pins,pins,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call stage,3_scan_swap,scan_swap,$(PNR_DIR)/2_pins.odb))
$(eval $(call stage,4_taps,taps,$(PNR_DIR)/3_scan_swap.odb))
$(eval $(call stage,5_pdn,pdn,$(PNR_DIR)/4_taps.odb))
$(eval $(call stage,6_global_place,global_place,$(PNR_DIR)/5_pdn.odb))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(PNR_DIR)/6_global_place.odb))
$(eval $(call stage,8_place,place,$(PNR_DIR)/7_scan_stitch.odb))

# Clock trees, routing, fill, GDS, views and pictures
include flow/back_end.mk

# Checks on the placed design
# The checkpoints are held to their setup margins: 12% of the period at
# synthesis, 8% at placement.
margins: $(PNR_DIR)/8_place.odb
	python3 scripts/margins.py --synth-log $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/synth.rpt $(PNR_DIR)/8_place.rpt

check-floorplan: $(PNR_DIR)/8_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/8_place.def --chains $(PNR_DIR)/scan_chains.rpt \
		--report $(PNR_DIR)/8_place.rpt --tech $(TECH_TCL)

early: $(PNR_DIR)/8_place.odb
	signoff run signoff/nqe.toml --early $(PNR_DIR)/8_place.def

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(PNR_DIR)

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh
