FLAT_OUT ?= build/flat_timing
FLAT_SIGNOFF ?= $(SIGNOFF_OUT)
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/pingo_gse/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/pingo_slice/layout/final.v
FLAT_SLICE_INSTANCES ?= u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7
FLAT_SDC_func ?= constraints/pingo_gse.func.sdc
FLAT_SDC_shift ?= constraints/pingo_gse.shift.sdc
FLAT_KIT_DIR ?= $(KIT_DIR)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss ff
FLAT_THREADS ?= 2

# Each corner reads the sign-off run's extraction and the slice abstract of that corner. CORNER stands for the
# corner's name in capitals, % for it in lower case.
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/pingo_gse/parasitics/CORNER.spef
FLAT_SLICE_SPEF ?= $(FLAT_SIGNOFF)/pingo_slice/parasitics/CORNER.spef
FLAT_SLICE_LIBERTY ?= build/pingo_slice/abstract/pingo_slice_%.lib

FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl
FLAT_TOP_DB ?= $(FLAT_SIGNOFF)/pingo_gse/layout/final.odb
FLAT_SDC_OPENROAD = openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_sdc.tcl
FLAT_ENV = KIT_DIR=$(FLAT_KIT_DIR) FLAT_OUT=$(FLAT_OUT) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_INSTANCES="$(FLAT_SLICE_INSTANCES)"

# the small hierarchy of tests/cases, for check-cases
FLAT_CASE_ENV = KIT_DIR=$(FLAT_KIT_DIR) FLAT_OUT=$(CI_OUT)/flat_timing FLAT_MODE=func FLAT_CORNER=ss \
	FLAT_TOP_NETLIST=tests/cases/flat_timing_top.v FLAT_TOP_SPEF=tests/cases/flat_timing_top.spef \
	FLAT_SLICE_NETLIST=tests/cases/flat_timing_slice.v FLAT_SLICE_SPEF=tests/cases/flat_timing_slice.spef \
	FLAT_SLICE_INSTANCES="u_slice_0 u_slice_1" FLAT_SDC=tests/cases/flat_timing.sdc

.PHONY: flat-timing

# One sta session for each mode and corner, so that only one corner is loaded at a time. Every run is made,
# whatever failed before it.
flat-timing:
	@mkdir -p $(FLAT_OUT); \
	rm -f $(FLAT_OUT)/summary.txt; \
	status=0; \
	for run in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode):$(corner):$(FLAT_SDC_$(mode)))); do \
		mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; sdc=$${rest#*:}; \
		upper=$$(echo $$corner | tr a-z A-Z); \
		top_spef=$$(echo $(FLAT_TOP_SPEF) | sed "s/CORNER/$$upper/"); \
		slice_spef=$$(echo $(FLAT_SLICE_SPEF) | sed "s/CORNER/$$upper/"); \
		slice_liberty=$$(echo $(FLAT_SLICE_LIBERTY) | sed "s/%/$$corner/"); \
		log=$(FLAT_OUT)/$${mode}_$$corner.log; \
		resolved=$(FLAT_OUT)/$${mode}_$$corner.sdc; \
		start=$$(date +%s); \
		rm -f $$resolved; \
		env $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc FLAT_TOP_SPEF=$$top_spef \
			FLAT_SLICE_LIBERTY=$$slice_liberty FLAT_RESOLVED_SDC=$$resolved FLAT_TOP_DB=$(FLAT_TOP_DB) $(FLAT_SDC_OPENROAD) > $$log 2>&1 || status=1; \
		grep '^flat_sdc: FAIL' $$log; \
		env $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$resolved FLAT_TOP_SPEF=$$top_spef \
			FLAT_SLICE_SPEF=$$slice_spef $(FLAT_STA) >> $$log 2>&1 || status=1; \
		grep '^flat_timing: FAIL' $$log; \
		line=$$(grep "^flat_timing: $$mode $$corner:" $$log); \
		if [ -z "$$line" ]; then \
			line="flat_timing: $$mode $$corner: stopped, see $$log; FAIL"; status=1; \
			grep -m1 '^Error' $$log; \
		fi; \
		echo "$$line (wall $$(( $$(date +%s) - start )) s)" | tee -a $(FLAT_OUT)/summary.txt; \
	done; \
	exit $$status
