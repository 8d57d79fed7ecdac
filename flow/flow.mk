# Bank partition l2s_bank: synthesis through routing, GDS, checks and views for the top
#
# Each stage depends on a stamp that flow/stamp.sh rewrites only when the content of the stage's
# inputs changes, so a touched but unchanged file reruns nothing.

BANK_DIR := build/l2s_bank
BANK_RTL = rtl/l2s_check_start.sv rtl/l2s_clock_gate.sv rtl/l2s_sram_128x64.sv rtl/l2s_bank_tags.sv \
  rtl/l2s_bank_lookup.sv rtl/l2s_bank_data.sv rtl/l2s_snapshot_queue.sv rtl/l2s_drain_walker.sv \
  rtl/l2s_epoch_counters.sv rtl/l2s_bank.sv
BANK_OPENROAD = OUT_DIR=$(BANK_DIR) openroad -exit -no_init -threads 4
BANK_STAMP = flow/stamp.sh
BANK_COMMON = $(BANK_DIR)/settings_front.tcl
BANK_BACK_COMMON = flow/settings.tcl
BANK_PLACE_MODE ?= full

# A tool's output goes to its log, whose end is shown when it fails.
bank_log = > $(1) 2>&1 || { tail -20 $(1); exit 1; }

.PHONY: bank-synth bank-eco bank-floorplan bank-pdn bank-place bank-check bank-ci bank-abstract BANK_FORCE \
  bank-cts bank-grt bank-route bank-final bank-gds bank-views bank-clock-report
.DELETE_ON_ERROR:

bank-synth: $(BANK_DIR)/1_synth.v
bank-floorplan: $(BANK_DIR)/2_floorplan.odb
bank-pdn: $(BANK_DIR)/3_pdn.odb
bank-place: $(BANK_DIR)/4_place.odb
bank-cts: $(BANK_DIR)/5_1_cts.odb
bank-grt: $(BANK_DIR)/5_2_grt.odb
bank-route: $(BANK_DIR)/5_3_route.odb
bank-eco: $(BANK_DIR)/5_4_eco.odb
bank-final: $(BANK_DIR)/6_final.odb
bank-gds: $(BANK_DIR)/6_final.gds
bank-views: $(BANK_DIR)/views/l2s_bank.lef

# CI: synthesis through placement with repair, which takes about seven minutes, then the checks
bank-ci: bank-check

bank-check: $(BANK_DIR)/4_place.odb
	$(BANK_OPENROAD) flow/check.tcl $(call bank_log,$(BANK_DIR)/check.log)

# Stages
# A stamp's recipe always runs, after the stage before it, and touches the stamp only when the
# digest of its inputs changed.
$(BANK_DIR)/1_synth.stamp: $(BANK_COMMON) BANK_FORCE
	@$(BANK_STAMP) $@ flow/synth.tcl flow/synth_map.tcl $(BANK_COMMON) $(BANK_RTL)

$(BANK_DIR)/1_synth.v: $(BANK_DIR)/1_synth.stamp
	OUT_DIR=$(BANK_DIR) RTL_FILES="$(BANK_RTL)" yosys -c flow/synth.tcl $(call bank_log,$(BANK_DIR)/1_synth.log)

$(BANK_DIR)/2_floorplan.stamp: $(BANK_DIR)/1_synth.v $(BANK_COMMON) BANK_FORCE
	@$(BANK_STAMP) $@ flow/floorplan.tcl $(BANK_COMMON) $<

$(BANK_DIR)/2_floorplan.odb: $(BANK_DIR)/2_floorplan.stamp
	$(BANK_OPENROAD) flow/floorplan.tcl $(call bank_log,$(BANK_DIR)/2_floorplan.log)

$(BANK_DIR)/3_pdn.stamp: $(BANK_DIR)/2_floorplan.odb $(BANK_COMMON) BANK_FORCE
	@$(BANK_STAMP) $@ flow/pdn.tcl $(BANK_COMMON) $<

$(BANK_DIR)/3_pdn.odb: $(BANK_DIR)/3_pdn.stamp
	$(BANK_OPENROAD) flow/pdn.tcl $(call bank_log,$(BANK_DIR)/3_pdn.log)

$(BANK_DIR)/4_place.stamp: $(BANK_DIR)/3_pdn.odb $(BANK_COMMON) BANK_FORCE
	@STAMP_EXTRA=$(BANK_PLACE_MODE) $(BANK_STAMP) $@ flow/place.tcl flow/scan_swap.tcl flow/scan_chains.tcl \
	  flow/unloaded_cells.tcl flow/report.tcl constraints/l2s_bank.sdc $(BANK_COMMON) $<

$(BANK_DIR)/4_place.odb: $(BANK_DIR)/4_place.stamp
	PLACE_MODE=$(BANK_PLACE_MODE) $(BANK_OPENROAD) flow/place.tcl $(call bank_log,$(BANK_DIR)/4_place.log)
	@cat $(BANK_DIR)/4_place_report.txt

BANK_FORCE:

# Synthesis through placement hash the settings only up to the back-end sections, which they do
# not read, so that tuning the clock tree or routing does not rerun them.
$(BANK_COMMON): BANK_FORCE
	@mkdir -p $(BANK_DIR)
	@sed '/^# Clock tree$$/,$$d' flow/settings.tcl > $@

# Back end
# Long stages run on the cores given by BANK_CORES, with BANK_THREADS threads.
BANK_THREADS ?= 6
BANK_CORES ?= 0-5
BANK_BACKEND = OUT_DIR=$(BANK_DIR) ROUTE_THREADS=$(BANK_THREADS) taskset -c $(BANK_CORES) \
  openroad -exit -no_init -threads $(BANK_THREADS)

$(BANK_DIR)/5_1_cts.stamp: $(BANK_DIR)/4_place.odb BANK_FORCE
	@$(BANK_STAMP) $@ flow/cts.tcl flow/stage_report.tcl constraints/l2s_bank.sdc $(BANK_BACK_COMMON) $<

$(BANK_DIR)/5_1_cts.odb: $(BANK_DIR)/5_1_cts.stamp
	$(BANK_BACKEND) flow/cts.tcl $(call bank_log,$(BANK_DIR)/5_1_cts.log)
	@cat $(BANK_DIR)/5_1_cts_report.txt

$(BANK_DIR)/5_2_grt.stamp: $(BANK_DIR)/5_1_cts.odb BANK_FORCE
	@$(BANK_STAMP) $@ flow/grt.tcl flow/stage_report.tcl constraints/l2s_bank.sdc $(BANK_BACK_COMMON) $<

$(BANK_DIR)/5_2_grt.odb: $(BANK_DIR)/5_2_grt.stamp
	$(BANK_BACKEND) flow/grt.tcl $(call bank_log,$(BANK_DIR)/5_2_grt.log)
	@cat $(BANK_DIR)/5_2_grt_report.txt

$(BANK_DIR)/5_3_route.stamp: $(BANK_DIR)/5_2_grt.odb BANK_FORCE
	@STAMP_EXTRA=$(ROUTE_END_ITER) $(BANK_STAMP) $@ flow/route.tcl $(BANK_BACK_COMMON) $<

$(BANK_DIR)/5_3_route.odb: $(BANK_DIR)/5_3_route.stamp
	$(BANK_BACKEND) flow/route.tcl $(call bank_log,$(BANK_DIR)/5_3_route.log)
	@tail -2 $(BANK_DIR)/5_3_route.log

# Timing ECO on the routed database: sizing for setup, buffers for hold, the changed nets routed again
$(BANK_DIR)/5_4_eco.stamp: $(BANK_DIR)/5_3_route.odb BANK_FORCE
	@$(BANK_STAMP) $@ flow/extract.tcl flow/eco.tcl flow/eco_procs.tcl flow/route_blockages.tcl \
	  flow/stage_report.tcl constraints/l2s_bank.sdc $(BANK_BACK_COMMON) $<

$(BANK_DIR)/5_4_eco.odb: $(BANK_DIR)/5_4_eco.stamp
	EXTRACT_DB=$(BANK_DIR)/5_3_route.odb EXTRACT_SPEF=$(BANK_DIR)/5_4_eco_route.spef \
	  $(BANK_BACKEND) flow/extract.tcl $(call bank_log,$(BANK_DIR)/5_4_eco_extract.log)
	$(BANK_BACKEND) flow/eco.tcl $(call bank_log,$(BANK_DIR)/5_4_eco.log)
	@cat $(BANK_DIR)/5_4_eco_summary.txt

$(BANK_DIR)/6_final.stamp: $(BANK_DIR)/5_4_eco.odb BANK_FORCE
	@$(BANK_STAMP) $@ flow/final.tcl flow/unloaded_cells.tcl flow/stage_report.tcl constraints/l2s_bank.sdc \
	  $(BANK_BACK_COMMON) $<

$(BANK_DIR)/6_final.odb: $(BANK_DIR)/6_final.stamp
	$(BANK_BACKEND) flow/final.tcl $(call bank_log,$(BANK_DIR)/6_final.log)
	@cat $(BANK_DIR)/6_final_report.txt

$(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.v: $(BANK_DIR)/6_final.odb

$(BANK_DIR)/6_final.gds: $(BANK_DIR)/6_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(BANK_DIR)/6_final.def --top l2s_bank \
	  --allow-empty 'fakeregfile_.*' --out $@ $(call bank_log,$(BANK_DIR)/6_final_gds.log)

# Views for the top, from the routed bank with extracted parasitics, one corner a session
BANK_VIEW_CORNERS = SS TT FF

$(BANK_DIR)/views/l2s_bank.lef: $(BANK_DIR)/6_final.odb flow/abstract.tcl constraints/l2s_bank.sdc
	mkdir -p $(BANK_DIR)/views
	for corner in $(BANK_VIEW_CORNERS); do \
	  CORNER=$$corner $(BANK_BACKEND) flow/abstract.tcl $(call bank_log,$(BANK_DIR)/views/abstract_$$corner.log); \
	done
	CORNER=SS SIGNOFF_MODE=shift $(BANK_BACKEND) flow/abstract.tcl $(call bank_log,$(BANK_DIR)/views/abstract_shift.log)

bank-abstract: bank-views

# Clock report at SS and FF, of the bank or, with CLOCK_LEVEL=l2s_slice, of the top
CLOCK_LEVEL ?= l2s_bank
CLOCK_STAGE ?= 6_final

# The script runs one session a corner by itself and merges them into clock_report.txt.
bank-clock-report:
	CLOCK_LEVEL=$(CLOCK_LEVEL) CLOCK_STAGE=$(CLOCK_STAGE) OUT_DIR=build/$(CLOCK_LEVEL) \
	  openroad -exit -no_init -threads $(BANK_THREADS) flow/clock_report.tcl \
	  $(call bank_log,build/$(CLOCK_LEVEL)/clock_report.log)
	@cat build/$(CLOCK_LEVEL)/clock_report.txt

# Views of the placed bank, at SS only, for the top's synthesis in CI
bank-views-place: $(BANK_DIR)/views_place/l2s_bank.lef

$(BANK_DIR)/views_place/l2s_bank.lef: $(BANK_DIR)/4_place.odb flow/abstract.tcl constraints/l2s_bank.sdc
	mkdir -p $(BANK_DIR)/views_place
	VIEW_STAGE=4_place VIEW_DIR=$(BANK_DIR)/views_place CORNER=SS $(BANK_BACKEND) flow/abstract.tcl $(call bank_log,$(BANK_DIR)/views_place/abstract_SS.log)

.PHONY: bank-views-place
