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

# Settings of the ECO's repair round on the routed database
ECO_HOOK := tools/eco_hook.tcl

# Simulation and equivalence
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config

# Synthesis of the logic that a functional ECO adds, from its own module and budget
CONE_THREADS ?= 4
SYNTHESIZE_CONE = timeout $(STAGE_TIME_LIMIT) gatesyn --top $(CONE_TOP) $(foreach lib,$(LIBS_SS),--lib $(lib)) \
	$(foreach cell,$(SYNTH_DONT_USE),--dont-use $(cell)) --same-polarity --threads $(CONE_THREADS) --sdc $(CONE_SDC)
