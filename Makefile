THREADS ?= 8
BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_SDC := /opt/signoff/sdc.tcl

include tools/tools.mk

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE all clean-group clean-top

all: place-group

# LIBRARIES
CORNERS := slow fast typ
CORNER_NAME_slow := SLOW
CORNER_NAME_fast := FAST
CORNER_NAME_typ := TYP
STDCELL_LEF := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
STDCELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
STDCELL_LIB_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_LIB_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ := typ_1p20V_25C
PARASITIC_MODEL := $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules

sram_lefs = $(foreach macro,$(1),$(SRAM)/lef/$(macro).lef)
sram_libs = $(foreach macro,$(1),$(SRAM)/lib/$(macro)_$(SRAM_CORNER_$(2)).lib)

# Cells that neither synthesis nor repair may use: pads, the clock gates that
# only the RTL's wrapper instantiates, and what the platform bars.
DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# The RTL file list is the design's own, once it exists.
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(2))

FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)
# The layout stages do not read the views script, so a change there redoes
# the views alone.
STAGE_LIBRARY := $(filter-out flow/lib/views.tcl,$(FLOW_LIBRARY))
STAGES := floorplan place cts route eco

# CONTENT STAMPS
# A stamp holds the digests of a stage's inputs and its settings, and is
# rewritten only when they change, so make redoes a stage on new content, never
# on a new date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(strip $(3))'; sha256sum $(2); } > $(1).new || { rm -f $(1).new; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# LEVELS
# $(1) is the short name of a level (group, top), $(2) its design and $(3)
# its build folder when that is not the design's name.
define level_rules
$(1)_DIR := $(BUILD)/$(or $(3),$(2))
$(1)_SDC ?= constraints/$(or $(3),$(2)).sdc
$(1)_SCRIPTS ?= flow/$(2)
$(1)_SETUP ?= $$($(1)_SCRIPTS)/setup.tcl
$(1)_MACRO_LEFS := $$(call sram_lefs,$$($(1)_MACROS)) $$($(1)_BLOCK_LEFS)
$(1)_MACRO_GDS := $$(foreach macro,$$($(1)_MACROS),$$(SRAM)/gds/$$(macro).gds) $$($(1)_BLOCK_GDS)
$(1)_LIBS_slow := $$(STDCELL_LIB_slow) $$(call sram_libs,$$($(1)_MACROS),slow) $$($(1)_BLOCK_LIBS_slow)
$(1)_LIBS_fast := $$(STDCELL_LIB_fast) $$(call sram_libs,$$($(1)_MACROS),fast) $$($(1)_BLOCK_LIBS_fast)
$(1)_LIBS_typ := $$(STDCELL_LIB_typ) $$(call sram_libs,$$($(1)_MACROS),typ) $$($(1)_BLOCK_LIBS_typ)
$(1)_LIBRARY_FILES := $$(STDCELL_LEF) $$($(1)_MACRO_LEFS) $$(foreach corner,$$(CORNERS),$$($(1)_LIBS_$$(corner))) $$($(1)_BLOCK_CLOCK) \
	$$($(1)_BLOCK_LIBS_slow_early)

# SYNTHESIS
$(1)_SYNTH_SETTINGS = top=$(2) effort=$$($(1)_SYNTH_EFFORT) dont_use=$$(DONT_USE) $$(SYNTHESIS_VERSION)
$$($(1)_DIR)/stamps/synth: $$($(1)_BLOCK_DEPS) FORCE
	$$(call content_stamp,$$@,$$($(1)_RTL) $$($(1)_SDC) $$(SIGNOFF_SDC) tools/synth.tcl \
		$$(STDCELL_LEF) $$($(1)_MACRO_LEFS) $$($(1)_LIBS_slow),$$($(1)_SYNTH_SETTINGS))

$$($(1)_DIR)/synth/$(2).v: $$($(1)_DIR)/stamps/synth
	@mkdir -p $$($(1)_DIR)/logs
	@echo "synthesis of $(2)"
	@SYNTH_TOP=$(2) SYNTH_OUT=$$@ SYNTH_REPORTS=$$($(1)_DIR)/reports THREADS=$$(THREADS) \
	SYNTH_FILES='$$($(1)_RTL)' SYNTH_SDC=$$($(1)_SDC) SYNTH_SIGNOFF_SDC=$$(SIGNOFF_SDC) \
	SYNTH_LIBS='$$($(1)_LIBS_slow)' SYNTH_DONT_USE='$$(DONT_USE)' SYNTH_EFFORT=$$($(1)_SYNTH_EFFORT) \
	SYNTH_TECH_LEF=$$(PLATFORM)/lef/sg13g2_tech.lef \
	SYNTH_LEFS='$$(PLATFORM)/lef/sg13g2_stdcell.lef $$($(1)_MACRO_LEFS)' \
	$$(call run_synthesis,$$($(1)_DIR)/logs/synth.log)

synth-$(1): $$($(1)_DIR)/synth/$(2).v

# LAYOUT STAGES
# Each stage is one session of the router, which starts from the database of
# the stage before (the netlist for the floorplan) and saves its own.
$(1)_FLOW_ENV = THREADS=$$(THREADS) FLOW_DESIGN=$(2) FLOW_TOP=$(2) FLOW_BUILD=$$($(1)_DIR) FLOW_HOOKS=$$(ROUTER_HOOKS) \
	FLOW_PLATFORM=$$(PLATFORM) FLOW_SDC=$$($(1)_SDC) FLOW_MACRO_LEFS='$$($(1)_MACRO_LEFS)' \
	FLOW_CORNERS='slow fast' FLOW_LIBS_SLOW='$$($(1)_LIBS_slow)' FLOW_LIBS_FAST='$$($(1)_LIBS_fast)' \
	FLOW_ABSTRACT_LAYERS='$$($(1)_ABSTRACT_LAYERS)' FLOW_BLOCK_CLOCK='$$($(1)_BLOCK_CLOCK)' \
	FLOW_LIBS_SLOW_EARLY='$$($(1)_BLOCK_LIBS_slow_early)' $$(if $$(PLACE_SEED),FLOW_PLACE_SEED=$$(PLACE_SEED))
$(1)_FROM_floorplan := $$($(1)_DIR)/synth/$(2).v
$(1)_FROM_place := $$($(1)_DIR)/floorplan/$(2).odb
$(1)_FROM_cts := $$($(1)_DIR)/place/$(2).odb
$(1)_FROM_route := $$($(1)_DIR)/cts/$(2).odb
$(1)_FROM_eco := $$($(1)_DIR)/route/$(2).odb
$(1)_STAGE_SCRIPTS_floorplan ?= $$($(1)_SETUP) $$($(1)_SCRIPTS)/floorplan.tcl $$($(1)_SCRIPTS)/pdn.tcl
$(1)_STAGE_SCRIPTS_place := $$($(1)_SETUP) $$($(1)_SCRIPTS)/place.tcl
$(1)_STAGE_SCRIPTS_cts := $$($(1)_SETUP) $$($(1)_SCRIPTS)/cts.tcl
$(1)_STAGE_SCRIPTS_route := $$($(1)_SETUP) $$($(1)_SCRIPTS)/route.tcl
$(1)_STAGE_SCRIPTS_eco ?= $$($(1)_SETUP) $$($(1)_SCRIPTS)/eco.tcl

$$(foreach stage,$$(STAGES),$$(eval $$(call stage_rules,$(1),$(2),$$(stage))))

# VIEWS
# The abstract, netlist, parasitics and final DEF come from one session, each
# corner's timing view from a session of its own, read without the slow
# library's drivers at the ports.
$(1)_FINAL := $$($(1)_DIR)/$$($(1)_FINAL_STAGE)/$(2).odb
$(1)_VIEWS := $$($(1)_DIR)/views/$(2).lef $$(foreach corner,$$(CORNERS),$$($(1)_DIR)/views/$(2)_$$(corner).lib \
	$$($(1)_DIR)/views/$(2)_$$(corner).clock)

$$($(1)_DIR)/stamps/views: $$($(1)_FINAL) FORCE
	$$(call content_stamp,$$@,$$($(1)_FINAL) $$(FLOW_LIBRARY) $$($(1)_SDC) $$(SIGNOFF_SDC) \
		$$($(1)_LIBRARY_FILES) $$(PARASITIC_MODEL) flow/lib/merge_gds.py $$(STDCELL_GDS) $$($(1)_MACRO_GDS),$$(ROUTER_VERSION))

$$($(1)_VIEWS) $$($(1)_DIR)/final/$(2).def $$($(1)_DIR)/final/$(2).gds &: $$($(1)_DIR)/stamps/views
	@mkdir -p $$($(1)_DIR)/logs
	@echo "views of $(2)"
	@$$($(1)_FLOW_ENV) FLOW_STAGE=views FLOW_VIEW=abstract FLOW_FROM=$$($(1)_FINAL) \
	FLOW_SCRIPTS=flow/lib/views.tcl $$(call run_layout,$$($(1)_DIR)/logs/views.log)
	@$$(foreach corner,$$(CORNERS),$$($(1)_FLOW_ENV) FLOW_STAGE=views FLOW_VIEW=$$(corner) SDC_NO_DRIVERS=1 \
	  FLOW_CORNERS=$$(corner) FLOW_LIBS_$$(CORNER_NAME_$$(corner))='$$(subst _fast_budget.lib,_fast.lib,$$(subst _slow_budget.lib,_slow.lib,$$($(1)_LIBS_$$(corner))))' \
	  FLOW_LIBS_SLOW_EARLY= \
	  FLOW_FROM=$$($(1)_FINAL) FLOW_SCRIPTS=flow/lib/views.tcl \
	  $$(call run_layout,$$($(1)_DIR)/logs/views_$$(corner).log) &&) true
	@klayout -zz -r flow/lib/merge_gds.py -rd layout_def=$$($(1)_DIR)/final/$(2).def \
	  -rd lefs='$$(STDCELL_LEF) $$($(1)_MACRO_LEFS)' -rd gds='$$(STDCELL_GDS) $$($(1)_MACRO_GDS)' \
	  -rd layer_map=$$(PLATFORM)/sg13g2.map -rd out_gds=$$($(1)_DIR)/final/$(2).gds \
	  > $$($(1)_DIR)/logs/gds.log 2>&1 || $$(call log_tail,$$($(1)_DIR)/logs/gds.log)

views-$(1): $$($(1)_VIEWS)
.PHONY: views-$(1)

# EARLY ABSTRACT
# The level above can start on the abstract of the placed database, which the
# views of the finished level replace.
abstract-$(1): $$($(1)_DIR)/place/$(2).odb
	@mkdir -p $$($(1)_DIR)/logs
	@echo "abstract of the placed $(2)"
	@$$($(1)_FLOW_ENV) FLOW_STAGE=views FLOW_VIEW=lef FLOW_FROM=$$< FLOW_SCRIPTS=flow/lib/views.tcl \
	$$(call run_layout,$$($(1)_DIR)/logs/abstract.log)
.PHONY: abstract-$(1)
endef

# $(1) is the level, $(2) its design and $(3) the stage.
define stage_rules
$$($(1)_DIR)/stamps/$(3): $$($(1)_FROM_$(3)) FORCE
	$$(call content_stamp,$$@,$$($(1)_FROM_$(3)) $$(STAGE_LIBRARY) $$(ROUTER_HOOKS) $$($(1)_STAGE_SCRIPTS_$(3)) $$($(1)_SDC) \
		$$(SIGNOFF_SDC) $$($(1)_LIBRARY_FILES) $$(PARASITIC_MODEL),threads=$$(THREADS) $$(if $$(PLACE_SEED),seed=$$(PLACE_SEED)) $$(ROUTER_VERSION))

$$($(1)_DIR)/$(3)/$(2).odb $$($(1)_DIR)/$(3)/$(2).def &: $$($(1)_DIR)/stamps/$(3)
	@mkdir -p $$($(1)_DIR)/logs
	@echo "$(3) of $(2)"
	@$$($(1)_FLOW_ENV) FLOW_STAGE=$(3) FLOW_FROM=$$($(1)_FROM_$(3)) FLOW_SCRIPTS='$$($(1)_STAGE_SCRIPTS_$(3))' \
	$$(call run_layout,$$($(1)_DIR)/logs/$(3).log)
	$$(if $$(filter route,$(3)),@$$(call route_area_check,$$($(1)_DIR)/logs/$(3).log,$$($(1)_DIR)/reports/route_area.txt,$$($(1)_ROUTE_AREA_LIMIT)))

$(3)-$(1): $$($(1)_DIR)/$(3)/$(2).odb
.PHONY: $(3)-$(1)
endef

# PARTITION
group_RTL = $(call design_files,bsync_group,$(wildcard rtl/common/*.sv) $(wildcard rtl/group/*.sv))
group_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
group_SYNTH_EFFORT := high
group_FINAL_STAGE := eco
group_ROUTE_AREA_LIMIT := 100

# The partition's abstract closes the layers that it routes, and leaves
# TopMetal1 open between its straps for the top's wires over it.
group_ABSTRACT_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5

# TOP
# The top reads the partition as a hardened block, by its abstract and timing
# views.
top_RTL = $(call design_files,bsync_top,$(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv))
top_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
top_SYNTH_EFFORT := high
top_FINAL_STAGE := eco
top_ROUTE_AREA_LIMIT := 100
# The top's pins go on the tracks that its power grid leaves free, so they
# are placed in a script of their own after the grid.
top_STAGE_SCRIPTS_floorplan := $(addprefix flow/bsync_top/,setup.tcl floorplan.tcl pdn.tcl pins.tcl)
# The ECO balances the clk tree's register leaves with procedures of its own.
top_STAGE_SCRIPTS_eco := $(addprefix flow/bsync_top/,setup.tcl balance.tcl eco.tcl)
# KLayout reads a LEF path from the DEF's folder, so the GDS merge needs the
# partition's abstract by its full path.
top_BLOCK_LEFS := $(abspath $(BUILD)/bsync_group/views/bsync_group.lef)
top_BLOCK_GDS := $(BUILD)/bsync_group/final/bsync_group.gds
top_BLOCK_LIBS_slow := $(BUILD)/bsync_group/views/bsync_group_slow_budget.lib
top_BLOCK_LIBS_slow_early := $(BUILD)/bsync_group/views/bsync_group_slow.lib
top_BLOCK_LIBS_fast := $(BUILD)/bsync_group/views/bsync_group_fast_budget.lib
top_BLOCK_LIBS_typ := $(BUILD)/bsync_group/views/bsync_group_typ.lib
top_BLOCK_CLOCK := $(BUILD)/bsync_group/views/bsync_group_slow.clock
top_BLOCK_DEPS := views-group $(BUILD)/bsync_group/views/bsync_group_slow_budget.lib \
	$(BUILD)/bsync_group/views/bsync_group_fast_budget.lib

# BUDGETED PARTITION VIEW
# The partition's own slow view carries its short pin paths, so the top's
# layout would spend the partition's share of every link. The top's synthesis
# and layout read a copy whose budgeted pins hold the top to the partition
# constraint set's 1.5 ns in and out; sign-off and the flat timing check read
# the partition's own views. Flat timing measures a link at the partition's
# first cells, whose delay follows the top's real slew, and read up to 0.18 ns
# more than this view on the sample inputs, so the view keeps 0.3 ns back there.
# Outputs keep their tables' rise with load as well, since the partition's
# output cells drive the top's wires.
$(BUILD)/bsync_group/views/bsync_group_slow_budget.lib: $(BUILD)/bsync_group/views/bsync_group_slow.lib \
		$(BUILD)/bsync_group/views/bsync_group_slow.clock flow/lib/budget_view.py Makefile
	python3 flow/lib/budget_view.py $(word 1,$^) $(word 2,$^) $@ --period 6.666 --budget 1.5 --uncertainty 0.2 --input-margin 0.3 --output-margin 0.2 \
		--exclude clk 'scan_*' test_mode

# The partition's own fast view has its outputs change 0.3 ns after its
# register mean, where the budgets let them change at the mean, so hold
# repair at the top would spend that 0.3 ns. The top's layout reads a copy
# whose budgeted outputs change at the mean; inputs keep their own hold arcs.
$(BUILD)/bsync_group/views/bsync_group_fast_budget.lib: $(BUILD)/bsync_group/views/bsync_group_fast.lib \
		$(BUILD)/bsync_group/views/bsync_group_fast.clock flow/lib/budget_view.py Makefile
	python3 flow/lib/budget_view.py $(word 1,$^) $(word 2,$^) $@ --hold --min-budget 0 --period 6.666 --budget 1.5 \
		--uncertainty 0.05 --exclude clk 'scan_*' test_mode

$(eval $(call level_rules,group,bsync_group))
$(eval $(call level_rules,top,bsync_top))

.PHONY: synth-group synth-top

# SPEED GRADE AT 175 MHZ
# The grade builds the same RTL in folders of its own, from its own
# constraints and settings; its top reads the grade's partition.
group175_RTL = $(group_RTL)
group175_MACROS := $(group_MACROS)
group175_SYNTH_EFFORT := high
group175_FINAL_STAGE := eco
group175_ROUTE_AREA_LIMIT := 100
group175_ABSTRACT_LAYERS := $(group_ABSTRACT_LAYERS)
group175_SCRIPTS := flow/bsync_group
group175_SETUP := flow/bsync_group/setup.tcl flow/bsync_group_175/setup.tcl $(wildcard flow/bsync_group_175/antenna_gates.tcl)

top175_RTL = $(top_RTL)
top175_MACROS := $(top_MACROS)
top175_SYNTH_EFFORT := high
top175_FINAL_STAGE := eco
top175_ROUTE_AREA_LIMIT := 100
top175_SCRIPTS := flow/bsync_top
top175_SETUP := flow/bsync_top/setup.tcl flow/bsync_top_175/setup.tcl
top175_STAGE_SCRIPTS_floorplan := $(top175_SETUP) $(addprefix flow/bsync_top/,floorplan.tcl pdn.tcl pins.tcl)
top175_STAGE_SCRIPTS_eco := $(top175_SETUP) $(addprefix flow/bsync_top/,balance.tcl eco.tcl)
top175_BLOCK_LEFS := $(abspath $(BUILD)/bsync_group_175/views/bsync_group.lef)
top175_BLOCK_GDS := $(BUILD)/bsync_group_175/final/bsync_group.gds
top175_BLOCK_LIBS_slow := $(BUILD)/bsync_group_175/views/bsync_group_slow_budget.lib
top175_BLOCK_LIBS_slow_early := $(BUILD)/bsync_group_175/views/bsync_group_slow.lib
top175_BLOCK_LIBS_fast := $(BUILD)/bsync_group_175/views/bsync_group_fast_budget.lib
top175_BLOCK_LIBS_typ := $(BUILD)/bsync_group_175/views/bsync_group_typ.lib
top175_BLOCK_CLOCK := $(BUILD)/bsync_group_175/views/bsync_group_slow.clock
top175_BLOCK_DEPS := views-group175 $(BUILD)/bsync_group_175/views/bsync_group_slow_budget.lib \
	$(BUILD)/bsync_group_175/views/bsync_group_fast_budget.lib

$(BUILD)/bsync_group_175/views/bsync_group_slow_budget.lib: $(BUILD)/bsync_group_175/views/bsync_group_slow.lib \
		$(BUILD)/bsync_group_175/views/bsync_group_slow.clock flow/lib/budget_view.py Makefile
	python3 flow/lib/budget_view.py $(word 1,$^) $(word 2,$^) $@ --period 5.714 --budget 1.5 --uncertainty 0.2 --input-margin 0.3 --output-margin 0.2 \
		--exclude clk 'scan_*' test_mode

$(BUILD)/bsync_group_175/views/bsync_group_fast_budget.lib: $(BUILD)/bsync_group_175/views/bsync_group_fast.lib \
		$(BUILD)/bsync_group_175/views/bsync_group_fast.clock flow/lib/budget_view.py Makefile
	python3 flow/lib/budget_view.py $(word 1,$^) $(word 2,$^) $@ --hold --min-budget 0 --period 5.714 --budget 1.5 \
		--uncertainty 0.05 --exclude clk 'scan_*' test_mode

$(eval $(call level_rules,group175,bsync_group,bsync_group_175))
$(eval $(call level_rules,top175,bsync_top,bsync_top_175))

.PHONY: synth-group175 synth-top175

# PICTURES
PYTHON_EXE ?= python3

runs/bsync_group_layout.png: $(group_DIR)/final/bsync_group.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

runs/bsync_top_layout.png: $(top_DIR)/final/bsync_top.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

runs/bsync_group_175_layout.png: $(group175_DIR)/final/bsync_group.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

runs/bsync_top_175_layout.png: $(top175_DIR)/final/bsync_top.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

pictures: runs/bsync_group_layout.png runs/bsync_top_layout.png runs/bsync_group_175_layout.png runs/bsync_top_175_layout.png
.PHONY: pictures

clean-group:
	rm -rf $(group_DIR)

clean-top:
	rm -rf $(top_DIR)

include tests/tests.mk
include tests/tapein.mk
include tools/equivalence.mk

# PATH STUDY
# Worst setup slack by path class of a placed or clocked level, at the slow
# corner: make path-study-group175-place, path-study-top175-cts and so on.
path_study_level = $(word 1,$(subst -, ,$(1)))
path_study_stage = $(word 2,$(subst -, ,$(1)))
path-study-%: FORCE
	@$(MAKE) --no-print-directory $(call path_study_stage,$*)-$(call path_study_level,$*)
	@mkdir -p $($(call path_study_level,$*)_DIR)/logs $($(call path_study_level,$*)_DIR)/reports
	@$($(call path_study_level,$*)_FLOW_ENV) FLOW_STAGE=study FLOW_FROM=$($(call path_study_level,$*)_DIR)/$(call path_study_stage,$*)/$(if $(filter group%,$*),bsync_group,bsync_top).odb \
	FLOW_SCRIPTS='scripts/path_classes_$(if $(filter group%,$*),group,top).tcl scripts/path_study.tcl' \
	PATH_STUDY_CLOCKS=$(if $(filter place,$(call path_study_stage,$*)),ideal,propagated) \
	PATH_STUDY_OUT=$($(call path_study_level,$*)_DIR)/reports/path_study_$(call path_study_stage,$*).txt \
	$(call run_layout,$($(call path_study_level,$*)_DIR)/logs/path_study_$(call path_study_stage,$*).log)
	@cat $($(call path_study_level,$*)_DIR)/reports/path_study_$(call path_study_stage,$*).txt
