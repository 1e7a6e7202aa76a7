# vpt: RTL to routed block and hand-off views on ASAP7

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
LAYOUT_INPUTS := flow/tech.tcl flow/layer_rc.tcl flow/settings.tcl constraints/func.sdc tools/tools.mk $(CELL_LISTS)
STAGE_HELPERS := flow/modes.tcl flow/reports.tcl tools/layout.tcl constraints/shift.sdc

.PHONY: all synth floorplan pdn scan place cts grt route final eco handoff check-cells check-bad-inputs check-floorplan ci clean FORCE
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
# layout_stage NAME, DATABASE BEFORE, STAGE SCRIPT, OTHER INPUTS[, TOOL COMMAND]
define layout_stage
$(eval $(call stamp,$(1),$(2) $(3) $(4) $(LAYOUT_INPUTS),$(LAYOUT_VERSION)))
$(BUILD)/$(1).odb: $(STAMPS)/$(1) | $(LOGS)
	rm -f $$@
	$(or $(5),$(LAYOUT)) -log $(LOGS)/$(1).log $(3) > /dev/null || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST),flow/floorplan.tcl,flow/macros.tcl flow/pins.tcl))
$(eval $(call layout_stage,2_pdn,$(BUILD)/1_floorplan.odb,flow/pdn.tcl,))
$(eval $(call layout_stage,3_scan,$(BUILD)/2_pdn.odb,flow/scan_swap.tcl,$(BUILD)/synth/sync_instances.txt))
$(eval $(call layout_stage,4_place,$(BUILD)/3_scan.odb,flow/place.tcl,))
$(eval $(call layout_stage,5_cts,$(BUILD)/4_place.odb,flow/cts.tcl,$(STAGE_HELPERS)))
$(eval $(call layout_stage,6_grt,$(BUILD)/5_cts.odb,flow/grt.tcl,$(STAGE_HELPERS)))
$(eval $(call layout_stage,7_route,$(BUILD)/6_grt.odb,flow/route.tcl,$(STAGE_HELPERS),$(ROUTE_LAYOUT)))
$(eval $(call layout_stage,8_final,$(BUILD)/7_route.odb,flow/final.tcl,$(STAGE_HELPERS)))

# GDS with the kit's cell layout
$(BUILD)/%.gds: $(BUILD)/%.odb flow/gds.py
	$(PYTHON) flow/gds.py $(BUILD)/$*.def $@ > $(LOGS)/$*_gds.log || { tail -n 20 $(LOGS)/$*_gds.log; exit 1; }

# Engineering change on the routed block, on the final stage's extraction
$(eval $(call layout_stage,9_eco,$(BUILD)/8_final.odb,flow/eco.tcl,$(STAGE_HELPERS),$(ROUTE_LAYOUT)))

# Hand-off views: GDS, abstract, netlist, parasitics, constraints and a timing view per corner
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff
HANDOFF_FILES := vpt.lef vpt.v vpt.spef vpt_func.sdc vpt_shift.sdc
# the stage that is handed off and signed off
export HANDOFF_STAGE := 9_eco
export HANDOFF_DIR := $(HANDOFF)
$(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) &: $(BUILD)/$(HANDOFF_STAGE).odb flow/handoff.tcl flow/modes.tcl | $(LOGS)
	$(LAYOUT) -log $(LOGS)/handoff.log flow/handoff.tcl > /dev/null || { tail -n 20 $(LOGS)/handoff.log; exit 1; }
$(HANDOFF)/vpt_%.lib: $(HANDOFF)/vpt.spef flow/views.tcl constraints/func.sdc
	VIEW_CORNER=$* $(LAYOUT) -log $(LOGS)/view_$*.log flow/views.tcl > /dev/null || { tail -n 20 $(LOGS)/view_$*.log; exit 1; }
$(HANDOFF)/vpt.gds: $(BUILD)/$(HANDOFF_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

# Checks of the hand-off views
# The abstract is held to the GDS, each timing view to the routed block at its corner, the netlist to
# the RTL and the parasitics to the netlist. handoff-checks runs them all and fails if any failed.
HANDOFF_CHECKS := build/checks/$(subst /,_,$(patsubst build/%,%,$(BUILD)))/handoff
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,vpt.gds $(HANDOFF_FILES) $(foreach corner,$(VIEW_CORNERS),vpt_$(corner).lib))
PORT_TIMES := $(foreach view,flat model,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/timing/$(view)_$(corner).csv))
# A view loses up to 1 ps to its tables' two decimals and their interpolation over slew and load (R18).
VIEW_TOLERANCE_PS := 2
CHECK_PINS = $(PYTHON) scripts/handoff_pins.py --gds $(HANDOFF)/vpt.gds --die 246.942 154.440
# parasitics check, with its log: LOG
check_parasitics = $(LAYOUT) -log $(1) scripts/handoff_parasitics.tcl > /dev/null
.PHONY: handoff-checks handoff-bad-inputs

$(HANDOFF_CHECKS) $(HANDOFF_BAD):
	mkdir -p $@

# port times of the routed block and of each view, a session each
$(HANDOFF_CHECKS)/timing/flat_%.csv: $(HANDOFF)/vpt.v $(HANDOFF)/vpt.spef constraints/func.sdc \
  scripts/handoff_timing.tcl scripts/handoff_block.tcl
	mkdir -p $(@D)
	TIMING_CORNER=$* TIMING_VIEW=flat TIMING_OUT=$@ $(LAYOUT) -log $(basename $@).log scripts/handoff_timing.tcl \
	  > /dev/null || { tail -n 20 $(basename $@).log; exit 1; }

$(HANDOFF_CHECKS)/timing/model_%.csv: $(HANDOFF)/vpt_%.lib $(HANDOFF)/vpt.lef $(HANDOFF)/vpt.v constraints/func.sdc \
  scripts/handoff_timing.tcl
	mkdir -p $(@D)
	TIMING_CORNER=$* TIMING_VIEW=model TIMING_OUT=$@ $(LAYOUT) -log $(basename $@).log scripts/handoff_timing.tcl \
	  > /dev/null || { tail -n 20 $(basename $@).log; exit 1; }

handoff-checks: $(HANDOFF_VIEWS) $(PORT_TIMES) $(NETLIST) | $(HANDOFF_CHECKS)
	status=0; \
	$(CHECK_PINS) --lef $(HANDOFF)/vpt.lef | tee $(HANDOFF_CHECKS)/pins.txt || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/handoff_timing.py --flat $(HANDOFF_CHECKS)/timing/flat_$$corner.csv \
	    --model $(HANDOFF_CHECKS)/timing/model_$$corner.csv --corner $$corner --tolerance $(VIEW_TOLERANCE_PS) \
	    --report $(HANDOFF_CHECKS)/timing_$$corner.txt || status=1; \
	done; \
	$(EQUIV) --netlist $(HANDOFF)/vpt.v --synthesized $(NETLIST) --rtl $(RTL) --macros $(MACRO_MODELS) \
	  --vt $(FLOW_VT) --stages $(BUILD)/synth/stages --out $(HANDOFF_CHECKS)/equiv || status=1; \
	$(call check_parasitics,$(HANDOFF_CHECKS)/parasitics.log) || status=1; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_CHECKS)/parasitics.log || true; \
	exit $$status

# Inputs that these checks must refuse: a pin two tracks off, a view with one setup arc 10 ps late, and
# parasitics without one net. A netlist with one gate changed takes minutes to refuse, so that one is
# left to the equivalence of the stage netlists.
HANDOFF_BAD_INPUTS := $(addprefix $(HANDOFF_BAD)/,pin_moved.log arc_late.log net_removed.log)

$(HANDOFF_BAD)/pin_moved.lef: $(HANDOFF)/vpt.lef | $(HANDOFF_BAD)
	awk '!moved && $$1 == "RECT" { $$3 += 0.128; $$5 += 0.128; moved = 1 } { print }' $< > $@

$(HANDOFF_BAD)/arc_late.lib: $(HANDOFF)/vpt_ss.lib | $(HANDOFF_BAD)
	$(PYTHON) scripts/handoff_timing.py --write-shifted $< 'rq_valid[0]' $@

$(HANDOFF_BAD)/net_removed.spef: $(HANDOFF)/vpt.spef | $(HANDOFF_BAD)
	awk '/^\*D_NET/ { net++ } net == 1 && !done { if (/^\*END/) done = 1; next } { print }' $< > $@

$(HANDOFF_BAD)/pin_moved.log: $(HANDOFF_BAD)/pin_moved.lef $(HANDOFF)/vpt.gds FORCE
	if $(CHECK_PINS) --lef $< > $@.new; then echo "moved pin passed"; exit 1; fi
	grep -q '^FAIL .* 1 without the same pin shape' $@.new || { echo "moved pin: no missing shape"; exit 1; }
	mv $@.new $@

$(HANDOFF_BAD)/arc_late.log: $(HANDOFF_BAD)/arc_late.lib $(HANDOFF_CHECKS)/timing/flat_ss.csv FORCE
	TIMING_CORNER=ss TIMING_VIEW=model TIMING_LIBERTY=$< TIMING_OUT=$(HANDOFF_BAD)/timing/model_ss.csv \
	  $(LAYOUT) -log $(HANDOFF_BAD)/timing_model_ss.log scripts/handoff_timing.tcl > /dev/null
	if $(PYTHON) scripts/handoff_timing.py --flat $(HANDOFF_CHECKS)/timing/flat_ss.csv \
	  --model $(HANDOFF_BAD)/timing/model_ss.csv --corner ss --tolerance $(VIEW_TOLERANCE_PS) > $@.new; \
	  then echo "late setup arc passed"; exit 1; fi
	grep -q '^  over the tolerance: .*rq_valid\[0\]' $@.new || { echo "late setup arc: rq_valid[0] not named"; exit 1; }
	mv $@.new $@

$(HANDOFF_BAD)/net_removed.log: $(HANDOFF_BAD)/net_removed.spef FORCE
	if CHECK_SPEF=$< $(call check_parasitics,$@.new); then echo "removed net passed"; exit 1; fi
	grep -q '^FAIL 1 unannotated nets with a load' $@.new || { echo "removed net: not named"; exit 1; }
	mv $@.new $@

handoff-bad-inputs: $(HANDOFF_BAD_INPUTS)

# CI's flow ends at detailed routing, so the views, and with them these inputs, come only with a
# finished block.
ifneq ($(wildcard $(BUILD)/$(HANDOFF_STAGE).odb),)
check-bad-inputs: handoff-bad-inputs
endif

floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
route: $(BUILD)/7_route.odb
final: $(BUILD)/8_final.gds
eco: $(BUILD)/9_eco.gds
handoff: $(addprefix $(HANDOFF)/,vpt.gds $(HANDOFF_FILES) $(foreach corner,$(VIEW_CORNERS),vpt_$(corner).lib))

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
	if CHECK_FAULT=die_grown $(LAYOUT) scripts/check_floorplan.tcl; then echo "wider die passed"; exit 1; fi
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(BUILD)/scan_chains.txt \
	  --write-swapped $(CHECKS)/bad/swapped.v
	if $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/bad/swapped.v --chains $(BUILD)/scan_chains.txt \
	  --sources $(CELL_MODELS) $(MACRO_MODELS) --simulator '$(SIMULATE_GATES)' --out $(CHECKS)/bad/scan_shift; \
	  then echo "swapped scan inputs passed"; exit 1; fi
	$(PYTHON) scripts/four_state.py --rtl $(RTL) --write-broken-copy $(CHECKS)/bad/rtl
	if $(PYTHON) scripts/four_state.py --rtl $(addprefix $(CHECKS)/bad/rtl/,$(notdir $(RTL))) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --simulator '$(SIMULATE)' --out $(CHECKS)/bad/four_state; \
	  then echo "control flop without reset passed"; exit 1; fi
	sed '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(CHECK_NETLIST) > $(CHECKS)/bad/gate.v
	if cmp -s $(CHECK_NETLIST) $(CHECKS)/bad/gate.v; then echo "no gate changed"; exit 1; fi
	if $(EQUIV) --netlist $(CHECKS)/bad/gate.v --synthesized $(NETLIST) --rtl $(RTL) --macros $(MACRO_MODELS) \
	  --vt $(FLOW_VT) --out $(CHECKS)/bad/equiv; then echo "changed gate passed"; exit 1; fi
	if $(PYTHON) scripts/rc_correlation.py $(CHECKS)/bad/rc_paths.csv; then echo "path off by 12% passed"; exit 1; fi
	if CHECK_MODE=func CHECK_FAULT=no_port_delay CHECK_OUT=$(CHECKS)/bad/constraints CHECK_DB_STAGE=$(CHECK_STAGE) \
	  $(LAYOUT) -log $(CHECKS)/bad/constraints.log scripts/check_constraints.tcl > /dev/null; \
	  then echo "dirty scan ports without delays passed"; exit 1; fi
	grep -q 'new: ds_ready' $(CHECKS)/bad/constraints.log
	if $(PYTHON) scripts/stage_margins.py --reports $(CHECKS)/bad/reports --signoff $(CHECKS)/bad/none.json \
	  --signoff-config signoff/vpt.toml --settings $(CHECKS)/bad/settings.tcl; \
	  then echo "global route 35 ps off passed"; exit 1; fi

# Own checks of what sign-off does not measure
# They run on the last layout stage that the run has reached and write into build/checks.
CHECKS := build/checks/$(subst /,_,$(patsubst build/%,%,$(BUILD)))
CHECK_STAGE ?= $(lastword 4_place $(basename $(notdir $(sort $(wildcard $(BUILD)/[5-9]_*.odb)))))
CHECK_NETLIST := $(CHECKS)/$(CHECK_STAGE).v
CELL_MODELS := $(CHECKS)/cells.v
MACRO_MODELS := $(sort $(wildcard model/macros/*.sv))
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
VT_TAG_LVT := L
VT_TAG_SLVT := SL
VT_TAG_RVT := R
comma := ,
RC_DB ?= $(BUILD)/7_route.odb
# the run that the fitted RC names
RC_RUN ?= $(RC_DB)
.PHONY: scan-shift four-state equiv rc-correlation layer-rc stage-margins

$(CHECKS) $(CHECKS)/bad:
	mkdir -p $@

# stitched netlist of a stage, without fill and taps
$(CHECKS)/%.v: $(BUILD)/%.odb scripts/scan_shift.tcl | $(CHECKS)
	CHECK_DB=$< CHECK_NETLIST=$@ $(LAYOUT) -log $(CHECKS)/$*_netlist.log scripts/scan_shift.tcl > /dev/null \
	  || { tail -n 20 $(CHECKS)/$*_netlist.log; exit 1; }

# The kit's cell models come for RVT only, so the simulator reads a copy under the flow's cell names.
$(CELL_MODELS): $(KIT_MODELS) | $(CHECKS)
	test -n "$(KIT_MODELS)"
	rm -f $@.new
	$(foreach vt,$(FLOW_VT),sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(VT_TAG_$(vt))/g' $(KIT_MODELS) >> $@.new;)
	mv $@.new $@

scan-shift: $(CHECK_NETLIST) $(CELL_MODELS) $(BUILD)/4_place.odb
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(BUILD)/scan_chains.txt \
	  --sources $(CELL_MODELS) $(MACRO_MODELS) --simulator '$(SIMULATE_GATES)' --out $(CHECKS)/scan_shift

four-state: $(NETLIST) $(CELL_MODELS)
	$(PYTHON) scripts/four_state.py --rtl $(RTL) --netlist $(NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --simulator '$(SIMULATE)' --gate-simulator '$(SIMULATE_GATES)' --out $(CHECKS)/four_state

equiv: $(CHECK_NETLIST) $(NETLIST)
	$(EQUIV) --netlist $(CHECK_NETLIST) --synthesized $(NETLIST) --rtl $(RTL) --macros $(MACRO_MODELS) \
	  --vt $(FLOW_VT) --stages $(BUILD)/synth/stages --out $(CHECKS)/equiv

# Where launch and capture clocks part on the register-to-register paths with hold buffers, and the
# skew that the hold check sees there, on one stage's database (a measurement for the records)
HOLD_STAGE ?= 5_cts
.PHONY: hold-skew
hold-skew: $(BUILD)/$(HOLD_STAGE).odb scripts/hold_skew.tcl | $(CHECKS)
	HOLD_DB=$< HOLD_OUT=$(CHECKS)/hold_skew_$(HOLD_STAGE).txt $(LAYOUT) -log $(CHECKS)/hold_skew_$(HOLD_STAGE).log \
	  scripts/hold_skew.tcl > /dev/null || { tail -n 20 $(CHECKS)/hold_skew_$(HOLD_STAGE).log; exit 1; }
	tail -n 1 $(CHECKS)/hold_skew_$(HOLD_STAGE).txt

# Worst paths of the routed block on its extraction, and the same paths on the global-route stage's
# estimates from its guides, a session each
RC_DIR := $(CHECKS)/rc_correlation
RC_GRT_DB ?= $(BUILD)/6_grt.odb
RC_TOOLS := scripts/rc_correlation.tcl flow/tech.tcl flow/layer_rc.tcl
KIT_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl
$(RC_DIR)/extracted.csv: $(RC_DB) $(RC_TOOLS) | $(CHECKS)
	RC_PARASITICS=extracted RC_DB=$(RC_DB) RC_OUT=$(RC_DIR) $(LAYOUT) -log $(CHECKS)/rc_extracted.log \
	  scripts/rc_correlation.tcl > /dev/null || { tail -n 20 $(CHECKS)/rc_extracted.log; exit 1; }

$(RC_DIR)/paths.csv: $(RC_DIR)/extracted.csv $(RC_GRT_DB)
	RC_PARASITICS=global RC_GRT_DB=$(RC_GRT_DB) RC_OUT=$(RC_DIR) $(LAYOUT) -log $(CHECKS)/rc_global.log \
	  scripts/rc_correlation.tcl > /dev/null || { tail -n 20 $(CHECKS)/rc_global.log; exit 1; }

rc-correlation: $(RC_DIR)/paths.csv
	$(PYTHON) scripts/rc_correlation.py $< --report $(RC_DIR)/summary.txt

# Lengths by layer and via counts of every signal net as the global-route estimate charges them
$(RC_DIR)/guide_lengths.csv: $(RC_GRT_DB) scripts/guide_lengths.tcl flow/tech.tcl | $(CHECKS)
	mkdir -p $(@D)
	RC_GRT_DB=$(RC_GRT_DB) RC_LENGTHS=$@ $(LAYOUT) -log $(CHECKS)/rc_lengths.log scripts/guide_lengths.tcl \
	  > /dev/null || { tail -n 20 $(CHECKS)/rc_lengths.log; exit 1; }

# Layer RC fitted by least squares to the extraction of the nets of the compared paths, on those
# lengths, then placed on the line through the PDK's values and that fit by trials of the global-route
# estimates. The result is written for the technology set-up and timed once more for the record. The
# check proper is rc-correlation on a route made with it, so a miss in that last trial does not stop
# the target. Another route of the block joins the trials when RC_OTHER_GRT_DB names its global-route
# database and RC_OTHER_EXTRACTED the extracted.csv of its correlation.
RC_OTHER_GRT_DB ?=
RC_OTHER_EXTRACTED ?=
RC_ROUTES := $(RC_GRT_DB),$(RC_DIR)/extracted.csv,$(RC_DIR) \
  $(if $(RC_OTHER_GRT_DB),$(RC_OTHER_GRT_DB)$(comma)$(RC_OTHER_EXTRACTED)$(comma)$(RC_DIR)/other)

# trials of the RC files on every route: NAMES
define rc_trials
	for route in $(RC_ROUTES); do \
	  IFS=, read database extracted folder <<< "$$route"; \
	  for trial in $(1); do \
	    mkdir -p $$folder/$$trial; \
	    cp $$extracted $$folder/$$trial/extracted.csv; \
	    RC_TRIAL=$(RC_DIR)/$${trial}_rc.tcl RC_PARASITICS=global RC_GRT_DB=$$database RC_OUT=$$folder/$$trial \
	      $(LAYOUT) -log $$folder/$$trial/trial.log scripts/rc_correlation.tcl > /dev/null \
	      || { tail -n 20 $$folder/$$trial/trial.log; exit 1; }; \
	  done; \
	done
endef

layer-rc: $(RC_DIR)/extracted.csv $(RC_DIR)/guide_lengths.csv $(RC_GRT_DB) $(RC_OTHER_GRT_DB) $(RC_OTHER_EXTRACTED)
	$(PYTHON) scripts/rc_correlation.py $< --fit $(RC_DIR)/fit_rc.tcl --run '$(RC_RUN)' --kit-rc $(KIT_RC)
	echo 'source $(KIT_RC)' > $(RC_DIR)/kit_rc.tcl
	$(call rc_trials,kit fit)
	$(PYTHON) scripts/rc_correlation.py $< --fit flow/layer_rc.tcl --run '$(RC_RUN)' --kit-rc $(KIT_RC) \
	  --trials $(foreach route,$(RC_ROUTES),$(lastword $(subst $(comma), ,$(route)))/kit/paths.csv \
	  $(lastword $(subst $(comma), ,$(route)))/fit/paths.csv) | tee $(RC_DIR)/fit_steps.txt
	cp flow/layer_rc.tcl $(RC_DIR)/chosen_rc.tcl
	$(call rc_trials,chosen)
	for route in $(RC_ROUTES); do \
	  $(PYTHON) scripts/rc_correlation.py $${route##*,}/chosen/paths.csv --report $${route##*,}/chosen/summary.txt \
	    || true; \
	done

stage-margins: $(BUILD)/8_final.odb
	$(PYTHON) scripts/stage_margins.py --reports $(BUILD)/reports --signoff build/signoff/vpt/report.json \
	  --signoff-config signoff/vpt.toml --settings flow/settings.tcl

# Inputs that the checks above must refuse: one path 12% off, and a global route 35 ps from the routed WNS
$(CHECKS)/bad/rc_paths.csv: | $(CHECKS)/bad
	awk 'BEGIN { print "startpoint,endpoint,extracted_ps,estimated_ps,slack_ps,faults,same_pins"; \
	  for (path = 0; path < 2000; path++) printf "a%d,b%d,500.00,%.2f,-10.00,0,1\n", path, path, path == 7 ? 560 : 505 }' \
	  > $@

$(CHECKS)/bad/settings.tcl: | $(CHECKS)/bad
	mkdir -p $(@D)/reports
	printf 'setup_wns_ps -5.0\n' > $(@D)/reports/4_place_summary.txt
	printf 'setup_wns_ps -12.0\n' > $(@D)/reports/5_cts_summary.txt
	printf 'setup_wns_ps -45.0\n' > $(@D)/reports/6_grt_summary.txt
	printf 'setup_wns_ps -10.0\n' > $(@D)/reports/8_final_summary.txt
	printf '# Kept at zero, since the stages met timing without one.\nset place_setup_margin 0\n' > $@

check-bad-inputs: $(CHECK_NETLIST) $(CELL_MODELS) $(CHECKS)/bad/rc_paths.csv $(CHECKS)/bad/settings.tcl

# Routed checks
# They judge the last routed stage as it stands and never start a route, so without a routed
# database they fail.
ROUTE_STAGE ?= $(lastword 7_route $(basename $(notdir $(sort $(wildcard $(BUILD)/[7-9]_*.odb)))))
ROUTE_CHECKS := $(CHECKS)/route
ROUTE_BAD := $(ROUTE_CHECKS)/bad
ROUTE_CHECK = CHECK_DB=$(BUILD)/$(ROUTE_STAGE).odb $(LAYOUT) scripts/check_route.tcl
.PHONY: check-route check-netlist

check-route: | $(CHECKS)
	CHECK_OUT=$(ROUTE_CHECKS) $(ROUTE_CHECK)

# the netlist and cell models that the checks after routing share, made once before they start
check-netlist: $(CHECK_NETLIST) $(CELL_MODELS)

# Bad inputs of the route check: NAME, settings, the checks that must fail, files it reads. Each runs
# against a pending list without the route rows.
define route_bad_input
ROUTE_BAD_INPUTS += $(ROUTE_BAD)/$(1).log
$(ROUTE_BAD)/$(1).log: $(ROUTE_BAD)/pending $(4) FORCE
	if CHECK_OUT=$(ROUTE_BAD)/$(1) CHECK_PENDING=$(ROUTE_BAD)/pending $(2) $(ROUTE_CHECK) > $$@.new 2>&1; then \
	  echo "$(1): the route check passed"; exit 1; fi
	$(foreach check,$(3),grep -q '^FAIL $(check):' $$@.new || { echo "$(1): $(check) did not fail"; exit 1; };)
	mv $$@.new $$@
endef
$(eval $(call route_bad_input,macro_turned,CHECK_FAULT=macro_turned,macros))
$(eval $(call route_bad_input,macro_moved,CHECK_FAULT=macro_moved,macros))
$(eval $(call route_bad_input,wire_removed,CHECK_FAULT=wire_removed,routing))
$(eval $(call route_bad_input,cell_moved,CHECK_FAULT=cell_moved,placement opens drc))
$(eval $(call route_bad_input,supply_cut,CHECK_FAULT=supply_cut,supply))
$(eval $(call route_bad_input,unmatched,CHECK_FUNC_SDC=$(ROUTE_BAD)/unmatched.sdc,constraints,$(ROUTE_BAD)/unmatched.sdc))
$(eval $(call route_bad_input,unconstrained,CHECK_FUNC_SDC=$(ROUTE_BAD)/unconstrained.sdc,endpoints_func,$(ROUTE_BAD)/unconstrained.sdc))
$(eval $(call route_bad_input,uncertainty,CHECK_FUNC_SDC=$(ROUTE_BAD)/uncertainty.sdc,setup_func_ss hold_func_ff,$(ROUTE_BAD)/uncertainty.sdc))
$(eval $(call route_bad_input,pending_rows,CHECK_PENDING=$(ROUTE_BAD)/rows.pending,pending,$(ROUTE_BAD)/rows.pending))

$(ROUTE_BAD):
	mkdir -p $@

$(ROUTE_BAD)/pending: signoff/pending | $(ROUTE_BAD)
	sed '/^route_/d' $< > $@

# a row without its figure, and one that names a corner the flow does not time
$(ROUTE_BAD)/rows.pending: $(ROUTE_BAD)/pending
	cp $< $@
	echo 'route_drc the count is missing' >> $@
	echo 'route_setup_func_tt -3 no such corner' >> $@

# a query that finds nothing, and a constraint given an empty list
$(ROUTE_BAD)/unmatched.sdc: constraints/func.sdc | $(ROUTE_BAD)
	cp $< $@
	echo 'set_false_path -from [get_cells no_such_instance]' >> $@
	echo 'set_clock_uncertainty -setup 1 [get_clocks -quiet no_such_clock]' >> $@

# the fabric registers on a clock held at 0
$(ROUTE_BAD)/unconstrained.sdc: constraints/func.sdc | $(ROUTE_BAD)
	cp $< $@
	echo 'set_case_analysis 0 [get_ports ahb_hclk]' >> $@

# a nanosecond of uncertainty on the core clock for setup and for hold
$(ROUTE_BAD)/uncertainty.sdc: constraints/func.sdc | $(ROUTE_BAD)
	cp $< $@
	echo 'set_clock_uncertainty -setup 1000 [get_clocks core_clk]' >> $@
	echo 'set_clock_uncertainty -hold 1000 [get_clocks core_clk]' >> $@

check-bad-inputs: $(ROUTE_BAD_INPUTS)

# Sign-off
# The block is built from its committed files to the stage that is handed off, the project's own
# checks run on it, and the sign-off command judges it and records its figures in runs/signoff.csv.
# The sign-off run takes hours, so the own checks run beside it. Every part runs, and the target
# fails if any of them failed.
PLACED_CELL_LIMIT := 160000
SIGNOFF_JOBS := 4
.PHONY: signoff signoff-own-checks slvt-share
signoff: $(BUILD)/$(HANDOFF_STAGE).gds $(BUILD)/$(HANDOFF_STAGE).def
	status=0; \
	signoff run signoff/vpt.toml --record -j $(SIGNOFF_JOBS) > $(LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -k signoff-own-checks || status=1; \
	wait $$run || status=1; \
	cat $(LOGS)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory stage-margins || status=1; \
	exit $$status

$(BUILD)/$(HANDOFF_STAGE).def: $(BUILD)/$(HANDOFF_STAGE).odb ;

signoff-own-checks: scan-shift four-state rc-correlation slvt-share check-floorplan check-constraints signoff-early-final

# Constraint checks beside the sign-off timing audit, which takes hours on this block: the constraint
# coverage of each mode on the handed-off database, and the early sign-off run on it, whose audit
# takes the bits of each bus together. Both give a verdict within minutes.
.PHONY: check-constraints signoff-early-final
check-constraints: $(BUILD)/$(HANDOFF_STAGE).odb
	status=0; \
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_OUT=$(CHECKS)/constraints $(LAYOUT) -log $(CHECKS)/constraints_$$mode.log \
	    scripts/check_constraints.tcl > /dev/null || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/constraints_$$mode.log; \
	done; \
	exit $$status

signoff-early-final: $(BUILD)/$(HANDOFF_STAGE).def
	signoff run signoff/vpt.toml --early $< -j 2 > $(LOGS)/signoff_early_final.log 2>&1; \
	cat $(LOGS)/signoff_early_final.log; \
	grep -q '^SIGNOFF PARTIAL' $(LOGS)/signoff_early_final.log

# Vt share on the netlist that is handed off
slvt-share: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_cells.py $(CHECK_NETLIST) --limit $(PLACED_CELL_LIMIT) \
	  --vt-groups $(BUILD)/cells/vt_groups.txt --report $(CHECKS)/cells_$(CHECK_STAGE).txt

# Layout picture for the README, of the stage that is handed off as it stands. It never starts a
# layout stage, so without that stage's DEF it fails.
PICTURE_DEF ?= $(BUILD)/$(HANDOFF_STAGE).def
PICTURE ?= runs/vpt_layout.png
# the run that the caption names
PICTURE_RUN ?= $(PICTURE_DEF)
.PHONY: picture
picture:
	$(PYTHON) scripts/picture.py $(PICTURE_DEF) $(PICTURE) --run '$(PICTURE_RUN)'

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:

include doc/tables.mk
