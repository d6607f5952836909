CHECKS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
CI_OUT := build/ci
CI_JOBS ?= 8

SLICE_FLOORPLAN_DB ?= build/pingo_slice/floorplan.odb
SLICE_PLACED_DB ?= build/pingo_slice/place.odb
SLICE_MODES_SDC ?= constraints/pingo_slice.func.sdc constraints/pingo_slice.shift.sdc
TOP_PLACED_DB ?= build/pingo_gse/place.odb
TOP_EARLY_INPUT ?= $(TOP_PLACED_DB)

# the newest database of a level, or its synthesized netlist before there is one
latest_design = $(firstword $(wildcard $(addprefix $(1)/,final.odb route.odb cts.odb place.odb)) $(1)/synth.v)

.PHONY: check-copies check-withdrawn check-vt check-floorplan-slice check-floorplan-top check-placed check-names check-cases ci \
	check-repeat check-repeat-standin repeat-digests repeat-digests-standin \
	ci-signoff-slice ci-signoff-top ci-early-slice ci-early-top

# the top's copied registers after synthesis
check-copies: build/pingo_gse/synth.v
	python3 scripts/check_copies.py build/pingo_gse/synth.v

# withdrawn macro
check-withdrawn:
	@netlists="$(wildcard build/pingo_slice/*.v build/pingo_gse/*.v)"; \
	if [ -z "$$netlists" ]; then echo "check_withdrawn: FAIL: no netlist under build/pingo_slice or build/pingo_gse"; \
		exit 1; fi; \
	python3 scripts/check_withdrawn.py $$netlists

# Vt shares, the top counted with its slices
check-vt:
	python3 scripts/check_vt.py $(call latest_design,build/pingo_slice) $(call latest_design,build/pingo_gse)

# floorplan and scan targets
check-floorplan-slice:
	CHECK_DESIGN=pingo_slice CHECK_PLACED=$(SLICE_PLACED_DB) CHECK_FLOORPLAN=$(SLICE_FLOORPLAN_DB) \
		$(CHECKS_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top:
	CHECK_DESIGN=pingo_gse CHECK_PLACED=$(TOP_PLACED_DB) $(CHECKS_OPENROAD) scripts/check_floorplan.tcl

# the ECO stages' name lookup on the placed top (top_find in flow/pingo_gse/top.tcl)
check-names:
	CHECK_DB=$(TOP_PLACED_DB) CHECK_NAMES=tests/cases/names_good.txt $(CHECKS_OPENROAD) scripts/check_names.tcl

# the stage outputs of a build against the digests of the released run (flow/pingo_gse/released.sha256), and of a
# build with the stand-in slice views, as CI makes it, against flow/pingo_gse/standin.sha256; the first file that
# differs names the stage where the build left the recorded layout
check-repeat:
	python3 scripts/check_repeat.py flow/pingo_gse/released.sha256

check-repeat-standin:
	python3 scripts/check_repeat.py flow/pingo_gse/standin.sha256

# the digest files written again from the build (after a run that is to be released)
repeat-digests:
	python3 scripts/check_repeat.py flow/pingo_gse/released.sha256 --write

repeat-digests-standin:
	python3 scripts/check_repeat.py flow/pingo_gse/standin.sha256 --write

# constraints, macros and supplies of the placed slice, once for each mode
check-placed:
	@status=0; \
	for sdc in $(SLICE_MODES_SDC); do \
		CHECK_DESIGN=pingo_slice CHECK_PLACED=$(SLICE_PLACED_DB) CHECK_SDC=$$sdc \
			$(CHECKS_OPENROAD) scripts/check_placed.tcl || status=1; \
	done; \
	exit $$status

# every own check on its cases: a good case must pass, and a bad one fail with the message given
# The load port's ready register left out of the reset takes a known value before the reset ends (an unknown reset
# takes the else branch), so the four-state check passes it, and the bench's release check stands in.
LOAD_BAD_BENCH = rm -f $(CI_OUT)/load_bad_run.log; verilator --binary --timing --threads 1 -j 3 -Wno-fatal --top-module pingo_gse_tb \
	--Mdir $(CI_OUT)/load_bad $(filter-out rtl/gse_load.v,$(FOUR_STATE_FILES)) tests/cases/four_state_load_bad.v \
	tb/pingo_gse_tb.sv > $(CI_OUT)/load_bad.log 2>&1 && $(CI_OUT)/load_bad/Vpingo_gse_tb +test=reset_core +period_ns=1.0 \
	> $(CI_OUT)/load_bad_run.log 2>&1; cat $(CI_OUT)/load_bad_run.log; ! grep -q "BENCH FAIL" $(CI_OUT)/load_bad_run.log

check-cases:
	@failed=0; \
	expect() { \
		message=$$1; shift; \
		if "$$@" > $(CI_OUT)/case.log 2>&1; then got=pass; else got=fail; fi; \
		if [ "$$message" = pass ] && [ $$got = pass ]; then echo "ok    passes: $$*"; \
		elif [ "$$message" != pass ] && [ $$got = fail ] && grep -qF "$$message" $(CI_OUT)/case.log; then \
			echo "ok    fails with '$$message': $$*"; \
		else echo "WRONG: $$*"; tail -n 20 $(CI_OUT)/case.log; failed=1; fi; \
	}; \
	mkdir -p $(CI_OUT); \
	expect pass python3 scripts/check_withdrawn.py tests/cases/withdrawn_good.v; \
	expect "1 instances of fakeram_256x128 in gather_bank" \
		python3 scripts/check_withdrawn.py tests/cases/withdrawn_instance_bad.v; \
	expect "module fakeram_256x128_stub is defined" \
		python3 scripts/check_withdrawn.py tests/cases/withdrawn_renamed_bad.v; \
	expect "unparsed text" python3 scripts/check_withdrawn.py tests/cases/netlist_unparsed_bad.v; \
	expect "check_copies: FAIL, 115 registers missing" python3 scripts/check_copies.py tests/cases/copies_merged_bad.v; \
	expect "unparsed text" python3 scripts/check_copies.py tests/cases/netlist_unparsed_bad.v; \
	expect pass python3 scripts/check_repeat.py tests/cases/repeat_good.sha256; \
	expect "1 of 2 files differ from tests/cases/repeat_differs_bad.sha256; the first is tests/cases/vt_good.v" \
		python3 scripts/check_repeat.py tests/cases/repeat_differs_bad.sha256; \
	expect "1 files missing, the first tests/cases/repeat_no_such_file.v" \
		python3 scripts/check_repeat.py tests/cases/repeat_missing_bad.sha256; \
	expect "unparsed line" python3 scripts/check_repeat.py tests/cases/repeat_unparsed_bad.sha256; \
	expect pass python3 scripts/check_vt.py tests/cases/vt_good.v; \
	expect "SLVT 30.0% is over 28%" python3 scripts/check_vt.py tests/cases/vt_slvt_bad.v; \
	expect "unparsed text" python3 scripts/check_vt.py tests/cases/netlist_unparsed_bad.v; \
	expect pass python3 scripts/check_nested_macros.py tests/cases/nested_macros_good.txt \
		tests/cases/nested_macros_top.def tests/cases/nested_macros_slice.def tests/cases/nested_macros.lef; \
	expect "1 markers of M4.W.3 outside the slices' macros" python3 scripts/check_nested_macros.py \
		tests/cases/nested_macros_outside_bad.txt tests/cases/nested_macros_top.def tests/cases/nested_macros_slice.def \
		tests/cases/nested_macros.lef; \
	expect "unparsed text" python3 scripts/check_nested_macros.py tests/cases/nested_macros_unparsed_bad.txt \
		tests/cases/nested_macros_top.def tests/cases/nested_macros_slice.def tests/cases/nested_macros.lef; \
	expect "pingo_slice FAIL, 15 problems" env CHECK_DESIGN=pingo_slice \
		CHECK_PLACED=tests/cases/floorplan_slice_bad.def $(CHECKS_OPENROAD) scripts/check_floorplan.tcl; \
	expect "pingo_gse FAIL, 16 problems" env CHECK_DESIGN=pingo_gse \
		CHECK_PLACED=tests/cases/floorplan_top_bad.def $(CHECKS_OPENROAD) scripts/check_floorplan.tcl; \
	expect "pingo_slice FAIL, 5 problems" env CHECK_DESIGN=pingo_slice CHECK_PLACED=tests/cases/placed_slice_bad.def \
		CHECK_SDC=tests/cases/placed_slice_bad.sdc $(CHECKS_OPENROAD) scripts/check_placed.tcl; \
	expect "X or Z after reset on drn_valid" $(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(CI_OUT)/four_state_bad \
		FOUR_STATE_FILES="$(filter-out rtl/gse_drain.v,$(FOUR_STATE_FILES)) tests/cases/four_state_drain_bad.v"; \
	expect "ld_ready high 2 edges after rst_n rose" sh -c '$(LOAD_BAD_BENCH)'; \
	expect pass python3 scripts/scan_shift.py tests/cases/scan_shift_good.v $(SCAN_MODELS) --out $(CI_OUT)/scan_good; \
	expect "scan_out[1] shows no activity" \
		python3 scripts/scan_shift.py tests/cases/scan_shift_bad.v $(SCAN_MODELS) --out $(CI_OUT)/scan_bad; \
	expect pass python3 flow/lib/drc_map.py tests/cases/drc_map_good.rpt $(CI_OUT)/drc_good.png --die 561.6 260.82; \
	expect "2 entries in the report, 1 read" \
		python3 flow/lib/drc_map.py tests/cases/drc_map_bad.rpt $(CI_OUT)/drc_bad.png --die 561.6 260.82; \
	expect pass env $(FLAT_CASE_ENV) $(FLAT_STA); \
	expect "flat_timing_prefix_bad.spef on u_slice_0: 12 warnings" env $(FLAT_CASE_ENV) \
		FLAT_SLICE_SPEF=tests/cases/flat_timing_prefix_bad.spef $(FLAT_STA); \
	expect "BUFx2_ASAP7_75t_Q is unresolved" env $(FLAT_CASE_ENV) \
		FLAT_SLICE_NETLIST=tests/cases/flat_timing_cell_bad.v $(FLAT_STA); \
	expect "tests/cases/flat_timing_missing.spef does not exist" env $(FLAT_CASE_ENV) \
		FLAT_TOP_SPEF=tests/cases/flat_timing_missing.spef $(FLAT_STA); \
	expect "setup misses by 116.1 ps at 5 endpoints" env $(FLAT_CASE_ENV) \
		FLAT_SDC=tests/cases/flat_timing_period_bad.sdc $(FLAT_STA); \
	expect "port delays of clk count from u_slice_0/stage/CLK, a register inside u_slice_0" env $(FLAT_CASE_ENV) \
		FLAT_SDC=tests/cases/flat_timing_reference_bad.sdc $(FLAT_STA); \
	expect "tests/cases/flat_sdc_missing.odb does not exist" env $(FLAT_CASE_ENV) FLAT_SLICE_LIBERTY=tests/cases/flat_sdc_missing.lib \
		FLAT_TOP_DB=tests/cases/flat_sdc_missing.odb FLAT_RESOLVED_SDC=$(CI_OUT)/flat_sdc_missing.sdc $(FLAT_SDC_OPENROAD); \
	expect "top_find: rec_data[128] is not a net of pingo_gse" env CHECK_DB=$(TOP_PLACED_DB) \
		CHECK_NAMES=tests/cases/names_bad.txt $(CHECKS_OPENROAD) scripts/check_names.tcl; \
	exit $$failed

# sign-off steps of CI
ci-signoff-slice:
	signoff run signoff/pingo_slice.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/slice

ci-signoff-top:
	signoff run signoff/pingo_gse.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/top

ci-early-slice:
	signoff run signoff/pingo_slice.toml --early $(SLICE_PLACED_DB) -j $(CI_JOBS) --out $(CI_OUT)/slice_early

ci-early-top:
	signoff run signoff/pingo_gse.toml --early $(TOP_EARLY_INPUT) -j $(CI_JOBS) --out $(CI_OUT)/top_early

# A step after a colon runs only if that earlier step passed, so that no check judges a database left from an
# older run. Every other step runs whatever failed before it.
CI_STEPS := ci-signoff-slice ci-signoff-top slice-place check-placed:slice-place ci-early-slice:slice-place \
	check-floorplan-slice:slice-place top-place ci-early-top:top-place check-floorplan-top:top-place \
	check-names:top-place check-repeat-standin:top-place check-copies check-withdrawn check-vt four-state bench-arrival test-fp32 model-rate model-test check-cases

ci:
	@mkdir -p $(CI_OUT); \
	passed=0; failed=0; failures=" "; \
	for item in $(CI_STEPS); do \
		step=$${item%%:*}; needs=$${item#$$step}; needs=$${needs#:}; \
		start=$$(date +%s); \
		echo "==== $$step"; \
		if [ -n "$$needs" ] && echo "$$failures" | grep -q " $$needs "; then \
			echo "$$step: FAIL: not run, because $$needs failed"; result=1; \
		else \
			$(MAKE) --no-print-directory $$step; result=$$?; \
		fi; \
		if [ $$result -eq 0 ]; then \
			passed=$$((passed + 1)); verdict=passed; \
		else \
			failed=$$((failed + 1)); failures="$$failures$$step "; verdict=FAILED; \
		fi; \
		echo "==== $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ $$failed -eq 0 ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
