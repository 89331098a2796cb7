# ECO 1: THE SKIPPED-UPDATE FLAG
# Release 1.2.2's rtl/ and tb/ stay as they were taped in. The change stands as
# patches in eco/, which make applies to a copy of both folders; the changed
# top's synthesis, bench and sign-off read the copy.
ECO1_DIR := $(BUILD)/bsync_top_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/bsync_top_eco1_rtl.patch eco/bsync_top_eco1_tb.patch
ECO1_BASE := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/*.rst))

.PHONY: eco1-sources
eco1-sources: $(ECO1_DIR)/stamps/sources

# The copy is made again when a patch or a file of release 1.2.2 changes.
$(ECO1_DIR)/stamps/sources: FORCE
	$(call content_stamp,$@.inputs,$(ECO1_PATCHES) $(ECO1_BASE),sources)
	@if [ ! -f $@ ] || ! cmp -s $@.inputs $@; then \
		rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -a rtl tb $(ECO1_SRC)/ && \
		for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done && \
		cp $@.inputs $@ && echo "eco1 sources: patched"; fi

# SYNTHESIS
# The changed RTL's netlist is the reference of the metal-only change: the
# ECO stage follows it by hand, and equivalence compares the changed top with it.
eco1_RTL = $(call design_files,bsync_top_eco1,)
ECO1_SYNTH_SETTINGS = top=bsync_top effort=$(top_SYNTH_EFFORT) dont_use=$(DONT_USE) $(SYNTHESIS_VERSION)

$(ECO1_DIR)/stamps/synth: $(ECO1_DIR)/stamps/sources $(top_BLOCK_DEPS) FORCE
	$(call content_stamp,$@,$(eco1_RTL) $(top_SDC) $(SIGNOFF_SDC) tools/synth.tcl \
		$(STDCELL_LEF) $(top_MACRO_LEFS) $(top_LIBS_slow),$(ECO1_SYNTH_SETTINGS))

$(ECO1_DIR)/synth/bsync_top.v: $(ECO1_DIR)/stamps/synth
	@mkdir -p $(ECO1_DIR)/logs
	@echo "synthesis of the changed bsync_top"
	@SYNTH_TOP=bsync_top SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO1_DIR)/reports THREADS=$(THREADS) \
	SYNTH_FILES='$(eco1_RTL)' SYNTH_SDC=$(top_SDC) SYNTH_SIGNOFF_SDC=$(SIGNOFF_SDC) \
	SYNTH_LIBS='$(top_LIBS_slow)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_EFFORT=$(top_SYNTH_EFFORT) \
	SYNTH_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef \
	SYNTH_LEFS='$(PLATFORM)/lef/sg13g2_stdcell.lef $(top_MACRO_LEFS)' \
	$(call run_synthesis,$(ECO1_DIR)/logs/synth.log)

synth-eco1: $(ECO1_DIR)/synth/bsync_top.v
.PHONY: synth-eco1

# ECO STAGE
# Release 1.2.2's routed top, changed on its spare cells. One session edits
# the netlist, the router's session routes the touched nets alone in a copy
# that holds every other wire fixed, and a last session reads the spliced
# layout and times it.
ECO1_SCRIPTS := flow/bsync_top_eco1
ECO1_FROM := $(top_FINAL)
ECO1_STAGE_FILES := $(ECO1_SCRIPTS)/stage.tcl $(ECO1_SCRIPTS)/edit.tcl $(ECO1_SCRIPTS)/route.tcl \
	$(ECO1_SCRIPTS)/finish.tcl $(ECO1_SCRIPTS)/scratch_def.py flow/lib/flow.tcl
ECO1_FLOW_ENV = $(subst FLOW_BUILD=$(top_DIR),FLOW_BUILD=$(ECO1_DIR),$(top_FLOW_ENV)) FLOW_STAGE=eco1
ECO1_WORK := $(ECO1_DIR)/eco1
# The masks that the change makes new; every other layer is reused.
ECO1_MASKS := Via1 Metal2 Via2 Metal3 Via3 Metal4

$(ECO1_DIR)/stamps/eco1: $(ECO1_FROM) FORCE
	$(call content_stamp,$@,$(ECO1_FROM) $(ECO1_STAGE_FILES) $(top_SDC) $(SIGNOFF_SDC) $(top_LIBRARY_FILES) \
		$(PARASITIC_MODEL),threads=$(THREADS) $(ROUTER_VERSION))

$(ECO1_WORK)/bsync_top.odb $(ECO1_WORK)/bsync_top.def &: $(ECO1_DIR)/stamps/eco1
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_WORK)
	@echo "eco1 of bsync_top: netlist change"
	@$(ECO1_FLOW_ENV) FLOW_FROM=$(ECO1_FROM) FLOW_SCRIPTS=$(ECO1_SCRIPTS)/edit.tcl \
	$(call run_router,$(ECO1_DIR)/logs/eco1_edit.log,$(ECO1_SCRIPTS)/stage.tcl)
	python3 $(ECO1_SCRIPTS)/scratch_def.py scratch $(ECO1_WORK)/edit.def $(ECO1_WORK)/held.txt \
		$(ECO1_WORK)/touched.txt $(ECO1_WORK)/branches.txt $(ECO1_WORK)/scratch.def
	@echo "eco1 of bsync_top: routing the touched nets"
	@$(ECO1_FLOW_ENV) FLOW_FROM=$(ECO1_WORK)/scratch.def FLOW_SCRIPTS=$(ECO1_SCRIPTS)/route.tcl \
	$(call run_router,$(ECO1_DIR)/logs/eco1_route.log,$(ECO1_SCRIPTS)/stage.tcl)
	python3 $(ECO1_SCRIPTS)/scratch_def.py splice $(ECO1_WORK)/edit.def $(ECO1_WORK)/routed.def \
		$(ECO1_WORK)/touched.txt $(ECO1_WORK)/branches.txt $(ECO1_WORK)/spliced.def
	@echo "eco1 of bsync_top: timing"
	@$(ECO1_FLOW_ENV) FLOW_FROM=$(ECO1_WORK)/spliced.def FLOW_SCRIPTS=$(ECO1_SCRIPTS)/finish.tcl \
	$(call run_router,$(ECO1_DIR)/logs/eco1_finish.log,$(ECO1_SCRIPTS)/stage.tcl)

eco1-top: $(ECO1_WORK)/bsync_top.odb
.PHONY: eco1-top

# VIEWS
# As for every level: the abstract, netlist, parasitics and final DEF from
# one session, each corner's timing view from a session of its own, and the
# merged GDS.
ECO1_FINAL := $(ECO1_WORK)/bsync_top.odb
ECO1_VIEWS := $(ECO1_DIR)/views/bsync_top.lef $(foreach corner,$(CORNERS),$(ECO1_DIR)/views/bsync_top_$(corner).lib \
	$(ECO1_DIR)/views/bsync_top_$(corner).clock)
ECO1_VIEWS_ENV = $(subst FLOW_STAGE=eco1,FLOW_STAGE=views,$(ECO1_FLOW_ENV))

$(ECO1_DIR)/stamps/views: $(ECO1_FINAL) FORCE
	$(call content_stamp,$@,$(ECO1_FINAL) $(FLOW_LIBRARY) $(top_SDC) $(SIGNOFF_SDC) \
		$(top_LIBRARY_FILES) $(PARASITIC_MODEL) flow/lib/merge_gds.py $(STDCELL_GDS) $(top_MACRO_GDS),$(ROUTER_VERSION))

$(ECO1_VIEWS) $(ECO1_DIR)/final/bsync_top.def $(ECO1_DIR)/final/bsync_top.gds &: $(ECO1_DIR)/stamps/views
	@mkdir -p $(ECO1_DIR)/logs
	@echo "views of the changed bsync_top"
	@$(ECO1_VIEWS_ENV) FLOW_VIEW=abstract FLOW_FROM=$(ECO1_FINAL) \
	FLOW_SCRIPTS=flow/lib/views.tcl $(call run_layout,$(ECO1_DIR)/logs/views.log)
	@$(foreach corner,$(CORNERS),$(ECO1_VIEWS_ENV) FLOW_VIEW=$(corner) SDC_NO_DRIVERS=1 \
	  FLOW_CORNERS=$(corner) FLOW_LIBS_$(CORNER_NAME_$(corner))='$(subst _fast_budget.lib,_fast.lib,$(subst _slow_budget.lib,_slow.lib,$(top_LIBS_$(corner))))' \
	  FLOW_LIBS_SLOW_EARLY= FLOW_FROM=$(ECO1_FINAL) FLOW_SCRIPTS=flow/lib/views.tcl \
	  $(call run_layout,$(ECO1_DIR)/logs/views_$(corner).log) &&) true
	@klayout -zz -r flow/lib/merge_gds.py -rd layout_def=$(ECO1_DIR)/final/bsync_top.def \
	  -rd lefs='$(STDCELL_LEF) $(top_MACRO_LEFS)' -rd gds='$(STDCELL_GDS) $(top_MACRO_GDS)' \
	  -rd layer_map=$(PLATFORM)/sg13g2.map -rd out_gds=$(ECO1_DIR)/final/bsync_top.gds \
	  > $(ECO1_DIR)/logs/gds.log 2>&1 || $(call log_tail,$(ECO1_DIR)/logs/gds.log)

views-eco1: $(ECO1_VIEWS)
.PHONY: views-eco1

# SIGN-OFF AND OWN CHECKS
# The changed top is signed off like release 1.2.2's, and the project's own
# checks run on it too, each in a folder of its own.
ECO1_SIGNOFF := $(BUILD)/signoff/bsync_top_eco1
ECO1_TAKEN = $(shell sed -n '/^spare cells taken/,/^nets/s/^  //p' $(ECO1_DIR)/reports/eco1_taken.txt)
ECO1_CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,clock-eco1-$(mode)-$(corner)))
.PHONY: signoff-eco1 check-floorplan-eco1 scan-shift-eco1 xcheck-eco1 flat-timing-eco1 clock-checks-eco1 \
	$(ECO1_CLOCK_RUNS) bench-eco1

# One sign-off run at a time, as the machine's memory allows.
signoff-eco1: views-eco1 eco1-sources synth-eco1 signoff-group signoff-top
	signoff run signoff/bsync_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF)

bench-eco1: eco1-sources
	signoff run signoff/bsync_top_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/bench-eco1

# The spare reach is a placement target, so the changed top's registers are
# measured where release 1.2.2's placed design had them.
check-floorplan-eco1: views-eco1 place-top
	@mkdir -p $(BUILD)/checks
	CHECK_LEVEL=top CHECK_DEF=$(ECO1_DIR)/final/bsync_top.def GROUP_VIEWS=$(group_DIR)/views \
	CHECK_TAKEN='$(ECO1_TAKEN)' CHECK_REACH_DEF=$(top_DIR)/place/bsync_top.def \
	CHECK_REPORT=$(BUILD)/checks/floorplan_eco1.txt \
	openroad -threads 1 -exit -no_init -no_splash scripts/check_floorplan.tcl

scan-shift-eco1: signoff-eco1
	python3 scripts/scan_shift --top-netlist $(ECO1_SIGNOFF)/layout/final.v --group-netlist $(GROUP_SIGNOFF)/layout/final.v \
		--bench $(ECO1_SRC)/tb/bsync_scan_tb.sv --work build/checks/scan_shift_eco1 --taken $(ECO1_TAKEN)

xcheck-eco1: views-eco1 eco1-sources
	XCHECK_SIM='$(XCHECK_SIM)' python3 scripts/xcheck netlist --top-netlist $(ECO1_WORK)/bsync_top.v \
		--group-netlist $(group_DIR)/synth/bsync_group.v --bench $(ECO1_SRC)/tb/bsync_xcheck_tb.sv --work netlist_eco1

# Like flat-timing, it times what the last sign-off run left and asks make
# for nothing: make signoff calls it once the runs are done.
flat-timing-eco1:
	$(MAKE) --no-print-directory flat-timing TOP_SIGNOFF=$(ECO1_SIGNOFF) FLAT_TIMING_DIR=$(BUILD)/checks/flat_timing_eco1

clock-checks-eco1: $(ECO1_CLOCK_RUNS)

$(ECO1_CLOCK_RUNS): clock-eco1-%: signoff-eco1
	@$(call clock_check,top,$(call clock_word,1),$(call clock_word,2),$(GROUP_SIGNOFF)/parasitics/$(CLOCK_SPEF_$(call clock_word,2)).spef,$(CLOCK_DIR)/eco1)

$(ECO1_CLOCK_RUNS): TOP_SIGNOFF = $(ECO1_SIGNOFF)

# PICTURE
# The region of the change, with every shape that differs from release 1.2.2
# drawn over the old wires.
runs/bsync_top_eco1_change.png: $(ECO1_DIR)/final/bsync_top.gds $(top_DIR)/final/bsync_top.gds scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(top_DIR)/final/bsync_top.gds $< $@ --window 820 1000 1520 1320 \
		--taken $(ECO1_TAKEN)

pictures: runs/bsync_top_eco1_change.png
