# Tools of the flow and their options

# Thread counts are pinned so that runs repeat exactly.
SYNTH_THREADS := 8
LAYOUT_THREADS := 4

# synthesis: gatesyn, driven by its own script
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# layout stages: laypnr runs each stage script with OpenROAD's commands
LAYOUT = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
