# TAPE-IN PACKAGE
# make tapein-package takes whatever the build holds, so that a build under
# review can be packaged too, and fails on every part that is missing, stale
# or wrong; make tapein first runs the whole sign-off.
TAPEIN := $(BUILD)/tapein
TAPEIN_WORK := $(BUILD)/tapein-work
TAPEIN_READBACK := $(BUILD)/tapein-readback
FLAT_TIMING_DIR ?= $(BUILD)/checks/flat_timing
TAPEIN_LEVELS := group top
TAPEIN_MODES := func shift
TAPEIN_FLAT_CORNERS := slow fast
TAPEIN_SRAM_MASTERS := $(sort $(group_MACROS) $(top_MACROS))

# The specification's counts: four partitions, each with five burst-buffer
# SRAMs and a tap store, and the top's two SRAMs.
TAPEIN_PARTITIONS := 4
TAPEIN_PARTITION_SRAMS := 6
TAPEIN_SRAMS := 26

# The top's layout, views and sign-off run come from TAPEIN_TOP_DIR,
# TOP_SIGNOFF and TAPEIN_TOP_CONFIG. The package of another implementation
# also names its partition's folder and both levels' constraints.
TAPEIN_TOP_DIR ?= $(top_DIR)
TAPEIN_TOP_CONFIG ?= signoff/bsync_top
TAPEIN_GROUP_DIR ?= $(group_DIR)
TAPEIN_GROUP_SDC ?= $(group_SDC)
TAPEIN_TOP_SDC ?= $(top_SDC)
tapein_design = bsync_$(1)
tapein_dir = $(if $(filter group,$(1)),$(TAPEIN_GROUP_DIR),$(TAPEIN_TOP_DIR))
tapein_signoff = $(if $(filter group,$(1)),$(GROUP_SIGNOFF),$(TOP_SIGNOFF))
tapein_sdc = $(if $(filter group,$(1)),$(TAPEIN_GROUP_SDC),$(TAPEIN_TOP_SDC))
tapein_spef = $(firstword $(wildcard $(call tapein_signoff,$(1))/parasitics/$(2)_*.spef))

# The top is timed with the packaged partition view, as the top's own
# sign-off times it.
tapein_libs = $(if $(filter group,$(1)),$(group_LIBS_$(2)),$(STDCELL_LIB_$(2)) $(call sram_libs,$(top_MACROS),$(2)) \
	$(TAPEIN)/lib/bsync_group_$(2).lib)

# The package takes the build's files as they are and never asks make to
# rebuild them: a copy is made on every call and kept only where the content
# changed, so that what depends on it is redone on new content alone.
tapein_copy = @mkdir -p $(@D) && { cmp -s $(1) $@ || cp $(1) $@; }

.PHONY: tapein tapein-package tapein-readback tapein-antenna tapein-clean

# The speed grade at 175 MHz has layouts of its own, so its package is built
# from its own two levels, in folders of its own.
TAPEIN_175 = TAPEIN=$(BUILD)/tapein-175 TAPEIN_WORK=$(BUILD)/tapein-175-work TAPEIN_READBACK=$(BUILD)/tapein-175-readback \
	TAPEIN_GROUP_DIR=$(group175_DIR) TAPEIN_TOP_DIR=$(top175_DIR) GROUP_SIGNOFF=$(GROUP175_SIGNOFF) \
	TOP_SIGNOFF=$(TOP175_SIGNOFF) TAPEIN_GROUP_SDC=$(group175_SDC) TAPEIN_TOP_SDC=$(top175_SDC) \
	TAPEIN_TOP_CONFIG=signoff/bsync_top_175 FLAT_TIMING_DIR=$(BUILD)/checks/flat_timing_175 \
	ANTENNA_DIR=$(BUILD)/checks/antenna_175 TAPEIN_CLOCKS='clk 5.714 aclk 11.428'

tapein: signoff
	$(MAKE) tapein-antenna
	$(MAKE) tapein-package
	$(MAKE) tapein-readback
	$(MAKE) tapein-antenna $(TAPEIN_175)
	$(MAKE) tapein-package $(TAPEIN_175)
	$(MAKE) tapein-readback $(TAPEIN_175)

tapein-clean:
	rm -rf $(TAPEIN) $(TAPEIN_WORK) $(TAPEIN_READBACK)
	rm -rf $(BUILD)/tapein-175 $(BUILD)/tapein-175-work $(BUILD)/tapein-175-readback

# COPIED VIEWS
# $(1) is the level, $(2) its design.
define tapein_copies
$(TAPEIN)/gds/$(2).gds: FORCE
	$$(call tapein_copy,$(call tapein_dir,$(1))/final/$(2).gds)

$(TAPEIN)/lef/$(2).lef: FORCE
	$$(call tapein_copy,$(call tapein_dir,$(1))/views/$(2).lef)

$(TAPEIN)/lib/$(2)_%.lib: FORCE
	$$(call tapein_copy,$(call tapein_dir,$(1))/views/$(2)_$$*.lib)

$(TAPEIN)/netlist/$(2).v: FORCE
	$$(call tapein_copy,$(call tapein_signoff,$(1))/layout/final.v)

$(TAPEIN)/netlist/$(2).pg.v: FORCE
	$$(call tapein_copy,$(call tapein_signoff,$(1))/layout/final.pg.v)

$(foreach corner,$(CORNERS),$(eval $(call tapein_spef_copy,$(1),$(2),$(corner))))
endef

# The sign-off run names each corner's parasitics by the kit's corner
# (slow_1p08V_125C.spef).
define tapein_spef_copy
$(TAPEIN)/spef/$(2)_$(3).spef: FORCE
	$$(call tapein_copy,$(or $(call tapein_spef,$(1),$(3)),$(call tapein_signoff,$(1))/parasitics/$(3)_*.spef))
endef

# EFFECTIVE SDC AND CLOCKS
# Each mode's constraints are read on the packaged netlist and its slow
# parasitics, with SIGNOFF_MODE set, and written back as plain SDC. The clock
# arrivals come from a session of the functional mode at each corner.
define tapein_timing
$(TAPEIN)/sdc/$(2)_%.sdc: $(TAPEIN)/netlist/$(2).v $(TAPEIN)/spef/$(2)_slow.spef $(call tapein_sdc,$(1)) \
		$(call tapein_libs,$(1),slow) scripts/tapein_views.tcl
	@mkdir -p $$(@D) $(TAPEIN_WORK)/logs
	TAPEIN_DESIGN=$(2) TAPEIN_MODE=$$* TAPEIN_CORNER=slow TAPEIN_LIBS='$(call tapein_libs,$(1),slow)' \
	TAPEIN_NETLIST=$(TAPEIN)/netlist/$(2).v TAPEIN_SPEF=$(TAPEIN)/spef/$(2)_slow.spef TAPEIN_SDC=$(call tapein_sdc,$(1)) \
	TAPEIN_SDC_OUT=$$@ sta -threads 1 -no_init -no_splash -exit scripts/tapein_views.tcl \
		> $(TAPEIN_WORK)/logs/sdc_$(2)_$$*.log 2>&1 || $$(call log_tail,$(TAPEIN_WORK)/logs/sdc_$(2)_$$*.log)
	@grep '^tapein views: .*slack' $(TAPEIN_WORK)/logs/sdc_$(2)_$$*.log

$(foreach corner,$(CORNERS),$(eval $(call tapein_clock_report,$(1),$(2),$(corner))))
endef

define tapein_clock_report
$(TAPEIN)/clocks/$(2)_$(3).txt: $(TAPEIN)/netlist/$(2).v $(TAPEIN)/spef/$(2)_$(3).spef $(call tapein_sdc,$(1)) \
		$(call tapein_libs,$(1),$(3)) scripts/tapein_views.tcl
	@mkdir -p $$(@D) $(TAPEIN_WORK)/logs
	TAPEIN_DESIGN=$(2) TAPEIN_MODE=func TAPEIN_CORNER=$(3) TAPEIN_LIBS='$(call tapein_libs,$(1),$(3))' \
	TAPEIN_NETLIST=$(TAPEIN)/netlist/$(2).v TAPEIN_SPEF=$(TAPEIN)/spef/$(2)_$(3).spef TAPEIN_SDC=$(call tapein_sdc,$(1)) \
	TAPEIN_CLOCK_OUT=$$@ sta -threads 1 -no_init -no_splash -exit scripts/tapein_views.tcl \
		> $(TAPEIN_WORK)/logs/clocks_$(2)_$(3).log 2>&1 || $$(call log_tail,$(TAPEIN_WORK)/logs/clocks_$(2)_$(3).log)
endef

# PIN ORDER
# The table is written in the work folder first, so that a failing check
# leaves it there to read and never in the package.
define tapein_pins
$(TAPEIN)/pins/$(2)_pins.txt $(TAPEIN)/pins/$(2)_pins.csv &: scripts/pin_order.tcl FORCE
	@mkdir -p $(TAPEIN_WORK)/pins
	tclsh scripts/pin_order.tcl $(1) $(call tapein_dir,$(1))/final/$(2).def $(TAPEIN_WORK)/pins/$(2)_pins.txt \
		$(TAPEIN_GROUP_DIR)/final/bsync_group.def
	$$(call tapein_copy,$(TAPEIN_WORK)/pins/$(2)_pins.txt)
	@cmp -s $(TAPEIN_WORK)/pins/$(2)_pins.csv $(TAPEIN)/pins/$(2)_pins.csv || cp $(TAPEIN_WORK)/pins/$(2)_pins.csv $(TAPEIN)/pins/
endef

$(foreach level,$(TAPEIN_LEVELS),$(eval $(call tapein_copies,$(level),$(call tapein_design,$(level)))))
$(foreach level,$(TAPEIN_LEVELS),$(eval $(call tapein_timing,$(level),$(call tapein_design,$(level)))))
$(foreach level,$(TAPEIN_LEVELS),$(eval $(call tapein_pins,$(level),$(call tapein_design,$(level)))))

TAPEIN_VIEWS := $(foreach design,bsync_group bsync_top,$(TAPEIN)/gds/$(design).gds $(TAPEIN)/lef/$(design).lef \
	$(foreach corner,$(CORNERS),$(TAPEIN)/lib/$(design)_$(corner).lib $(TAPEIN)/spef/$(design)_$(corner).spef \
		$(TAPEIN)/clocks/$(design)_$(corner).txt) \
	$(TAPEIN)/netlist/$(design).v $(TAPEIN)/netlist/$(design).pg.v \
	$(foreach mode,$(TAPEIN_MODES),$(TAPEIN)/sdc/$(design)_$(mode).sdc) \
	$(TAPEIN)/pins/$(design)_pins.txt $(TAPEIN)/pins/$(design)_pins.csv)

# SIGN-OFF RUNS
# The package is taken only from layouts, views and sources that the two
# sign-off runs judged, unchanged since.
TAPEIN_SIGNOFF := $(TAPEIN)/signoff/runs.txt $(TAPEIN)/signoff/bsync_group_report.json \
	$(TAPEIN)/signoff/bsync_top_report.json

$(TAPEIN_SIGNOFF) &: scripts/tapein_sources.py FORCE
	python3 scripts/tapein_sources.py --report $(GROUP_SIGNOFF)/report.json --report $(TOP_SIGNOFF)/report.json \
		--out $(TAPEIN_WORK)/signoff_runs.txt
	@mkdir -p $(TAPEIN)/signoff
	cp $(TAPEIN_WORK)/signoff_runs.txt $(TAPEIN)/signoff/runs.txt
	cp $(GROUP_SIGNOFF)/report.json $(TAPEIN)/signoff/bsync_group_report.json
	cp $(TOP_SIGNOFF)/report.json $(TAPEIN)/signoff/bsync_top_report.json

# GDS CONTENTS
$(TAPEIN)/gds/contents.txt: $(TAPEIN)/gds/bsync_top.gds $(TAPEIN)/gds/bsync_group.gds scripts/tapein_gds.py
	@mkdir -p $(TAPEIN_WORK)
	klayout -zz -r scripts/tapein_gds.py -rd top_gds=$(TAPEIN)/gds/bsync_top.gds -rd top=bsync_top \
		-rd partition_gds=$(TAPEIN)/gds/bsync_group.gds -rd partition=bsync_group \
		-rd srams='$(TAPEIN_SRAM_MASTERS)' -rd partitions=$(TAPEIN_PARTITIONS) -rd sram_count=$(TAPEIN_SRAMS) \
		-rd partition_srams=$(TAPEIN_PARTITION_SRAMS) -rd report=$(TAPEIN_WORK)/gds_contents.txt
	$(call tapein_copy,$(TAPEIN_WORK)/gds_contents.txt)

# ANTENNAS
# Neither sign-off nor the router sees the antenna area of a net that crosses
# the partition edge, because the abstract carries none. A stricter copy of the
# kit's deck is run on the merged top GDS instead, in about 20 minutes.
ANTENNA_DIR := $(BUILD)/checks/antenna
ANTENNA_THREADS ?= 4

$(TAPEIN)/signoff/antenna.txt: $(TAPEIN)/gds/bsync_top.gds $(TAPEIN)/lef/bsync_group.lef scripts/antenna_check.sh \
		scripts/antenna_report.py
	GDS=$(TAPEIN)/gds/bsync_top.gds TOP=bsync_top OUT=$(ANTENNA_DIR) THREADS=$(ANTENNA_THREADS) \
	TOP_DEF=$(TAPEIN_TOP_DIR)/final/bsync_top.def PARTITION_DEF=$(TAPEIN_GROUP_DIR)/final/bsync_group.def PARTITION=bsync_group \
	LEFS='$(STDCELL_LEF) $(call sram_lefs,$(TAPEIN_SRAM_MASTERS)) $(TAPEIN)/lef/bsync_group.lef' CELL_GDS=$(STDCELL_GDS) \
		sh scripts/antenna_check.sh
	@mkdir -p $(@D)
	cp $(ANTENNA_DIR)/summary.txt $@

tapein-antenna: $(TAPEIN)/signoff/antenna.txt

# MASKS
# A metal change names the masks that it makes new (TAPEIN_CHANGED_MASKS).
# Every GDS layer of the packaged top is compared with the base layout's
# top, merged shape for shape, and any other layer that differs, or a named
# one that does not, fails the package. Release 1.3's package (ECO 1) was
# the only one to set the list.
$(TAPEIN)/signoff/masks.txt: $(TAPEIN)/gds/bsync_top.gds $(top_DIR)/final/bsync_top.gds scripts/mask_diff.py
	@mkdir -p $(@D) $(TAPEIN_WORK)
	$(PYTHON_EXE) scripts/mask_diff.py $(top_DIR)/final/bsync_top.gds $(TAPEIN)/gds/bsync_top.gds \
		--map $(PLATFORM)/sg13g2.map --changed $(TAPEIN_CHANGED_MASKS) --threads 4 --out $(TAPEIN_WORK)/masks.txt
	$(call tapein_copy,$(TAPEIN_WORK)/masks.txt)

# FLAT TIMING
# The reports of make flat-timing, which must be newer than the sign-off
# netlists and parasitics that they time, sorted into paths inside a
# partition, inside the top and across the boundary.
TAPEIN_FLAT_INPUTS := $(GROUP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v \
	$(foreach level,$(TAPEIN_LEVELS),$(foreach corner,$(TAPEIN_FLAT_CORNERS),$(call tapein_spef,$(level),$(corner))))
TAPEIN_FLAT := $(TAPEIN)/flat_timing/worst_paths.txt $(TAPEIN)/flat_timing/boundary_slack.csv \
	$(TAPEIN)/flat_timing/summary.txt

$(TAPEIN_FLAT) &: scripts/tapein_flat_timing.py FORCE
	rm -rf $(TAPEIN_WORK)/flat_timing $(TAPEIN)/flat_timing
	python3 scripts/tapein_flat_timing.py --reports $(FLAT_TIMING_DIR) --out $(TAPEIN_WORK)/flat_timing \
		--top-def $(TAPEIN_TOP_DIR)/final/bsync_top.def --top-netlist $(TOP_SIGNOFF)/layout/final.v \
		--partition bsync_group --modes $(TAPEIN_MODES) \
		--corners $(TAPEIN_FLAT_CORNERS) --older-inputs $(TAPEIN_FLAT_INPUTS)
	cp -r $(TAPEIN_WORK)/flat_timing $(TAPEIN)/flat_timing

# PORT BUDGETS
$(TAPEIN)/budgets/port_budgets.txt: $(foreach mode,$(TAPEIN_MODES),$(TAPEIN)/sdc/bsync_top_$(mode).sdc \
		$(TAPEIN)/sdc/bsync_group_$(mode).sdc) $(TAPEIN_FLAT) $(TAPEIN_TOP_CONFIG).limits.toml $(TAPEIN_TOP_CONFIG).toml \
		scripts/tapein_budgets.py
	python3 scripts/tapein_budgets.py --limits $(TAPEIN_TOP_CONFIG).limits.toml --config $(TAPEIN_TOP_CONFIG).toml \
		--top-sdc $(TAPEIN)/sdc/bsync_top_func.sdc $(TAPEIN)/sdc/bsync_top_shift.sdc \
		--partition-sdc $(TAPEIN)/sdc/bsync_group_func.sdc $(TAPEIN)/sdc/bsync_group_shift.sdc \
		--boundary $(TAPEIN)/flat_timing/boundary_slack.csv --flat-summary $(TAPEIN)/flat_timing/summary.txt \
		--out $(TAPEIN_WORK)/port_budgets.txt
	$(call tapein_copy,$(TAPEIN_WORK)/port_budgets.txt)

# MANIFEST
TAPEIN_FILES = $(TAPEIN_SIGNOFF) $(TAPEIN_VIEWS) $(TAPEIN)/gds/contents.txt $(TAPEIN)/signoff/antenna.txt \
	$(TAPEIN_FLAT) $(TAPEIN)/budgets/port_budgets.txt $(if $(TAPEIN_CHANGED_MASKS),$(TAPEIN)/signoff/masks.txt)

$(TAPEIN)/MANIFEST.txt: $(TAPEIN_FILES) scripts/tapein_manifest.py FORCE
	python3 scripts/tapein_manifest.py --package $(TAPEIN) --out $@ --free flat_timing $(TAPEIN_FILES)

tapein-package: $(TAPEIN)/MANIFEST.txt

# READBACK
# Each view of the package in a fresh session of the tool that a chip team
# would read it with: the abstract and timing views around a wrapper in
# openroad, the netlists with their parasitics and written constraints in
# sta, and the GDS in KLayout. It reads the package as its manifest lists it.
tapein-readback:
	PACKAGE=$(TAPEIN) OUT=$(TAPEIN_READBACK) TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef CORNERS='$(CORNERS)' \
	$(if $(TAPEIN_CLOCKS),CLOCKS='$(TAPEIN_CLOCKS)') \
	MODES='$(TAPEIN_MODES)' $(foreach corner,$(CORNERS),LIBS_$(corner)='$(STDCELL_LIB_$(corner)) \
		$(call sram_libs,$(TAPEIN_SRAM_MASTERS),$(corner))') sh scripts/tapein_readback.sh
