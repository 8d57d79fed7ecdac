# Slice top level l2s_slice: synthesis through placement, with the banks as abstracts
#
# Stages are stamped on the content of their inputs with flow/stamp.sh, as in the bank's flow.
# The bank's abstract views count among the inputs, so a new abstract reruns the top.

SLICE_DIR := build/l2s_slice
SLICE_RTL = $(sort $(wildcard rtl/*.sv))
SLICE_BANK_LEF := build/l2s_bank/views/l2s_bank.lef
SLICE_BANK_LIB := build/l2s_bank/views/l2s_bank_SS.lib
SLICE_OPENROAD = OUT_DIR=$(SLICE_DIR) BANK_LEF=$(SLICE_BANK_LEF) BANK_LIB=$(SLICE_BANK_LIB) \
  openroad -exit -no_init -threads 4
SLICE_STAMP = flow/stamp.sh
SLICE_COMMON = flow/settings.tcl
SLICE_PLACE_MODE ?= full

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-bank-views SLICE_FORCE
.DELETE_ON_ERROR:

slice-synth: $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-place: $(SLICE_DIR)/4_place.odb

# The bank's views are made by its own flow when they are missing.
slice-bank-views:
	@test -f $(SLICE_BANK_LEF) -a -f $(SLICE_BANK_LIB) || $(MAKE) bank-abstract

# Stages
$(SLICE_DIR)/1_synth.stamp: slice-bank-views SLICE_FORCE
	@$(SLICE_STAMP) $@ flow/slice_synth.tcl flow/synth_map.tcl $(SLICE_COMMON) $(SLICE_BANK_LIB) $(SLICE_RTL)

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.stamp
	OUT_DIR=$(SLICE_DIR) RTL_FILES="$(SLICE_RTL)" BANK_LIB=$(SLICE_BANK_LIB) \
	  yosys -q -l $(SLICE_DIR)/1_synth.log -c flow/slice_synth.tcl

$(SLICE_DIR)/2_floorplan.stamp: $(SLICE_DIR)/1_synth.v SLICE_FORCE
	@$(SLICE_STAMP) $@ flow/slice_floorplan.tcl $(SLICE_COMMON) $(SLICE_BANK_LEF) $(SLICE_BANK_LIB) $<

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2_floorplan.stamp
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/2_floorplan.log flow/slice_floorplan.tcl > /dev/null

$(SLICE_DIR)/3_pdn.stamp: $(SLICE_DIR)/2_floorplan.odb SLICE_FORCE
	@$(SLICE_STAMP) $@ flow/slice_pdn.tcl $(SLICE_COMMON) $<

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/3_pdn.stamp
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/3_pdn.log flow/slice_pdn.tcl > /dev/null

$(SLICE_DIR)/4_place.stamp: $(SLICE_DIR)/3_pdn.odb SLICE_FORCE
	@STAMP_EXTRA=$(SLICE_PLACE_MODE) $(SLICE_STAMP) $@ flow/slice_place.tcl flow/scan_swap.tcl \
	  flow/report.tcl constraints/l2s_slice.sdc $(SLICE_BANK_LIB) $(SLICE_COMMON) $<

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4_place.stamp
	PLACE_MODE=$(SLICE_PLACE_MODE) $(SLICE_OPENROAD) -log $(SLICE_DIR)/4_place.log flow/slice_place.tcl > /dev/null
	@cat $(SLICE_DIR)/4_place_report.txt

SLICE_FORCE:
