# Slice testbench: make bench, make cases

BENCH_DIR := build/bench
BENCH_TOP := l2s_slice_tb
BENCH_PERIOD_NS := 0.9434
BENCH_SOURCES := tb/l2s_tb_pkg.sv $(wildcard tb/models/*.sv) $(wildcard rtl/*.sv) tb/l2s_slice_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# one run per word, commas separate its plusargs
BENCH_RUNS := test=workload test=latency test=hazards test=splits test=release test=walker \
	test=wblink test=reset_core test=reset_fabric test=registers \
	test=random,case=random_a test=random,case=random_b

.PHONY: bench bench-build cases

$(BENCH_BINARY): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		args="+$$(echo $$run | sed 's/,/ +/g')"; \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
		if grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log || [ "$$verdict" != "BENCH PASS" ]; then failed=1; verdict="FAIL"; fi; \
		printf '%-28s %-10s %6.1f s\n' "$$run" "$${verdict:-FAIL}" "$$seconds"; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log | sort -u; \
	exit $$failed

cases:
	python3 model/gen_cases.py --out tests/cases
