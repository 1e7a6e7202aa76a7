# vpt: RTL to placed block on ASAP7

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build/vpt
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
PYTHON ?= python3

# design settings (the lane count is the RTL's own default, so the netlist matches the RTL)
LANES ?= $(shell sed -n 's/.*localparam int LANE_COUNT = \([0-9]*\).*/\1/p' rtl/vpt_pkg.sv)
FLOW_VT ?= LVT
CELL_LIMIT := 110000
export LANES FLOW_VT
export BUILD_DIR := $(BUILD)
export CELLS_DIR := $(BUILD)/cells
export SYNTH_VT := $(FLOW_VT)

include tools/tools.mk
-include model/model.mk

RTL := rtl/vpt_pkg.sv $(filter-out rtl/vpt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CELL_LISTS := $(addprefix $(BUILD)/cells/,dont_use.txt clock.txt hold.txt tie.txt filler.txt vt_groups.txt)
NETLIST := $(BUILD)/synth/vpt.v
LAYOUT_INPUTS := flow/tech.tcl flow/settings.tcl constraints/func.sdc tools/tools.mk $(CELL_LISTS)
STAGE_HELPERS := flow/modes.tcl flow/reports.tcl tools/layout.tcl constraints/shift.sdc

.PHONY: all synth floorplan pdn scan place cts grt route final check-cells check-bad-inputs check-floorplan ci clean FORCE
all: place

$(BUILD) $(STAMPS) $(LOGS):
	mkdir -p $@

# Stamps
# A stage depends on a stamp that holds the sha256 of its inputs and settings. The stamp is rewritten
# only when that changes, so a stage reruns on new content and never on new file dates (build/
# outlives checkouts). stamp NAME, INPUT FILES, SETTINGS
define stamp
$(STAMPS)/$(1): $(2) FORCE | $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# cell lists
$(eval $(call stamp,cells,scripts/cells.py,vt $(FLOW_VT) $(FLOW_HOME)))
$(CELL_LISTS) &: $(STAMPS)/cells
	$(PYTHON) scripts/cells.py --vt $(FLOW_VT) --out $(BUILD)/cells

# synthesis, held to the cell limit
$(eval $(call stamp,synth,$(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk scripts/check_cells.py $(CELL_LISTS),lanes $(LANES) $(SYNTH_VERSION)))
$(NETLIST) $(BUILD)/synth/sync_instances.txt &: $(STAMPS)/synth | $(LOGS)
	rm -f $(NETLIST)
	$(SYNTHESIZE) $(BUILD)/synth $(RTL) 2>&1 | tee $(LOGS)/synth.log
	$(PYTHON) scripts/check_cells.py $(NETLIST) --limit $(CELL_LIMIT) --vt-groups $(BUILD)/cells/vt_groups.txt \
	  --report $(BUILD)/synth/cell_count.txt

synth: $(NETLIST)

# Layout stages
# layout_stage NAME, DATABASE BEFORE, STAGE SCRIPT, OTHER INPUTS
define layout_stage
$(eval $(call stamp,$(1),$(2) $(3) $(4) $(LAYOUT_INPUTS),$(LAYOUT_VERSION)))
$(BUILD)/$(1).odb: $(STAMPS)/$(1) | $(LOGS)
	rm -f $$@
	$(LAYOUT) -log $(LOGS)/$(1).log $(3) > /dev/null || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST),flow/floorplan.tcl,flow/macros.tcl flow/pins.tcl))
$(eval $(call layout_stage,2_pdn,$(BUILD)/1_floorplan.odb,flow/pdn.tcl,))
$(eval $(call layout_stage,3_scan,$(BUILD)/2_pdn.odb,flow/scan_swap.tcl,$(BUILD)/synth/sync_instances.txt))
$(eval $(call layout_stage,4_place,$(BUILD)/3_scan.odb,flow/place.tcl,))
$(eval $(call layout_stage,5_cts,$(BUILD)/4_place.odb,flow/cts.tcl,$(STAGE_HELPERS)))
$(eval $(call layout_stage,6_grt,$(BUILD)/5_cts.odb,flow/grt.tcl,$(STAGE_HELPERS)))
$(eval $(call layout_stage,7_route,$(BUILD)/6_grt.odb,flow/route.tcl,))
$(eval $(call layout_stage,8_final,$(BUILD)/7_route.odb,flow/final.tcl,))

floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
route: $(BUILD)/7_route.odb
final: $(BUILD)/8_final.odb

# Checks
check-cells: $(NETLIST)
	$(PYTHON) scripts/check_cells.py $(NETLIST) --limit $(CELL_LIMIT) --vt-groups $(BUILD)/cells/vt_groups.txt

check-floorplan: $(BUILD)/4_place.odb
	$(LAYOUT) scripts/check_floorplan.tcl

# Every check must fail on an input that breaks it. A bash '!' would not stop the recipe, hence the ifs.
check-bad-inputs: $(NETLIST) $(BUILD)/4_place.odb
	if $(PYTHON) scripts/check_cells.py $(NETLIST) --limit 10; then echo "cell count passed 10"; exit 1; fi
	if CHECK_FAULT=macro_r90 $(LAYOUT) scripts/check_floorplan.tcl; then echo "turned macro passed"; exit 1; fi
	if CHECK_FAULT=pin_edge $(LAYOUT) scripts/check_floorplan.tcl; then echo "pin off its edge passed"; exit 1; fi
	if CHECK_FAULT=chain_fork $(LAYOUT) scripts/check_floorplan.tcl; then echo "forked chain passed"; exit 1; fi

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:
