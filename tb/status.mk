# STATUS and CTRL crossings with late synchronizers

STATUS_TB := build/status_tb

# Seed and clk period in ns of each run, both grades
STATUS_TB_RUNS := 1:0.941 2:0.941 3:0.941 4:0.941 5:0.888 6:0.888

# Register block under test, which you can point at another version of rtl/ser_regs.sv
STATUS_TB_REGS ?= rtl/ser_regs.sv

STATUS_TB_MODELS = $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# The cluster's files with the late synchronizer model in place of rtl/ser_sync.sv. The kit's
# cell models come last, because their timescale directive would otherwise carry over into the
# files after them.
.PHONY: status-coherence status-coherence-run
status-coherence: status-coherence-run
	@$(MAKE) --no-print-directory status-coherence-bitwise

status-coherence-run:
	@mkdir -p $(STATUS_TB)
	@if [ -z "$(STATUS_TB_MODELS)" ]; then echo "status-coherence: no cell models in $(PLATFORM)/verilog/stdcell"; exit 1; fi
	@python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
	  swap = {"rtl/ser_sync.sv": "tb/ser_sync_late.sv", "rtl/ser_regs.sv": sys.argv[2]}; \
	  missing = [name for name in swap if name not in files]; \
	  sys.exit("status-coherence: designs/ser_cluster.json lacks " + " ".join(missing)) if missing else None; \
	  print("\n".join([swap.get(name, name) for name in files] + sys.argv[3:]))' \
	  designs/ser_cluster.json $(STATUS_TB_REGS) model/fakeregfile_128x64.sv model/ser_model_pkg.sv \
	  tb/ser_ahb_master.sv tb/ser_status_tb.sv $(STATUS_TB_MODELS) > $(STATUS_TB)/files.f
	@status=0; for run in $(STATUS_TB_RUNS); do \
	  seed=$${run%%:*}; period=$${run##*:}; log=$(STATUS_TB)/seed$$seed.log; \
	  echo "status-coherence: seed $$seed, clk $$period ns, log $$log"; \
	  $(call simulate_plusargs,$(STATUS_TB)/files.f,ser_status_tb,$$seed,+seed=$$seed +period_ns=$$period) \
	    > $$log 2>&1; code=$$?; \
	  summary=$$(grep -E '^ser_status_tb (PASS|FAIL)' $$log | tail -n 1); \
	  grep -E '^FAIL' $$log | head -n 4 | sed 's/^/  /'; \
	  if [ -z "$$summary" ]; then echo "  no summary line (exit $$code)"; status=1; \
	  elif [ $$code -ne 0 ] || [ "$${summary#ser_status_tb PASS}" = "$$summary" ]; then \
	    echo "  $$summary (exit $$code)"; status=1; \
	  else echo "  $$summary"; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "status-coherence: every run passed"; \
	else echo "status-coherence: FAILED"; fi; exit $$status

# Run once more on a register block whose STATUS and enables cross bit by bit,
# which the testbench must reject
STATUS_TB_BITWISE := $(STATUS_TB)/bitwise
.PHONY: status-coherence-bitwise
status-coherence-bitwise:
	@rm -rf $(STATUS_TB_BITWISE) && mkdir -p $(STATUS_TB_BITWISE)
	@patch -s -p1 -o $$(realpath $(STATUS_TB_BITWISE))/ser_regs.sv -i tests/cases/ser_regs_bitwise_crossings.patch \
	  || { echo "status-coherence: tests/cases/ser_regs_bitwise_crossings.patch does not apply"; exit 1; }
	@$(MAKE) --no-print-directory status-coherence-run STATUS_TB=$(STATUS_TB_BITWISE) \
	  STATUS_TB_REGS=$(STATUS_TB_BITWISE)/ser_regs.sv STATUS_TB_RUNS=1:0.941 > $(STATUS_TB_BITWISE)/run.log 2>&1; \
	code=$$?; summary=$$(grep -E '^  ser_status_tb (PASS|FAIL)' $(STATUS_TB_BITWISE)/run.log | tail -n 1); \
	if [ $$code -ne 0 ] && [ -n "$$summary" ] && [ "$${summary#  ser_status_tb FAIL}" != "$$summary" ]; then \
	  echo "bit-by-bit crossings rejected:$$summary"; \
	else echo "status-coherence: the testbench did not reject bit-by-bit crossings, see $(STATUS_TB_BITWISE)/run.log"; exit 1; fi

