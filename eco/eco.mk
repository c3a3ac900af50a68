# Release 1.1: the functional ECO on the routed 1.0 database
# The patches apply to copies of rtl/ and tb/, and every stage reads the 1.0
# build, which the rules above make as before.

ECO := $(BUILD)/eco
BASE_PNR := $(PNR_DIR)
BASE_SYNTH := $(SYNTH_DIR)
ECO_PNR := $(ECO)/pnr
ECO_SYNTH := $(ECO)/synth
ECO_RUNS := +test=cq_busy +seed=12
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco-design eco-synth eco-patch eco eco-gds eco-power-sources eco-views eco-checks eco-equiv eco-bench-both eco-picture eco-diagnosis

# Patched copies and their design description
$(ECO)/copy.sha: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ rtl/*.sv tb/* eco/rtl.patch eco/bench.patch design.json scripts/eco_design.py

$(ECO)/design.json: $(ECO)/copy.sha
	rm -rf $(ECO)/rtl $(ECO)/tb
	cp -r rtl tb $(ECO)/
	patch -s -p1 -d $(ECO) < eco/rtl.patch
	patch -s -p1 -d $(ECO) < eco/bench.patch
	python3 scripts/eco_design.py --copy $(ECO) --run "$(ECO_RUNS)" --out $@

eco-design: $(ECO)/design.json

# Synthesis of the patched RTL, the reference of the equivalence checks
$(ECO_SYNTH)/inputs.sha: $(ECO)/design.json $(TECH_TCL) FORCE
	@mkdir -p $(ECO_SYNTH)
	@$(STAMP) $@ $(ECO_RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(TECH_TCL) tech/rc_fitted.tcl $(LIBS_SS) $(MACRO_LIBS) --value "$(SYNTH_MARGIN)"

$(ECO_SYNTH)/nqe.v: SYNTH_DIR = $(ECO_SYNTH)
$(ECO_SYNTH)/nqe.v: $(ECO_SYNTH)/inputs.sha
	$(SYNTHESIZE) $(ECO_RTL_FILES) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	python3 scripts/cell_count.py $(ECO_SYNTH)/cell_usage.rpt > $(ECO_SYNTH)/units.rpt

eco-synth: $(ECO_SYNTH)/nqe.v

# The added logic alone, mapped for the layout
$(ECO)/cone/cone.v: CONE_TOP = nqe_eco_cone
$(ECO)/cone/cone.v: CONE_SDC = eco/cone.sdc
$(ECO)/cone/cone.v: eco/cone.sv eco/cone.sdc $(TECH_TCL)
	@mkdir -p $(ECO)/cone
	$(SYNTHESIZE_CONE) -o $@ eco/cone.sv > $(ECO)/cone/cone.log 2>&1 || { tail -20 $(ECO)/cone/cone.log; exit 1; }

# Placement and routing settings of the ECO
# Cone cells with less than ECO_SPREAD_SLACK ps at the placement estimate stay
# where their pins put them. The rest go into bins of 5.4 um only up to
# ECO_AREA_LIMIT of a bin's row area and ECO_PIN_LIMIT pins per um2 (a limit of
# 0 places every cell by its pins). ECO_HOLD names the routing stages in which
# the wires of untouched nets are held: route, repair, both or neither (0).
# Run 019 compares the settings.
ECO_AREA_LIMIT ?= 0.60
ECO_PIN_LIMIT ?= 18
ECO_SPREAD_SLACK ?= 100
ECO_HOLD ?= repair
ECO_ROUTE = $(if $(filter route,$(ECO_HOLD)),eco/route.tcl,flow/route.tcl)

# Patch of the routed 1.0 database, then the 1.0 routing, ECO round and
# finish scripts, unchanged, on the patched database
# The stages below set PNR_DIR to the ECO's folder, and make hands that on to
# what they need, so the patch names the 1.0 folders itself.
$(ECO_PNR)/patch.sha $(ECO_PNR)/e1_patch.odb: PNR_DIR = $(BASE_PNR)
$(ECO_PNR)/patch.sha $(ECO_PNR)/e1_patch.odb: SYNTH_DIR = $(BASE_SYNTH)
$(ECO_PNR)/patch.sha $(ECO_PNR)/e1_patch.odb: PNR_THREADS = 4

$(ECO_PNR)/patch.sha: $(BASE_PNR)/13_finish.odb $(ECO)/cone/cone.v FORCE
	@mkdir -p $(ECO_PNR)
	@$(STAMP) $@ eco/patch.tcl flow/setup.tcl tools/pnr_hook.tcl $(SDC_FUNC) $(SDC_SHIFT) $(TECH_TCL) tech/rc_fitted.tcl \
		$(BASE_PNR)/13_finish.odb $(BASE_PNR)/13_finish.spef $(BASE_PNR)/scan_chains.rpt $(BASE_SYNTH)/registers.tsv $(ECO)/cone/cone.v \
		--value "$(ECO_AREA_LIMIT) $(ECO_PIN_LIMIT) $(ECO_SPREAD_SLACK)"

$(ECO_PNR)/e1_patch.odb: $(ECO_PNR)/patch.sha
	/usr/bin/time -o $(ECO_PNR)/e1_patch.time -f "eco patch: %e s, %M kB" \
		env ECO_DIR=$(ECO_PNR) CONE_NETLIST=$(ECO)/cone/cone.v REGISTER_RECORD=$(BASE_SYNTH)/registers.tsv \
		ECO_AREA_LIMIT=$(ECO_AREA_LIMIT) ECO_PIN_LIMIT=$(ECO_PIN_LIMIT) ECO_SPREAD_SLACK=$(ECO_SPREAD_SLACK) \
		$(LAYOUT) eco/patch.tcl > $(ECO_PNR)/e1_patch.log 2>&1 || { tail -20 $(ECO_PNR)/e1_patch.log; exit 1; }
	grep "^eco: [0-9]* cells added" $(ECO_PNR)/e1_patch.log

$(ECO_PNR)/10_global_route.odb: $(ECO_PNR)/e1_patch.odb
	cp $< $@

eco-patch: $(ECO_PNR)/e1_patch.odb

define eco_stage
$(ECO_PNR)/$(1).odb: PNR_DIR = $(ECO_PNR)
$(ECO_PNR)/$(1).odb: SYNTH_DIR = $(ECO_SYNTH)
$(ECO_PNR)/$(1).odb: PNR_THREADS = $(ROUTE_THREADS)
$(ECO_PNR)/$(1).sha: $(ECO_PNR)/$(2).odb FORCE
	@$(STAMP) $$@ $(3) $(4) flow/setup.tcl tools/pnr_hook.tcl $(ECO_HOOK) $(SDC_FUNC) $(SDC_SHIFT) $(TECH_TCL) tech/rc_fitted.tcl $(ECO_PNR)/$(2).odb --value "$(ECO_HOLD)"

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/$(1).sha
	/usr/bin/time -o $(ECO_PNR)/$(1).time -f "eco $(1): %e s, %M kB" env ECO_HOLD="$(ECO_HOLD)" ECO_HOOK=$(ECO_HOOK) $$(LAYOUT) $(3) > $(ECO_PNR)/$(1).log 2>&1 || { tail -20 $(ECO_PNR)/$(1).log; exit 1; }
endef

# The repair round is the ECO's own: it holds the paths through the cone to a
# setup margin and leaves the rest of the 1.0 layout alone
$(eval $(call eco_stage,11_route,10_global_route,$(ECO_ROUTE),eco/hold.tcl))
$(eval $(call eco_stage,12_eco,11_route,eco/repair.tcl,eco/hold.tcl))
$(eval $(call eco_stage,13_finish,12_eco,flow/finish.tcl))

eco: $(ECO_PNR)/13_finish.odb

$(ECO_PNR)/final.def: $(ECO_PNR)/13_finish.odb
	@test -f $@ || { echo "eco finish: $@ was not written"; exit 1; }

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/gds.py $(TECH_DIR)/tech.mk
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(TECH_DIR)/tech.mk --out $@ > $(ECO_PNR)/gds.log 2>&1 || { tail -5 $(ECO_PNR)/gds.log; exit 1; }
	@tail -1 $(ECO_PNR)/gds.log

eco-gds: $(ECO_PNR)/final.gds

# The ECO leaves the M9 straps, and so the feed points of the IR-drop check, as they are
eco-power-sources: $(ECO_PNR)/final.def
	python3 scripts/power_sources.py $< --out $(ECO)/nqe.power.toml
	cmp $(ECO)/nqe.power.toml signoff/nqe.power.toml || { echo "eco-power-sources: the ECO moved the feed points"; exit 1; }

# Hand-off views and the project's own checks on the ECO layout
# A second make reads the ECO's folders in place of the 1.0 ones; -o keeps it
# from rebuilding the ECO's layout by the 1.0 stage rules.
ECO_MAKE = $(MAKE) --no-print-directory ECO_CHECK=1 PNR_DIR=$(ECO_PNR) SYNTH_DIR=$(ECO_SYNTH) \
	HANDOFF_DIR=$(ECO)/handoff VIEWS_DIR=$(ECO)/views SCAN_DIR=$(ECO)/scan EQUIV_DIR=$(ECO)/equiv \
	XCHECK_DIR=$(ECO)/xcheck CORRELATION_DIR=$(ECO)/correlation EQUIV_DESIGN=$(ECO)/design.json \
	XCHECK_LIST=$(ECO)/xcheck.f SCAN_CHAINS=$(ECO_PNR)/scan_chains.rpt \
	$(foreach file,13_finish.odb 12_eco.odb final.def final.odb final.gds,-o $(ECO_PNR)/$(file))

$(ECO)/xcheck.f: tests/xcheck/nqe_xcheck.f $(ECO)/design.json
	sed 's|^rtl/|$(ECO)/rtl/|' $< > $@
	test "$$(grep -c '^$(ECO)/rtl/' $@)" -eq "$$(grep -c '^rtl/' $<)"

# The views rules see the ECO's layout through -o, which hides its date, so
# the views of an earlier ECO layout would stay. They are removed whenever the
# layout's content changes.
$(ECO)/layout.sha: eco-gds FORCE
	@$(STAMP) $@ $(ECO_PNR)/final.def $(ECO_PNR)/final.gds $(ECO_PNR)/13_finish.odb $(ECO_PNR)/final.odb

$(ECO)/views.layout: $(ECO)/layout.sha
	rm -rf $(ECO)/handoff $(ECO)/views
	touch $@

eco-views: $(ECO)/views.layout
	$(ECO_MAKE) views views-check

# Equivalence of the ECO's netlist with the patched RTL, also in CI
eco-equiv: eco-gds $(ECO_SYNTH)/nqe.v
	$(ECO_MAKE) equiv-final FINAL_DB=$(ECO_PNR)/final.odb

eco-checks: $(ECO)/views.layout $(ECO)/xcheck.f $(ECO_SYNTH)/nqe.v eco-bench-both
	$(ECO_MAKE) views views-check views-readback
	tests/write_busy/run.sh $(ECO)/rtl
	tests/cq_enable/run.sh $(ECO)/rtl
	$(ECO_MAKE) clocks
	python3 scripts/margins.py $(ECO_PNR)/12_eco.rpt $(ECO_PNR)/13_finish.rpt
	python3 scripts/check_floorplan.py --def $(ECO_PNR)/final.def --chains $(ECO_PNR)/scan_chains.rpt \
		--report $(ECO_PNR)/12_eco.floorplan.rpt --tech $(TECH_TCL)
	$(ECO_MAKE) xcheck
	$(ECO_MAKE) equiv-final FINAL_DB=$(ECO_PNR)/final.odb
	$(ECO_MAKE) scan-shift SCAN_DB=$(ECO_PNR)/final.odb
	$(ECO_MAKE) correlation CORRELATION_DB=$(ECO_PNR)/13_finish.odb CORRELATION_DEF=$(ECO_PNR)/final.def

# The new bench run against both designs: it must fail on the 1.0 RTL and pass
# on the patched copy, each built with the patched bench
ECO_BENCH_RUN := +test=cq_busy +seed=12 +period_ns=0.909
ECO_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --x-initial unique --x-assign unique --top-module nqe_tb -o bench \
	-I$(ECO)/tb models/*.sv $(ECO)/tb/nqe_tb_pkg.sv $(ECO)/tb/nqe_reference_model.sv $(ECO)/tb/nqe_tb.sv

eco-bench-both: $(ECO)/design.json
	rm -rf $(ECO)/bench_base $(ECO)/bench_eco
	$(ECO_BENCH) --Mdir $(ECO)/bench_base $(RTL_FILES) > $(ECO)/bench_base.build.log 2>&1 || { tail -20 $(ECO)/bench_base.build.log; exit 1; }
	$(ECO_BENCH) --Mdir $(ECO)/bench_eco $(ECO_RTL_FILES) > $(ECO)/bench_eco.build.log 2>&1 || { tail -20 $(ECO)/bench_eco.build.log; exit 1; }
	! timeout 120 $(ECO)/bench_base/bench $(ECO_BENCH_RUN) > $(ECO)/bench_base.log 2>&1
	grep -m1 "Error\|BENCH FAIL" $(ECO)/bench_base.log
	timeout 120 $(ECO)/bench_eco/bench $(ECO_BENCH_RUN) > $(ECO)/bench_eco.log 2>&1
	grep -q "^BENCH PASS" $(ECO)/bench_eco.log && ! grep -q "BENCH FAIL\|%Error" $(ECO)/bench_eco.log
	grep -m1 "^BENCH PASS" $(ECO)/bench_eco.log
	@echo "eco-bench-both: cq_busy fails on the 1.0 RTL and passes on the patched RTL"

# Where the ECO's cells sit: added cells red, removed ones as blue crosses
eco-picture: $(ECO_PNR)/final.def $(BASE_PNR)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO_PNR)/final.def --start $(BASE_PNR)/final.def --prefix eco11_ \
		--lef $(MACRO_LEFS) --out $(ECO)/eco_cells.svg
	convert $(ECO)/eco_cells.svg $(ECO)/eco_cells.png

# Why the router rerouted what it did: the first pass on the patched database
# with its markers, the nets that changed against the 1.0 layout, the density
# where the cone went, and a picture of the markers over the cone
ECO_DIAGNOSIS := $(ECO)/diagnosis
ECO_WINDOW := 35 115 145 165

$(ECO_DIAGNOSIS)/first_pass.drc.rpt: PNR_DIR = $(ECO_PNR)
$(ECO_DIAGNOSIS)/first_pass.drc.rpt: SYNTH_DIR = $(ECO_SYNTH)
$(ECO_DIAGNOSIS)/first_pass.drc.rpt: PNR_THREADS = $(ROUTE_THREADS)
$(ECO_DIAGNOSIS)/first_pass.drc.rpt: $(ECO_PNR)/10_global_route.odb eco/first_pass.tcl
	@mkdir -p $(ECO_DIAGNOSIS)
	env FIRST_PASS_DRC=$@ $(LAYOUT) eco/first_pass.tcl > $(ECO_DIAGNOSIS)/first_pass.log 2>&1 || { tail -20 $(ECO_DIAGNOSIS)/first_pass.log; exit 1; }
	grep -m1 "Number of violations" $(ECO_DIAGNOSIS)/first_pass.log

eco-diagnosis: $(ECO_DIAGNOSIS)/first_pass.drc.rpt $(ECO_PNR)/final.def scripts/eco_reroute.py scripts/eco_density.py scripts/eco_picture.py
	python3 scripts/eco_reroute.py --start $(BASE_PNR)/final.def --route $(ECO_PNR)/11_route.def --final $(ECO_PNR)/final.def \
		--patch-log $(ECO_PNR)/e1_patch.log --nets-out $(ECO_DIAGNOSIS)/untouched.tsv | tee $(ECO_DIAGNOSIS)/reroute.rpt
	python3 scripts/eco_density.py --start $(BASE_PNR)/final.def --eco $(ECO_PNR)/11_route.def \
		--markers $(ECO_DIAGNOSIS)/first_pass.drc.rpt --lef $(CELL_LEFS) $(MACRO_LEFS) | tee $(ECO_DIAGNOSIS)/density.rpt
	python3 scripts/eco_picture.py --def $(ECO_PNR)/11_route.def --start $(BASE_PNR)/final.def --prefix eco11_ \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --markers $(ECO_DIAGNOSIS)/first_pass.drc.rpt --window $(ECO_WINDOW) \
		--out $(ECO_DIAGNOSIS)/markers.svg
	convert $(ECO_DIAGNOSIS)/markers.svg $(ECO_DIAGNOSIS)/markers.png
