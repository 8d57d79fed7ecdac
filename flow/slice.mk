# Slice top level l2s_slice: synthesis through placement, with the banks as abstracts
#
# Stages are stamped on the content of their inputs with flow/stamp.sh, as in the bank's flow.
# The bank's abstract views count among the inputs, so a new abstract reruns the top.

SLICE_DIR := build/l2s_slice
SLICE_RTL = $(sort $(wildcard rtl/*.sv))
SLICE_BANK_LEF := build/l2s_bank/views/l2s_bank.lef
SLICE_BANK_LIB := build/l2s_bank/views/l2s_bank_SS.lib
# SLICE_THREADS and SLICE_CORES pin the top's sessions, since results repeat only at one thread count.
SLICE_THREADS ?= 4
SLICE_CORES ?= 0-14
SLICE_OPENROAD = OUT_DIR=$(SLICE_DIR) BANK_LEF=$(SLICE_BANK_LEF) BANK_LIB=$(SLICE_BANK_LIB) \
  taskset -c $(SLICE_CORES) openroad -exit -no_init -threads $(SLICE_THREADS)
SLICE_STAMP = flow/stamp.sh
SLICE_COMMON = flow/settings.tcl
SLICE_PLACE_MODE ?= full
# The timing ECO's rounds (1 or 2) and the database of the last, which the final stage reads
SLICE_ECO_ROUNDS ?= 1
SLICE_ECO_LAST := $(SLICE_DIR)/$(if $(filter 2,$(SLICE_ECO_ROUNDS)),5_4_eco,5_3_eco).odb

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-gds \
  slice-views slice-bank-views SLICE_FORCE
.DELETE_ON_ERROR:

slice-synth: $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-place: $(SLICE_DIR)/4_place.odb
slice-cts: $(SLICE_DIR)/5_cts.odb
slice-grt: $(SLICE_DIR)/5_1_grt.odb
slice-route: $(SLICE_DIR)/5_2_route.odb
slice-eco: $(SLICE_ECO_LAST)
slice-final: $(SLICE_DIR)/6_final.odb
slice-gds: $(SLICE_DIR)/6_final.gds

# The bank's views are made by its own flow when they are missing.
SLICE_BANK_VIEWS ?= bank-views

slice-bank-views:
	@test -f $(SLICE_BANK_LEF) -a -f $(SLICE_BANK_LIB) || $(MAKE) $(SLICE_BANK_VIEWS)

# Stages
$(SLICE_DIR)/1_synth.stamp: slice-bank-views SLICE_FORCE
	@$(SLICE_STAMP) $@ flow/slice_synth.tcl flow/synth_map.tcl $(SLICE_COMMON) $(SLICE_BANK_LIB) $(SLICE_RTL)

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.stamp
	OUT_DIR=$(SLICE_DIR) RTL_FILES="$(SLICE_RTL)" BANK_LIB=$(SLICE_BANK_LIB) \
	  yosys -q -l $(SLICE_DIR)/1_synth.log -c flow/slice_synth.tcl

$(SLICE_DIR)/2_floorplan.stamp: $(SLICE_DIR)/1_synth.v SLICE_FORCE
	@$(SLICE_STAMP) $@ flow/slice_floorplan.tcl flow/slice_straps.tcl $(SLICE_COMMON) $(SLICE_BANK_LEF) $(SLICE_BANK_LIB) $<

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2_floorplan.stamp
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/2_floorplan.log flow/slice_floorplan.tcl > /dev/null

$(SLICE_DIR)/3_pdn.stamp: $(SLICE_DIR)/2_floorplan.odb SLICE_FORCE
	@$(SLICE_STAMP) $@ flow/slice_pdn.tcl flow/slice_straps.tcl $(SLICE_COMMON) $<

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/3_pdn.stamp
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/3_pdn.log flow/slice_pdn.tcl > /dev/null

$(SLICE_DIR)/4_place.stamp: $(SLICE_DIR)/3_pdn.odb SLICE_FORCE
	@STAMP_EXTRA=$(SLICE_PLACE_MODE) $(SLICE_STAMP) $@ flow/slice_place.tcl flow/scan_swap.tcl \
	  flow/report.tcl constraints/l2s_slice.sdc $(SLICE_BANK_LIB) $(SLICE_COMMON) $<

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4_place.stamp
	PLACE_MODE=$(SLICE_PLACE_MODE) $(SLICE_OPENROAD) -log $(SLICE_DIR)/4_place.log flow/slice_place.tcl > /dev/null
	@cat $(SLICE_DIR)/4_place_report.txt

# The bank's fast-corner view counts too from the clock tree on, since hold is repaired there.
SLICE_BANK_LIB_FF := $(SLICE_BANK_LIB:_SS.lib=_FF.lib)

$(SLICE_DIR)/5_cts.stamp: $(SLICE_DIR)/4_place.odb SLICE_FORCE
	@$(SLICE_STAMP) $@ flow/slice_cts.tcl constraints/l2s_slice.sdc $(SLICE_BANK_LIB) $(SLICE_BANK_LIB_FF) \
	  $(dir $(SLICE_BANK_LIB))l2s_bank_clock_SS.txt $(SLICE_COMMON) $<

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/5_cts.stamp
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/5_cts.log flow/slice_cts.tcl > /dev/null
	@cat $(SLICE_DIR)/5_cts_report.txt

# Slew and setup repair, then hold repair, each in a session of its own (flow/slice_grt_repair.tcl).
$(SLICE_DIR)/5_1_grt.stamp: $(SLICE_DIR)/5_cts.odb SLICE_FORCE
	@$(SLICE_STAMP) $@ flow/slice_global_route.tcl flow/slice_grt_repair.tcl constraints/l2s_slice.sdc \
	  $(SLICE_BANK_LIB) $(SLICE_BANK_LIB_FF) $(SLICE_COMMON) $<

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_DIR)/5_1_grt.stamp
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/5_1_grt.log flow/slice_global_route.tcl > /dev/null
	REPAIR_STEP=setup $(SLICE_OPENROAD) -log $(SLICE_DIR)/5_1_grt_setup.log flow/slice_grt_repair.tcl > /dev/null
	REPAIR_STEP=hold $(SLICE_OPENROAD) -log $(SLICE_DIR)/5_1_grt_hold.log flow/slice_grt_repair.tcl > /dev/null
	@cat $(SLICE_DIR)/5_1_grt_report.txt

# SLICE_ROUTE_END_ITER stops the detailed router early and counts in the stage's stamp.
SLICE_ROUTE_THREADS ?= $(SLICE_THREADS)
SLICE_ROUTE_END_ITER ?=

$(SLICE_DIR)/5_2_route.stamp: $(SLICE_DIR)/5_1_grt.odb SLICE_FORCE
	@STAMP_EXTRA=$(SLICE_ROUTE_END_ITER) $(SLICE_STAMP) $@ flow/slice_route.tcl $(SLICE_COMMON) $<

$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/5_2_route.stamp
	ROUTE_THREADS=$(SLICE_ROUTE_THREADS) ROUTE_END_ITER=$(SLICE_ROUTE_END_ITER) \
	  $(SLICE_OPENROAD) -log $(SLICE_DIR)/5_2_route.log flow/slice_route.tcl > /dev/null

# The timing ECO repairs slew, setup and hold on the route's extracted parasitics and routes the
# changed nets again, one round a session: the first on the route (5_3_eco), and with
# SLICE_ECO_ROUNDS=2 a second on the first round's route (5_4_eco), where the first round's own
# new nets are extracted and not estimated. The final stage reads the last round. A trial of the
# second round in slice-eco-3 gained 3 ps of hold at FF and left the five slew misses of
# slice-signoff-7, so one round is the default. SLICE_ECO_END_ITER stops each round's
# router early; 20 rounds is a guard, since slice-route-7's first round routed clean in 8. A
# failed session leaves its database as NAME_failed.odb, since slice-eco-2's ended in openroad's
# exit after its route.
SLICE_ECO_END_ITER ?= 20

$(SLICE_DIR)/5_3_eco.stamp: $(SLICE_DIR)/5_2_route.odb SLICE_FORCE
$(SLICE_DIR)/5_4_eco.stamp: $(SLICE_DIR)/5_3_eco.odb SLICE_FORCE
$(SLICE_DIR)/5_3_eco.stamp $(SLICE_DIR)/5_4_eco.stamp:
	@STAMP_EXTRA=$(SLICE_ECO_END_ITER) $(SLICE_STAMP) $@ flow/extract.tcl flow/slice_eco.tcl flow/eco_procs.tcl constraints/l2s_slice.sdc \
	  $(SLICE_BANK_LIB) $(SLICE_BANK_LIB_FF) $(SLICE_COMMON) $<

# A session that stops on DRT-1231 is started again on its repaired database, with the named pins'
# nets routed from scratch (ECO_RETRY_PINS, flow/slice_eco.tcl), at most four times, since
# make-signoff-11's ECO stopped three times on three pins. The log of each stopped session is kept
# as NAME_stopped_N.log.
slice_eco_in = $(if $(filter 5_3_eco,$(1)),5_2_route,5_3_eco)
$(SLICE_DIR)/5_3_eco.odb $(SLICE_DIR)/5_4_eco.odb: $(SLICE_DIR)/%.odb: $(SLICE_DIR)/%.stamp
	EXTRACT_DB=$(SLICE_DIR)/$(call slice_eco_in,$*).odb EXTRACT_SPEF=$(SLICE_DIR)/$*_route.spef \
	  $(SLICE_OPENROAD) -log $(SLICE_DIR)/$*_extract.log flow/extract.tcl > /dev/null
	@status=0; pins=""; attempt=0; \
	while :; do \
	  echo "ECO session $$attempt$${pins:+, routing again the nets of$$pins}"; \
	  ECO_IN=$(call slice_eco_in,$*) ECO_NAME=$* ECO_RETRY_PINS="$$pins" ROUTE_THREADS=$(SLICE_ROUTE_THREADS) \
	    ROUTE_END_ITER=$(SLICE_ECO_END_ITER) $(SLICE_OPENROAD) -log $(SLICE_DIR)/$*.log flow/slice_eco.tcl > /dev/null \
	    && { status=0; break; } || status=$$?; \
	  cp $(SLICE_DIR)/$*.log $(SLICE_DIR)/$*_stopped_$$attempt.log; \
	  new=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(SLICE_DIR)/$*.log); \
	  attempt=$$((attempt + 1)); \
	  if [ -z "$$new" ] || [ $$attempt -gt 4 ] || [ ! -f $(SLICE_DIR)/$*_placed.odb ]; then break; fi; \
	  pins="$$pins $$new"; \
	done; \
	if [ $$status -ne 0 ]; then test ! -f $@ || mv -f $@ $(SLICE_DIR)/$*_failed.odb; exit 1; fi
	@cat $(SLICE_DIR)/$*_report.txt

$(SLICE_DIR)/6_final.stamp: $(SLICE_ECO_LAST) SLICE_FORCE
	@$(SLICE_STAMP) $@ flow/slice_final.tcl constraints/l2s_slice.sdc $(SLICE_BANK_LIB) $(SLICE_BANK_LIB_FF) \
	  $(SLICE_COMMON) $<

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/6_final.stamp
	FINAL_IN=$(SLICE_ECO_LAST) $(SLICE_OPENROAD) -log $(SLICE_DIR)/6_final.log flow/slice_final.tcl > /dev/null
	@cat $(SLICE_DIR)/6_final_report.txt

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb scripts/stream_gds.py build/l2s_bank/6_final.gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(SLICE_DIR)/6_final.def --top l2s_slice --lef $(SLICE_BANK_LEF) \
	  --gds build/l2s_bank/6_final.gds --allow-empty 'fakeregfile_.*' --out $@ > $(SLICE_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/6_final_gds.log; exit 1; }

# Views of the top as a block for the chip, one session a corner, and the shift mode's constraints
SLICE_VIEW_CORNERS = SS TT FF

slice-views: $(SLICE_DIR)/views/l2s_slice.lef

$(SLICE_DIR)/views/l2s_slice.lef: $(SLICE_DIR)/6_final.odb flow/abstract.tcl constraints/l2s_slice.sdc
	mkdir -p $(SLICE_DIR)/views
	for corner in $(SLICE_VIEW_CORNERS); do \
	  LEVEL=l2s_slice CORNER=$$corner $(SLICE_OPENROAD) flow/abstract.tcl > $(SLICE_DIR)/views/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/views/abstract_$$corner.log; exit 1; }; \
	done
	LEVEL=l2s_slice CORNER=SS SIGNOFF_MODE=shift $(SLICE_OPENROAD) flow/abstract.tcl > $(SLICE_DIR)/views/abstract_shift.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/views/abstract_shift.log; exit 1; }

SLICE_FORCE:
