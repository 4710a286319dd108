# Cluster clock tree, routing and finish

CLUSTER_BUILD := $(BUILD)/ser_cluster
CLUSTER_FINAL := $(CLUSTER_BUILD)/final
CLUSTER_THREADS := 6
CLUSTER_STAGES := 8_cts 9_groute 10_route 11_finish
CLUSTER_SCRIPT_8_cts := cluster_cts
CLUSTER_SCRIPT_9_groute := cluster_groute
CLUSTER_SCRIPT_10_route := cluster_route
CLUSTER_SCRIPT_11_finish := cluster_finish
CLUSTER_FROM_8_cts := 7_detail
CLUSTER_FROM_9_groute := 8_cts
CLUSTER_FROM_10_route := 9_groute
CLUSTER_FROM_11_finish := 10_route

# Each stage runs on the one before, with the cluster's share of the threads
define cluster_stage_rules
$(CLUSTER_BUILD)/stamps/$(1).hash: flow/$(CLUSTER_SCRIPT_$(1)).tcl $(FLOW_COMMON) $(call level_scripts,ser_cluster) \
    $(call constraints_of,ser_cluster) $(ser_cluster_BLOCK_VIEWS) $(ser_cluster_LAYOUT_HOOK) $(CLUSTER_BUILD)/$(CLUSTER_FROM_$(1)).odb FORCE
	$$(stamp)

$(CLUSTER_BUILD)/$(1).odb: LAYOUT_THREADS = $(CLUSTER_THREADS)
$(CLUSTER_BUILD)/$(1).odb: $(CLUSTER_BUILD)/stamps/$(1).hash
	@echo "layout ser_cluster $(1)"
	@FLOW_LEVEL=ser_cluster FLOW_BUILD=$(CLUSTER_BUILD) FLOW_SETTINGS=$(ser_cluster_SETTINGS) FLOW_HOOK=$(ser_cluster_LAYOUT_HOOK) \
	FLOW_SDC=constraints/ser_cluster.func.sdc FLOW_NETLIST=$(CLUSTER_BUILD)/synth/ser_cluster.v \
	  $$(call layout,flow/$(CLUSTER_SCRIPT_$(1)).tcl) > $(CLUSTER_BUILD)/$(1).log 2>&1 \
	  || (tail -20 $(CLUSTER_BUILD)/$(1).log; exit 1)
	$$(call check_log,$(CLUSTER_BUILD)/$(1).log)
endef
$(foreach stage,$(CLUSTER_STAGES),$(eval $(call cluster_stage_rules,$(stage))))

# Stream of the finished cluster
# KLayout merges the cells' layouts and the ECO'd engine's GDS into the final
# DEF. The engine's GDS brings its own copies of the kit cells, which the
# stream adds to the cells of the same name, so the layout is written once
# more with each shared cell holding one copy.
CLUSTER_ENGINE_GDS := $(ENGINE_RESULT)/ser_engine.gds
CLUSTER_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(VIEWS)/ser_engine.lef
CLUSTER_CELL_GDS := $(foreach vt,L R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# Stream of the cluster around one engine GDS: engine GDS (empty for the
# abstracts), GDS, and the cluster's DEF (default: the finished one)
define cluster_stream
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(dir $(2))klayout.lyt --reference-dir $(dir $(2)) --lef-files $(CLUSTER_LEFS)
	@GDS_ALLOW_EMPTY='fakeregfile_128x64$(if $(1),,|ser_engine)' klayout -zz -rd design_name=ser_cluster \
	  -rd in_def=$(or $(3),$(CLUSTER_FINAL)/ser_cluster.def) -rd in_files="$(CLUSTER_CELL_GDS) $(1)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(dir $(2))klayout.lyt -rd out_file=$(2:.gds=.stream.gds) -r $(FLOW_HOME)/util/def2stream.py \
	  > $(dir $(2))stream.log 2>&1 || (tail -20 $(dir $(2))stream.log; exit 1)
	@klayout -zz -rd stream=$(2:.gds=.stream.gds) -rd out=$(2) \
	  $(if $(1),-rd block=$(1) -r flow/gds_merge.py,-r flow/gds_timestamps.py) \
	  >> $(dir $(2))stream.log 2>&1 || (tail -20 $(dir $(2))stream.log; exit 1)
	@sha256sum $(1) $(2) > $(2).sha256
	@rm $(2:.gds=.stream.gds)
endef
# The cluster is laid out on the views that the engine's layout stages write,
# and the ECO must have left them as they were.
$(CLUSTER_FINAL)/ser_cluster.gds: $(CLUSTER_BUILD)/11_finish.odb $(CLUSTER_ENGINE_GDS) $(if $(ECO),$(ENGINE_RESULT)/changed.txt) \
    flow/gds_timestamps.py flow/gds_merge.py
	@for view in $(if $(ECO),views/ser_engine.lef views/ser_engine_slow.lib views/ser_engine_typical.lib views/ser_engine_fast.lib); do \
	  if ! grep -qx "same     $$view" $(ENGINE_RESULT)/changed.txt; then \
	    echo "stream: FAIL the ECO changed $$view, on which the cluster was laid out"; exit 1; fi; \
	done
	@echo "stream ser_cluster"
	$(call cluster_stream,$(CLUSTER_ENGINE_GDS),$@)

# The global route stage once more with a latency window that no engine
# clock pin meets, which must stop it
CLUSTER_WINDOW_CASE := $(CLUSTER_BUILD)/cases/pin_window
$(CLUSTER_WINDOW_CASE)/stopped: LAYOUT_THREADS = $(CLUSTER_THREADS)
$(CLUSTER_WINDOW_CASE)/stopped: $(CLUSTER_BUILD)/9_groute.odb tests/cases/ser_cluster_pin_window_narrow.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(CLUSTER_BUILD)/8_cts.odb $(@D)/
	@FLOW_LEVEL=ser_cluster FLOW_BUILD=$(@D) FLOW_SETTINGS=tests/cases/ser_cluster_pin_window_narrow.tcl \
	FLOW_HOOK=$(ser_cluster_LAYOUT_HOOK) FLOW_SDC=constraints/ser_cluster.func.sdc \
	  $(call layout,flow/cluster_groute.tcl) > $(@D)/9_groute.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'engine clock pin arrivals outside the latency window at 9_groute' $(@D)/9_groute.log \
	    && [ ! -e $(@D)/9_groute.odb ]; then \
	  echo "engine clock pins outside a 240 to 245 ps window stopped the global route:"; \
	  grep -m 2 'outside the latency window\|window 240' $(@D)/9_groute.log; touch $@; \
	else echo "the global route did not stop on a window that no engine clock pin meets, see $(@D)/9_groute.log"; exit 1; fi
	@rm -f $(@D)/8_cts.odb

# Picture of the routed cluster
$(CLUSTER_BUILD)/11_finish.png: $(CLUSTER_BUILD)/11_finish.odb flow/picture.tcl
	PICTURE_DEF=$(CLUSTER_FINAL)/ser_cluster.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 PICTURE_LEFS="$(VIEWS)/ser_engine.lef" \
	QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_splash -exit flow/picture.tcl > $(CLUSTER_BUILD)/picture_final.log 2>&1 \
	  || (tail -5 $(CLUSTER_BUILD)/picture_final.log; exit 1)

# Supply bump sources of the sign-off configuration, written from the die
.PHONY: cluster_bumps cluster_route cluster_final
cluster_bumps: $(CLUSTER_BUILD)/3_grid.odb
	tclsh flow/ser_cluster/bumps.tcl $(CLUSTER_BUILD)/3_grid.def $(ser_cluster_CONFIG)

cluster_route: $(CLUSTER_BUILD)/10_route.odb $(CLUSTER_WINDOW_CASE)/stopped
cluster_final: $(CLUSTER_FINAL)/ser_cluster.gds $(CLUSTER_BUILD)/11_finish.png $(CLUSTER_WINDOW_CASE)/stopped
