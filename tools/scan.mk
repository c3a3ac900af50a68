# Scan shift simulation of the stitched netlist in poppy

BUILD ?= build
TECH_TCL ?= $(BUILD)/tech/tech.tcl
PNR_DIR ?= $(BUILD)/pnr

SCAN_DIR := $(BUILD)/scan
SCAN_DB ?= $(PNR_DIR)/8_place.odb
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains_tree.rpt
SCAN_TIME_LIMIT ?= 1800

# Netlist of a database, which only laypnr reads
WRITE_NETLIST = env TECH_TCL=$(TECH_TCL) timeout 600 laypnr -threads 1 -exit tests/scan/write_netlist.tcl

# Four states, so that a flop still at its power-up x shows as x; the cell
# models run without their specify blocks, as zero-delay logic.
SCAN_SIMULATE = poppy sim --top tb_scan -nospecify --threads 4

.PHONY: scan-shift scan-shift-fault

$(SCAN_DIR)/nqe.v: $(SCAN_DB)
	mkdir -p $(SCAN_DIR)
	NETLIST_DB=$< NETLIST_FILE=$@ $(WRITE_NETLIST) > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }

scan-shift: $(SCAN_DIR)/nqe.v $(SCAN_CHAINS)
	python3 tests/scan/run.py --netlist $< --chains $(SCAN_CHAINS) --tech $(TECH_TCL) --out $(SCAN_DIR)/shift \
		--simulate "$(SCAN_SIMULATE)" --timeout $(SCAN_TIME_LIMIT)

# A copy with scan_in[0] and scan_in[1] swapped must fail on chains 0 and 1 alone
scan-shift-fault: $(SCAN_DIR)/nqe.v $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)/fault
	sed -e 's/(scan_in\[0\])/(scan_in_swap)/' -e 's/(scan_in\[1\])/(scan_in[0])/' -e 's/(scan_in_swap)/(scan_in[1])/' \
		$< > $(SCAN_DIR)/fault/nqe.v
	test "$$(diff $< $(SCAN_DIR)/fault/nqe.v | grep -c '^>')" -eq 2 || { echo "scan-shift-fault: the swap did not take"; exit 1; }
	python3 tests/scan/run.py --netlist $(SCAN_DIR)/fault/nqe.v --chains $(SCAN_CHAINS) --tech $(TECH_TCL) --out $(SCAN_DIR)/fault \
		--simulate "$(SCAN_SIMULATE)" --timeout $(SCAN_TIME_LIMIT) --expect-fail 0,1
