# Tonguefish-L2S build

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_OUT := build/signoff

help:
	@echo "make ci        function checks, bank through global placement, early checks, floorplan targets"
	@echo "make bench     the slice testbench, every run"
	@echo "make model     the Murphi protocol models (outside CI)"
	@echo "make place     both levels through placement"

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/slice.mk

place: bank-place slice-place

# Function checks of both levels, then the bank through global placement
ci:
	signoff run signoff/l2s_bank.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_bank_function
	signoff run signoff/l2s_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_slice_function
	$(MAKE) bank-ci
	signoff run signoff/l2s_bank.toml --early build/l2s_bank/4_place.odb --out $(SIGNOFF_OUT)/ci_bank_early
	$(MAKE) slice-synth
	signoff run signoff/l2s_slice.toml --early build/l2s_slice/1_synth.v --out $(SIGNOFF_OUT)/ci_slice_early
	python3 scripts/check_floorplan.py --level l2s_bank build/l2s_bank/4_place.odb

.PHONY: help place ci
