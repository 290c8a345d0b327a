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
CLOCKED     = $(RESULTS_DIR)/4_cts.odb
GLOBAL      = $(RESULTS_DIR)/5_1_grt.odb
ROUTED      = $(RESULTS_DIR)/5_2_route.odb
REPAIRED    = $(RESULTS_DIR)/5_3_eco.odb
FINAL       = $(RESULTS_DIR)/6_final.odb
FINAL_GDS   = $(RESULTS_DIR)/6_final.gds
REPORTS     = $(RESULTS_DIR)/reports
export SYNTH_DIR NETLIST PNR_HOOK

.PHONY: synth floorplan place cts route final signoff signoff-partial ci-flow equiv equiv-negative \
        picture picture-routed picture-floorplan check-targets early clean-flow own-checks check-final checks-negative \
        check-targets-negative route-gate-negative hold-classes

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

$(FIRST_PLACE): $(FLOORPLAN) flow/place_first.tcl flow/fences.tcl flow/scan_stitch.tcl flow/scan_enable.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(PNR_RUN) -log $(RESULTS_DIR)/3_1_scan.log flow/place_first.tcl > /dev/null

place: $(PLACED)

$(PLACED): $(FIRST_PLACE) flow/place.tcl flow/report.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(PNR_RUN) -log $(RESULTS_DIR)/3_2_place.log flow/place.tcl > /dev/null
	python3 flow/cell_counts.py --netlist $(NETLIST) --def $(RESULTS_DIR)/3_2_place.def --top $(DESIGN) > $(RESULTS_DIR)/cells_place.txt

# Stages after placement are timed at the slow and the fast corner.
$(CLOCKED): $(PLACED) flow/cts.tcl flow/scan_order.tcl flow/report.tcl $(PNR_HOOK)
	STAGE_CORNERS="$(LATE_CORNERS)" STAGE_IN=$< STAGE_OUT=$@ \
	  $(PNR_RUN) -log $(RESULTS_DIR)/4_cts.log flow/cts.tcl > /dev/null

cts: $(CLOCKED)
	$(call check_clocks,$(CLOCKED),placement,cts)

# Detailed routing starts only from a global route without overflow and
# with timing nearly met.
$(GLOBAL): $(CLOCKED) flow/global_route.tcl flow/report.tcl flow/route_gate.py
	STAGE_CORNERS="$(LATE_CORNERS)" STAGE_IN=$< STAGE_OUT=$@ \
	  $(PNR_RUN) -log $(RESULTS_DIR)/5_1_grt.log flow/global_route.tcl > /dev/null
	python3 flow/route_gate.py --congestion $(REPORTS)/congestion_repaired.rpt --log $(RESULTS_DIR)/5_1_grt.log \
	  --slack $(REPORTS)/global_route_slack.txt --setup $(ROUTE_GATE_SETUP) --hold $(ROUTE_GATE_HOLD) \
	  || (mv $@ $(RESULTS_DIR)/5_1_grt_failed.odb; exit 1)

$(ROUTED): $(GLOBAL) flow/route.tcl
	STAGE_CORNERS="$(LATE_CORNERS)" STAGE_IN=$< STAGE_OUT=$@ \
	  $(PNR_RUN) -log $(RESULTS_DIR)/5_2_route.log flow/route.tcl > /dev/null

route: $(ROUTED)

# ----------------------------------------------------------------------------
# Repair on the routed layout, hand-off views and GDS
# ----------------------------------------------------------------------------
$(REPAIRED): $(ROUTED) flow/eco.tcl flow/report.tcl $(PNR_HOOK)
	STAGE_CORNERS="$(LATE_CORNERS)" STAGE_IN=$< STAGE_OUT=$@ \
	  $(PNR_RUN) -log $(RESULTS_DIR)/5_3_eco.log flow/eco.tcl > /dev/null

$(FINAL): $(REPAIRED) flow/final.tcl flow/report.tcl $(PNR_HOOK)
	STAGE_CORNERS="$(LATE_CORNERS)" STAGE_IN=$< STAGE_OUT=$@ \
	  $(PNR_RUN) -log $(RESULTS_DIR)/6_final.log flow/final.tcl > /dev/null
	python3 flow/cell_counts.py --netlist $(NETLIST) --def $(RESULTS_DIR)/6_final.def --top $(DESIGN) \
	  > $(RESULTS_DIR)/cells_final.txt

$(FINAL_GDS): $(FINAL) flow/gds_merge.sh
	$(GDS_MERGE) $(RESULTS_DIR)/6_final.def $@ > $(RESULTS_DIR)/6_gds.log 2>&1 \
	  || (tail -20 $(RESULTS_DIR)/6_gds.log; exit 1)

final: $(FINAL_GDS)
	$(call check_clocks,$(FINAL),extracted,final)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From a clean checkout to GDS, then the project's own checks, the hand-off
# views and every check of the sign-off command, for the base stepping and
# then for the second. A failing step does not stop the later ones once the
# GDS exists, and the target fails if any step did.
# The layout is built at a fixed thread count, at which runs repeat exactly.
# The sign-off run needs up to 36 GB, so nothing else heavy should run beside
# it.
SIGNOFF_THREADS = 8
SIGNOFF_FLAGS  ?=

signoff:
	$(MAKE) clean-flow
	status=0; \
	$(MAKE) final THREADS=$(SIGNOFF_THREADS) || status=1; \
	test -f $(FINAL_GDS) || exit 1; \
	$(MAKE) -k own-checks THREADS=$(SIGNOFF_THREADS) || status=1; \
	$(MAKE) views THREADS=$(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco THREADS=$(SIGNOFF_THREADS) || status=1; \
	test -f $(ECO_GDS) || exit 1; \
	$(MAKE) -k eco-checks THREADS=$(SIGNOFF_THREADS) || status=1; \
	$(MAKE) eco-views THREADS=$(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Targets that the sign-off command does not judge, on the final layout, and
# each of the project's checks on an input that must fail it
own-checks: check-final four-state internal intervals scan-shift checks-negative

check-final: $(FINAL)
	python3 flow/check_targets.py $(RESULTS_DIR)/6_final.def --lef $(CELL_LEFS)

# Hold buffers of the final layout by the path they pad
hold-classes: $(FINAL)
	python3 flow/hold_classes.py $(RESULTS_DIR)/6_final.def --lef $(CELL_LEFS)

checks-negative: check-targets-negative route-gate-negative scan-shift-negative equiv-negative

# Between layouts: timing, limits and clocks only, in a folder of their own
SIGNOFF_PARTIAL = slack,electrical,clocks
signoff-partial: $(FINAL_GDS)
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_PARTIAL) --out build/signoff_partial

# Clock check of a stage at every corner: stage database, wires, name
define check_clocks
	failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  STAGE_CORNERS=$$corner STAGE_IN=$(1) STAGE_PARASITICS=$(2) CHECK_STAGE=$(3) \
	    $(PNR_RUN) -log $(RESULTS_DIR)/clocks_$(3)_$$corner.log flow/clock_check.tcl > /dev/null || failed=1; \
	  cat $(REPORTS)/$(3)_clocks_$$corner.txt; \
	done; \
	test $$failed = 0
endef

picture: $(PLACED)
	LAYOUT_DEF=$(RESULTS_DIR)/3_2_place.def LAYOUT_IMAGE=$(RESULTS_DIR)/place.png \
	  $(VIEW_RUN) flow/picture.tcl > $(RESULTS_DIR)/picture.log 2>&1

picture-routed: $(FINAL)
	LAYOUT_DEF=$(RESULTS_DIR)/6_final.def LAYOUT_IMAGE=$(RESULTS_DIR)/final.png LAYOUT_RESOLUTION=0.6 \
	  $(VIEW_RUN) flow/picture.tcl > $(RESULTS_DIR)/picture_final.log 2>&1

# The README picture: the floorplan of the final layout, with the routing
# left out. Colours are reduced to keep the file small.
picture-floorplan: $(FINAL)
	rm -f $(RESULTS_DIR)/floorplan_full.png
	LAYOUT_DEF=$(RESULTS_DIR)/6_final.def LAYOUT_IMAGE=$(RESULTS_DIR)/floorplan_full.png LAYOUT_WIDTH=1200 \
	  $(VIEW_RUN) -gui flow/picture_floorplan.tcl > $(RESULTS_DIR)/picture_floorplan.log 2>&1
	convert $(RESULTS_DIR)/floorplan_full.png -colors 32 PNG8:$(RESULTS_DIR)/floorplan.png

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_2_place.def

check-targets: $(PLACED)
	python3 flow/check_targets.py $(RESULTS_DIR)/3_2_place.def --lef $(CELL_LEFS)

# Each bad input must fail its check, and with the expected message.
check-targets-negative:
	! python3 flow/check_targets.py tests/cases/pins_out_of_order.def --lef $(CELL_LEFS) --only pins \
	  > build/check_pins_negative.log
	grep -q '^FAIL pins: north edge' build/check_pins_negative.log
	! python3 flow/check_targets.py tests/cases/slvt_share.def --lef $(CELL_LEFS) --only vt \
	  > build/check_vt_negative.log
	grep -q '^FAIL vt: SLVT share' build/check_vt_negative.log

route-gate-negative:
	! python3 flow/route_gate.py --congestion tests/cases/congestion_overflow.rpt --log /dev/null \
	  --slack tests/cases/route_slack_met.txt --setup $(ROUTE_GATE_SETUP) --hold $(ROUTE_GATE_HOLD) \
	  > build/route_gate_negative.log
	grep -q '^gate: FAIL 3 gcell edges overflow by 6 tracks' build/route_gate_negative.log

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

# The same check on a copy of the netlist with one gate changed must fail.
equiv-negative: $(FIRST_PLACE)
	EQUIV_PREPARE=$(EQUIV_PREPARE) EQUIV_RUN="$(EQUIV_RUN)" \
	  sh tests/cases/equiv_flip_gate.sh $(FIRST_PLACE) $(RESULTS_DIR)/equiv_negative

clean-flow:
	rm -rf $(RESULTS_DIR) $(ECO_DIR)

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
BENCH_FILES = tb/ccu_tb_pkg.sv tb/ccu_tb.sv
SIM_MODELS  = sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_L.v

.PHONY: test model-test bench internal corner intervals intervals-ci four-state mutants mutant-equiv coverage eco-bench early-ci ci

model-test:
	python3 -m pytest -q -p no:cacheprovider model

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

internal:
	bash tests/run_internal.sh

# The corner-case runs of the internal check alone
corner:
	bash tests/run_corner.sh

# Interval loads in the internal bench: 8 seeds of each case, or one seed
# of 4,096 queues at 1,138 slots in CI
intervals:
	bash tests/run_intervals.sh

intervals-ci:
	bash tests/run_intervals.sh --case queues=4096,slots=1138,slot_cycles=2 --seeds 1 --out build/intervals_ci

# The testbench in four states: every output is checked for X once reset has
# acted, so a control output left unknown fails the run.
four-state:
	mkdir -p build/four_state
	$(SIM_RUN) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) --top ccu_tb +test=resets +seed=3 \
	  +period_ns=1.17647 > build/four_state/resets.log 2>&1 || (tail -20 build/four_state/resets.log; exit 1)
	grep -q '^BENCH PASS' build/four_state/resets.log

test: model-test bench internal four-state

mutants:
	signoff run signoff/$(DESIGN).toml --only mutants --out build/signoff/mutants

# A mutant's copy of rtl/ against the RTL, at the ports from the reset:
# make mutant-equiv MUTANT_COPY=folder
mutant-equiv:
	test -n "$(MUTANT_COPY)"
	$(MUTANT_EQUIV) $(MUTANT_COPY) build/mutant_equiv/$(notdir $(MUTANT_COPY))

coverage:
	signoff run signoff/$(DESIGN).toml --only coverage --out build/signoff/coverage

# The second stepping's bench on its patched sources
eco-bench: eco-src
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out build/signoff/eco_bench

early-ci: $(FIRST_PLACE)
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_1_scan.def --out build/signoff/early

ci: test intervals-ci mutants coverage eco-bench eco-late-starve ci-flow early-ci check-targets-negative route-gate-negative

# ----------------------------------------------------------------------------
# Scan shift on the final netlist
# ----------------------------------------------------------------------------
# The kit's cell models are read where they lie. They carry the RVT names,
# so scan_shift.py writes a module under each cell name of the netlist that
# instantiates the model of the same function.
FINAL_NETLIST = $(RESULTS_DIR)/6_final.v
SCAN_DIR     ?= $(RESULTS_DIR)/scan
CELL_MODELS   = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_MODELS   = sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_L.v
SCAN_BENCH    = tests/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-negative

# Chains of a netlist, then the shift bench on them: netlist, folder
define scan_shift
	python3 flow/scan_shift.py --netlist $(1) --top $(DESIGN) --chains $(SCAN_CHAINS) \
	  --cell-models $(CELL_MODELS) --models $(SCAN_MODELS) --bench $(SCAN_BENCH) --out $(2)
	cat $(2)/chains.txt
	$(NETLIST_SIM_RUN) -f $(2)/files.f --top scan_shift_tb > $(2)/shift.log 2>&1
endef

scan-shift: $(FINAL)
	$(call scan_shift,$(FINAL_NETLIST),$(SCAN_DIR)) || (tail -30 $(SCAN_DIR)/shift.log; exit 1)
	grep '^chain\|^SCAN' $(SCAN_DIR)/shift.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

# A copy of the netlist in which one flop no longer shifts must fail in
# exactly that flop's chain.
scan-shift-negative: $(FINAL)
	mkdir -p $(SCAN_DIR)_negative
	python3 tests/cases/scan_enable_low.py $(FINAL_NETLIST) $(SCAN_DIR)_negative/$(DESIGN).v
	$(call scan_shift,$(SCAN_DIR)_negative/$(DESIGN).v,$(SCAN_DIR)_negative); \
	  status=$$?; grep '^SCAN' $(SCAN_DIR)_negative/shift.log; \
	  test $$status -ne 0 && grep -q '^ERROR.*SCAN FAIL: 1 of $(SCAN_CHAINS) chains' $(SCAN_DIR)_negative/shift.log

# ----------------------------------------------------------------------------
# Second stepping: the late change on the routed layout
# ----------------------------------------------------------------------------
# The frozen base stays as it is. Its sources are copied and patched, the
# patched RTL is synthesized for the equivalence check only, and the change
# is made by script on the base's final database.
ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCH    = eco/late_slots.patch
ECO_STAMP    = $(ECO_SRC)/patched.stamp
ECO_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))" 2>/dev/null)
ECO_NETLIST  = $(ECO_DIR)/1_synth/$(DESIGN).v
ECO_POINTS   = $(ECO_DIR)/points.tcl
ECO_FINAL    = $(ECO_DIR)/6_final.odb
ECO_GDS      = $(ECO_DIR)/6_final.gds
ECO_REPORTS  = $(ECO_DIR)/reports

.PHONY: eco eco-src eco-checks eco-check-final eco-check-grid check-grid-negative eco-scan-shift eco-four-state \
        eco-internal eco-corner eco-late-loads eco-views eco-late-sweep eco-late-sweep-netlists late-sweep-negative eco-late-starve

eco-src: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH) $(RTL_FILES) $(BENCH_FILES) tests/ccu_internal_tb.sv tests/run_internal.sh \
              tests/ccu_corner_tb.sv tests/run_corner.sh
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/signoff
	cp -r rtl tb tests sim design.json $(ECO_SRC)/
	cp signoff/pending $(ECO_SRC)/signoff/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(ECO_NETLIST): $(ECO_STAMP) $(SYNTH_SCRIPT) $(SYNTH_SDC)
	mkdir -p $(ECO_DIR)/1_synth
	SYNTH_DIR=$(ECO_DIR)/1_synth RTL_FILES="$(ECO_RTL)" $(SYNTH_RUN) > $(ECO_DIR)/1_synth/synth.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/1_synth/synth.log; exit 1)

$(ECO_POINTS): $(FINAL) $(NETLIST) flow/eco_points.py
	mkdir -p $(ECO_DIR)
	python3 flow/eco_points.py --synth $(NETLIST) --layout $(FINAL_NETLIST) --liberty $(LIBS_SS) \
	  --top $(DESIGN) --out $@

$(ECO_FINAL): $(FINAL) $(ECO_POINTS) flow/eco_late.tcl flow/report.tcl $(PNR_HOOK)
	mkdir -p $(ECO_REPORTS)
	STAGE_CORNERS="$(LATE_CORNERS)" STAGE_IN=$(FINAL) STAGE_OUT=$@ ECO_POINTS=$(ECO_POINTS) \
	  ECO_DIR=$(ECO_DIR) RESULTS_DIR=$(ECO_DIR) \
	  $(PNR_RUN) -log $(ECO_DIR)/6_eco.log flow/eco_late.tcl > /dev/null
	grep '^eco:' $(ECO_DIR)/6_eco.log
	cat $(ECO_REPORTS)/eco_late_slack.txt

$(ECO_GDS): $(ECO_FINAL) flow/gds_merge.sh
	$(GDS_MERGE) $(ECO_DIR)/6_final.def $@ > $(ECO_DIR)/6_gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/6_gds.log; exit 1)

eco: $(ECO_GDS) $(ECO_NETLIST)
	failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  STAGE_CORNERS=$$corner STAGE_IN=$(ECO_FINAL) STAGE_PARASITICS=extracted CHECK_STAGE=eco \
	    RESULTS_DIR=$(ECO_DIR) $(PNR_RUN) -log $(ECO_DIR)/clocks_$$corner.log flow/clock_check.tcl > /dev/null \
	    || failed=1; \
	  cat $(ECO_REPORTS)/eco_clocks_$$corner.txt; \
	done; \
	test $$failed = 0

# The project's own checks on the second stepping
eco-checks: eco-check-final eco-check-grid eco-four-state eco-internal eco-late-starve eco-late-sweep \
            eco-late-sweep-netlists eco-scan-shift check-grid-negative late-sweep-negative

eco-check-final: $(ECO_FINAL)
	python3 flow/check_targets.py $(ECO_DIR)/6_final.def --lef $(CELL_LEFS)

# Every special wire and via of the base grid, on every layer
eco-check-grid: $(ECO_FINAL)
	python3 flow/check_grid.py $(RESULTS_DIR)/6_final.def $(ECO_DIR)/6_final.def

# A copy of the base layout with one M8 strap moved must fail the same check.
check-grid-negative: $(FINAL)
	mkdir -p $(ECO_DIR)/grid_negative
	python3 tests/cases/grid_move_strap.py $(RESULTS_DIR)/6_final.def $(ECO_DIR)/grid_negative/6_final.def
	! python3 flow/check_grid.py $(RESULTS_DIR)/6_final.def $(ECO_DIR)/grid_negative/6_final.def \
	  > $(ECO_DIR)/grid_negative/check.log
	rm $(ECO_DIR)/grid_negative/6_final.def
	grep '^FAIL' $(ECO_DIR)/grid_negative/check.log
	grep -q '^FAIL grid: VDD: 1 of [0-9]* wires and vias removed, 1 added' $(ECO_DIR)/grid_negative/check.log

eco-four-state: $(ECO_STAMP)
	mkdir -p $(ECO_DIR)/four_state
	$(SIM_RUN) $(ECO_RTL) $(SIM_MODELS) $(addprefix $(ECO_SRC)/,$(BENCH_FILES)) --top ccu_tb +test=resets +seed=3 \
	  +period_ns=1.17647 > $(ECO_DIR)/four_state/resets.log 2>&1 || (tail -20 $(ECO_DIR)/four_state/resets.log; exit 1)
	grep -q '^BENCH PASS' $(ECO_DIR)/four_state/resets.log

eco-internal: $(ECO_STAMP)
	bash $(ECO_SRC)/tests/run_internal.sh

eco-corner: $(ECO_STAMP)
	bash $(ECO_SRC)/tests/run_corner.sh

# The interval cases and the workload of the second stepping at LATE_SLOTS 0
# and 6, two seeds of each interval case, beside the base's figures
ECO_LATE_LOADS = 0 6

eco-late-loads: $(ECO_STAMP)
	mkdir -p $(ECO_DIR)/late_loads
	status=0; \
	for late in $(ECO_LATE_LOADS); do \
	  bash $(ECO_SRC)/tests/run_intervals.sh --seeds 2 --late-slots $$late --out $(CURDIR)/$(ECO_DIR)/late_loads/intervals_$$late \
	    || status=1; \
	  $(SIM_RUN) $(ECO_RTL) $(SIM_MODELS) $(addprefix $(ECO_SRC)/,$(BENCH_FILES)) --top ccu_tb +test=workload \
	    +late_slots=$$late +period_ns=1.17647 > $(ECO_DIR)/late_loads/workload_$$late.log 2>&1 || status=1; \
	  grep 'INFO load\|INFO workload\|BENCH' $(ECO_DIR)/late_loads/workload_$$late.log; \
	done; \
	test $$status = 0

# The late run over 32 seeds: on the RTL in the internal bench, and in the
# testbench on the synthesized and the final netlist. Each sweep prints the
# worst figure of every bound and fails on any failed, missing or unfinished
# seed.
LATE_SWEEP_RUN = $(NETLIST_SIM_RUN) --top ccu_tb +test=late +period_ns=1.17647

eco-late-sweep: $(ECO_STAMP)
	bash $(ECO_SRC)/tests/run_late_sweep.sh

eco-late-sweep-netlists: $(ECO_FINAL) $(ECO_NETLIST)
	status=0; \
	for pair in synth:$(ECO_NETLIST) final:$(ECO_DIR)/6_final.v; do \
	  netlist=$${pair#*:}; out=$(ECO_DIR)/late_sweep/$${pair%%:*}; \
	  rm -rf $$out; \
	  python3 flow/netlist_bench.py --netlist $$netlist --cell-models $(CELL_MODELS) --models $(SCAN_MODELS) \
	    --bench $(addprefix $(ECO_SRC)/,$(BENCH_FILES)) --out $$out || { status=1; continue; }; \
	  seq 1 32 | xargs -P 2 -I {} sh -c \
	    "timeout 600 $(LATE_SWEEP_RUN) -f $$out/files.f +seed={} > $$out/seed_{}.log 2>&1; echo \$$? > $$out/seed_{}.rc"; \
	  echo "late sweep on $$netlist"; \
	  python3 $(ECO_SRC)/tests/late_sweep_report.py $$out ccu_tb || status=1; \
	done; \
	test $$status = 0

# The allocator alone, with late and timely wheel ops to one bank
eco-late-starve: $(ECO_STAMP)
	mkdir -p $(ECO_DIR)/late_starve
	$(SIM_RUN) $(ECO_RTL) $(ECO_SRC)/tests/late_starve_tb.sv --top late_starve_tb \
	  > $(ECO_DIR)/late_starve/run.log 2>&1 || (tail -20 $(ECO_DIR)/late_starve/run.log; exit 1)
	grep 'INFO starve: longest\|STARVE' $(ECO_DIR)/late_starve/run.log
	grep -q '^STARVE PASS' $(ECO_DIR)/late_starve/run.log

# The report of a sweep with one seed's figures removed must fail on it.
late-sweep-negative: eco-late-sweep
	rm -rf $(ECO_DIR)/late_sweep/negative
	cp -r $(ECO_SRC)/build/late_sweep $(ECO_DIR)/late_sweep/negative
	rm -rf $(ECO_DIR)/late_sweep/negative/obj
	sed -i '/^INFO closed: case=b /d' $(ECO_DIR)/late_sweep/negative/seed_7.log
	! python3 $(ECO_SRC)/tests/late_sweep_report.py $(ECO_DIR)/late_sweep/negative ccu_internal_tb \
	  > $(ECO_DIR)/late_sweep/negative.log
	grep -q '^seed  7  FAIL  no figures of case b' $(ECO_DIR)/late_sweep/negative.log

eco-scan-shift: $(ECO_FINAL)
	$(call scan_shift,$(ECO_DIR)/6_final.v,$(ECO_DIR)/scan) || (tail -30 $(ECO_DIR)/scan/shift.log; exit 1)
	grep '^chain\|^SCAN' $(ECO_DIR)/scan/shift.log
	grep -q '^SCAN PASS' $(ECO_DIR)/scan/shift.log

# Hand-off views of the second stepping, from its own database
eco-views: $(ECO_GDS)
	$(MAKE) views FINAL=$(ECO_FINAL) FINAL_GDS=$(ECO_GDS) VIEWS_DIR=$(ECO_DIR)/views -o $(ECO_FINAL) -o $(ECO_GDS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view comes from the final database. Each corner's Liberty is written
# in a session of its own, from the functional SDC without its driving cells,
# which would otherwise be counted into every arc of the model.
VIEWS_DIR     ?= $(RESULTS_DIR)/views
VIEW_CORNERS   = SS TT FF
VIEW_MODES     = func shift
VIEW_SDC       = $(VIEWS_DIR)/func_undriven.sdc
VIEW_LIBERTY   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_MODE_SDC  = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_LAYOUT    = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v \
                 $(VIEWS_DIR)/$(DESIGN).spef
VIEW_GDS       = $(VIEWS_DIR)/$(DESIGN).gds
export VIEWS_DIR

.PHONY: views

views: $(VIEW_GDS) $(VIEW_LAYOUT) $(VIEW_LIBERTY) $(VIEW_MODE_SDC) flow/views_check.tcl
	$(TIMER_RUN) flow/views_check.tcl > $(VIEWS_DIR)/check.log 2>&1 || (tail -20 $(VIEWS_DIR)/check.log; exit 1)
	grep '^views:' $(VIEWS_DIR)/check.log
	python3 -c "import klayout.db as db; layout = db.Layout(); layout.read('$(VIEW_GDS)'); \
	  top = layout.top_cell().name; print('views: gds top cell', top + ',', layout.cells(), 'cells'); exit(top != '$(DESIGN)')"
	ls -lL $(VIEWS_DIR) | grep -v '\.log$$'

$(VIEW_GDS): $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(VIEW_LAYOUT) &: $(FINAL) flow/views.tcl flow/load.tcl
	mkdir -p $(VIEWS_DIR)
	STAGE_IN=$(FINAL) $(PNR_RUN) -log $(VIEWS_DIR)/views.log flow/views.tcl > /dev/null \
	  || (tail -5 $(VIEWS_DIR)/views.log; exit 1)
	grep '^views:' $(VIEWS_DIR)/views.log

$(VIEW_SDC): $(SDC_FILE)
	mkdir -p $(VIEWS_DIR)
	grep -v 'set_driving_cell' $< > $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL) $(VIEWS_DIR)/$(DESIGN).spef $(VIEW_SDC) flow/views_liberty.tcl flow/load.tcl
	STAGE_CORNERS=$* STAGE_IN=$(FINAL) SDC_FILE=$(VIEW_SDC) VIEW_CORNER=$* \
	  $(PNR_RUN) -log $(VIEWS_DIR)/liberty_$*.log flow/views_liberty.tcl > /dev/null \
	  || (tail -5 $(VIEWS_DIR)/liberty_$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL) constraints/%.sdc flow/views_sdc.tcl flow/load.tcl
	mkdir -p $(VIEWS_DIR)
	STAGE_IN=$(FINAL) SDC_FILE=constraints/$*.sdc VIEW_SDC_OUT=$@ \
	  $(PNR_RUN) -log $(VIEWS_DIR)/sdc_$*.log flow/views_sdc.tcl > /dev/null \
	  || (tail -5 $(VIEWS_DIR)/sdc_$*.log; exit 1)
