# Equivalence with the RTL: eqcheck on jobs written by tools/equivalence.py

BUILD ?= build
TECH_TCL ?= $(BUILD)/tech/tech.tcl
SYNTH_DIR ?= $(BUILD)/synth
PNR_DIR ?= $(BUILD)/pnr
EQUIVALENCE ?= eqcheck --config

EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 3600
FINAL_DB ?= $(PNR_DIR)/8_place.odb
EQUIV_DESIGN ?= design.json
EQUIV_JOB = python3 tools/equivalence.py --design $(EQUIV_DESIGN) --tech $(TECH_TCL) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

# eqcheck refuses paths through the build link, so it runs in the resolved
# folder. Only exit 0 is a pass: 2 (no answer) can hide a real fault.
define eqcheck_in
status=5; cd "$$(realpath $(1))" && { status=0; \
	/usr/bin/time -o eqcheck.time -f "eqcheck: %e s, %M kB" timeout $$(($(EQUIV_BUDGET) + 600)) \
	$(EQUIVALENCE) job.yaml > eqcheck.out 2>&1 || status=$$?; \
	cat eqcheck.time; grep -m1 "Verdict:" eqcheck.out || tail -5 eqcheck.out; grep -m2 "Found difference for" eqcheck.out; }
endef

.PHONY: equiv-synth equiv-final equiv-fault equiv-final-fault

# Synthesized netlist, with the stages of its own run as hints
equiv-synth: $(SYNTH_DIR)/nqe.v
	$(EQUIV_JOB) --netlist $(SYNTH_DIR)/nqe.v --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR)/synth
	@$(call eqcheck_in,$(EQUIV_DIR)/synth); exit $$status

# Final netlist with stitched scan chains, checked in functional mode
$(EQUIV_DIR)/final.v: $(FINAL_DB)
	mkdir -p $(EQUIV_DIR)
	NETLIST_DB=$< NETLIST_FILE=$@ $(WRITE_NETLIST) > $(EQUIV_DIR)/final_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/final_netlist.log; exit 1; }

equiv-final: $(EQUIV_DIR)/final.v
	$(EQUIV_JOB) --scan --netlist $< --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR)/final
	@$(call eqcheck_in,$(EQUIV_DIR)/final); exit $$status

# A copy of the synthesized netlist whose cpl_credit driver has the wrong
# function must end as not equivalent (exit 1)
equiv-fault: $(SYNTH_DIR)/nqe.v
	python3 tools/equivalence.py --break-driver cpl_credit --netlist $< --broken $(EQUIV_DIR)/fault.v
	$(EQUIV_JOB) --netlist $(EQUIV_DIR)/fault.v --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR)/fault
	@$(call eqcheck_in,$(EQUIV_DIR)/fault); \
	if [ $$status -eq 1 ]; then echo "equiv-fault: the broken netlist was found not equivalent"; \
	else echo "equiv-fault: expected exit 1, got $$status"; exit 1; fi

# The same for the final netlist, under the job of equiv-final
equiv-final-fault: $(EQUIV_DIR)/final.v
	python3 tools/equivalence.py --break-driver cpl_credit --netlist $< --broken $(EQUIV_DIR)/final_fault.v
	$(EQUIV_JOB) --scan --netlist $(EQUIV_DIR)/final_fault.v --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR)/final_fault
	@$(call eqcheck_in,$(EQUIV_DIR)/final_fault); \
	if [ $$status -eq 1 ]; then echo "equiv-final-fault: the broken netlist was found not equivalent"; \
	else echo "equiv-final-fault: expected exit 1, got $$status"; exit 1; fi
