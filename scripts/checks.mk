# Flat timing and clock targets across both levels

# The sign-off command's runs, one folder for each configuration, whatever the
# grade
SIGNOFF_OUT := build/signoff

FLAT_BUILD := $(BUILD)/checks/flat

# Inputs
# Each level's netlist and parasitics come from its final layout. With
# FLAT_ENGINE_STAGE or FLAT_CLUSTER_STAGE set to an earlier stage (7_detail,
# 10_route), they are written from that stage's DEF instead: extracted where
# it is routed, estimated from the placement where it is not.
FLAT_ENGINE_STAGE ?= final
FLAT_CLUSTER_STAGE ?= final
# The final engine is the ECO'd one where an ECO applies.
flat_final = $(if $(filter ser_engine,$(1)),$(ENGINE_RESULT),$(BUILD)/$(1)/final)
flat_input = $(if $(filter final,$(2)),$(call flat_final,$(1))/$(1).$(3),$(FLAT_BUILD)/inputs/$(1).$(2).$(3))
FLAT_INPUTS := FLAT_ENGINE_NETLIST=$(call flat_input,ser_engine,$(FLAT_ENGINE_STAGE),v) \
  FLAT_ENGINE_SPEF=$(call flat_input,ser_engine,$(FLAT_ENGINE_STAGE),spef) \
  FLAT_CLUSTER_NETLIST=$(call flat_input,ser_cluster,$(FLAT_CLUSTER_STAGE),v) \
  FLAT_CLUSTER_SPEF=$(call flat_input,ser_cluster,$(FLAT_CLUSTER_STAGE),spef)
FLAT_STAGE_INPUTS := $(filter $(FLAT_BUILD)/inputs/%,$(foreach input,$(FLAT_INPUTS),$(lastword $(subst =, ,$(input)))))
FLAT_RUN := $(FLAT_BUILD)/$(FLAT_ENGINE_STAGE)-$(FLAT_CLUSTER_STAGE)

# Clocks are ideal until the cluster has its tree
FLAT_CLOCKS ?= $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_% 7_%,$(FLAT_CLUSTER_STAGE)),ideal,propagated)

# Timing sessions run side by side on one thread each
FLAT_SESSIONS := func/SS func/FF shift/SS shift/FF

# Settings of every session
# A setting written after these on the command line takes precedence.
flat_env = $(FLAT_INPUTS) FLAT_CLOCKS=$(FLAT_CLOCKS)
STA := sta -no_splash -threads 1 -exit

$(FLAT_BUILD)/inputs/ser_engine.%.v $(FLAT_BUILD)/inputs/ser_engine.%.spef: $(BUILD)/ser_engine/%.def scripts/flat_parasitics.tcl
	@mkdir -p $(@D)
	@echo "netlist and parasitics of ser_engine $*"
	@FLAT_DEF=$< FLAT_NETLIST=$(@D)/ser_engine.$*.v FLAT_SPEF=$(@D)/ser_engine.$*.spef \
	  openroad -threads 4 -no_splash -exit scripts/flat_parasitics.tcl > $(@D)/ser_engine.$*.log 2>&1 \
	  || (tail -5 $(@D)/ser_engine.$*.log; exit 1)

# The engine's abstract is read as it stands, so that these checks never
# rebuild it.
$(FLAT_BUILD)/inputs/ser_cluster.%.v $(FLAT_BUILD)/inputs/ser_cluster.%.spef: $(BUILD)/ser_cluster/%.def scripts/flat_parasitics.tcl
	@mkdir -p $(@D)
	@echo "netlist and parasitics of ser_cluster $*"
	@FLAT_DEF=$< FLAT_LEFS=$(VIEWS)/ser_engine.lef FLAT_NETLIST=$(@D)/ser_cluster.$*.v FLAT_SPEF=$(@D)/ser_cluster.$*.spef \
	  openroad -threads 4 -no_splash -exit scripts/flat_parasitics.tcl > $(@D)/ser_cluster.$*.log 2>&1 \
	  || (tail -5 $(@D)/ser_cluster.$*.log; exit 1)

.PHONY: flat-timing clock-targets

# Flat timing of both levels in both modes at SS and FF, against the engine alone
# Then once with the core clock at 600 ps in the cluster's constraints, once
# with half of the engine's parasitics, once without the cluster's, and once
# with a clock window at the engine pins that no instance meets.
flat-timing: $(FLAT_STAGE_INPUTS)
	@echo "flat timing, engine $(FLAT_ENGINE_STAGE), cluster $(FLAT_CLUSTER_STAGE), $(FLAT_CLOCKS) clocks"
	@rm -rf $(FLAT_RUN)/timing && mkdir -p $(FLAT_RUN)/timing
	@status=0; start=$$(date +%s); \
	for design in ser_engine ser_cluster; do \
	  pids=""; \
	  for session in $(FLAT_SESSIONS); do \
	    mode=$${session%/*}; corner=$${session#*/}; out=$(FLAT_RUN)/timing/$${design}_$${mode}_$${corner}; \
	    FLAT_DESIGN=$$design FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out \
	    FLAT_ALONE=$(FLAT_RUN)/timing/ser_engine_$${mode}_$${corner}/boundary.tsv \
	      $(flat_env) $(STA) scripts/flat_timing.tcl > $(FLAT_RUN)/timing/$${design}_$${mode}_$${corner}.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for log in $(FLAT_RUN)/timing/$${design}_*.log; do \
	    grep -E '^flat_timing: (PASS|FAIL)' $$log || echo "flat_timing: FAIL no verdict in $$log"; \
	  done; \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  table=$(FLAT_RUN)/timing/ser_cluster_$${session%/*}_$${session#*/}/flat_timing.txt; \
	  if [ -f $$table ]; then echo; cat $$table; fi; \
	done; \
	echo "flat timing took $$(( $$(date +%s) - start )) s, logs in $(FLAT_RUN)/timing"; \
	rm -rf $(FLAT_RUN)/cases && mkdir -p $(FLAT_RUN)/cases; \
	python3 tests/cases/truncated_spef.py $(lastword $(subst =, ,$(filter FLAT_ENGINE_SPEF=%,$(FLAT_INPUTS)))) \
	  $(FLAT_RUN)/cases/truncated.spef || status=1; \
	FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_RUN)/cases/short_period FLAT_SDC=tests/cases/ser_cluster.short_period.sdc \
	FLAT_ALONE=$(FLAT_RUN)/timing/ser_engine_func_SS/boundary.tsv \
	  $(flat_env) $(STA) scripts/flat_timing.tcl > $(FLAT_RUN)/cases/short_period.log 2>&1 & short=$$!; \
	FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_RUN)/cases/truncated FLAT_ALONE=$(FLAT_RUN)/timing/ser_engine_func_SS/boundary.tsv \
	  $(flat_env) FLAT_ENGINE_SPEF=$(FLAT_RUN)/cases/truncated.spef $(STA) scripts/flat_timing.tcl \
	  > $(FLAT_RUN)/cases/truncated.log 2>&1 & truncated=$$!; \
	FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_RUN)/cases/missing FLAT_ALONE=$(FLAT_RUN)/timing/ser_engine_func_SS/boundary.tsv \
	  $(flat_env) FLAT_CLUSTER_SPEF=$(FLAT_RUN)/cases/none.spef $(STA) scripts/flat_timing.tcl \
	  > $(FLAT_RUN)/cases/missing.log 2>&1 & missing=$$!; \
	FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_RUN)/cases/window FLAT_ALONE=$(FLAT_RUN)/timing/ser_engine_func_SS/boundary.tsv \
	FLAT_WINDOW=tests/cases/engine_clock_window_narrow.tsv $(flat_env) $(STA) scripts/flat_timing.tcl \
	  > $(FLAT_RUN)/cases/window.log 2>&1 & window=$$!; \
	wait $$short; short=$$?; wait $$truncated; truncated=$$?; wait $$missing; missing=$$?; wait $$window; window=$$?; \
	if [ $$short -eq 1 ] && grep -q 'miss: u_engine_.. ingress setup' $(FLAT_RUN)/cases/short_period.log; then \
	  echo "core clock at 600 ps rejected:"; grep -m 4 -E 'miss: u_engine_.. ingress setup' $(FLAT_RUN)/cases/short_period.log; \
	else echo "flat timing did not reject the core clock at 600 ps, see $(FLAT_RUN)/cases/short_period.log"; status=1; fi; \
	if [ $$truncated -eq 1 ] && grep -q 'lack parasitics' $(FLAT_RUN)/cases/truncated.log; then \
	  echo "half of the engine's parasitics rejected:"; grep -E '^flat_timing: FAIL' $(FLAT_RUN)/cases/truncated.log; \
	else echo "flat timing did not reject half of the engine's parasitics, see $(FLAT_RUN)/cases/truncated.log"; status=1; fi; \
	if [ $$missing -eq 1 ] && grep -q 'is missing' $(FLAT_RUN)/cases/missing.log; then \
	  echo "missing cluster parasitics rejected:"; grep -E '^flat_timing: FAIL' $(FLAT_RUN)/cases/missing.log; \
	else echo "flat timing did not reject missing cluster parasitics, see $(FLAT_RUN)/cases/missing.log"; status=1; fi; \
	if [ $$window -eq 1 ] && grep -q "outside the budget's window of 230.0 to 235.0" $(FLAT_RUN)/cases/window.log; then \
	  echo "engine clock window of 230 to 235 ps rejected:"; grep -m 2 -E "^flat_timing: miss: .*outside" $(FLAT_RUN)/cases/window.log; \
	else echo "flat timing did not reject a 230 to 235 ps clock window, see $(FLAT_RUN)/cases/window.log"; status=1; fi; \
	exit $$status

# Insertion delay and skew of clk across both levels at SS and FF
# Then once with u_engine_ne's clock pin moved to the latest leaf of the spine.
clock-targets: $(FLAT_STAGE_INPUTS)
	@echo "clock targets, engine $(FLAT_ENGINE_STAGE), cluster $(FLAT_CLUSTER_STAGE)"
	@rm -rf $(FLAT_RUN)/clock && mkdir -p $(FLAT_RUN)/clock
	@status=0; start=$$(date +%s); pids=""; \
	for run in SS FF moved; do \
	  corner=$$run; hook=; \
	  if [ $$run = moved ]; then corner=SS; hook=tests/cases/clock_engine_pin_moved.tcl; fi; \
	  FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_RUN)/clock/$$run CLOCK_HOOK=$$hook \
	    $(flat_env) $(STA) scripts/clock_targets.tcl > $(FLAT_RUN)/clock/$$run.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	set -- $$pids; wait $$1 || status=1; wait $$2 || status=1; wait $$3; moved=$$?; \
	for corner in SS FF; do \
	  grep -E '^clock_targets: (miss|PASS|FAIL)' $(FLAT_RUN)/clock/$$corner.log \
	    || echo "clock_targets: FAIL no verdict in $(FLAT_RUN)/clock/$$corner.log"; \
	  if [ -f $(FLAT_RUN)/clock/$$corner/clock_targets.txt ]; then echo; cat $(FLAT_RUN)/clock/$$corner/clock_targets.txt; fi; \
	done; \
	echo "clock targets took $$(( $$(date +%s) - start )) s, logs in $(FLAT_RUN)/clock"; \
	if [ $$moved -eq 1 ] && grep -q 'miss: u_engine_ne' $(FLAT_RUN)/clock/moved.log; then \
	  echo "moved engine clock pin rejected:"; grep -E '^clock_targets: miss' $(FLAT_RUN)/clock/moved.log; \
	else echo "the clock targets did not reject the moved engine clock pin, see $(FLAT_RUN)/clock/moved.log"; status=1; fi; \
	exit $$status

# Placed cells of the spine at route, besides taps
# Then once on a copy with ten thousand hold buffers more.
SPINE_CELLS_LIMIT := 45000
.PHONY: spine-cells
spine-cells: $(CLUSTER_BUILD)/10_route.odb
	@mkdir -p $(BUILD)/checks/spine_cells
	@status=0; \
	python3 scripts/spine_cells.py $(CLUSTER_BUILD)/10_route.def --limit $(SPINE_CELLS_LIMIT) || status=1; \
	python3 tests/cases/def_extra_hold_buffers.py $(CLUSTER_BUILD)/10_route.def $(BUILD)/checks/spine_cells/extra.def \
	  && python3 scripts/spine_cells.py $(BUILD)/checks/spine_cells/extra.def --limit $(SPINE_CELLS_LIMIT) \
	  > $(BUILD)/checks/spine_cells/extra.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^spine_cells: FAIL .* placed cells in the spine' $(BUILD)/checks/spine_cells/extra.log; then \
	  echo "ten thousand hold buffers more rejected:"; grep '^spine_cells: FAIL' $(BUILD)/checks/spine_cells/extra.log; \
	else echo "the count did not reject ten thousand hold buffers more, see $(BUILD)/checks/spine_cells/extra.log"; status=1; fi; \
	rm -f $(BUILD)/checks/spine_cells/extra.def; \
	exit $$status

# Static IR drop of the cluster with each engine's power at its M7 landings
# Then once with the engines at ten times their power, on VSS alone.
CLUSTER_IR_BUILD := $(BUILD)/checks/cluster_ir
# The engine is the ECO'd one, with its own sign-off run, where an ECO applies.
CLUSTER_IR_ENGINE_REPORT ?= $(SIGNOFF_OUT)/$(ENGINE_SIGNOFF)/report.json
CLUSTER_IR_SPINE_POWER ?= $(SIGNOFF_OUT)/ser_cluster$(GRADE_SUFFIX)/power/instances.tsv
CLUSTER_IR_INPUTS = CLUSTER_IR_DEF=$(CLUSTER_RESULT)/ser_cluster.def CLUSTER_IR_ENGINE_LEF=$(ENGINE_RESULT_VIEWS)/ser_engine.lef \
  CLUSTER_IR_ENGINE_LIB=$(ENGINE_RESULT_VIEWS)/ser_engine_typical.lib CLUSTER_IR_ENGINE_DEF=$(ENGINE_RESULT)/ser_engine.def \
  CLUSTER_IR_SPINE_POWER=$(CLUSTER_IR_SPINE_POWER)

.PHONY: cluster-ir
cluster-ir:
	@mkdir -p $(CLUSTER_IR_BUILD)/tenfold
	@status=0; start=$$(date +%s); \
	{ $(CLUSTER_IR_INPUTS) CLUSTER_IR_ENGINE_REPORT=$(CLUSTER_IR_ENGINE_REPORT) CLUSTER_IR_OUT=$(CLUSTER_IR_BUILD) \
	    openroad -threads 4 -no_splash -exit scripts/cluster_ir.tcl; echo $$? > $(CLUSTER_IR_BUILD)/status; } 2>&1 \
	  | tee $(CLUSTER_IR_BUILD)/run.log | grep --line-buffered '^cluster_ir:'; \
	grep -qx 0 $(CLUSTER_IR_BUILD)/status || status=1; \
	grep -q '^cluster_ir: \(PASS\|FAIL\)' $(CLUSTER_IR_BUILD)/run.log || { echo "cluster_ir: FAIL no verdict in $(CLUSTER_IR_BUILD)/run.log"; status=1; }; \
	$(CLUSTER_IR_INPUTS) CLUSTER_IR_ENGINE_REPORT=tests/cases/ser_engine_report_tenfold.json CLUSTER_IR_OUT=$(CLUSTER_IR_BUILD)/tenfold \
	CLUSTER_IR_MODELS=landings CLUSTER_IR_NETS=VSS \
	  openroad -threads 4 -no_splash -exit scripts/cluster_ir.tcl > $(CLUSTER_IR_BUILD)/tenfold/run.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^cluster_ir: landings  VSS .* FAIL, limit' $(CLUSTER_IR_BUILD)/tenfold/run.log; then \
	  echo "engines at ten times their power rejected:"; grep -E '^cluster_ir: (landings  |FAIL)' $(CLUSTER_IR_BUILD)/tenfold/run.log; \
	else echo "the IR check did not reject engines at ten times their power, see $(CLUSTER_IR_BUILD)/tenfold/run.log"; status=1; fi; \
	echo "cluster IR took $$(( $$(date +%s) - start )) s, logs in $(CLUSTER_IR_BUILD)"; \
	exit $$status

# Probe of the cluster's supply grid, for the run records
# Not a check and not part of make signoff. Rebuilds the supply grid of a
# routed cluster DEF (GRID_PROBE_DEF) with the grade's settings and the Tcl
# lines of GRID_PROBE_TCL, then runs the IR check's landings model on it for
# GRID_PROBE_NETS, with the resistances of CLUSTER_IR_SCALE scaled if given
# (for example 'M5 0.01 V5 0.01'). The spine's power is the workload's from
# the grade's cluster sign-off run, which must be of the same layout.
GRID_PROBE_OUT ?= $(BUILD)/checks/grid_probe
GRID_PROBE_DEF ?= $(CLUSTER_RESULT)/ser_cluster.def
GRID_PROBE_TCL ?=
GRID_PROBE_NETS ?= VSS
.PHONY: grid-probe
grid-probe:
	@mkdir -p $(GRID_PROBE_OUT)
	@{ echo 'source $(ser_cluster_SETTINGS)'; echo '$(GRID_PROBE_TCL)'; } > $(GRID_PROBE_OUT)/settings.tcl
	@FLOW_LEVEL=ser_cluster FLOW_BUILD=$(GRID_PROBE_OUT) FLOW_SETTINGS=$(GRID_PROBE_OUT)/settings.tcl \
	GRID_PROBE_DEF=$(GRID_PROBE_DEF) GRID_PROBE_RESULT=$(GRID_PROBE_OUT)/ser_cluster.def \
	  $(call layout,scripts/grid_probe.tcl) > $(GRID_PROBE_OUT)/grid.log 2>&1 \
	  || { tail -5 $(GRID_PROBE_OUT)/grid.log; exit 1; }
	@$(CLUSTER_IR_INPUTS) CLUSTER_IR_DEF=$(GRID_PROBE_OUT)/ser_cluster.def CLUSTER_IR_ENGINE_REPORT=$(CLUSTER_IR_ENGINE_REPORT) \
	CLUSTER_IR_OUT=$(GRID_PROBE_OUT) CLUSTER_IR_MODELS=landings CLUSTER_IR_NETS='$(GRID_PROBE_NETS)' \
	  openroad -threads 4 -no_splash -exit scripts/cluster_ir.tcl > $(GRID_PROBE_OUT)/ir.log 2>&1; \
	status=$$?; grep -E '^cluster_ir: (landings  |PASS|FAIL|PROBE)' $(GRID_PROBE_OUT)/ir.log; \
	[ $$status -le 1 ] || { tail -3 $(GRID_PROBE_OUT)/ir.log; exit 1; }

# Cluster DRC markers on the engines' SRAM pins
# Every marker of a rule that the cluster's sign-off fails must lie on a pin
# of the SRAM abstract, on the rule's layer, inside an engine. Then once with a
# marker added in the channel between the engines.
# Since ECO 1 this is a probe outside make signoff: it traced release 1.0's
# M4.W.3 markers (runs/cluster_signoff.rst), and reads release 1.0's cluster
# run unless NESTED_SIGNOFF names another.
NESTED_BUILD := $(BUILD)/checks/nested_sram_markers
NESTED_SIGNOFF ?= $(SIGNOFF_OUT)/ser_cluster
NESTED_INPUTS = --report $(NESTED_SIGNOFF)/report.json --cluster-def $(BUILD)/ser_cluster/final/ser_cluster.def \
  --engine-def $(BUILD)/ser_engine/final/ser_engine.def --sram-lef $(PLATFORM)/lef/fakeregfile_128x64.lef

.PHONY: nested-sram-markers
nested-sram-markers:
	@mkdir -p $(NESTED_BUILD)
	@status=0; \
	python3 scripts/nested_sram_markers.py $(NESTED_INPUTS) --violations $(NESTED_SIGNOFF)/drc/violations.txt || status=1; \
	cat $(NESTED_SIGNOFF)/drc/violations.txt tests/cases/cluster_drc_marker_in_channel.txt > $(NESTED_BUILD)/channel.txt \
	  || status=1; \
	python3 scripts/nested_sram_markers.py $(NESTED_INPUTS) --violations $(NESTED_BUILD)/channel.txt \
	  > $(NESTED_BUILD)/channel.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'not on an SRAM pin: M4.W.3 at (180.000, 112.000)' $(NESTED_BUILD)/channel.log; then \
	  echo "marker in the channel rejected:"; grep -E 'not on an SRAM pin|FAIL' $(NESTED_BUILD)/channel.log; \
	else echo "nested_sram_markers did not reject a marker in the channel, see $(NESTED_BUILD)/channel.log"; status=1; fi; \
	exit $$status

# Buffer classes, parallel runs and the spine's power, for the run records
# Not part of make signoff. The spine's power is read from the cluster's
# sign-off run. The parallel runs are also read once from a DEF
# cut off in its NETS section, which must fail.
ANALYSIS_BUILD := $(BUILD)/checks/analysis
.PHONY: buffer-classes parallel-runs spine-power
spine-power:
	python3 scripts/spine_power.py $(SIGNOFF_OUT)/ser_cluster$(GRADE_SUFFIX)

buffer-classes: $(CLUSTER_BUILD)/10_route.odb
	@mkdir -p $(ANALYSIS_BUILD)
	BUFFER_LAYOUTS="routed=$(CLUSTER_BUILD)" BUFFER_ENGINE=$(BUILD)/ser_engine \
	BUFFER_SUMMARY=$(ANALYSIS_BUILD)/buffer_classes.txt scripts/buffer_classes.sh

parallel-runs: $(CLUSTER_BUILD)/10_route.odb
	@mkdir -p $(ANALYSIS_BUILD)
	@for layer in M7 M5; do \
	  python3 scripts/parallel_runs.py $(CLUSTER_BUILD)/10_route.def --region spine --layer $$layer --pairs 10 \
	    --net-list $(ANALYSIS_BUILD)/parallel_$$layer.nets > $(ANALYSIS_BUILD)/parallel_$$layer.txt || exit 1; \
	done
	@python3 scripts/parallel_runs.py $(CLUSTER_BUILD)/10_route.def --region engines \
	  > $(ANALYSIS_BUILD)/parallel_engines.txt
	PARALLEL_DEF=$(CLUSTER_BUILD)/10_route.def PARALLEL_SPEF=$(CLUSTER_BUILD)/10_route.spef PARALLEL_ENGINE_VIEWS=$(VIEWS) \
	PARALLEL_NETS=$(ANALYSIS_BUILD)/parallel_M7.nets openroad -threads 1 -no_splash -exit scripts/parallel_slews.tcl \
	  > $(ANALYSIS_BUILD)/parallel_slews.txt 2>&1 || (tail -5 $(ANALYSIS_BUILD)/parallel_slews.txt; exit 1)
	@python3 tests/cases/def_nets_cut_off.py $(CLUSTER_BUILD)/10_route.def $(ANALYSIS_BUILD)/cut.def
	@python3 scripts/parallel_runs.py $(ANALYSIS_BUILD)/cut.def > $(ANALYSIS_BUILD)/cut.log 2>&1; \
	status=$$?; rm -f $(ANALYSIS_BUILD)/cut.def; \
	if [ $$status -eq 1 ] && grep -q 'parallel_runs: FAIL' $(ANALYSIS_BUILD)/cut.log; then \
	  echo "DEF cut off in its NETS section rejected: $$(grep 'parallel_runs: FAIL' $(ANALYSIS_BUILD)/cut.log)"; \
	else echo "the parallel runs did not reject a cut-off DEF, see $(ANALYSIS_BUILD)/cut.log"; exit 1; fi
	@grep -E '^Summary|^ +[0-9]+ ' $(ANALYSIS_BUILD)/parallel_M7.txt | head -12
