# Team tool commands

SYNTH_THREADS := 8
LAYOUT_THREADS := 8
EQUIVALENCE_THREADS := 8

# Synthesis of one level: TOP, output folder, SDC, sources, hardened blocks, their views
synthesize = SYNTH_BLOCKS='$(5)' SYNTH_BLOCK_VIEWS='$(6)' gatesyn tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS) $(4)

# Reference of the RTL for the equivalence check: TOP, output, sources
reference = gatesyn ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
  --remove-port scan_out --threads $(EQUIVALENCE_THREADS) -o $(2) $(3)

# Layout stage or view: script
layout = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1)

# Equivalence check: run folder holding job.yaml
equivalence = (cd $(1) && eqcheck --config job.yaml)

# Equivalence job: TOP, Liberty files
equivalence_job = sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(2)))|' \
  -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' tools/equivalence.$(1).yaml

# Simulation: file list, top, seed
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Zero-delay simulation in four states with the kit's cell models: file list, top
SIMULATE_THREADS ?= 3
simulate_cells = poppy sim -nospecify --threads $(SIMULATE_THREADS) --build-threads $(SIMULATE_THREADS) \
  --seed 1 -f $(1) --top $(2)

# Layout log lines that name an SDC object that matches nothing
LAYOUT_SDC_MISS := \[WARNING STA-0[0-9]+\] .* not found\.|\[WARNING STA-0471\]

comma := ,
space := $(subst ,, )
