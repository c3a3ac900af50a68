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
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(TECH_TCL) tech/rc_fitted.tcl $(LIBS_SS) $(MACRO_LIBS) --value "$(SYNTH_MARGIN)"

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
	@$(STAMP) $$@ flow/$(2).tcl flow/setup.tcl tools/pnr_hook.tcl $(SDC_FUNC) $(TECH_TCL) tech/rc_fitted.tcl $(3)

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

# Checks on the layout: the scan chains are stitched again along the tree, so
# they are read from the final design
check-floorplan: $(PNR_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/final.def --chains $(PNR_DIR)/scan_chains_tree.rpt \
		--report $(PNR_DIR)/9_cts.rpt --tech $(TECH_TCL)

early: $(PNR_DIR)/8_place.odb
	signoff run signoff/nqe.toml -D build=$(BUILD) --early $(PNR_DIR)/8_place.def --out $(BUILD)/signoff/nqe.early

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(PNR_DIR)

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Stage margins, and the pre-route estimate against extraction of the routed block
CORRELATION_DIR := $(BUILD)/correlation
CORRELATION_DB ?= $(PNR_DIR)/13_finish.odb
CORRELATION_DEF ?= $(PNR_DIR)/final.def
CORRELATION_RC ?= tech/rc_fitted.tcl
CORRELATION_ESTIMATE ?= global_routing
CORRELATION_LAYOUT ?= $(CORRELATION_DEF)
RC_TOLERANCE ?= 0.03

.PHONY: correlation rc-fit rc-fit-check

margins: $(PNR_DIR)/9_cts.odb
	python3 scripts/margins.py --all-checkpoints --synth-log $(SYNTH_DIR)/synth.log \
		$(SYNTH_DIR)/synth.rpt $(PNR_DIR)/8_place.rpt $(PNR_DIR)/9_cts.rpt

$(CORRELATION_DIR)/extract.sha: $(CORRELATION_DEF) FORCE
	@mkdir -p $(CORRELATION_DIR)
	@$(STAMP) $@ $(CORRELATION_DEF) tech/correlate.tcl $(TECH_TCL)

# OpenRCX runs in the open tool, because the router's own extraction refuses a
# layout with shorts left in it.
$(CORRELATION_DIR)/extracted.spef $(CORRELATION_DIR)/wire.spef &: $(CORRELATION_DIR)/extract.sha $(CORRELATION_DEF)
	rm -f $(CORRELATION_DIR)/extracted.spef $(CORRELATION_DIR)/wire.spef
	env TECH_TCL=$(TECH_TCL) CORRELATION_STEP=extract CORRELATION_DIR=$(CORRELATION_DIR) ROUTED_DEF=$(CORRELATION_DEF) \
		timeout 1800 openroad -no_init -threads 4 -exit tech/correlate.tcl > $(CORRELATION_DIR)/extract.log 2>&1 \
		|| { tail -20 $(CORRELATION_DIR)/extract.log; exit 1; }

$(CORRELATION_DIR)/lengths.sha: $(CORRELATION_DB) FORCE
	@mkdir -p $(CORRELATION_DIR)
	@$(STAMP) $@ $(CORRELATION_DB) tech/correlate.tcl $(TECH_TCL) $(SDC_FUNC)

$(CORRELATION_DIR)/lengths/placement.spef: $(CORRELATION_DIR)/lengths.sha
	rm -rf $(CORRELATION_DIR)/lengths
	env CORRELATION_STEP=lengths CORRELATION_DIR=$(CORRELATION_DIR) ROUTED_DB=$(CORRELATION_DB) \
		$(LAYOUT) tech/correlate.tcl > $(CORRELATION_DIR)/lengths.log 2>&1 || { tail -20 $(CORRELATION_DIR)/lengths.log; exit 1; }

$(CORRELATION_DIR)/rc_fitted.tcl: $(CORRELATION_DIR)/wire.spef $(CORRELATION_DIR)/lengths/placement.spef tech/correlate.py $(TECH_TCL)
	python3 tech/correlate.py --def $(CORRELATION_DEF) --spef $(CORRELATION_DIR)/extracted.spef \
		--wire-spef $(CORRELATION_DIR)/wire.spef --lengths $(CORRELATION_DIR)/lengths --platform-rc $(TECH_DIR)/rc.tcl \
		--layout "$(CORRELATION_LAYOUT)" --out $@ > $(CORRELATION_DIR)/fit.rpt || { cat $(CORRELATION_DIR)/fit.rpt; rm -f $@; exit 1; }
	cat $(CORRELATION_DIR)/fit.rpt

# Refit on a layout, for example
#   make rc-fit CORRELATION_DB=.../13_finish.odb CORRELATION_DEF=.../final.def CORRELATION_LAYOUT="run 010, commit caf3608"
rc-fit: $(CORRELATION_DIR)/rc_fitted.tcl
	cp $< tech/rc_fitted.tcl

# The committed values and a new fit must agree, or the estimate moved
rc-fit-check: $(CORRELATION_DIR)/rc_fitted.tcl
	python3 scripts/rc_compare.py --tolerance $(RC_TOLERANCE) tech/rc_fitted.tcl $<

correlation: $(CORRELATION_DIR)/extracted.spef $(CORRELATION_DIR)/wire.spef $(CORRELATION_RC) $(CORRELATION_DB)
	rm -f $(CORRELATION_DIR)/estimated.spef $(CORRELATION_DIR)/estimated.slack $(CORRELATION_DIR)/extracted.slack
	env CORRELATION_STEP=compare CORRELATION_DIR=$(CORRELATION_DIR) ROUTED_DB=$(CORRELATION_DB) \
		CORRELATION_RC=$(CORRELATION_RC) CORRELATION_ESTIMATE=$(CORRELATION_ESTIMATE) \
		$(LAYOUT) tech/correlate.tcl > $(CORRELATION_DIR)/compare.log 2>&1 || { tail -20 $(CORRELATION_DIR)/compare.log; exit 1; }
	python3 scripts/correlation_check.py --def $(CORRELATION_DEF) \
		--estimated-spef $(CORRELATION_DIR)/estimated.spef --wire-spef $(CORRELATION_DIR)/wire.spef \
		--estimated-slack $(CORRELATION_DIR)/estimated.slack --extracted-slack $(CORRELATION_DIR)/extracted.slack

# Whole sign-off: the command on the final layout, then the project's own checks.
# The feed points of the IR-drop check are committed; a layout whose M9 straps moved
# fails here until they are written again.
.PHONY: signoff power-sources
power-sources: $(PNR_DIR)/final.def
	python3 scripts/power_sources.py $< --out $(BUILD)/nqe.power.toml
	cmp $(BUILD)/nqe.power.toml signoff/nqe.power.toml || { echo "power-sources: run scripts/power_sources.py again"; exit 1; }

# SIGNOFF_FLAGS takes the command's own options, such as --release or --record.
SIGNOFF_FLAGS ?=

signoff: gds power-sources
	signoff run signoff/nqe.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/nqe
	$(MAKE) checks

# The project's own checks on the final layout, after the sign-off command
.PHONY: checks unit-tests unit-tests-faults
checks: unit-tests unit-tests-faults
	$(MAKE) views views-check views-readback
	$(MAKE) clocks margins check-floorplan xcheck
	$(MAKE) equiv-final FINAL_DB=$(PNR_DIR)/final.odb
	$(MAKE) scan-shift SCAN_DB=$(PNR_DIR)/final.odb
	$(MAKE) correlation

# Unit testbenches of tag allocation, the CQ enable rule, the write unit's busy query, the SQ busy rule,
# the tags-and-posting and queue-and-fetch groups, the control units and the memory wrappers
TAG_ALLOC_FAULTS := double_return no_wrap mask_off refill_after_pop never_freed held_not_set
SQ_BUSY_FAULTS := busy-22 busy-0 refuse-off status-off busy-any enable-busy
TAGS_POST_BREAKS := free dispatch flush
QUEUE_FETCH_BREAKS := refusal arbitration completion grant_turns head_wrap fetch_rate
# Control faults as FAULT:CHECK, where CHECK is the bench check that must report the fault
CONTROL_FAULTS := group_top:irq_every_vector

unit-tests:
	tests/tag_alloc/run.sh rtl
	tests/cq_enable/run.sh rtl
	tests/write_busy/run.sh rtl
	tests/sq_busy/run.sh rtl
	tests/tags_post/run.sh
	tests/queue_fetch/run.sh
	tests/control/run
	tests/wrappers/run.sh

# Every planted fault must make its test fail
unit-tests-faults:
	@mkdir -p $(BUILD)/tag_alloc
	@for fault in $(TAG_ALLOC_FAULTS); do \
		if tests/tag_alloc/run.sh rtl $$fault > $(BUILD)/tag_alloc/$$fault.log 2>&1; then \
			echo "unit-tests-faults: tag_alloc fault $$fault was not caught"; exit 1; \
		fi; \
		echo "unit-tests-faults: tag_alloc fault $$fault caught"; \
	done
	@mkdir -p $(BUILD)/tags_post $(BUILD)/queue_fetch
	@for name in $(TAGS_POST_BREAKS); do \
		if tests/tags_post/run.sh +break=$$name > $(BUILD)/tags_post/break_$$name.log 2>&1; then \
			echo "unit-tests-faults: tags_post break $$name was not caught"; exit 1; \
		fi; \
		echo "unit-tests-faults: tags_post break $$name caught"; \
	done
	@for name in $(QUEUE_FETCH_BREAKS); do \
		if tests/queue_fetch/run.sh $$name > $(BUILD)/queue_fetch/break_$$name.log 2>&1; then \
			echo "unit-tests-faults: queue_fetch break $$name was not caught"; exit 1; \
		fi; \
		echo "unit-tests-faults: queue_fetch break $$name caught"; \
	done
	@mkdir -p $(BUILD)/control
	@for entry in $(CONTROL_FAULTS); do \
		fault=$${entry%%:*}; check=$${entry#*:}; log=$(BUILD)/control/fault_$$fault.log; \
		if tests/control/run fault $$fault +verilator+error+limit+100000 > $$log 2>&1; then \
			echo "unit-tests-faults: control fault $$fault was not caught"; exit 1; \
		fi; \
		if ! grep -q "^FAIL $$check:" $$log; then \
			echo "unit-tests-faults: control fault $$fault did not fail check $$check, see $$log"; exit 1; \
		fi; \
		echo "unit-tests-faults: control fault $$fault caught by $$check"; \
	done
	@mkdir -p $(BUILD)/sq_busy
	@for fault in $(SQ_BUSY_FAULTS); do \
		if tests/sq_busy/run.sh rtl $$fault > $(BUILD)/sq_busy/$$fault.log 2>&1; then \
			echo "unit-tests-faults: sq_busy fault $$fault was not caught"; exit 1; \
		fi; \
		echo "unit-tests-faults: sq_busy fault $$fault caught"; \
	done
