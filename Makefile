# Tonguefish-L2S build

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_OUT := build/signoff
PYTHON_EXE ?= python3

help:
	@echo "make ci        function checks, coverage and mutants of both levels, bank through placement,"
	@echo "               early constraint checks of both levels, floorplan targets"
	@echo "make bench     the slice testbench, every run"
	@echo "make model     the Murphi protocol models (outside CI)"
	@echo "make place     both levels through placement"
	@echo "make pictures  layout pictures of the placed and routed levels into runs/"
	@echo "make handoff   hand-off views of both levels into build/handoff/"
	@echo "make pin-tables  pin order tables of both levels into doc/pin_order.rst, after the floorplans"
	@echo "make signoff   both levels from their sources to GDS, signoff run on each, bank then top,"
	@echo "               then the scan shift and reset simulations, flat timing and the targets"

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/slice.mk
-include tb/netlist.mk
-include scripts/targets.mk

place: bank-place slice-place

# Layout pictures, drawn from the placed databases and the routed GDS of each level
pictures: runs/l2s_bank_place.png runs/l2s_slice_place.png runs/l2s_bank_route.png runs/l2s_slice_route.png

runs/%_route.png: build/%/6_final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 640

runs/%_place.png: build/%/4_place.odb scripts/placement_boxes.py scripts/placement_picture.py
	openroad -python -exit scripts/placement_boxes.py $< build/$*/place_boxes.json > build/$*/picture.log 2>&1
	$(PYTHON_EXE) scripts/placement_picture.py build/$*/place_boxes.json $@ 640

# Pin order tables in doc/pin_order.rst, from the pin_order.txt that each level's floorplan
# writes. PIN_TABLES_AFTER names the stages made first; empty it to read pin orders that exist
# already, named by PIN_BANK_ORDER and PIN_SLICE_ORDER. A missing file stops the script.
PIN_TABLES_AFTER ?= bank-floorplan slice-floorplan
PIN_BANK_ORDER ?= build/l2s_bank/pin_order.txt
PIN_SLICE_ORDER ?= build/l2s_slice/pin_order.txt

pin-tables: $(PIN_TABLES_AFTER)
	$(PYTHON_EXE) scripts/pin_tables.py --bank $(PIN_BANK_ORDER) --slice $(PIN_SLICE_ORDER) --out doc/pin_order.rst

# Hand-off views of each level for chip integration, named by level
HANDOFF_DIR := build/handoff
VIEW_SET = LEVEL.lef LEVEL_SS.lib LEVEL_TT.lib LEVEL_FF.lib LEVEL.v LEVEL_physical.v \
  LEVEL_SS.spef LEVEL_TT.spef LEVEL_FF.spef LEVEL_func.sdc LEVEL_shift.sdc

handoff: bank-handoff slice-handoff

bank-handoff: bank-gds bank-views
	mkdir -p $(HANDOFF_DIR)/l2s_bank
	cp build/l2s_bank/6_final.gds $(HANDOFF_DIR)/l2s_bank/l2s_bank.gds
	for view in $(subst LEVEL,l2s_bank,$(VIEW_SET)); do cp build/l2s_bank/views/$$view $(HANDOFF_DIR)/l2s_bank/; done

slice-handoff: slice-gds slice-views
	mkdir -p $(HANDOFF_DIR)/l2s_slice
	cp build/l2s_slice/6_final.gds $(HANDOFF_DIR)/l2s_slice/l2s_slice.gds
	for view in $(subst LEVEL,l2s_slice,$(VIEW_SET)); do cp build/l2s_slice/views/$$view $(HANDOFF_DIR)/l2s_slice/; done

# Continuous integration (.ci/run runs the three branches side by side, four threads each)
ci:
	bash .ci/run

ci-bank-function:
	signoff run signoff/l2s_bank.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_bank_function

ci-slice-function:
	signoff run signoff/l2s_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_slice_function

ci-flow:
	$(MAKE) bank-ci
	openroad -python -exit scripts/check_floorplan.py --level l2s_bank build/l2s_bank/4_place.odb
	signoff run signoff/l2s_bank.toml -j 4 --early build/l2s_bank/4_place.odb --out $(SIGNOFF_OUT)/ci_bank_early
	$(MAKE) slice-synth SLICE_BANK_VIEWS=bank-views-place BANK_CORES=0-14 BANK_THREADS=4 \
	  SLICE_BANK_LEF=build/l2s_bank/views_place/l2s_bank.lef SLICE_BANK_LIB=build/l2s_bank/views_place/l2s_bank_SS.lib
	signoff run signoff/l2s_slice.toml -j 4 --early build/l2s_slice/1_synth.v --out $(SIGNOFF_OUT)/ci_slice_early

# Sign-off
# Every step runs even when one before it fails, so that one run gives every result, and the
# target fails at the end if any step failed. Only SIGNOFF PASS counts as a pass of a level.
# When the top's flow fails, only the bank's views are handed off, because the hand-off target would
# otherwise start the failed stage again, at the default thread count and over the failed log.
# When either level's flow fails, the steps that read both levels' final results stop the target
# instead of running on an earlier run's files (make-signoff-11 ran them on make-signoff-10's top).
# Independent steps run side by side: the bench from the start, since it reads only the RTL;
# the bank's sign-off beside the top's flow, which needs only the bank's views; the hand-off
# views, the scan shift and reset simulations and the clock reports beside the top's sign-off;
# flat timing, which reads both sign-off runs' parasitics, after it; the targets last. Each
# level's run goes to its default folder under build/signoff, where the top's levels check finds
# the bank's. The minutes since the start are printed after each step, for the run's record.
# The bank's stages run alone and take SIGNOFF_BANK_THREADS threads on cores 0 to 11, which
# leaves three cores to the bench; the top's route takes SIGNOFF_ROUTE_THREADS once the bank's
# sign-off run (about half an hour) has ended during the top's stages before it.
SIGNOFF_BANK_JOBS ?= 6
SIGNOFF_SLICE_JOBS ?= 8
SIGNOFF_BANK_THREADS ?= 12
SIGNOFF_ROUTE_THREADS ?= 12
SIGNOFF_SCRIPTS_LOG = $(SIGNOFF_OUT)/scripts
# The scan shift and reset simulations read copies of the final netlists and chain files, which
# no rule makes, so that their make does not walk the flow's stamps while the hand-off views'
# make walks them: each walk rewrites the bank's front-end settings file, which a stamp of the
# other walk could hash half written.
SIGNOFF_NETLISTS = $(SIGNOFF_OUT)/netlists
SIGNOFF_NETLIST_VARS = BANK_NETLIST=$(SIGNOFF_NETLISTS)/l2s_bank.v SLICE_NETLIST=$(SIGNOFF_NETLISTS)/l2s_slice.v \
  BANK_CHAINS=$(SIGNOFF_NETLISTS)/l2s_bank_chains.txt SLICE_CHAINS=$(SIGNOFF_NETLISTS)/l2s_slice_chains.txt

signoff:
	@mkdir -p $(SIGNOFF_OUT) $(SIGNOFF_SCRIPTS_LOG); failed=""; start=$$(date +%s); \
	step() { echo "make signoff: $$1 at $$(( ($$(date +%s) - start) / 60 )) min"; }; \
	script() { name=$$1; shift; $(MAKE) $$name "$$@" > $(SIGNOFF_SCRIPTS_LOG)/$$name.log 2>&1; status=$$?; \
	  tail -3 $(SIGNOFF_SCRIPTS_LOG)/$$name.log; step "$$name (exit $$status)"; return $$status; }; \
	taskset -c 12-14 $(MAKE) bench > $(SIGNOFF_SCRIPTS_LOG)/bench.log 2>&1 & bench_run=$$!; \
	$(MAKE) bank-gds bank-views BANK_THREADS=$(SIGNOFF_BANK_THREADS) BANK_CORES=0-11 || failed="$$failed bank-flow"; step "bank flow"; \
	signoff run signoff/l2s_bank.toml -j $(SIGNOFF_BANK_JOBS) > $(SIGNOFF_OUT)/l2s_bank.log 2>&1 & bank_run=$$!; \
	$(MAKE) slice-gds SLICE_THREADS=8 SLICE_ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS) || failed="$$failed slice-flow"; step "slice flow"; \
	wait $$bank_run; step "bank sign-off"; \
	tail -1 $(SIGNOFF_OUT)/l2s_bank.log; tail -1 $(SIGNOFF_OUT)/l2s_bank.log | grep -q '^SIGNOFF PASS' || failed="$$failed bank-signoff"; \
	handoff_target=handoff; case "$$failed" in *slice-flow*) handoff_target=bank-handoff; failed="$$failed slice-handoff";; esac; \
	$(MAKE) $$handoff_target > $(SIGNOFF_OUT)/handoff.log 2>&1 & handoff_run=$$!; \
	case "$$failed" in *-flow*) \
	  echo "make signoff: a flow failed, so the steps that read both levels' final results do not run on old ones"; \
	  wait $$handoff_run || failed="$$failed handoff"; wait $$bench_run || failed="$$failed bench"; \
	  echo "make signoff: failed:$$failed; not run: scan-shift reset-sim clock-reports slice-signoff flat-timing targets"; exit 1;; \
	esac; \
	mkdir -p $(SIGNOFF_NETLISTS); for level in l2s_bank l2s_slice; do \
	  cp build/$$level/6_final.v $(SIGNOFF_NETLISTS)/$$level.v; cp build/$$level/scan_chains.txt $(SIGNOFF_NETLISTS)/$${level}_chains.txt; \
	done; \
	$(MAKE) $(VERIFY_CELLS) > $(SIGNOFF_SCRIPTS_LOG)/cell_models.log 2>&1 || failed="$$failed cell-models"; \
	script scan-shift $(SIGNOFF_NETLIST_VARS) & scan_run=$$!; script reset-sim $(SIGNOFF_NETLIST_VARS) & reset_run=$$!; \
	script clock-reports & clock_run=$$!; \
	signoff run signoff/l2s_slice.toml -j $(SIGNOFF_SLICE_JOBS) > $(SIGNOFF_OUT)/l2s_slice.log 2>&1; step "slice sign-off"; \
	tail -1 $(SIGNOFF_OUT)/l2s_slice.log; tail -1 $(SIGNOFF_OUT)/l2s_slice.log | grep -q '^SIGNOFF PASS' || failed="$$failed slice-signoff"; \
	wait $$handoff_run || failed="$$failed handoff"; step "hand-off views"; \
	wait $$scan_run || failed="$$failed scan-shift"; wait $$reset_run || failed="$$failed reset-sim"; \
	wait $$clock_run || failed="$$failed clock-reports"; \
	wait $$bench_run || failed="$$failed bench"; tail -3 $(SIGNOFF_SCRIPTS_LOG)/bench.log; step bench; \
	script flat-timing || failed="$$failed flat-timing"; \
	script targets || failed="$$failed targets"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The clock reports of both levels' final databases, which the targets read
clock-reports:
	$(MAKE) bank-clock-report CLOCK_LEVEL=l2s_bank
	$(MAKE) bank-clock-report CLOCK_LEVEL=l2s_slice

.PHONY: clock-reports help place pictures pin-tables handoff bank-handoff slice-handoff ci ci-bank-function ci-slice-function ci-flow signoff
