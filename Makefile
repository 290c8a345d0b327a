# ============================================================================
# Makefile : synthesis and layout of the ccu
# ============================================================================

include tools/tools.mk
include flow/config.mk

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
export RTL_FILES
export THREADS

SYNTH_DIR   = $(RESULTS_DIR)/1_synth
NETLIST     = $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN   = $(RESULTS_DIR)/2_floorplan.odb
FIRST_PLACE = $(RESULTS_DIR)/3_1_scan.odb
PLACED      = $(RESULTS_DIR)/3_2_place.odb
export SYNTH_DIR NETLIST PNR_HOOK

.PHONY: synth floorplan place ci-flow equiv picture check-targets early clean-flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) flow/cell_counts.py
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	python3 flow/cell_counts.py --netlist $(NETLIST) --top $(DESIGN) > $(RESULTS_DIR)/cells_synth.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
floorplan: $(FLOORPLAN)

$(FLOORPLAN): $(NETLIST) flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/config.mk $(SDC_FILE)
	STAGE_OUT=$@ $(PNR_RUN) -log $(RESULTS_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null

$(FIRST_PLACE): $(FLOORPLAN) flow/place_first.tcl flow/scan_stitch.tcl flow/scan_enable.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(PNR_RUN) -log $(RESULTS_DIR)/3_1_scan.log flow/place_first.tcl > /dev/null

place: $(PLACED)

$(PLACED): $(FIRST_PLACE) flow/place.tcl flow/report.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(PNR_RUN) -log $(RESULTS_DIR)/3_2_place.log flow/place.tcl > /dev/null
	python3 flow/cell_counts.py --netlist $(NETLIST) --def $(RESULTS_DIR)/3_2_place.def --top $(DESIGN) > $(RESULTS_DIR)/cells_place.txt

picture: $(PLACED)
	LAYOUT_DEF=$(RESULTS_DIR)/3_2_place.def LAYOUT_IMAGE=$(RESULTS_DIR)/place.png \
	  $(VIEW_RUN) flow/picture.tcl > $(RESULTS_DIR)/picture.log 2>&1

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_2_place.def

check-targets: $(PLACED)
	python3 flow/check_targets.py $(RESULTS_DIR)/3_2_place.def --lef $(CELL_LEFS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Through global placement: constraints, macros and supplies, the targets of
# the floorplan and scan, then equivalence of that netlist with the RTL.
ci-flow: $(FIRST_PLACE)
	STAGE_IN=$(FIRST_PLACE) $(PNR_RUN) -log $(RESULTS_DIR)/ci_checks.log flow/ci_checks.tcl > /dev/null \
	  || (grep "^ci:" $(RESULTS_DIR)/ci_checks.log; exit 1)
	grep "^ci:" $(RESULTS_DIR)/ci_checks.log
	python3 flow/check_targets.py $(RESULTS_DIR)/3_1_scan.def --lef $(CELL_LEFS) \
	  --only outline pins macros chains layers
	$(MAKE) equiv

equiv: $(FIRST_PLACE)
	$(EQUIV_PREPARE) $(FIRST_PLACE) $(RESULTS_DIR)/equiv
	cd $(RESULTS_DIR)/equiv && $(EQUIV_RUN) job.yaml

clean-flow:
	rm -rf $(RESULTS_DIR)
