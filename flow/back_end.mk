# Layout after placement: clock trees, routing, ECO, fill, GDS, hand-off views and pictures

HANDOFF_DIR := $(BUILD)/handoff
ROUTE_THREADS ?= 8
PICTURE = env QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_TCL) timeout 1200 openroad -no_init -exit flow/picture.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CLOCK_CORNERS := ss tt ff
CLOCK_MODES := func shift

# Every stage from the tree on times both modes
export SHIFT_SDC_FILE := $(SDC_SHIFT)

.PHONY: cts global_route route eco finish gds views pictures clocks stage-clocks back-end readme-picture

$(eval $(call stage,9_cts,cts,$(PNR_DIR)/8_place.odb $(SDC_SHIFT)))
$(eval $(call stage,10_global_route,global_route,$(PNR_DIR)/9_cts.odb $(SDC_SHIFT)))
$(eval $(call stage,11_route,route,$(PNR_DIR)/10_global_route.odb $(SDC_SHIFT)))
$(eval $(call stage,12_eco,eco,$(PNR_DIR)/11_route.odb $(SDC_SHIFT)))
$(eval $(call stage,13_finish,finish,$(PNR_DIR)/12_eco.odb $(SDC_SHIFT)))

# Detailed routing gets more threads than the other stages
$(PNR_DIR)/11_route.odb $(PNR_DIR)/12_eco.odb: PNR_THREADS = $(ROUTE_THREADS)

# Final layout
$(PNR_DIR)/final.def: $(PNR_DIR)/13_finish.odb
	@test -f $@ || { echo "finish: $@ was not written"; exit 1; }

gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py $(TECH_DIR)/tech.mk
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(TECH_DIR)/tech.mk --out $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -5 $(PNR_DIR)/gds.log; exit 1; }
	@tail -1 $(PNR_DIR)/gds.log

# Hand-off views: GDS, LEF, netlists, SPEF, the SDC of each mode and a model
# for each corner, each model in a session with only its corner loaded
VIEWS_DIR := $(BUILD)/views
VIEWS_FLOP := DFFHQNx1_ASAP7_75t_L
VIEWS_TOLERANCE := 2
VIEWS_LISTED := rst_n,ring_rst_n
VIEWS_SPEF := $(foreach corner,ss tt ff,$(HANDOFF_DIR)/nqe_$(corner).spef)
VIEWS = env HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_FLOP=$(VIEWS_FLOP)

.PHONY: views-check

views: $(HANDOFF_DIR)/nqe.gds $(HANDOFF_DIR)/nqe.lef $(HANDOFF_DIR)/nqe.v $(HANDOFF_DIR)/nqe_power.v $(VIEWS_SPEF) \
	$(foreach corner,ss tt ff,$(HANDOFF_DIR)/nqe_$(corner).lib) $(foreach mode,func shift,$(HANDOFF_DIR)/nqe_$(mode).sdc)

$(HANDOFF_DIR)/nqe.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(VIEWS_SPEF) &: $(PNR_DIR)/final.def flow/views.tcl
	@mkdir -p $(HANDOFF_DIR) $(VIEWS_DIR)
	$(VIEWS) VIEW_ROLE=parasitics TECH_TCL=$(TECH_TCL) PNR_DIR=$(PNR_DIR) \
		timeout 1800 openroad -no_init -threads 4 -exit flow/views.tcl > $(VIEWS_DIR)/spef.log 2>&1 || { tail -20 $(VIEWS_DIR)/spef.log; exit 1; }

$(HANDOFF_DIR)/nqe.lef $(HANDOFF_DIR)/nqe.v $(HANDOFF_DIR)/nqe_power.v &: $(PNR_DIR)/13_finish.odb flow/views.tcl
	@mkdir -p $(HANDOFF_DIR) $(VIEWS_DIR)
	$(VIEWS) VIEW_ROLE=layout $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/layout.log 2>&1 || { tail -20 $(VIEWS_DIR)/layout.log; exit 1; }

$(HANDOFF_DIR)/nqe_%.sdc: $(PNR_DIR)/13_finish.odb $(HANDOFF_DIR)/nqe_ss.spef flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(VIEWS) VIEW_ROLE=constraints VIEW_MODE=$* VIEW_CORNER=ss $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/nqe_%.lib: $(PNR_DIR)/13_finish.odb $(HANDOFF_DIR)/nqe_%.spef $(HANDOFF_DIR)/nqe_func.sdc flow/views.tcl $(SDC_FUNC)
	$(VIEWS) VIEW_ROLE=model VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/model_$*.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/model_$*.log

# Read-back: LEF and models in a fresh session, and the model of each corner in
# a wrapper with a flop on every port bit against the flat block's port timing
CHECK_MODEL_SS ?= $(HANDOFF_DIR)/nqe_ss.lib
CHECK_MODEL_FF ?= $(HANDOFF_DIR)/nqe_ff.lib

$(VIEWS_DIR)/nqe_%.ports: $(PNR_DIR)/13_finish.odb $(HANDOFF_DIR)/nqe_%.spef flow/views.tcl scripts/port_timing.tcl $(SDC_FUNC)
	$(VIEWS) VIEW_ROLE=ports VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/ports_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/ports_$*.log; exit 1; }

$(VIEWS_DIR)/wrapper.v: $(HANDOFF_DIR)/nqe.v $(VIEWS_DIR)/nqe_ss.ports scripts/views_wrapper.py
	python3 scripts/views_wrapper.py --netlist $< --ports $(VIEWS_DIR)/nqe_ss.ports --flop $(VIEWS_FLOP) --out $@

views-check: views $(VIEWS_DIR)/wrapper.v $(VIEWS_DIR)/nqe_ss.ports $(VIEWS_DIR)/nqe_ff.ports
	rm -f $(VIEWS_DIR)/load.log $(VIEWS_DIR)/wrapper_ss.ports $(VIEWS_DIR)/wrapper_ff.ports
	env TECH_TCL=$(TECH_TCL) HANDOFF_DIR=$(HANDOFF_DIR) \
		timeout 600 openroad -no_init -threads 4 -exit scripts/load_views.tcl > $(VIEWS_DIR)/load.log 2>&1 || { tail -20 $(VIEWS_DIR)/load.log; exit 1; }
	env TECH_TCL=$(TECH_TCL) HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECK_CORNER=ss CHECK_MODEL=$(CHECK_MODEL_SS) \
		timeout 900 sta -no_init -threads 4 -exit scripts/check_views.tcl > $(VIEWS_DIR)/check_ss.log 2>&1 || { tail -20 $(VIEWS_DIR)/check_ss.log; exit 1; }
	env TECH_TCL=$(TECH_TCL) HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECK_CORNER=ff CHECK_MODEL=$(CHECK_MODEL_FF) \
		timeout 900 sta -no_init -threads 4 -exit scripts/check_views.tcl > $(VIEWS_DIR)/check_ff.log 2>&1 || { tail -20 $(VIEWS_DIR)/check_ff.log; exit 1; }
	python3 scripts/check_views.py --load-log $(VIEWS_DIR)/load.log --tolerance $(VIEWS_TOLERANCE) --listed $(VIEWS_LISTED) \
		--corner ss $(VIEWS_DIR)/nqe_ss.ports $(VIEWS_DIR)/wrapper_ss.ports \
		--corner ff $(VIEWS_DIR)/nqe_ff.ports $(VIEWS_DIR)/wrapper_ff.ports > $(VIEWS_DIR)/check.rpt; \
		status=$$?; cat $(VIEWS_DIR)/check.rpt; exit $$status

# Read-back of the GDS against the final DEF, of each corner's SPEF onto the
# netlist and of each mode's SDC, each in a session of its own
READBACK_MACROS := 23
READBACK_CLOCKS := clk,ring_clk
READBACK_SDC_CORNER := ss
READBACK_TOOL = env TECH_TCL=$(TECH_TCL) HANDOFF_DIR=$(HANDOFF_DIR) timeout 900 openroad -no_init -threads 4 -exit
READBACK_GDS = $(KLAYOUT_PYTHON) scripts/readback_gds.py --def $(PNR_DIR)/final.def --tech $(TECH_TCL)
# In shift mode scan_en holds the SE pin of every clock gate at 1, and OpenSTA
# then passes no rising edge through the gate. The registers and macros behind
# such a gate, and the pins whose every startpoint is one of them, show as
# unconstrained. The timing session marks these as gated, and the check accepts
# them only in the modes named here, because the sign-off command times these
# gates itself (its constrained and sdc checks pass in shift mode). Any other
# unconstrained endpoint fails unless a MODE:PATTERN entry of READBACK_LISTED
# names it, each pattern required to match.
READBACK_GATED_MODES := shift
READBACK_LISTED :=
READBACK_CHECK = python3 scripts/readback_check.py --macros $(READBACK_MACROS) --clocks $(READBACK_CLOCKS) \
	$(foreach mode,$(READBACK_GATED_MODES),--gated $(mode)) $(foreach entry,$(READBACK_LISTED),--listed $(entry))
READBACK_ARGUMENTS = --gds $(VIEWS_DIR)/readback_gds --spef $(foreach corner,ss tt ff,$(VIEWS_DIR)/readback_spef_$(corner)) \
	--sdc $(foreach mode,func shift,$(VIEWS_DIR)/readback_sdc_$(mode))

.PHONY: views-readback views-readback-gds-fault views-readback-spef-fault views-readback-sdc-fault

$(VIEWS_DIR)/readback_gds.rpt: $(HANDOFF_DIR)/nqe.gds $(PNR_DIR)/final.def scripts/readback_gds.py $(TECH_TCL)
	@mkdir -p $(VIEWS_DIR)
	$(READBACK_GDS) --gds $< --report $@ > $(VIEWS_DIR)/readback_gds.log 2>&1 || { tail -20 $(VIEWS_DIR)/readback_gds.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/readback_spef_%.rpt: $(HANDOFF_DIR)/nqe.v $(HANDOFF_DIR)/nqe_%.spef scripts/readback_timing.tcl $(TECH_TCL)
	@mkdir -p $(VIEWS_DIR)
	env READBACK_VIEW=spef READBACK_CORNER=$* READBACK_INPUT=$(HANDOFF_DIR)/nqe_$*.spef READBACK_REPORT=$@ \
		$(READBACK_TOOL) scripts/readback_timing.tcl > $(VIEWS_DIR)/readback_spef_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/readback_spef_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/readback_sdc_%.rpt: $(HANDOFF_DIR)/nqe.v $(HANDOFF_DIR)/nqe_%.sdc scripts/readback_timing.tcl $(TECH_TCL)
	@mkdir -p $(VIEWS_DIR)
	env READBACK_VIEW=sdc READBACK_CORNER=$(READBACK_SDC_CORNER) READBACK_INPUT=$(HANDOFF_DIR)/nqe_$*.sdc READBACK_REPORT=$@ \
		$(READBACK_TOOL) scripts/readback_timing.tcl > $(VIEWS_DIR)/readback_sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/readback_sdc_$*.log; rm -f $@; exit 1; }

views-readback: views $(VIEWS_DIR)/readback_gds.rpt $(foreach corner,ss tt ff,$(VIEWS_DIR)/readback_spef_$(corner).rpt) \
	$(foreach mode,func shift,$(VIEWS_DIR)/readback_sdc_$(mode).rpt) scripts/readback_check.py
	$(READBACK_CHECK) $(READBACK_ARGUMENTS) > $(VIEWS_DIR)/readback.rpt; status=$$?; cat $(VIEWS_DIR)/readback.rpt; exit $$status

# Broken copies of the views, on which the read-back must fail with the
# expected complaint. A session that stops on a broken copy leaves its exit
# status in its log, which the check counts as a failure.
READBACK_FAULT_DIR = $(VIEWS_DIR)/readback_fault
READBACK_FAULT_MACRO := u_registers.u_queue_context.u_memory1
READBACK_FAULT_NET := cpl_credit
READBACK_FAULT_PORT := cmd_ready
READBACK_FAULT_GATE := u_axi_write.g_queue[0].g_slice[0].u_clock_gate.u_icg

# GDS and DEF of another layout of the same outline, such as the layout an ECO
# started from. The GDS fault rule stops when either is not given.
READBACK_OTHER_GDS ?=
READBACK_OTHER_DEF ?=

define readback_expect_failure
$(READBACK_CHECK) $(2) > $(READBACK_FAULT_DIR)/$(1).rpt; status=$$?; cat $(READBACK_FAULT_DIR)/$(1).rpt; \
if [ $$status -eq 1 ] && grep -q -- "$(3)" $(READBACK_FAULT_DIR)/$(1).rpt; then echo "$(1): the broken copy failed the read-back"; \
else echo "$(1): expected exit 1 and a line with '$(3)', got exit $$status"; exit 1; fi
endef

views-readback-gds-fault: $(HANDOFF_DIR)/nqe.gds $(PNR_DIR)/final.def
	@test -f "$(READBACK_OTHER_GDS)" -a -f "$(READBACK_OTHER_DEF)" || \
		{ echo "views-readback-gds-fault: READBACK_OTHER_GDS and READBACK_OTHER_DEF must name the GDS and DEF of another layout of this outline"; exit 1; }
	@mkdir -p $(READBACK_FAULT_DIR)
	$(READBACK_GDS) --gds $< --drop $(READBACK_FAULT_MACRO) --copy $(READBACK_FAULT_DIR)/nqe.gds
	$(READBACK_GDS) --gds $(READBACK_FAULT_DIR)/nqe.gds --report $(READBACK_FAULT_DIR)/gds.rpt \
		> $(READBACK_FAULT_DIR)/gds.log 2>&1 || echo "readback: exit status $$?" >> $(READBACK_FAULT_DIR)/gds.log
	$(READBACK_GDS) --gds $(READBACK_OTHER_GDS) --report $(READBACK_FAULT_DIR)/gds_other.rpt \
		> $(READBACK_FAULT_DIR)/gds_other.log 2>&1 || echo "readback: exit status $$?" >> $(READBACK_FAULT_DIR)/gds_other.log
	$(KLAYOUT_PYTHON) scripts/readback_gds.py --def $(READBACK_OTHER_DEF) --tech $(TECH_TCL) --gds $< --report $(READBACK_FAULT_DIR)/def_other.rpt \
		> $(READBACK_FAULT_DIR)/def_other.log 2>&1 || echo "readback: exit status $$?" >> $(READBACK_FAULT_DIR)/def_other.log
	@$(call readback_expect_failure,gds_check,--gds $(READBACK_FAULT_DIR)/gds,FAIL gds: macro $(READBACK_FAULT_MACRO) )
	@$(call readback_expect_failure,gds_other_check,--gds $(READBACK_FAULT_DIR)/gds_other,is not the layout of)
	@$(call readback_expect_failure,def_other_check,--gds $(READBACK_FAULT_DIR)/def_other,is not the layout of)

views-readback-spef-fault: $(HANDOFF_DIR)/nqe.v $(HANDOFF_DIR)/nqe_ss.spef
	@mkdir -p $(READBACK_FAULT_DIR)
	python3 scripts/readback_fault.py spef --net $(READBACK_FAULT_NET) $(HANDOFF_DIR)/nqe_ss.spef $(READBACK_FAULT_DIR)/nqe_ss.spef
	env READBACK_VIEW=spef READBACK_CORNER=ss READBACK_INPUT=$(READBACK_FAULT_DIR)/nqe_ss.spef READBACK_REPORT=$(READBACK_FAULT_DIR)/spef_ss.rpt \
		$(READBACK_TOOL) scripts/readback_timing.tcl > $(READBACK_FAULT_DIR)/spef_ss.log 2>&1 || echo "readback: exit status $$?" >> $(READBACK_FAULT_DIR)/spef_ss.log
	@$(call readback_expect_failure,spef_check,--spef $(READBACK_FAULT_DIR)/spef_ss,drives net $(READBACK_FAULT_NET) with)

# In shift mode the clock of ring_clk is left out, and separately the clock arc
# of one open clock gate is disabled. The registers of ring_clk and those behind
# that gate lose their clock for a reason other than scan_en, so they must fail
# as unconstrained and must not pass as gated. Each shift copy keeps the name
# nqe_shift.sdc in a folder of its own, because the check takes the mode from it.
READBACK_FAULT_RING := unconstrained endpoints ring_out_data
READBACK_FAULT_GATED := unconstrained endpoints u_axi_write.queue

views-readback-sdc-fault: $(HANDOFF_DIR)/nqe.v $(HANDOFF_DIR)/nqe_func.sdc $(HANDOFF_DIR)/nqe_shift.sdc
	@mkdir -p $(foreach fault,func_clock func_port shift_clock shift_gate,$(READBACK_FAULT_DIR)/$(fault))
	python3 scripts/readback_fault.py sdc --drop-clock ring_clk $(HANDOFF_DIR)/nqe_func.sdc $(READBACK_FAULT_DIR)/func_clock/nqe_func.sdc
	python3 scripts/readback_fault.py sdc --misspell $(READBACK_FAULT_PORT)=$(READBACK_FAULT_PORT)x $(HANDOFF_DIR)/nqe_func.sdc $(READBACK_FAULT_DIR)/func_port/nqe_func.sdc
	python3 scripts/readback_fault.py sdc --drop-clock ring_clk $(HANDOFF_DIR)/nqe_shift.sdc $(READBACK_FAULT_DIR)/shift_clock/nqe_shift.sdc
	{ cat $(HANDOFF_DIR)/nqe_shift.sdc; echo 'set_disable_timing -from CLK -to GCLK [get_cells {$(READBACK_FAULT_GATE)}]'; } \
		> $(READBACK_FAULT_DIR)/shift_gate/nqe_shift.sdc
	for fault in func_clock func_port shift_clock shift_gate; do \
		env READBACK_VIEW=sdc READBACK_CORNER=$(READBACK_SDC_CORNER) READBACK_INPUT=$(READBACK_FAULT_DIR)/$$fault/nqe_$${fault%_*}.sdc \
			READBACK_REPORT=$(READBACK_FAULT_DIR)/sdc_$$fault.rpt $(READBACK_TOOL) scripts/readback_timing.tcl \
			> $(READBACK_FAULT_DIR)/sdc_$$fault.log 2>&1 || echo "readback: exit status $$?" >> $(READBACK_FAULT_DIR)/sdc_$$fault.log; \
	done
	@$(call readback_expect_failure,sdc_clock_check,--sdc $(READBACK_FAULT_DIR)/sdc_func_clock,expected clk ring_clk)
	@$(call readback_expect_failure,sdc_port_check,--sdc $(READBACK_FAULT_DIR)/sdc_func_port,$(READBACK_FAULT_PORT)x)
	@$(call readback_expect_failure,sdc_shift_clock_check,--sdc $(READBACK_FAULT_DIR)/sdc_shift_clock,$(READBACK_FAULT_RING))
	@$(call readback_expect_failure,sdc_shift_gate_check,--sdc $(READBACK_FAULT_DIR)/sdc_shift_gate,$(READBACK_FAULT_GATED))

# Pictures of the placed and the routed layout, the placement density and the congestion map of the global route
pictures: $(PNR_DIR)/placed.png $(PNR_DIR)/routed.png $(PNR_DIR)/congestion.png $(PNR_DIR)/density.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/8_place.odb flow/picture.tcl
	env PICTURE_VIEW=placed PICTURE_DEF=$(PNR_DIR)/8_place.def PICTURE_PNG=$@ $(PICTURE) > $(PNR_DIR)/placed_picture.log 2>&1 || { tail -5 $(PNR_DIR)/placed_picture.log; exit 1; }

$(PNR_DIR)/routed.png: $(PNR_DIR)/final.def flow/picture.tcl
	env PICTURE_VIEW=routed PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) > $(PNR_DIR)/routed_picture.log 2>&1 || { tail -5 $(PNR_DIR)/routed_picture.log; exit 1; }

$(PNR_DIR)/congestion.png: $(PNR_DIR)/10_global_route.odb flow/picture.tcl
	env PICTURE_VIEW=congestion PICTURE_DEF=$(PNR_DIR)/10_global_route.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 $(PICTURE) > $(PNR_DIR)/congestion_picture.log 2>&1 || { tail -5 $(PNR_DIR)/congestion_picture.log; exit 1; }

$(PNR_DIR)/density.png: $(PNR_DIR)/8_place.odb flow/picture.tcl
	env PICTURE_VIEW=density PICTURE_DEF=$(PNR_DIR)/8_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 $(PICTURE) > $(PNR_DIR)/density_picture.log 2>&1 || { tail -5 $(PNR_DIR)/density_picture.log; exit 1; }

# Clock trees of the final layout at every corner and mode
CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(PNR_DIR)/clock_$(mode)_$(corner).rpt))

clocks: $(PNR_DIR)/clock_slew.rpt

$(PNR_DIR)/clock_slew.rpt: $(CLOCK_REPORTS) scripts/clock_slew.py
	python3 scripts/clock_slew.py $(CLOCK_REPORTS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(PNR_DIR)/clock_%.rpt: $(PNR_DIR)/13_finish.odb $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_DIR)/nqe_$(corner).spef) scripts/clock_report.tcl
	env CLOCK_DB=$(PNR_DIR)/13_finish.odb CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
		CLOCK_SDC=$(if $(filter shift_%,$*),$(SDC_SHIFT),$(SDC_FUNC)) \
		CLOCK_PARASITICS=$(HANDOFF_DIR)/nqe_$(word 2,$(subst _, ,$*)).spef CLOCK_OUT=$@ \
		$(LAYOUT) scripts/clock_report.tcl > $(PNR_DIR)/clock_$*.log 2>&1 || { tail -20 $(PNR_DIR)/clock_$*.log; exit 1; }

# Clock trees of each stage at the slow and the fast corner, on that stage's parasitics
define stage_clocks
$(PNR_DIR)/$(1).clocks.rpt: $(PNR_DIR)/$(1).odb scripts/clock_report.tcl scripts/clock_slew.py
	for corner in ss ff; do \
		env CLOCK_DB=$(PNR_DIR)/$(1).odb CLOCK_MODE=func CLOCK_CORNER=$$$$corner CLOCK_SDC=$(SDC_FUNC) CLOCK_PARASITICS=$(2) \
			CLOCK_OUT=$(PNR_DIR)/$(1).clock_$$$$corner.rpt $(LAYOUT) scripts/clock_report.tcl \
			> $(PNR_DIR)/$(1).clock_$$$$corner.log 2>&1 || { tail -20 $(PNR_DIR)/$(1).clock_$$$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_slew.py $(PNR_DIR)/$(1).clock_ss.rpt $(PNR_DIR)/$(1).clock_ff.rpt > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call stage_clocks,9_cts,placement))
$(eval $(call stage_clocks,10_global_route,global_routing))
$(eval $(call stage_clocks,11_route,$(PNR_DIR)/11_route.spef))

stage-clocks: $(foreach stage,9_cts 10_global_route 11_route,$(PNR_DIR)/$(stage).clocks.rpt)
cts: $(PNR_DIR)/9_cts.clocks.rpt
global_route: $(PNR_DIR)/10_global_route.clocks.rpt $(PNR_DIR)/congestion.png
route: $(PNR_DIR)/11_route.clocks.rpt

back-end: gds views pictures clocks stage-clocks

# The README's picture: the floorplan of the placed layout at 800 pixels across, in 64 colours
readme-picture: $(PNR_DIR)/8_place.odb flow/picture.tcl
	env PICTURE_VIEW=floorplan PICTURE_DEF=$(PNR_DIR)/8_place.def PICTURE_PNG=$(PNR_DIR)/floorplan.png PICTURE_WIDTH=800 $(PICTURE) > $(PNR_DIR)/floorplan_picture.log 2>&1 || { tail -5 $(PNR_DIR)/floorplan_picture.log; exit 1; }
	convert $(PNR_DIR)/floorplan.png -dither None -colors 64 -strip PNG8:doc/images/nqe_layout.png
