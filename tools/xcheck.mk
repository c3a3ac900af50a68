# Four-state check: no control output of nqe is unknown after reset (Poppy)

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_LIST ?= tests/xcheck/nqe_xcheck.f

.PHONY: xcheck xcheck-fault

xcheck:
	@mkdir -p $(XCHECK_DIR)
	timeout 900 $(SIMULATE) -f $(XCHECK_LIST) --top nqe_xcheck_tb --seed 1 > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -q "XCHECK PASS" $(XCHECK_DIR)/xcheck.log || { echo "xcheck: no XCHECK PASS line"; exit 1; }
	@tail -1 $(XCHECK_DIR)/xcheck.log

# The same run with both resets left unknown must fail
xcheck-fault:
	@mkdir -p $(XCHECK_DIR)
	! timeout 900 $(SIMULATE) -f $(XCHECK_LIST) --top nqe_xcheck_tb --seed 1 +no_reset > $(XCHECK_DIR)/xcheck_fault.log 2>&1
