# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECKS := $(BUILD)/checks/handoff
HANDOFF_FLAT := $(FLAT_BUILD)/final-final/timing

# Stamp of the files named and of the prerequisites
# A finished layout is named here rather than made a prerequisite, so that
# the hand-off reads it as it stands and never routes a level again.
define stamp_with
	@for file in $(1); do test -s $$file || { echo "handoff: FAIL missing input view $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(1) $(filter-out FORCE,$^) | sed 's|  .*/|  |' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Where each level's finished database lies, and the ECO'd engine's where an
# ECO applies (eco/): folder, stage and DEF
HANDOFF_BUILD_ser_engine := $(if $(ECO),$(ENGINE_RESULT),$(BUILD)/ser_engine)
HANDOFF_STAGE_ser_engine := $(if $(ECO),ser_engine,11_finish)
HANDOFF_DEF_ser_engine := $(ENGINE_RESULT)/ser_engine.def
HANDOFF_BUILD_ser_cluster := $(BUILD)/ser_cluster
HANDOFF_STAGE_ser_cluster := 11_finish
HANDOFF_DEF_ser_cluster := $(CLUSTER_RESULT)/ser_cluster.def

# Parasitics of every corner and the cluster's abstract, from each finished level
define handoff_extract_rules
HANDOFF_EXTRACTED_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD_$(1))/corners/$(1).$(corner).spef) \
  $(if $(filter ser_cluster,$(1)),$(BUILD)/ser_cluster/views/ser_cluster.lef)

$(HANDOFF_BUILD_$(1))/stamps/handoff.hash: flow/handoff.tcl $(FLOW_COMMON) FORCE
	$$(call stamp_with,$(HANDOFF_BUILD_$(1))/$(HANDOFF_STAGE_$(1)).odb)

$$(HANDOFF_EXTRACTED_$(1)): LAYOUT_THREADS = $(HANDOFF_THREADS)
$$(HANDOFF_EXTRACTED_$(1)) &: $(HANDOFF_BUILD_$(1))/stamps/handoff.hash
	@echo "extract $(1) for the hand-off"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF_BUILD_$(1)) FLOW_STAGE=$(HANDOFF_STAGE_$(1)) FLOW_SETTINGS=$($(1)_SETTINGS) \
	  $$(call layout,flow/handoff.tcl) > $(HANDOFF_BUILD_$(1))/corners.log 2>&1 || (tail -20 $(HANDOFF_BUILD_$(1))/corners.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_extract_rules,$(level))))

# Constraints of each level for each mode and corner, with the helper resolved
# They are read from the final DEF at one corner with the level's parasitics
# (and, at the cluster, the engine's view of that corner) and written back.
HANDOFF_MODES := func shift
define handoff_sdc_rules
HANDOFF_RESOLVED_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD_$(1))/corners/$(1).$(mode).$(corner).sdc))

$(HANDOFF_BUILD_$(1))/stamps/handoff_sdc.hash: flow/handoff_sdc.tcl $(FLOW_COMMON) $(call level_scripts,$(1)) \
    $(HANDOFF_EXTRACTED_$(1)) $(wildcard constraints/$(1).*.sdc) $(GRADE_STAMP) $(if $(filter ser_cluster,$(1)),$(ser_cluster_BLOCK_VIEWS)) FORCE
	$$(call stamp_with,$(HANDOFF_DEF_$(1)))

$$(HANDOFF_RESOLVED_$(1)) &: $(HANDOFF_BUILD_$(1))/stamps/handoff_sdc.hash
	@echo "constraints of $(1) for the hand-off, each mode and corner"
	@status=0; pids=""; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SETTINGS=$($(1)_SETTINGS) FLOW_CORNER=$$$$corner \
	  HANDOFF_MODE=$$$$mode HANDOFF_SDC=constraints/$(1).$$$$mode.sdc HANDOFF_DEF=$(HANDOFF_DEF_$(1)) \
	  HANDOFF_SPEF=$(HANDOFF_BUILD_$(1))/corners/$(1).$$$$corner.spef \
	  HANDOFF_OUT=$(HANDOFF_BUILD_$(1))/corners/$(1).$$$$mode.$$$$corner.sdc \
	    openroad -threads 1 -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_BUILD_$(1))/corners/sdc_$$$$mode.$$$$corner.log 2>&1 & \
	  pids="$$$$pids $$$$!"; \
	done; done; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	if [ $$$$status -ne 0 ]; then tail -5 $(HANDOFF_BUILD_$(1))/corners/sdc_*.log; exit 1; fi
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_rules,$(level))))

# Views, as DESTINATION=SOURCE
# The engine's constraints are the budget revisions of the grade, with the
# latency window and shift budget that they source. The functional
# constraints of both levels read the grade's variables, which are handed off
# beside them (grade_vars.txt, NAME=VALUE a line).
HANDOFF_ENGINE_SDC := constraints/ser_engine.func.sdc constraints/ser_engine.shift.sdc \
  $(if $(GRADE_SUFFIX),$(wildcard constraints/ser_engine.$(GRADE).budget*.sdc) constraints/ser_engine.budget2.latency.sdc \
    constraints/ser_engine.budget2.shift.sdc,$(wildcard constraints/ser_engine.budget*.sdc))
HANDOFF_CLUSTER_SDC := constraints/ser_cluster.func.sdc constraints/ser_cluster.shift.sdc
# The engine's views are the ECO'd engine's, and the cluster's GDS the one
# that merges it, where an ECO applies.
HANDOFF_VIEWS := ser_engine/ser_engine.gds=$(ENGINE_RESULT)/ser_engine.gds \
  ser_engine/ser_engine.lef=$(ENGINE_RESULT_VIEWS)/ser_engine.lef \
  $(foreach view,slow typical fast,ser_engine/ser_engine_$(view).lib=$(ENGINE_RESULT_VIEWS)/ser_engine_$(view).lib) \
  ser_engine/ser_engine.v=$(ENGINE_RESULT)/ser_engine.v \
  $(foreach corner,$(HANDOFF_CORNERS),ser_engine/ser_engine.$(corner).spef=$(HANDOFF_BUILD_ser_engine)/corners/ser_engine.$(corner).spef) \
  $(foreach sdc,$(HANDOFF_ENGINE_SDC),ser_engine/constraints/$(notdir $(sdc))=$(sdc)) \
  $(foreach level,$(LEVELS),$(level)/constraints/grade_vars.txt=$(GRADE_STAMP)) \
  ser_cluster/ser_cluster.gds=$(CLUSTER_RESULT)/ser_cluster.gds \
  ser_cluster/ser_cluster.lef=$(CLUSTER_BUILD)/views/ser_cluster.lef \
  ser_cluster/ser_cluster.v=$(CLUSTER_FINAL)/ser_cluster.v \
  $(foreach corner,$(HANDOFF_CORNERS),ser_cluster/ser_cluster.$(corner).spef=$(CLUSTER_BUILD)/corners/ser_cluster.$(corner).spef) \
  $(foreach sdc,$(HANDOFF_CLUSTER_SDC),ser_cluster/constraints/$(notdir $(sdc))=$(sdc)) \
  $(foreach level,$(LEVELS),$(foreach sdc,$(HANDOFF_RESOLVED_$(level)),$(level)/constraints/resolved/$(notdir $(sdc))=$(sdc)))

# Flat timing reports of the final layouts, which make flat-timing writes
HANDOFF_SESSIONS := $(subst /,_,$(FLAT_SESSIONS))
HANDOFF_ENGINES := u_engine_nw u_engine_sw u_engine_ne u_engine_se
HANDOFF_FLAT_REPORTS := $(foreach session,$(HANDOFF_SESSIONS),\
  $(foreach report,flat_timing.txt budget.tsv $(foreach engine,$(HANDOFF_ENGINES),boundary_$(engine).txt),\
    --flat flat/$(session)/$(report)=$(HANDOFF_FLAT)/ser_cluster_$(session)/$(report)))
HANDOFF_OPTIONS := --stream-log $(CLUSTER_RESULT)/stream.log --block-gds $(ENGINE_RESULT)/ser_engine.gds \
  --merge-record $(CLUSTER_RESULT)/ser_cluster.gds.sha256 \
  $(foreach session,$(HANDOFF_SESSIONS),--flat-log $(HANDOFF_FLAT)/ser_engine_$(session).log \
    --flat-log $(HANDOFF_FLAT)/ser_cluster_$(session).log) \
  $(foreach file,$(ENGINE_RESULT)/ser_engine.v $(ENGINE_RESULT)/ser_engine.spef $(CLUSTER_FINAL)/ser_cluster.v \
    $(CLUSTER_FINAL)/ser_cluster.spef $(HANDOFF_ENGINE_SDC) $(HANDOFF_CLUSTER_SDC),--flat-input $(file)) \
  --compare ser_engine/ser_engine.SS.spef=$(ENGINE_RESULT)/ser_engine.spef \
  --compare ser_cluster/ser_cluster.SS.spef=$(CLUSTER_FINAL)/ser_cluster.spef \
  $(HANDOFF_FLAT_REPORTS)

# Finished layouts that the views are made from
# They are checked ahead of the engine's views, which are made from the placed
# engine when its finished database is missing.
HANDOFF_LAYOUTS := $(HANDOFF_BUILD_ser_engine)/$(HANDOFF_STAGE_ser_engine).odb $(ENGINE_RESULT)/ser_engine.def \
  $(ENGINE_RESULT)/ser_engine.spef $(CLUSTER_BUILD)/11_finish.odb $(CLUSTER_RESULT)/ser_cluster.gds

.PHONY: handoff handoff-layouts
handoff-layouts:
	@missing=0; for file in $(HANDOFF_LAYOUTS); do \
	  test -s $$file || { echo "handoff: FAIL missing input view $$file"; missing=1; }; done; exit $$missing

# Hand-off of both levels
# Then once with the engine's TT parasitics missing, once with a cluster
# stream that left the engines empty and once with a record of other GDS files.
handoff: LAYOUT_THREADS = $(HANDOFF_THREADS)
handoff: handoff-layouts $(GRADE_STAMP) $(ser_cluster_BLOCK_VIEWS) $(if $(ECO),$(ENGINE_RESULT_VIEWS)/ser_engine_typical.lib \
    $(ENGINE_RESULT_VIEWS)/ser_engine_fast.lib) $(HANDOFF_EXTRACTED_ser_engine) $(HANDOFF_EXTRACTED_ser_cluster) \
    $(HANDOFF_RESOLVED_ser_engine) $(HANDOFF_RESOLVED_ser_cluster)
	@python3 scripts/handoff.py --out $(HANDOFF) $(HANDOFF_OPTIONS) $(HANDOFF_VIEWS)
	@status=0; rm -rf $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF_CHECKS); \
	python3 scripts/handoff.py --out $(HANDOFF_CHECKS)/missing_spef $(HANDOFF_OPTIONS) \
	  $(subst $(HANDOFF_BUILD_ser_engine)/corners/ser_engine.TT.spef,$(HANDOFF_CHECKS)/none/ser_engine.TT.spef,$(HANDOFF_VIEWS)) \
	  > $(HANDOFF_CHECKS)/missing_spef.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'FAIL missing input view ser_engine/ser_engine.TT.spef' $(HANDOFF_CHECKS)/missing_spef.log \
	    && [ ! -e $(HANDOFF_CHECKS)/missing_spef ]; then \
	  echo "missing engine parasitics rejected:"; grep FAIL $(HANDOFF_CHECKS)/missing_spef.log; \
	else echo "the hand-off did not reject missing engine parasitics, see $(HANDOFF_CHECKS)/missing_spef.log"; status=1; fi; \
	python3 scripts/handoff.py --out $(HANDOFF_CHECKS)/abstract_engines \
	  $(subst $(CLUSTER_RESULT)/stream.log,tests/cases/ser_cluster_stream_abstract.log,$(HANDOFF_OPTIONS)) $(HANDOFF_VIEWS) \
	  > $(HANDOFF_CHECKS)/abstract_engines.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'so the engines are empty' $(HANDOFF_CHECKS)/abstract_engines.log \
	    && [ ! -e $(HANDOFF_CHECKS)/abstract_engines ]; then \
	  echo "cluster stream with empty engines rejected:"; grep FAIL $(HANDOFF_CHECKS)/abstract_engines.log; \
	else echo "the hand-off did not reject a cluster stream with empty engines, see $(HANDOFF_CHECKS)/abstract_engines.log"; \
	  status=1; fi; \
	python3 scripts/handoff.py --out $(HANDOFF_CHECKS)/other_gds \
	  $(subst $(CLUSTER_RESULT)/ser_cluster.gds.sha256,tests/cases/ser_cluster_gds_other$(GRADE_SUFFIX)$(if $(ECO),_$(ECO)).sha256,$(HANDOFF_OPTIONS)) $(HANDOFF_VIEWS) \
	  > $(HANDOFF_CHECKS)/other_gds.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'ser_engine/ser_engine.gds is not the GDS that' $(HANDOFF_CHECKS)/other_gds.log \
	    && [ ! -e $(HANDOFF_CHECKS)/other_gds ]; then \
	  echo "record of other GDS files rejected:"; grep FAIL $(HANDOFF_CHECKS)/other_gds.log; \
	else echo "the hand-off did not reject a record of other GDS files, see $(HANDOFF_CHECKS)/other_gds.log"; status=1; fi; \
	exit $$status

# Read-back of the hand-off views
# The views are read from build/handoff/ alone, as chip integration reads them:
# the manifest, ports of each LEF, netlist and engine Liberty, the Liberty
# views' corners, each GDS against the kit's cell layouts and the engine's GDS,
# and the cluster timed through the engine's Liberty view in each mode at SS,
# TT and FF, once with the project's constraints and once with those written
# out for the mode and corner, which must give the same slack to 0.1 ps. Then once with an engine LEF of another size, once with the slow
# Liberty view handed off as the fast one, and once with half of the cluster's
# SPEF, each of which must fail.
HANDOFF_READBACK := $(BUILD)/checks/handoff_readback
HANDOFF_KIT_GDS := $(foreach vt,L R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
HANDOFF_TIMING_SESSIONS := func/SS func/TT func/FF shift/SS shift/FF
handoff_timing = HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC_KIND=$(4) \
  HANDOFF_OUT=$(HANDOFF_READBACK)/$(3) openroad -threads 1 -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_READBACK)/$(3).log 2>&1

.PHONY: handoff-readback
handoff-readback: handoff
	@rm -rf $(HANDOFF_READBACK) && mkdir -p $(HANDOFF_READBACK)/cases
	@status=0; start=$$(date +%s); \
	python3 scripts/handoff_readback.py $(HANDOFF) --kit-gds $(HANDOFF_KIT_GDS) > $(HANDOFF_READBACK)/views.log 2>&1 \
	  || status=1; \
	cat $(HANDOFF_READBACK)/views.log; \
	for kind in source resolved; do \
	  pids=""; \
	  for session in $(HANDOFF_TIMING_SESSIONS); do \
	    mode=$${session%/*}; corner=$${session#*/}; \
	    $(call handoff_timing,$$mode,$$corner,$${mode}_$${corner}_$$kind,$$kind) & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for session in $(HANDOFF_TIMING_SESSIONS); do \
	  for kind in source resolved; do \
	    log=$(HANDOFF_READBACK)/$${session%/*}_$${session#*/}_$$kind.log; \
	    grep -E '^handoff_timing: (.* at (SS|TT|FF), .*:|PASS|FAIL)' $$log || { echo "handoff_timing: FAIL no verdict in $$log"; status=1; }; \
	  done; \
	  figures() { grep -E '^handoff_timing: .* constraints: ' $$1 | sed 's/.* constraints: //'; }; \
	  source_figures=$$(figures $(HANDOFF_READBACK)/$${session%/*}_$${session#*/}_source.log); \
	  resolved_figures=$$(figures $(HANDOFF_READBACK)/$${session%/*}_$${session#*/}_resolved.log); \
	  if [ -z "$$source_figures" ] || [ "$$source_figures" != "$$resolved_figures" ]; then \
	    echo "handoff_timing: FAIL $$session: the resolved constraints give '$$resolved_figures', the project's '$$source_figures'"; status=1; \
	  fi; \
	done; \
	echo "read-back took $$(( $$(date +%s) - start )) s"; \
	cases=$(HANDOFF_READBACK)/cases; \
	sed 's/^\( *SIZE \)[0-9.]* BY/\1 140.000 BY/' $(HANDOFF)/ser_engine/ser_engine.lef > $$cases/ser_engine.lef; \
	python3 scripts/handoff_readback.py $(HANDOFF) --kit-gds $(HANDOFF_KIT_GDS) --skip-manifest \
	  --lef-engine $$cases/ser_engine.lef > $$cases/engine_size.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q "is not the LEF's" $$cases/engine_size.log; then \
	  echo "engine LEF of another size rejected:"; grep FAIL $$cases/engine_size.log; \
	else echo "the read-back did not reject an engine LEF of another size, see $$cases/engine_size.log"; status=1; fi; \
	python3 scripts/handoff_readback.py $(HANDOFF) --kit-gds $(HANDOFF_KIT_GDS) --skip-manifest \
	  --lib-fast $(HANDOFF)/ser_engine/ser_engine_slow.lib > $$cases/fast_view.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q "is not a fast-corner view" $$cases/fast_view.log; then \
	  echo "slow Liberty view handed off as the fast one rejected:"; grep FAIL $$cases/fast_view.log; \
	else echo "the read-back did not reject the slow view as the fast one, see $$cases/fast_view.log"; status=1; fi; \
	spef=$(HANDOFF)/ser_cluster/ser_cluster.SS.spef; \
	half=$$(grep -n '^\*D_NET' $$spef | awk -F: '{ line[NR] = $$1 } END { print line[int(NR / 2)] - 1 }'); \
	head -n $$half $$spef > $$cases/ser_cluster.half.spef; \
	HANDOFF_CLUSTER_SPEF=$$cases/ser_cluster.half.spef $(call handoff_timing,func,SS,cases/half_spef,source); \
	if [ $$? -eq 1 ] && grep -q "drivers lack parasitics" $(HANDOFF_READBACK)/cases/half_spef.log; then \
	  echo "half of the cluster's SPEF rejected:"; grep FAIL $(HANDOFF_READBACK)/cases/half_spef.log; \
	else echo "the read-back did not reject half of the cluster's SPEF, see $(HANDOFF_READBACK)/cases/half_spef.log"; status=1; fi; \
	rm -f $$cases/*.spef; \
	exit $$status
