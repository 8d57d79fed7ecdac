# Tonguefish-L2S build

SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: bench cases model synth place signoff ci"

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/slice.mk
