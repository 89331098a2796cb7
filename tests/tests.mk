# TESTS
# Own benches and checks; the sign-off command's groups are run by name.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/verilog/$(macro).v)
BENCH_FILES := $(call design_files,bsync_top,) tb/bsync_model.sv tb/bsync_tb.sv
LANE_COUNTS := 4 8 9
LANE_RUNS := +test=workload +test=search +test=loop_early +test=loop_late

# Cores for each sign-off run and each Verilator build; CI sets its own.
SIGNOFF_JOBS ?= $(THREADS)
VERILATOR_JOBS ?= 4

.PHONY: unit bench bench-group bench-top bench-lanes

# Unit benches of the partition's front and back and of the AXI slave.
unit:
	sh tests/unit/run_front.sh
	sh tests/unit/run_back.sh
	@mkdir -p $(BUILD)/unit/axi
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -f tests/unit/bsync_axi_slave.f \
		--top-module bsync_axi_slave_tb -Mdir $(BUILD)/unit/axi > $(BUILD)/unit/axi/build.log 2>&1
	@for phase in 0 1; do \
		$(BUILD)/unit/axi/Vbsync_axi_slave_tb +verilator+quiet +phase=$$phase > $(BUILD)/unit/axi/phase$$phase.log 2>&1; \
		grep 'passed' $(BUILD)/unit/axi/phase$$phase.log; \
		grep -q ' 0 failed' $(BUILD)/unit/axi/phase$$phase.log || { echo "AXI unit bench failed in phase $$phase"; exit 1; }; \
	done

# The testbench at each level, as the sign-off command runs it.
bench: bench-group bench-top

bench-group:
	signoff run signoff/bsync_group.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/bench-group

bench-top:
	signoff run signoff/bsync_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/bench-top

# The workload, the search and the two loop runs at 4, 8 and 9 lanes, built
# by the lane macro and never by a parameter override.
bench-lanes: $(foreach lanes,$(LANE_COUNTS),bench-lanes-$(lanes))

bench-lanes-%:
	@mkdir -p $(BUILD)/lanes/$*
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(VERILATOR_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-MODDUP +define+FUNCTIONAL +define+BSYNC_LANES=$* -Itb --top-module bsync_tb \
		-Mdir $(BUILD)/lanes/$*/obj $(SIM_MODELS) $(BENCH_FILES) > $(BUILD)/lanes/$*/build.log 2>&1 \
		|| { tail -20 $(BUILD)/lanes/$*/build.log; exit 1; }
	@for run in $(LANE_RUNS); do \
		name=$$(echo $$run | tr -d '+='); \
		$(BUILD)/lanes/$*/obj/Vbsync_tb +verilator+quiet $$run +period_ns=6.666 > $(BUILD)/lanes/$*/$$name.log 2>&1; \
		grep FIGURE $(BUILD)/lanes/$*/$$name.log | sed 's/^/lanes $* '"$$name"': /'; \
		{ grep -qx 'BENCH PASS' $(BUILD)/lanes/$*/$$name.log && ! grep -q 'BENCH FAIL' $(BUILD)/lanes/$*/$$name.log; } \
			|| { echo "lanes $*: $$run failed, see $(BUILD)/lanes/$*/$$name.log"; exit 1; }; \
	done

# PLACED DESIGN CHECKS
# The floorplan and scan targets of the plan, and the sign-off command's early
# run on each level's placed DEF.
.PHONY: check-floorplan-group check-floorplan-top early-group early-top xcheck-rtl

check-floorplan-group: place-group
	@mkdir -p $(BUILD)/checks
	CHECK_LEVEL=group CHECK_DEF=$(group_DIR)/place/bsync_group.def \
	CHECK_SYNTH_NETLIST=$(group_DIR)/synth/bsync_group.v CHECK_REPORT=$(BUILD)/checks/floorplan_group.txt \
	openroad -threads 1 -exit -no_init -no_splash scripts/check_floorplan.tcl

# A failure stops make unless signoff/pending lists floorplan_top.
check-floorplan-top: place-top
	@mkdir -p $(BUILD)/checks
	CHECK_LEVEL=top CHECK_DEF=$(top_DIR)/place/bsync_top.def GROUP_VIEWS=$(group_DIR)/views \
	CHECK_REPORT=$(BUILD)/checks/floorplan_top.txt \
	openroad -threads 1 -exit -no_init -no_splash scripts/check_floorplan.tcl \
		|| { if grep -q '^floorplan_top ' signoff/pending 2>/dev/null; then \
			echo "floorplan check (top): OPEN (listed in signoff/pending)"; else exit 1; fi; }

early-group: place-group
	signoff run signoff/bsync_group.toml -j $(SIGNOFF_JOBS) --early $(group_DIR)/place/bsync_group.def \
		--out $(BUILD)/signoff/early-group

early-top: place-top
	signoff run signoff/bsync_top.toml -j $(SIGNOFF_JOBS) --early $(top_DIR)/place/bsync_top.def \
		--out $(BUILD)/signoff/early-top

xcheck-rtl:
	XCHECK_SIM='$(XCHECK_SIM)' python3 scripts/xcheck rtl

# FLOW RESULTS
# The last layout stage of each level: no router violation and no negative
# slack that signoff/pending does not list, no legalization move over 150 um
# after global placement, and the sign-off command's own
# placement, macro, grid and routing checks on the final layouts.
.PHONY: flow-results layout-group layout-top

flow-results: views-top
	@$(call legalization_moves,$(group_DIR),$(group_DIR)/reports/moves.txt)
	@$(call legalization_moves,$(top_DIR),$(top_DIR)/reports/moves.txt)
	python3 scripts/check_flow_results.py bsync_group eco bsync_top eco

layout-group: views-group
	signoff run signoff/bsync_group.toml -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing \
		--out $(BUILD)/signoff/layout-group

layout-top: views-top
	signoff run signoff/bsync_top.toml -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing \
		--out $(BUILD)/signoff/layout-top

# CLOCK CHECKS
# Insertion delay, skew and SRAM clock lead of both levels' final layouts and
# parasitics from their sign-off runs, in both modes at both corners.
CLOCK_SPEF_slow := slow_1p08V_125C
CLOCK_SPEF_fast := fast_1p32V_m40C
CLOCK_DIR := $(BUILD)/checks/clock_checks
CLOCK_GROUP_SDC = $(group_SDC)
CLOCK_TOP_SDC = $(top_SDC)
CLOCK_RUNS := $(foreach level,group top,$(foreach mode,func shift,$(foreach corner,slow fast,\
	clock-$(level)-$(mode)-$(corner))))
.PHONY: clock-checks clock-checks-fault $(CLOCK_RUNS)

# $(call clock_check,LEVEL,MODE,CORNER,GROUP_SPEF,FOLDER) prints the items and
# fails unless the run ends with no failed item.
clock_check = mkdir -p $(5) && CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_REPORT_DIR=$(5) \
	CHECK_GROUP_NETLIST=$(GROUP_SIGNOFF)/layout/final.v CHECK_GROUP_SPEF=$(4) CHECK_GROUP_SDC=$(CLOCK_GROUP_SDC) \
	CHECK_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v CHECK_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(CLOCK_SPEF_$(3)).spef \
	CHECK_TOP_SDC=$(CLOCK_TOP_SDC) sta -threads 1 -no_init -no_splash -exit scripts/clock_checks.tcl \
	> $(5)/$(1)_$(2)_$(3).log 2>&1; status=$$?; grep -E '^(PASS|FAIL|INFO|N/A) ' $(5)/$(1)_$(2)_$(3).log; \
	[ $$status = 0 ] && grep -qx 'clock_checks ($(1), $(2), $(3)): 0 failed' $(5)/$(1)_$(2)_$(3).log \
	|| { tail -1 $(5)/$(1)_$(2)_$(3).log; false; }
clock_word = $(word $(1),$(subst -, ,$*))
clock_spef = $(GROUP_SIGNOFF)/parasitics/$(CLOCK_SPEF_$(call clock_word,3)).spef

clock-checks: $(CLOCK_RUNS)

# A run that fails stops make unless signoff/pending lists clock_checks.
$(CLOCK_RUNS): clock-%: signoff-top
	@$(call clock_check,$(call clock_word,1),$(call clock_word,2),$(call clock_word,3),$(clock_spef),$(CLOCK_DIR)) \
		|| { if grep -q '^clock_checks ' signoff/pending 2>/dev/null; then \
			echo "clock checks $*: OPEN (listed in signoff/pending)"; else echo "clock checks $*: failed"; exit 1; fi; }

# The partition's parasitics with one SRAM clock net 30 times longer must fail
# on the SRAM lead, and a missing SPEF on the inputs.
clock-checks-fault: signoff-group
	@mkdir -p $(CLOCK_DIR)/fault
	@rm -f $(CLOCK_DIR)/fault/missing.spef
	python3 tests/cases/clock_fault.py $(GROUP_SIGNOFF)/parasitics/$(CLOCK_SPEF_slow).spef $(CLOCK_DIR)/fault/delayed.spef
	@! { $(call clock_check,group,func,slow,$(CLOCK_DIR)/fault/delayed.spef,$(CLOCK_DIR)/fault/delayed); } \
		&& grep -q '^FAIL .* clk SRAM lead ' $(CLOCK_DIR)/fault/delayed/group_func_slow.log \
		|| { echo "clock checks fault test: the delayed SRAM clock was not found"; exit 1; }
	@! { $(call clock_check,group,func,slow,$(CLOCK_DIR)/fault/missing.spef,$(CLOCK_DIR)/fault/missing); } \
		&& grep -q '^FAIL .* inputs ' $(CLOCK_DIR)/fault/missing/group_func_slow.log \
		|| { echo "clock checks fault test: the missing SPEF was not reported"; exit 1; }
	@echo "clock checks fault test: both faults found"

# CONTINUOUS INTEGRATION
# Three lanes run side by side, each one job at a time: the layout flow with
# its equivalence runs and the speed grade's synthesis and placement, which
# then splits into two lanes of checks on its layouts; the top's testbench;
# and the lane builds, unit benches, reset check and the partition's
# testbench, then the speed grade's testbenches. Make's job slots count jobs,
# not cores, so every job has fixed cores: THREADS (8) for the flow and the
# equivalence runs, 4 for a Verilator build, and a sign-off run's -j plus one
# for the command itself. That is 15 while the flow runs and 14 after it.
CI_JOBS := 4
.PHONY: ci ci-lanes ci-flow ci-layout-top ci-layout-checks ci-bench-top ci-builds \
	ci-bench-group175 ci-bench-top175

# The EDA tools and the PDK come with the machine and not from a package
# registry, so a missing one stops CI before any lane starts.
ci:
	@for tool in signoff openroad sta klayout verilator yosys yosys-abc $(SYNTHESIS) $(ROUTER) $(SIMULATOR) \
		$(EQUIVALENCE); do command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; done
	@test -d $(PDK_ROOT)/ihp-sg13g2 -a -d $(PLATFORM) || { echo "ci: no ihp-sg13g2 in PDK_ROOT or FLOW_HOME"; exit 1; }
	$(MAKE) -j $(CI_JOBS) --output-sync=target --no-print-directory ci-lanes

ci-lanes: ci-flow ci-bench-top ci-builds

ci-flow: views-top .WAIT equiv-group .WAIT equiv-top .WAIT equiv-fault .WAIT \
	synth-group175 .WAIT synth-top175 .WAIT place-top175 .WAIT ci-layout-top ci-layout-checks
ci-layout-top: layout-top .WAIT early-group175 .WAIT early-top175
ci-layout-checks: layout-group .WAIT early-group .WAIT early-top .WAIT check-floorplan-group .WAIT \
	check-floorplan-top .WAIT flow-results
ci-bench-top: bench-top
ci-builds: bench-lanes-4 .WAIT bench-lanes-8 .WAIT bench-lanes-9 .WAIT unit .WAIT xcheck-rtl .WAIT bench-group .WAIT \
	ci-bench-group175 .WAIT ci-bench-top175

ci-bench-group175:
	signoff run signoff/bsync_group_175.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-bench-group175
ci-bench-top175:
	signoff run signoff/bsync_top_175.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-bench-top175

ci-layout-top: SIGNOFF_JOBS = 3
ci-layout-checks ci-bench-top ci-builds ci-bench-group175 ci-bench-top175: SIGNOFF_JOBS = 2

# FLAT TIMING
# Both levels' final netlists and extracted parasitics from their sign-off
# runs, timed flat for every copy of the partition, as the levels note of the
# sign-off command describes, with every partition port held to the budgets
# of the partition's constraints.
GROUP_SIGNOFF ?= $(BUILD)/signoff/bsync_group
TOP_SIGNOFF ?= $(BUILD)/signoff/bsync_top
FLAT_TIMING_DIR ?= $(BUILD)/checks/flat_timing
FLAT_TIMING_GROUP_SDC ?= $(group_SDC)
FLAT_TIMING_TOP_SDC ?= $(top_SDC)
FLAT_TIMING_THREADS ?= 2
.PHONY: flat-timing

# The four mode and corner sessions run side by side.
flat-timing:
	@rm -rf $(FLAT_TIMING_DIR)/flat_timing_* $(FLAT_TIMING_DIR)/partition $(FLAT_TIMING_DIR)/logs
	@mkdir -p $(FLAT_TIMING_DIR)/logs
	@status=0; sessions=; for mode in func shift; do for corner in slow fast; do \
		log=$(FLAT_TIMING_DIR)/logs/flat_timing_$${mode}_$$corner.log; \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_THREADS=$(FLAT_TIMING_THREADS) FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) \
		GROUP_SIGNOFF=$(GROUP_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) \
		CHECK_GROUP_SDC=$(FLAT_TIMING_GROUP_SDC) CHECK_TOP_SDC=$(FLAT_TIMING_TOP_SDC) \
		sta -no_init -no_splash -threads $(FLAT_TIMING_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 & \
		sessions="$$sessions $$!"; \
	done; done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for mode in func shift; do for corner in slow fast; do \
		log=$(FLAT_TIMING_DIR)/logs/flat_timing_$${mode}_$$corner.log; \
		grep -E '^(PASS|FAIL)  flat timing' $$log || echo "FAIL  flat timing $$mode $$corner: no verdict in $$log"; \
	done; done; \
	python3 scripts/flat_timing_table.py $(FLAT_TIMING_DIR) || status=1; exit $$status

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own scripts on the final layouts and netlists.
.PHONY: signoff signoff-group signoff-top scan-shift xcheck-netlist

# SIGNOFF_FLAGS=--record writes the closing run's figures to runs/signoff.csv.
signoff-group: views-group
	signoff run signoff/bsync_group.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bsync_group

signoff-top: views-top signoff-group
	signoff run signoff/bsync_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bsync_top

scan-shift: signoff-top
	python3 scripts/scan_shift --top-netlist $(TOP_SIGNOFF)/layout/final.v --group-netlist $(GROUP_SIGNOFF)/layout/final.v

xcheck-netlist: views-top
	XCHECK_SIM='$(XCHECK_SIM)' python3 scripts/xcheck netlist --top-netlist $(top_DIR)/synth/bsync_top.v \
		--group-netlist $(group_DIR)/synth/bsync_group.v

# SPEED GRADE AT 175 MHZ
# The grade's two levels get the same sign-off runs and own checks, in
# folders of their own.
GROUP175_SIGNOFF := $(BUILD)/signoff/bsync_group_175
TOP175_SIGNOFF := $(BUILD)/signoff/bsync_top_175
CLOCK_RUNS_175 := $(foreach level,group top,$(foreach mode,func shift,$(foreach corner,slow fast,\
	clock-$(level)175-$(mode)-$(corner))))
.PHONY: signoff-group175 signoff-top175 bench-175 bench-group175 bench-top175 early-group175 early-top175 \
	check-floorplan-group175 check-floorplan-top175 flow-results-175 scan-shift-175 xcheck-175 flat-timing-175 \
	clock-checks-175 $(CLOCK_RUNS_175)

signoff-group175: views-group175
	signoff run signoff/bsync_group_175.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GROUP175_SIGNOFF)

signoff-top175: views-top175 signoff-group175
	signoff run signoff/bsync_top_175.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP175_SIGNOFF)

bench-175: bench-group175 bench-top175

bench-group175:
	signoff run signoff/bsync_group_175.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/bench-group175

bench-top175:
	signoff run signoff/bsync_top_175.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/bench-top175

early-group175: place-group175
	signoff run signoff/bsync_group_175.toml -j $(SIGNOFF_JOBS) --early $(group175_DIR)/place/bsync_group.def \
		--out $(BUILD)/signoff/early-group175

early-top175: place-top175
	signoff run signoff/bsync_top_175.toml -j $(SIGNOFF_JOBS) --early $(top175_DIR)/place/bsync_top.def \
		--out $(BUILD)/signoff/early-top175

# The flow sources the grade's setup file after the level's shared one, and
# the check reads them in that order.
check-floorplan-group175: place-group175
	@mkdir -p $(BUILD)/checks
	CHECK_LEVEL=group CHECK_DEF=$(group175_DIR)/place/bsync_group.def \
	CHECK_FLOW_DIR=$(group175_SCRIPTS) CHECK_FLOW_SETUP='$(group175_SETUP)' \
	CHECK_SYNTH_NETLIST=$(group175_DIR)/synth/bsync_group.v CHECK_REPORT=$(BUILD)/checks/floorplan_group175.txt \
	openroad -threads 1 -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan-top175: place-top175
	@mkdir -p $(BUILD)/checks
	CHECK_LEVEL=top CHECK_DEF=$(top175_DIR)/place/bsync_top.def GROUP_VIEWS=$(group175_DIR)/views \
	CHECK_FLOW_DIR=$(top175_SCRIPTS) CHECK_FLOW_SETUP='$(top175_SETUP)' \
	CHECK_REPORT=$(BUILD)/checks/floorplan_top175.txt \
	openroad -threads 1 -exit -no_init -no_splash scripts/check_floorplan.tcl

flow-results-175: views-top175
	@$(call legalization_moves,$(group175_DIR),$(group175_DIR)/reports/moves.txt)
	@$(call legalization_moves,$(top175_DIR),$(top175_DIR)/reports/moves.txt)
	python3 scripts/check_flow_results.py bsync_group_175 eco bsync_top_175 eco

scan-shift-175: signoff-top175
	python3 scripts/scan_shift --top-netlist $(TOP175_SIGNOFF)/layout/final.v \
		--group-netlist $(GROUP175_SIGNOFF)/layout/final.v --bench tb/bsync_scan_tb.sv \
		--work $(BUILD)/checks/scan_shift_175

xcheck-175: views-top175
	XCHECK_SIM='$(XCHECK_SIM)' python3 scripts/xcheck netlist --top-netlist $(top175_DIR)/synth/bsync_top.v \
		--group-netlist $(group175_DIR)/synth/bsync_group.v --bench tb/bsync_xcheck_tb.sv --work netlist_175

# Like flat-timing, it times what the last sign-off runs left and asks make
# for nothing.
flat-timing-175:
	$(MAKE) --no-print-directory flat-timing GROUP_SIGNOFF=$(GROUP175_SIGNOFF) TOP_SIGNOFF=$(TOP175_SIGNOFF) \
		FLAT_TIMING_GROUP_SDC=$(group175_SDC) FLAT_TIMING_TOP_SDC=$(top175_SDC) \
		FLAT_TIMING_DIR=$(BUILD)/checks/flat_timing_175

clock-checks-175: $(CLOCK_RUNS_175)

# A run that fails stops make unless signoff/pending lists clock_checks_175.
$(CLOCK_RUNS_175): clock-%: signoff-top175
	@$(call clock_check,$(patsubst %175,%,$(call clock_word,1)),$(call clock_word,2),$(call clock_word,3),$(clock_spef),$(CLOCK_DIR)/175) \
		|| { if grep -q '^clock_checks_175 ' signoff/pending 2>/dev/null; then \
			echo "clock checks $*: OPEN (listed in signoff/pending)"; else echo "clock checks $*: failed"; exit 1; fi; }

$(CLOCK_RUNS_175): GROUP_SIGNOFF = $(GROUP175_SIGNOFF)
$(CLOCK_RUNS_175): TOP_SIGNOFF = $(TOP175_SIGNOFF)
$(CLOCK_RUNS_175): CLOCK_GROUP_SDC = $(group175_SDC)
$(CLOCK_RUNS_175): CLOCK_TOP_SDC = $(top175_SDC)

# Both grades are signed off and checked at both levels. The grade's benches
# run inside its sign-off runs.
signoff: signoff-group signoff-top flow-results check-floorplan-group check-floorplan-top \
	equiv xcheck-rtl xcheck-netlist scan-shift clock-checks clock-checks-fault \
	signoff-group175 signoff-top175 flow-results-175 check-floorplan-group175 check-floorplan-top175 equiv-175 \
	xcheck-175 scan-shift-175 clock-checks-175
	$(MAKE) flat-timing
	$(MAKE) flat-timing-175
