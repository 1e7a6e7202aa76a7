# Generated tables of the documents, from a finished layout and its sign-off run

TABLE_RUN ?=
TABLE_SIGNOFF_RUN ?=
TABLE_LAYOUT ?= $(BUILD)
TABLE_STAGE ?= 8_final
TABLE_DEF ?= $(TABLE_LAYOUT)/$(TABLE_STAGE).def
TABLE_DB ?= $(TABLE_LAYOUT)/$(TABLE_STAGE).odb
TABLE_SPEF ?= $(TABLE_LAYOUT)/$(TABLE_STAGE).spef
TABLE_REPORTS ?= $(TABLE_LAYOUT)/reports
TABLE_CHAINS ?= $(TABLE_LAYOUT)/scan_chains.txt
TABLE_CELLS ?= $(TABLE_LAYOUT)/cells
TABLE_SIGNOFF_DIR ?= build/signoff/vpt
TABLE_RC ?= $(RC_DIR)/summary.txt
TABLE_CORNERS := ss tt ff

DOC_TABLES := doc/tables
TABLE_WORK := $(BUILD)/doc_tables
TABLE_FILES := $(addprefix $(DOC_TABLES)/,cells.rst grid.rst pins.rst supply_pins.rst outline.rst macros.rst \
  clocks.rst hold_buffers.rst scan.rst power.rst margins.rst rc_correlation.rst rc_paths.csv)
.PHONY: doc-tables table-runs

doc-tables: $(TABLE_FILES)

$(TABLE_FILES): table-runs | $(DOC_TABLES)

table-runs:
	@test -n "$(TABLE_RUN)" && test -n "$(TABLE_SIGNOFF_RUN)" || \
	  { echo "doc-tables: name the runs, as in make doc-tables TABLE_RUN=R<n> TABLE_SIGNOFF_RUN=S<n>"; exit 1; }

$(DOC_TABLES) $(TABLE_WORK):
	mkdir -p $@

# A results file that only a run writes
$(TABLE_RC) $(TABLE_SIGNOFF_DIR)/report.json:
	@echo "doc-tables: no $@, which the RC correlation or the sign-off run writes"; exit 1

# technology set-up
$(DOC_TABLES)/cells.rst: $(TABLE_CELLS)/dont_use.txt scripts/cell_table.py scripts/cells.py
	$(PYTHON) scripts/cell_table.py --cells $(TABLE_CELLS) --run $(TABLE_RUN) --out $@

$(DOC_TABLES)/grid.rst: flow/pdn.tcl scripts/figure_tables.py
	$(PYTHON) scripts/figure_tables.py --out $@ grid flow/pdn.tcl

# outline, pins and macros of the layout
$(DOC_TABLES)/pins.rst $(DOC_TABLES)/supply_pins.rst &: $(TABLE_DEF) scripts/pin_table.py FORCE
	$(PYTHON) scripts/pin_table.py $(TABLE_DEF) --run $(TABLE_RUN) --out $(DOC_TABLES)/pins.rst \
	  --supply-out $(DOC_TABLES)/supply_pins.rst

$(DOC_TABLES)/outline.rst $(DOC_TABLES)/macros.rst &: $(TABLE_DEF) scripts/floorplan_table.py FORCE
	$(PYTHON) scripts/floorplan_table.py $(TABLE_DEF) --run $(TABLE_RUN) --outline $(DOC_TABLES)/outline.rst \
	  --macros $(DOC_TABLES)/macros.rst

# Clock arrival at each corner, one session a corner
$(TABLE_WORK)/clock_%.txt: $(TABLE_DB) $(TABLE_SPEF) scripts/clock_figures.tcl flow/reports.tcl constraints/func.sdc \
  FORCE | $(TABLE_WORK)
	CLOCK_CORNER=$* CLOCK_DB=$(TABLE_DB) CLOCK_SPEF=$(TABLE_SPEF) CLOCK_OUT=$@ \
	  $(LAYOUT) -log $(TABLE_WORK)/clock_$*.log scripts/clock_figures.tcl > /dev/null \
	  || { tail -n 20 $(TABLE_WORK)/clock_$*.log; exit 1; }

$(DOC_TABLES)/clocks.rst: $(foreach corner,$(TABLE_CORNERS),$(TABLE_WORK)/clock_$(corner).txt) scripts/figure_tables.py
	$(PYTHON) scripts/figure_tables.py --run $(TABLE_RUN) --out $@ clocks $(filter %.txt,$^)

# stage reports and scan chains of the layout
$(DOC_TABLES)/hold_buffers.rst: $(TABLE_REPORTS)/5_cts_hold_buffers.txt $(TABLE_REPORTS)/6_grt_hold_buffers.txt \
  $(TABLE_REPORTS)/9_eco_hold_buffers.txt scripts/figure_tables.py FORCE
	$(PYTHON) scripts/figure_tables.py --run $(TABLE_RUN) --out $@ hold --stage "clock tree" --stage "global route" \
	  --stage ECO $(filter %.txt,$^)

$(DOC_TABLES)/scan.rst: $(TABLE_CHAINS) scripts/figure_tables.py FORCE
	$(PYTHON) scripts/figure_tables.py --run $(TABLE_RUN) --out $@ scan $(TABLE_CHAINS)

# sign-off figures
$(DOC_TABLES)/power.rst: $(TABLE_SIGNOFF_DIR)/report.json $(TABLE_REPORTS)/8_final_ir.txt scripts/figure_tables.py FORCE
	$(PYTHON) scripts/figure_tables.py --run $(TABLE_RUN) --out $@ power $(TABLE_SIGNOFF_DIR)/report.json \
	  --signoff-run $(TABLE_SIGNOFF_RUN) --ir-logs $(TABLE_SIGNOFF_DIR)/ir --flow-ir $(TABLE_REPORTS)/8_final_ir.txt

$(DOC_TABLES)/margins.rst: flow/settings.tcl $(TABLE_SIGNOFF_DIR)/report.json scripts/margin_table.py FORCE
	$(PYTHON) scripts/margin_table.py --settings flow/settings.tcl --reports $(TABLE_REPORTS) \
	  --signoff $(TABLE_SIGNOFF_DIR)/report.json --run $(TABLE_RUN) --signoff-run $(TABLE_SIGNOFF_RUN) --out $@

$(DOC_TABLES)/rc_correlation.rst: $(TABLE_RC) scripts/figure_tables.py FORCE
	$(PYTHON) scripts/figure_tables.py --run $(TABLE_RUN) --out $@ rc $(TABLE_RC)

# the per-path data behind the summary, as the correlation wrote it
$(DOC_TABLES)/rc_paths.csv: $(dir $(TABLE_RC))paths.csv FORCE
	cp $< $@
