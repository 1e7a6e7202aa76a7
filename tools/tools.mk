# Tools of the flow and their options

# Thread counts are pinned so that runs repeat exactly.
SYNTH_THREADS := 8
LAYOUT_THREADS := 4
ROUTE_THREADS := 8

# synthesis: gatesyn, driven by its own script
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# layout stages: laypnr runs each stage script with OpenROAD's commands
LAYOUT = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
ROUTE_LAYOUT = laypnr -exit -no_init -no_splash -threads $(ROUTE_THREADS)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# laypnr's own options for the layout stages, as procs that the stage scripts call
export LAYOUT_OPTIONS := tools/layout.tcl

# simulation: poppy, in four states; the checks fill in {top} and {files}
SIMULATE = poppy sim --threads 4 --top {top} -f {files}
# Netlists run on the kit's cell models with their specify blocks off.
SIMULATE_GATES = poppy sim --threads 4 -nospecify --top {top} -f {files}

# equivalence: eqcheck on a reference that gatesyn writes, see equiv.py
EQUIV = $(PYTHON) tools/equiv.py

# laypnr's own options for the checks' layout scripts
export CHECK_OPTIONS := tools/checks.tcl
