# EQUIVALENCE
# The last netlist of each level against its RTL. SRAMs and, at the top, the
# partitions are boxes compared at their pins.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_STAGES := eco route cts place floorplan
EQUIV_BUDGET_S := 300

group_EQUIV_CLOCKS := clk
top_EQUIV_CLOCKS := clk aclk
top_EQUIV_BLACKBOXES := bsync_group

# The stages of synthesis guide the search. Those of the top hold the partition
# without its ports, so they cannot be read there.
group_EQUIV_HINTS = $(BUILD)/bsync_group/synth/stages

# $(call run_equivalence,LEVEL,DESIGN,FOLDER,FAULT[,BUILD,STAGES])
run_equivalence = EQUIV_DESIGN=$(2) EQUIV_BUILD=$(or $(5),$(BUILD)/$(2)) EQUIV_OUT=$(3) \
	EQUIV_STAGES='$(or $(6),$(EQUIV_STAGES))' \
	EQUIV_FILES='$($(1)_RTL)' EQUIV_LIBS='$(STDCELL_LIB_slow) $(call sram_libs,$($(1)_MACROS),slow)' \
	EQUIV_BLACKBOXES='$($(1)_EQUIV_BLACKBOXES)' EQUIV_CLOCKS='$($(1)_EQUIV_CLOCKS)' \
	EQUIV_HINTS=$($(1)_EQUIV_HINTS) \
	EQUIV_FAULT=$(4) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) sh tools/equivalence.sh

.PHONY: equiv equiv-group equiv-top equiv-fault

equiv: equiv-group equiv-top

equiv-group: views-group
	@$(call run_equivalence,group,bsync_group,$(EQUIV_DIR)/bsync_group,0)

equiv-top: views-top
	@$(call run_equivalence,top,bsync_top,$(EQUIV_DIR)/bsync_top,0)

# The partition's netlist with one gate changed must be found unequal (exit 1),
# not merely left without an answer.
equiv-fault: views-group
	@$(call run_equivalence,group,bsync_group,$(EQUIV_DIR)/bsync_group_fault,1) || true
	@test "$$(cat $(EQUIV_DIR)/bsync_group_fault/exit_code 2>/dev/null)" = 1 \
		|| { echo "equivalence fault test: the changed netlist was not found unequal"; exit 1; }
	@echo "equivalence fault test: the changed netlist was found unequal"

# The speed grade's levels.
group175_EQUIV_CLOCKS := $(group_EQUIV_CLOCKS)
group175_EQUIV_HINTS = $(group175_DIR)/synth/stages
top175_EQUIV_CLOCKS := $(top_EQUIV_CLOCKS)
top175_EQUIV_BLACKBOXES := $(top_EQUIV_BLACKBOXES)

.PHONY: equiv-175 equiv-group175 equiv-top175

equiv-175: equiv-group175 equiv-top175

equiv-group175: views-group175
	@$(call run_equivalence,group175,bsync_group,$(EQUIV_DIR)/bsync_group_175,0,$(group175_DIR))

equiv-top175: views-top175
	@$(call run_equivalence,top175,bsync_top,$(EQUIV_DIR)/bsync_top_175,0,$(top175_DIR))
