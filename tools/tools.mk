# Tool commands: gatesyn (synthesis), laypnr (place and route), poppy (simulation), eqcheck (equivalence)

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
STAGE_TIME_LIMIT ?= 3h

# Synthesis: tools/synth.tcl reads its settings from the words after the script
SYNTH_MARGIN := 0.12
SYNTHESIZE = timeout $(STAGE_TIME_LIMIT) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	$(TECH_TCL) $(SDC_FUNC) $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_MARGIN)

# Place and route: one stage script a call, settings passed in the environment
LAYOUT = env TECH_TCL=$(TECH_TCL) PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC_FUNC) NETLIST=$(SYNTH_DIR)/nqe.v PNR_HOOK=tools/pnr_hook.tcl \
	timeout $(STAGE_TIME_LIMIT) laypnr -threads $(PNR_THREADS) -exit

# Simulation and equivalence
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config
