# Metal-only ECO 1: legal M4 pads on the SRAM supply vias
#
# Runs on a copy of the finished engine (its last routed database, before the
# stream) and writes the ECO'd database, DEF, netlist, parasitics, GDS and
# views under build/ser_engine/eco1. The engine's own files stay where they
# are, and the cluster's stream merges the ECO'd GDS.

ECO1_ENGINE := $(BUILD)/ser_engine/eco1
ECO1_VIEWS := $(ECO1_ENGINE)/views

# The ECO'd engine: database, DEF, netlist and parasitics
# Then once with the SRAM named as another cell, which must stop the ECO.
$(BUILD)/ser_engine/stamps/eco1.hash: eco/eco1_engine.tcl flow/ser_engine/sram_vias.tcl $(FLOW_COMMON) flow/ser_engine/settings.tcl \
    tests/cases/ser_engine_eco1_other_sram.tcl \
    $(call constraints_of,ser_engine) $(BUILD)/ser_engine/11_finish.odb FORCE
	$(stamp)

$(ECO1_ENGINE)/ser_engine.odb: $(BUILD)/ser_engine/stamps/eco1.hash
	@echo "eco1 ser_engine"
	@mkdir -p $(@D)
	@FLOW_LEVEL=ser_engine FLOW_BUILD=$(BUILD)/ser_engine FLOW_SETTINGS=flow/ser_engine/settings.tcl \
	FLOW_SDC=constraints/ser_engine.func.sdc ECO_OUT=$(ECO1_ENGINE) \
	  $(call layout,eco/eco1_engine.tcl) > $(ECO1_ENGINE)/eco1.log 2>&1 || (tail -20 $(ECO1_ENGINE)/eco1.log; exit 1)
	@grep -E '^eco1: (old|new|replaced)' $(ECO1_ENGINE)/eco1.log
	@mkdir -p $(ECO1_ENGINE)/other_sram
	@FLOW_LEVEL=ser_engine FLOW_BUILD=$(BUILD)/ser_engine FLOW_SETTINGS=tests/cases/ser_engine_eco1_other_sram.tcl \
	FLOW_SDC=constraints/ser_engine.func.sdc ECO_OUT=$(ECO1_ENGINE)/other_sram \
	  $(call layout,eco/eco1_engine.tcl) > $(ECO1_ENGINE)/other_sram/eco1.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'is not on an SRAM rail of its net' $(ECO1_ENGINE)/other_sram/eco1.log \
	    && [ ! -e $(ECO1_ENGINE)/other_sram/ser_engine.odb ]; then \
	  echo "vias off the SRAM rails rejected:"; grep 'ECO ERROR' $(ECO1_ENGINE)/other_sram/eco1.log; \
	else echo "the ECO did not reject vias off the SRAM rails, see $(ECO1_ENGINE)/other_sram/eco1.log"; exit 1; fi

$(ECO1_ENGINE)/ser_engine.def $(ECO1_ENGINE)/ser_engine.v $(ECO1_ENGINE)/ser_engine.spef: $(ECO1_ENGINE)/ser_engine.odb

# Its GDS
$(ECO1_ENGINE)/ser_engine.gds: $(ECO1_ENGINE)/ser_engine.odb flow/gds_timestamps.py
	@echo "stream ser_engine, eco1"
	$(call engine_stream,$(ECO1_ENGINE)/ser_engine.def,$@)

# Its views, one session per corner, as release 1.0's are written
$(ECO1_VIEWS)/ser_engine_%.lib: $(ECO1_ENGINE)/ser_engine.odb flow/abstract.tcl
	@mkdir -p $(@D)
	@FLOW_LEVEL=ser_engine FLOW_BUILD=$(ECO1_ENGINE) FLOW_SETTINGS=flow/ser_engine/settings.tcl \
	FLOW_SDC=constraints/ser_engine.func.sdc FLOW_CORNER=$(CORNER_$*) FLOW_STAGE=ser_engine \
	FLOW_SPEF=$(ECO1_ENGINE)/ser_engine.spef \
	  $(call layout,flow/abstract.tcl) > $(ECO1_ENGINE)/views_$*.log 2>&1 || (tail -20 $(ECO1_ENGINE)/views_$*.log; exit 1)

$(ECO1_VIEWS)/ser_engine.lef: $(ECO1_VIEWS)/ser_engine_slow.lib

# Which engine views the ECO changed, against release 1.0's
ECO1_COMPARED := ser_engine.v ser_engine.spef views/ser_engine.lef views/ser_engine_slow.lib \
  views/ser_engine_typical.lib views/ser_engine_fast.lib ser_engine.def ser_engine.gds
$(ECO1_ENGINE)/changed.txt: $(addprefix $(ECO1_ENGINE)/,$(ECO1_COMPARED)) \
    $(ENGINE_FINAL)/ser_engine.gds $(ser_cluster_BLOCK_VIEWS)
	@for view in $(ECO1_COMPARED); do \
	  case $$view in views/*) before=$(BUILD)/ser_engine/$$view ;; *) before=$(ENGINE_FINAL)/$$view ;; esac; \
	  if cmp -s $$before $(ECO1_ENGINE)/$$view; then echo "same     $$view"; else echo "changed  $$view"; fi; \
	done > $@
	@cat $@

.PHONY: eco1
eco1: $(ECO1_ENGINE)/ser_engine.gds $(ECO1_ENGINE)/changed.txt $(ECO1_VIEWS)/ser_engine_typical.lib \
  $(ECO1_VIEWS)/ser_engine_fast.lib
