SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# The router's own options, which the OpenROAD scripts of flow/ leave out.
ROUTER_HOOKS := tools/router_hooks.tcl

# VERSIONS
# They enter every stage's content stamp, so a new tool rebuilds its stages.
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)
ROUTER_VERSION := $(shell $(ROUTER) --version 2>/dev/null | head -1)
SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null)

# RUNS
# Each run writes its log, and its time and peak memory beside it. A failed run
# prints the end of its log and fails the target.
timed = /usr/bin/time -f 'wall %e s, cpu %U s, peak %M kB' -o $(1).time
log_tail = { tail -40 $(1); echo "failed: see $(1)"; exit 1; }

# $(call run_synthesis,LOG): tools/synth.tcl reads its settings from SYNTH_*.
run_synthesis = $(call timed,$(1)) $(SYNTHESIS) --run-record $(basename $(1)).run.json tools/synth.tcl \
	> $(1) 2>&1 || $(call log_tail,$(1))

# $(call run_layout,LOG): one stage of the flow library, set by FLOW_*.
run_layout = $(call timed,$(1)) $(ROUTER) -threads $(THREADS) -no_splash -exit flow/lib/stage.tcl \
	> $(1) 2>&1 || $(call log_tail,$(1))

# $(call run_router,LOG,SCRIPT): a session of the router on a script of its own.
run_router = $(call timed,$(1)) $(ROUTER) -threads $(THREADS) -no_splash -exit $(2) \
	> $(1) 2>&1 || $(call log_tail,$(1))

# $(call route_area_check,LOG,FIGURE,LIMIT): the router's report of the
# tightest area of a stage's first global route (GRT-9011), written to FIGURE
# as a share of what detailed routing can fill. Over LIMIT percent, or no
# report, fails the stage.
route_area_check = awk -v limit=$(3) '/GRT-9011/ && !seen { seen = 1; line = $$0; \
	if (match($$0, /: [0-9.]+% of what/)) { value = substr($$0, RSTART + 2, RLENGTH - 10) + 0 } else { value = -1 } } \
	END { if (!seen || value < 0) { print "route area check: no tightest-area report in $(1)"; exit 1 } \
	print "tightest_area_pct " value > "$(2)"; \
	if (value > limit) { print "route area check: over " limit "%: " line; exit 1 } }' $(1)

# $(call legalization_moves,LEVEL_DIR,FIGURE): the largest move of each
# layout stage's legalizations, from the router's "max displacement" lines,
# written to FIGURE as one line a stage. The place stage's first
# legalization, which only places the global placement's cells, is left
# out. A stage log without such a line fails.
legalization_moves = for stage in place cts route eco; do \
	awk -v stage=$$stage -v file=$(1)/logs/$$stage.log '/^max displacement / { count++; \
	if (stage == "place" && count == 1) next; value = $$3 + 0; if (value > largest) largest = value } \
	END { if (count < 1 + (stage == "place")) { print "legalization moves: no displacement report in " file > "/dev/stderr"; exit 1 } \
	printf "%s %.1f\n", stage, largest }' $(1)/logs/$$stage.log || exit 1; done > $(2)

# FOUR-STATE CHECK
# The simulator runs the reset check's bench from X; {top} and {files} are
# filled in by scripts/xcheck.
XCHECK_SIM = $(SIMULATOR) sim -nospecify --top {top} --seed 1 -f {files}
