BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4

bench_json = python3 -c "import json; d = json.load(open('design.json')); print($(1))"
BENCH_RTL ?= $(shell $(call bench_json,' '.join(d['files']))) $(wildcard models/*.sv)
BENCH_TB := $(shell $(call bench_json,' '.join(d['bench']['files'])))
BENCH_BIN := $(BENCH_DIR)/obj/Vflow_cache_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --output-split 20000 --output-split-cfuncs 2000 \
	  --top-module flow_cache_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# a run passes on a last line of BENCH PASS with no BENCH FAIL anywhere
bench: $(BENCH_BIN)
	@$(call bench_json,'\n'.join(d['bench']['plusargs'])) > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=1 > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  %-24s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-24s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
