ARRIVAL_DIR := build/bench_arrival
ARRIVAL_RUNS := +test=reset_core +test=reset_apb +test=reset_both +test=apb
ARRIVAL_FILE := tb/reset_arrival.sv

.PHONY: bench-arrival

# the reset runs again, with each flop that takes a synchronizer's fall also seeing it one edge late
bench-arrival:
	@mkdir -p $(ARRIVAL_DIR)
	@echo "verilator: $(ARRIVAL_DIR)/obj"
	@verilator --binary --timing --threads 1 -j 3 -Wno-fatal --top-module reset_arrival_tb --Mdir $(ARRIVAL_DIR)/obj \
	  $$($(BENCH_QUERY) files) $(ARRIVAL_FILE) > $(ARRIVAL_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(ARRIVAL_DIR)/build.log; exit 1; }
	@period=$$($(BENCH_QUERY) period); failed=0; \
	for args in $(ARRIVAL_RUNS); do \
	  log=$(ARRIVAL_DIR)/$${args#+test=}.log; \
	  start=$$(date +%s%N); \
	  $(ARRIVAL_DIR)/obj/Vreset_arrival_tb $$args +period_ns=$$period > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  late=$$(grep -c 'sampled late (emulated)' $$log); \
	  case $$args in *reset_core|*reset_apb) needed=1 ;; *) needed=0 ;; esac; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$late -ge $$needed ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf 'pass  %6d ms  %s\n' $$ms "$$args"; \
	  else \
	    printf 'FAIL  %6d ms  %s  (%s)\n' $$ms "$$args" $$log; \
	    grep -m 3 'BENCH FAIL\|%Error' $$log; \
	    [ $$late -ge $$needed ] || echo "no late pass emulated"; \
	    failed=1; \
	  fi; \
	  grep -h 'sampled late (emulated)' $$log | sed 's/^/  /'; \
	done; \
	exit $$failed
