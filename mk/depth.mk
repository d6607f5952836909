DEPTH_DIR := build/bench_depth
DEPTH_BUILDS := 2 4
DEPTH_RUNS := +test=workload +test=distance
DEPTH_FILE := tb/slice_depth.sv

.PHONY: bench-depth

# depth 8 is the built design, so its runs come from the normal bench's binary
bench-depth: bench
	@period=$$($(BENCH_QUERY) period); failed=0; \
	run_depth() { \
	  depth=$$1; binary=$$2; dir=$(DEPTH_DIR)/depth$$depth; \
	  for args in $(DEPTH_RUNS); do \
	    log=$$dir/$${args#+test=}.log; \
	    start=$$(date +%s%N); \
	    $$binary $$args +period_ns=$$period > $$log 2>&1; status=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    reported=$$(grep -c "scatter queue DEPTH $$depth\$$" $$log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	       && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log \
	       && { [ $$depth -eq 8 ] || [ $$reported -eq 8 ]; }; then \
	      printf 'pass  depth %d  %6d ms  %s\n' $$depth $$ms "$$args"; \
	    else \
	      printf 'FAIL  depth %d  %6d ms  %s  (%s)\n' $$depth $$ms "$$args" $$log; \
	      grep -m 3 'BENCH FAIL\|%Error' $$log; \
	      [ $$depth -eq 8 ] || [ $$reported -eq 8 ] \
	        || echo "$$reported of 8 slices reported scatter queue depth $$depth"; \
	      failed=1; \
	    fi; \
	  done; \
	}; \
	mkdir -p $(DEPTH_DIR)/depth8; \
	run_depth 8 $(BENCH_BIN); \
	for depth in $(DEPTH_BUILDS); do \
	  dir=$(DEPTH_DIR)/depth$$depth; \
	  mkdir -p $$dir; \
	  echo "verilator: $$dir/obj"; \
	  start=$$(date +%s); \
	  verilator --binary --timing --threads 1 -j 2 -Wno-fatal -DSLICE_QUEUE_DEPTH=$$depth \
	    --top-module $$($(BENCH_QUERY) top) --Mdir $$dir/obj \
	    $$($(BENCH_QUERY) files) $(DEPTH_FILE) > $$dir/build.log 2>&1 \
	    || { tail -n 30 $$dir/build.log; exit 1; }; \
	  echo "built in $$(( $$(date +%s) - start )) s"; \
	  run_depth $$depth $$dir/obj/Vpingo_gse_tb; \
	done; \
	for depth in $(DEPTH_BUILDS) 8; do \
	  figure=$$(grep -h '^FIGURE elements_per_cycle' $(DEPTH_DIR)/depth$$depth/workload.log); \
	  [ -n "$$figure" ] || { figure="no figure"; failed=1; }; \
	  echo "depth $$depth: $$figure"; \
	done; \
	exit $$failed
