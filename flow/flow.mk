# Bank partition l2s_bank: synthesis through placement, checks and abstract views
#
# Each stage depends on a stamp that flow/stamp.sh rewrites only when the content of the stage's
# inputs changes, so a touched but unchanged file reruns nothing.

BANK_DIR := build/l2s_bank
BANK_RTL = rtl/l2s_clock_gate.sv rtl/l2s_sram_128x64.sv rtl/l2s_bank_tags.sv rtl/l2s_bank_lookup.sv \
  rtl/l2s_bank_data.sv rtl/l2s_snapshot_queue.sv rtl/l2s_drain_walker.sv rtl/l2s_epoch_counters.sv rtl/l2s_bank.sv
BANK_OPENROAD = OUT_DIR=$(BANK_DIR) openroad -exit -no_init -threads 4
BANK_STAMP = flow/stamp.sh
BANK_COMMON = flow/settings.tcl
BANK_PLACE_MODE ?= full

# A tool's output goes to its log, whose end is shown when it fails.
bank_log = > $(1) 2>&1 || { tail -20 $(1); exit 1; }

.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-check bank-ci bank-abstract BANK_FORCE
.DELETE_ON_ERROR:

bank-synth: $(BANK_DIR)/1_synth.v
bank-floorplan: $(BANK_DIR)/2_floorplan.odb
bank-pdn: $(BANK_DIR)/3_pdn.odb
bank-place: $(BANK_DIR)/4_place.odb

# CI: synthesis through placement with repair, which takes about seven minutes, then the checks
bank-ci: bank-check

bank-check: $(BANK_DIR)/4_place.odb
	$(BANK_OPENROAD) flow/check.tcl $(call bank_log,$(BANK_DIR)/check.log)

# Stages
# A stamp's recipe always runs, after the stage before it, and touches the stamp only when the
# digest of its inputs changed.
$(BANK_DIR)/1_synth.stamp: BANK_FORCE
	@$(BANK_STAMP) $@ flow/synth.tcl flow/synth_map.tcl $(BANK_COMMON) $(BANK_RTL)

$(BANK_DIR)/1_synth.v: $(BANK_DIR)/1_synth.stamp
	OUT_DIR=$(BANK_DIR) RTL_FILES="$(BANK_RTL)" yosys -c flow/synth.tcl $(call bank_log,$(BANK_DIR)/1_synth.log)

$(BANK_DIR)/2_floorplan.stamp: $(BANK_DIR)/1_synth.v BANK_FORCE
	@$(BANK_STAMP) $@ flow/floorplan.tcl $(BANK_COMMON) $<

$(BANK_DIR)/2_floorplan.odb: $(BANK_DIR)/2_floorplan.stamp
	$(BANK_OPENROAD) flow/floorplan.tcl $(call bank_log,$(BANK_DIR)/2_floorplan.log)

$(BANK_DIR)/3_pdn.stamp: $(BANK_DIR)/2_floorplan.odb BANK_FORCE
	@$(BANK_STAMP) $@ flow/pdn.tcl $(BANK_COMMON) $<

$(BANK_DIR)/3_pdn.odb: $(BANK_DIR)/3_pdn.stamp
	$(BANK_OPENROAD) flow/pdn.tcl $(call bank_log,$(BANK_DIR)/3_pdn.log)

$(BANK_DIR)/4_place.stamp: $(BANK_DIR)/3_pdn.odb BANK_FORCE
	@STAMP_EXTRA=$(BANK_PLACE_MODE) $(BANK_STAMP) $@ flow/place.tcl flow/scan_swap.tcl flow/scan_chains.tcl \
	  flow/report.tcl constraints/l2s_bank.sdc $(BANK_COMMON) $<

$(BANK_DIR)/4_place.odb: $(BANK_DIR)/4_place.stamp
	PLACE_MODE=$(BANK_PLACE_MODE) $(BANK_OPENROAD) flow/place.tcl $(call bank_log,$(BANK_DIR)/4_place.log)
	@cat $(BANK_DIR)/4_place_report.txt

BANK_FORCE:

# Abstract views for the top, one corner a session
bank-abstract: $(BANK_DIR)/4_place.odb
	mkdir -p $(BANK_DIR)/views
	for corner in SS TT FF; do \
	  CORNER=$$corner $(BANK_OPENROAD) flow/abstract.tcl $(call bank_log,$(BANK_DIR)/views/abstract_$$corner.log); \
	done
