SCAN_DIR := build/scan_shift
SCAN_SLICE_NETLIST ?= build/pingo_slice/final.v
SCAN_TOP_NETLIST ?= build/pingo_gse/final.v
SCAN_CELLS := $(ASAP7_PLATFORM)/verilog/stdcell
SCAN_MODELS = --cells $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*.v) $(SCAN_CELLS)/empty.v --models $(wildcard sim/*.v)

.PHONY: scan-shift scan-shift-slice scan-shift-top

# the slice alone, then the top with its eight slices
scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-slice || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

scan-shift-slice: $(filter $(SCAN_DIR)/%,$(SCAN_SLICE_NETLIST))
	python3 scripts/scan_shift.py $(SCAN_SLICE_NETLIST) $(SCAN_MODELS) \
		--out $(SCAN_DIR)/slice_$(basename $(notdir $(SCAN_SLICE_NETLIST)))

scan-shift-top: $(filter $(SCAN_DIR)/%,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))
	python3 scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_MODELS) \
		--out $(SCAN_DIR)/top_$(basename $(notdir $(SCAN_TOP_NETLIST)))

# netlists of earlier stages (SCAN_SLICE_NETLIST=build/scan_shift/pingo_slice_place.v)
# The database is read where it lies and is not a prerequisite, so that no flow stage is run from here.
define scan_netlist
$(SCAN_DIR)/$(1)_%.v: FORCE
	@test -f build/$(1)/$$*.odb || { echo "scan_shift: FAIL: no build/$(1)/$$*.odb"; exit 1; }; \
	[ ! $$@ -nt build/$(1)/$$*.odb ] || exit 0; \
	mkdir -p $$(@D); \
	rm -f $$@; \
	printf 'read_db build/$(1)/%s.odb\nwrite_verilog %s\n' $$* $$@ > $$@.tcl; \
	echo "write_verilog $$@"; \
	openroad -no_init -no_splash -threads 1 -exit $$@.tcl > $$@.log 2>&1 || { tail -n 5 $$@.log; exit 1; }
endef

$(eval $(call scan_netlist,pingo_slice))
$(eval $(call scan_netlist,pingo_gse))
