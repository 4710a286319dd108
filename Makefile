# Balcony-SER build

include tools/tools.mk
include tools/simulate.mk

PLATFORM := $(FLOW_HOME)/platforms/asap7
.DEFAULT_GOAL := all
LEVELS := ser_engine ser_cluster

# Speed grade
# g1062 is the core clock at 1.0625 GHz (941 ps), built in build/ and
# configured by flow/LEVEL/settings.tcl and signoff/LEVEL.toml; g1125 is
# 1.125 GHz (888 ps), built in build/g1125/ and configured by
# flow/LEVEL/settings_g1125.tcl and signoff/LEVEL_g1125.toml. Both grades run
# the same stage scripts and constraints, which take the period and the port
# budgets from the functional mode's variables of the grade's sign-off
# configurations (scripts/grade_vars.py), exported here to every command.
GRADES := g1062 g1125
GRADE ?= g1062
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE); it must be one of $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter g1062,$(GRADE)),,_$(GRADE))
BUILD := build$(if $(GRADE_SUFFIX),/$(GRADE))
ser_engine_SETTINGS := flow/ser_engine/settings$(GRADE_SUFFIX).tcl
ser_cluster_SETTINGS := flow/ser_cluster/settings$(GRADE_SUFFIX).tcl
ser_engine_CONFIG := signoff/ser_engine$(GRADE_SUFFIX).toml
ser_cluster_CONFIG := signoff/ser_cluster$(GRADE_SUFFIX).toml
# The stage scripts of a level, with its settings file of this grade alone
level_scripts = $(filter-out flow/$(1)/settings_%.tcl,$(wildcard flow/$(1)/*.tcl)) $($(1)_SETTINGS)
GRADE_VARS := $(shell python3 scripts/grade_vars.py $(ser_engine_CONFIG) $(ser_cluster_CONFIG) || echo FAILED)
ifneq ($(filter FAILED,$(GRADE_VARS)),)
$(error the grade's mode variables could not be read from $(ser_engine_CONFIG) and $(ser_cluster_CONFIG))
endif
$(foreach var,$(GRADE_VARS),$(eval export $(var)))
export SER_GRADE := $(GRADE)
# The grade's variables as a file that changes only with them, so that the
# stages that read the constraints run again when they change
GRADE_STAMP := $(BUILD)/stamps/grade_vars.txt
$(GRADE_STAMP): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(GRADE_VARS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade variables changed: $@"; fi
# The functional constraints of a level, with the budget files of its grade
constraints_of = constraints/$(1).func.sdc $(wildcard constraints/$(1).budget*.sdc) \
  $(if $(GRADE_SUFFIX),$(wildcard constraints/$(1).$(GRADE).*.sdc)) $(GRADE_STAMP)
export SER_BUILD := $(BUILD)
export SER_SETTINGS_SUFFIX := $(GRADE_SUFFIX)

# RTL of each level, from its design description
sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
ser_engine_SOURCES ?= $(call sources,ser_engine)
ser_cluster_SOURCES ?= $(if $(wildcard designs/ser_cluster.json),$(call sources,ser_cluster))

# Timing views for the equivalence check
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT,\
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# The metal-only ECO applied to the engine's layout (eco/), or none for the
# engine as its layout stages leave it: the engine's results and sign-off
# configuration that the cluster's stream, the checks and the hand-off read.
# The cluster is built around the ECO'd engine and signed off as it is.
# The 1.0625 GHz grade has ECO 1; the 1.125 GHz grade's engine is laid out
# with ECO 1's change in its grid and has no ECO.
ECO ?= $(if $(GRADE_SUFFIX),,eco1)
ENGINE_RESULT = $(BUILD)/ser_engine/$(or $(ECO),final)
ENGINE_RESULT_VIEWS = $(if $(ECO),$(ENGINE_RESULT)/views,$(VIEWS))
ENGINE_SIGNOFF = ser_engine$(GRADE_SUFFIX)$(if $(ECO),_$(ECO))
CLUSTER_RESULT = $(BUILD)/ser_cluster/final

# Hardened blocks of each level, and their views
ser_cluster_BLOCKS := ser_engine
# The layout tool's settings that the cluster's stages read after the
# constraints (tools/README.rst)
ser_cluster_LAYOUT_HOOK := tools/cluster_layout_hook.tcl
VIEWS := $(BUILD)/ser_engine/views
ser_cluster_BLOCK_VIEWS := $(VIEWS)/ser_engine_slow.lib $(VIEWS)/ser_engine_typical.lib $(VIEWS)/ser_engine_fast.lib \
  $(VIEWS)/ser_engine.lef

FLOW_COMMON := flow/common.tcl tools/tools.mk
STAGES := 1_floorplan 2_pins 3_grid 4_scan 5_place 6_stitch 7_detail
1_floorplan_SCRIPT := floorplan
2_pins_SCRIPT := pins
3_grid_SCRIPT := grid
4_scan_SCRIPT := scan_swap
5_place_SCRIPT := place
6_stitch_SCRIPT := scan_stitch
7_detail_SCRIPT := detail

# Rewrite a stamp only when the content of its inputs changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's|  .*/|  |' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Fail on a constraint that matches nothing in a layout log
define check_log
	@if grep -E '$(LAYOUT_SDC_MISS)' $(1); then echo "constraint matches nothing, see $(1)"; exit 1; fi
endef

.PHONY: all engine abstract final power-sources cluster ci ci-layout ci-flow ci-floorplan ci-equivalence synth equivalence check_floorplan check_cluster \
  early pictures clean FORCE
all: engine

# Every tool takes its share of the machine's threads, so targets run one at a time.
.NOTPARALLEL:

# Synthesis
define synthesis_rules
$(BUILD)/$(1)/stamps/synth.hash: $$($(1)_SOURCES) $(call constraints_of,$(1)) \
    tools/synth.tcl tools/tools.mk $$($(1)_BLOCK_VIEWS) FORCE
	$$(stamp)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth.hash
	@mkdir -p $$(@D)
	$$(call synthesize,$(1),$$(@D),constraints/$(1).func.sdc,$$($(1)_SOURCES),$$($(1)_BLOCKS),$$(firstword $$($(1)_BLOCK_VIEWS))) \
	  > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -E 'FLOW-04[0-2]' $$(@D)/synth.log || true
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# Layout stages
define stage_rules
$(BUILD)/$(1)/stamps/$(2).hash: flow/$$($(2)_SCRIPT).tcl $(FLOW_COMMON) $(call level_scripts,$(1)) \
    $(call constraints_of,$(1)) $$($(1)_BLOCK_VIEWS) $$($(1)_LAYOUT_HOOK) $(3) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).hash
	@echo "layout $(1) $(2)"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SETTINGS=$($(1)_SETTINGS) FLOW_HOOK=$$($(1)_LAYOUT_HOOK) \
	FLOW_SDC=constraints/$(1).func.sdc FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	  $$(call layout,flow/$$($(2)_SCRIPT).tcl) > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)
	$$(call check_log,$(BUILD)/$(1)/$(2).log)
endef
$(foreach level,$(LEVELS),\
  $(eval $(call stage_rules,$(level),1_floorplan,$(BUILD)/$(level)/synth/$(level).v))\
  $(foreach index,2 3 4 5 6 7,\
    $(eval $(call stage_rules,$(level),$(word $(index),$(STAGES)),$(BUILD)/$(level)/$(word $(shell expr $(index) - 1),$(STAGES)).odb))))

# Clock tree, routing and finish of the engine, each on the stage before
ROUTE_STAGES := 8_cts 9_groute 10_route 11_finish
8_cts_SCRIPT := cts
8_cts_FROM := 7_detail
9_groute_SCRIPT := global_route
9_groute_FROM := 8_cts
10_route_SCRIPT := route
10_route_FROM := 9_groute
11_finish_SCRIPT := finish
11_finish_FROM := 10_route
$(foreach stage,$(ROUTE_STAGES),\
  $(eval $(call stage_rules,ser_engine,$(stage),$(BUILD)/ser_engine/$($(stage)_FROM).odb)))

# Equivalence of the placed netlist with the RTL
define equivalence_rules
$(BUILD)/$(1)/stamps/equivalence.hash: $(BUILD)/$(1)/7_detail.odb $(BUILD)/$(1)/synth/$(1).v $$($(1)_SOURCES) \
    tools/equivalence.$(1).yaml tools/equivalence_netlist.py tools/tools.mk FORCE
	$$(stamp)

$(BUILD)/$(1)/equivalence/passed: $(BUILD)/$(1)/stamps/equivalence.hash
	@rm -rf $(BUILD)/$(1)/equivalence && mkdir -p $(BUILD)/$(1)/equivalence/in
	$$(call reference,$(1),$(BUILD)/$(1)/equivalence/in/ref.v,$$($(1)_SOURCES)) > $(BUILD)/$(1)/equivalence/reference.log 2>&1
	python3 tools/equivalence_netlist.py $(BUILD)/$(1)/7_detail.v scan_out > $(BUILD)/$(1)/equivalence/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equivalence/in/stages
	$$(call equivalence_job,$(1),$(EQUIVALENCE_LIBS)) > $(BUILD)/$(1)/equivalence/job.yaml
	$$(call equivalence,$$(realpath $(BUILD))/$(1)/equivalence) > $(BUILD)/$(1)/equivalence/run.log 2>&1; \
	  status=$$$$?; tail -5 $(BUILD)/$(1)/equivalence/run.log; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence check ended with $$$$status"; exit 1; fi
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# Stream of the finished engine
# KLayout merges the cells' layouts into the final DEF with the platform's layer
# map and keeps them as instances. The SRAM model has no layout, so its cell
# stays empty and the sign-off takes it as a black box.
ENGINE_FINAL := $(BUILD)/ser_engine/final
ENGINE_VTS := L R
ENGINE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ENGINE_VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeregfile_128x64.lef
ENGINE_CELL_GDS := $(foreach vt,$(ENGINE_VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# Stream of one engine DEF: DEF, GDS
define engine_stream
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(dir $(2))klayout.lyt --reference-dir $(dir $(2)) --lef-files $(ENGINE_LEFS)
	@GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=ser_engine -rd in_def=$(1) \
	  -rd in_files="$(ENGINE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(dir $(2))klayout.lyt \
	  -rd out_file=$(2:.gds=.stream.gds) -r $(FLOW_HOME)/util/def2stream.py > $(dir $(2))stream.log 2>&1 \
	  || (tail -20 $(dir $(2))stream.log; exit 1)
	@klayout -zz -rd stream=$(2:.gds=.stream.gds) -rd out=$(2) -r flow/gds_timestamps.py >> $(dir $(2))stream.log 2>&1 \
	  || (tail -20 $(dir $(2))stream.log; exit 1)
	@rm $(2:.gds=.stream.gds)
endef
$(ENGINE_FINAL)/ser_engine.gds: $(BUILD)/ser_engine/11_finish.odb flow/gds_timestamps.py
	@echo "stream ser_engine"
	$(call engine_stream,$(ENGINE_FINAL)/ser_engine.def,$@)

# Abstract of the engine, one session per corner
# The views come from the finished engine when a goal asks for it or it is
# built already, and from the placed engine otherwise, so that the cluster can
# be placed before the engine is routed. A finished engine on disk is taken as
# it stands and is not routed again for the cluster.
CORNER_slow := SS
CORNER_typical := TT
CORNER_fast := FF
ABSTRACT_GOALS := abstract final
ABSTRACT_STAGE := $(if $(filter $(ABSTRACT_GOALS),$(MAKECMDGOALS))$(wildcard $(BUILD)/ser_engine/11_finish.odb),11_finish,7_detail)
ABSTRACT_INPUTS_7_detail := $(BUILD)/ser_engine/7_detail.odb
ABSTRACT_INPUTS_11_finish := $(if $(filter $(ABSTRACT_GOALS),$(MAKECMDGOALS)),$(BUILD)/ser_engine/11_finish.odb) \
  $(ENGINE_FINAL)/ser_engine.def $(ENGINE_FINAL)/ser_engine.spef
$(BUILD)/ser_engine/stamps/abstract.hash: $(ABSTRACT_INPUTS_$(ABSTRACT_STAGE)) flow/abstract.tcl $(FLOW_COMMON) \
    $(call constraints_of,ser_engine) FORCE
	$(stamp)

$(VIEWS)/ser_engine_%.lib: $(BUILD)/ser_engine/stamps/abstract.hash
	FLOW_LEVEL=ser_engine FLOW_BUILD=$(BUILD)/ser_engine FLOW_SETTINGS=$(ser_engine_SETTINGS) \
	FLOW_SDC=constraints/ser_engine.func.sdc FLOW_CORNER=$(CORNER_$*) FLOW_STAGE=$(ABSTRACT_STAGE) \
	FLOW_SPEF=$(if $(filter 11_finish,$(ABSTRACT_STAGE)),$(ENGINE_FINAL)/ser_engine.spef) \
	  $(call layout,flow/abstract.tcl) > $(BUILD)/ser_engine/views_$*.log 2>&1 || (tail -20 $(BUILD)/ser_engine/views_$*.log; exit 1)

$(VIEWS)/ser_engine.lef: $(VIEWS)/ser_engine_slow.lib

# Supply landings of the engine's IR check, from its grid and the cluster's M7 straps
power-sources: $(BUILD)/ser_engine/3_grid.odb flow/power_sources.tcl flow/ser_cluster/layout.tcl $(ser_cluster_SETTINGS)
	POWER_DEF=$(BUILD)/ser_engine/3_grid.def POWER_SETTINGS=$(ser_cluster_SETTINGS) \
	POWER_TOML=signoff/ser_engine.power.toml openroad -threads 1 -no_splash -exit flow/power_sources.tcl

# Pictures of the placed levels
$(BUILD)/%/7_detail.png: $(BUILD)/%/7_detail.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*/7_detail.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(if $(filter ser_cluster,$*),0.4,0.25) \
	PICTURE_LEFS="$(if $(filter ser_cluster,$*),$(VIEWS)/ser_engine.lef)" QT_QPA_PLATFORM=offscreen \
	  openroad -threads 1 -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || (tail -5 $(BUILD)/$*/picture.log; exit 1)

# Picture of the finished engine
$(BUILD)/ser_engine/11_finish.png: $(BUILD)/ser_engine/11_finish.odb flow/picture.tcl
	PICTURE_DEF=$(ENGINE_FINAL)/ser_engine.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 PICTURE_LEFS= \
	QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/ser_engine/picture_final.log 2>&1 || (tail -5 $(BUILD)/ser_engine/picture_final.log; exit 1)

# Levels
synth: $(BUILD)/ser_engine/synth/ser_engine.v
engine: $(BUILD)/ser_engine/7_detail.odb
abstract: $(ser_cluster_BLOCK_VIEWS)
final: $(ENGINE_FINAL)/ser_engine.gds $(ser_cluster_BLOCK_VIEWS) $(BUILD)/ser_engine/11_finish.png
cluster: $(BUILD)/ser_cluster/7_detail.odb
pictures: $(BUILD)/ser_engine/7_detail.png $(BUILD)/ser_cluster/7_detail.png
equivalence: $(BUILD)/ser_engine/equivalence/passed

# Floorplan and scan check of the placed engine, then once on a bad settings file
check_floorplan: $(BUILD)/ser_engine/7_detail.odb
	@CHECK_DEF=$(BUILD)/ser_engine/7_detail.def CHECK_SETTINGS=$(ser_engine_SETTINGS) \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/ser_engine/reports/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/ser_engine/reports/check_floorplan.txt; exit $$status
	@CHECK_DEF=$(BUILD)/ser_engine/7_detail.def CHECK_SETTINGS=tests/cases/ser_engine_bad_orientation.tcl \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/ser_engine/reports/check_floorplan_bad.txt 2>&1; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "the check passed a wrong orientation (exit $$status)"; exit 1; fi; \
	  echo "wrong orientation rejected: $$(grep -E '^FAIL' $(BUILD)/ser_engine/reports/check_floorplan_bad.txt)"

# Floorplan and scan check of the placed cluster
# The cluster-wide SLVT share counts each engine from the engine's check, which
# runs first; a second run takes an engine report with too many SLVT cells.
check_cluster: $(BUILD)/ser_cluster/7_detail.odb check_floorplan
	@CHECK_LEVEL=ser_cluster CHECK_DEF=$(BUILD)/ser_cluster/7_detail.def CHECK_SETTINGS=$(ser_cluster_SETTINGS) \
	  CHECK_ENGINE_REPORT=$(BUILD)/ser_engine/reports/check_floorplan.txt \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/ser_cluster/reports/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/ser_cluster/reports/check_floorplan.txt; exit $$status
	@CHECK_LEVEL=ser_cluster CHECK_DEF=$(BUILD)/ser_cluster/7_detail.def CHECK_SETTINGS=$(ser_cluster_SETTINGS) \
	  CHECK_ENGINE_REPORT=tests/cases/ser_engine_slvt_heavy.txt \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/ser_cluster/reports/check_floorplan_bad.txt 2>&1; \
	  status=$$?; if [ $$status -ne 1 ] || ! grep -q '^FAIL  SLVT share cluster-wide' $(BUILD)/ser_cluster/reports/check_floorplan_bad.txt; then \
	    echo "the check passed engines with 40% SLVT cells (exit $$status)"; exit 1; fi; \
	  echo "SLVT-heavy engines rejected: $$(grep -E '^FAIL' $(BUILD)/ser_cluster/reports/check_floorplan_bad.txt)"

# Scan shift through every chain of both stitched levels, then once on a netlist with two chains crossed
.PHONY: scan-shift
scan-shift: $(BUILD)/ser_engine/7_detail.odb $(BUILD)/ser_cluster/7_detail.odb
	@status=0; python3 scripts/scan_shift.py || status=1; \
	  mkdir -p $(BUILD)/checks/scan/crossed; \
	  python3 tests/cases/scan_crossed_chains.py $(BUILD)/ser_engine/7_detail.v $(BUILD)/ser_engine/reports/scan_chains.txt \
	    $(BUILD)/checks/scan/crossed/ser_engine.v || exit 1; \
	  python3 scripts/scan_shift.py --level ser_engine --netlist $(BUILD)/checks/scan/crossed/ser_engine.v \
	    --out $(BUILD)/checks/scan/crossed > $(BUILD)/checks/scan/crossed/run.log 2>&1; \
	  if [ $$? -eq 1 ] && grep -q 'failed in the simulation' $(BUILD)/checks/scan/crossed/run.log; then \
	    echo "crossed chains rejected:"; grep -E '^scan_shift: FAIL ser_engine' $(BUILD)/checks/scan/crossed/run.log; \
	  else echo "the scan shift check did not reject crossed chains, see $(BUILD)/checks/scan/crossed/run.log"; status=1; fi; \
	  exit $$status

# Four-state reset of both levels in RTL and after synthesis, then once on an egress flag without its reset
.PHONY: four-state
four-state: $(BUILD)/ser_engine/synth/ser_engine.v $(BUILD)/ser_cluster/synth/ser_cluster.v
	@status=0; python3 scripts/four_state.py || status=1; \
	  mkdir -p $(BUILD)/checks/four_state; \
	  python3 scripts/four_state.py --level ser_cluster --view rtl --patch tests/cases/ser_order_no_last_reset.patch \
	    --out $(BUILD)/checks/four_state/no_last_reset > $(BUILD)/checks/four_state/no_last_reset.log 2>&1; \
	  if [ $$? -eq 1 ] && grep -q 'unknown after reset: egr_last' $(BUILD)/checks/four_state/no_last_reset.log; then \
	    echo "egress flag without its reset rejected:"; grep -E '^four_state: FAIL ser_cluster' $(BUILD)/checks/four_state/no_last_reset.log; \
	  else echo "the four-state check did not reject the egress flag without its reset, see $(BUILD)/checks/four_state/no_last_reset.log"; \
	    status=1; fi; \
	  exit $$status

# Early sign-off of the placed levels
early: $(BUILD)/ser_engine/7_detail.odb $(BUILD)/ser_cluster/7_detail.odb
	signoff run $(ser_engine_CONFIG) --early $(BUILD)/ser_engine/7_detail.def
	signoff run $(ser_cluster_CONFIG) --early $(BUILD)/ser_cluster/7_detail.def

# Sign-off of the whole design in both grades: for each, the engine to GDS
# (with ECO 1 at 1.0625 GHz), the cluster around it and the sign-off command
# at each level; then the project's own checks of each grade
# (scripts/signoff.sh; SIGNOFF_GRADES=g1125 runs one grade alone)
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Continuous integration: every check of scripts/ci.sh, with a count at the end
ci:
	scripts/ci.sh

# Layout part of the integration checks: synthesis, engine layout, checks and equivalence
ci-layout: ci-flow ci-floorplan ci-equivalence
ci-flow: $(BUILD)/ser_engine/7_detail.odb
ci-floorplan: check_floorplan
ci-equivalence: $(BUILD)/ser_engine/equivalence/passed

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Protocol model of dispatch and ordering, run outside CI
include model/protocol.mk

# Clock tree, routing and finish of the cluster
include flow/cluster.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco1.mk
include tb/status.mk
