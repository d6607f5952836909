VIEWS := build/views
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_HASH := $(VIEWS)/hash
VIEWS_CHECK := $(VIEWS)/check
VIEWS_CASES := $(VIEWS)/cases
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
NORTH_PINS := doc/north_pins.csv

.PHONY: views views-build views-copy views-check views-cases north-pins north-pins-check

# The routed databases and the slice's abstract are read where they lie and are never prerequisites, so that no
# layout stage runs from here. make signoff-build writes them.
views:
	$(MAKE) --no-print-directory views-build
	$(MAKE) --no-print-directory views-check

# views that the flow writes, as view:source
VIEWS_COPIES := \
	pingo_slice/pingo_slice.gds:build/pingo_slice/final.gds \
	pingo_slice/pingo_slice.lef:build/pingo_slice/abstract/pingo_slice.lef \
	$(foreach corner,$(VIEWS_CORNERS),\
		pingo_slice/pingo_slice_$(corner).lib:build/pingo_slice/abstract/pingo_slice_$(corner).lib) \
	pingo_slice/pingo_slice.v:build/pingo_slice/final.v \
	pingo_slice/pingo_slice_pg.v:build/pingo_slice/final_pg.v \
	pingo_slice/pingo_slice.spef:build/pingo_slice/final.spef \
	pingo_gse/pingo_gse.gds:build/pingo_gse/final.gds \
	pingo_gse/pingo_gse.v:build/pingo_gse/final.v \
	pingo_gse/pingo_gse_pg.v:build/pingo_gse/final_pg.v \
	pingo_gse/pingo_gse.spef:build/pingo_gse/final.spef \
	kit/setup.sh:flow/kit/setup.sh

views-copy:
	@for pair in $(VIEWS_COPIES); do \
		view=$(VIEWS)/$${pair%%:*}; source=$${pair#*:}; \
		[ -s $$source ] || { echo "views: FAIL: $$source is missing (make signoff-build)"; exit 1; }; \
		mkdir -p $$(dirname $$view); \
		cmp -s $$source $$view || { echo "views: $$view"; cp $$source $$view; }; \
	done

# views written from the routed databases, one session each
# $(1) view, $(2) session, $(3) inputs, $(4) command; the first two are stripped, so that a call can break a line
# after a comma
define views_session
$(VIEWS_HASH)/$(strip $(2)).sha256: FORCE
	$$(call content_stamp,$(3))

$(strip $(1)): $(VIEWS_HASH)/$(strip $(2)).sha256
	@mkdir -p $(VIEWS_LOGS)
	$(4) > $(VIEWS_LOGS)/$(strip $(2)).log 2>&1 || { tail -30 $(VIEWS_LOGS)/$(strip $(2)).log; exit 1; }
endef

VIEWS_SLICE_INPUTS := build/pingo_slice/final.odb build/pingo_slice/final.spef flow/views/sdc.tcl $(SLICE_FLOW)
VIEWS_TOP_INPUTS := build/pingo_gse/final.odb build/pingo_gse/final.spef $(TOP_FLOW)
VIEWS_TOP_SDC_INPUTS := $(VIEWS_TOP_INPUTS) flow/views/sdc.tcl build/pingo_slice/abstract/pingo_slice_ss.lib \
	build/pingo_slice/abstract/pingo_slice_ff.lib
VIEWS_TOP_LIBERTY_INPUTS := $(VIEWS_TOP_INPUTS) flow/views/top_liberty.tcl constraints/pingo_gse.func.sdc

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_session,$(VIEWS)/pingo_slice/pingo_slice.$(mode).sdc,\
	sdc_pingo_slice_$(mode),$(VIEWS_SLICE_INPUTS) constraints/pingo_slice.$(mode).sdc,VIEWS_LEVEL=pingo_slice \
	VIEWS_MODE=$(mode) $(VIEWS_OPENROAD) flow/views/sdc.tcl)))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_session,$(VIEWS)/pingo_gse/pingo_gse.$(mode).sdc,\
	sdc_pingo_gse_$(mode),$(VIEWS_TOP_SDC_INPUTS) constraints/pingo_gse.$(mode).sdc,VIEWS_LEVEL=pingo_gse \
	VIEWS_MODE=$(mode) $(VIEWS_OPENROAD) flow/views/sdc.tcl)))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_session,$(VIEWS)/pingo_gse/pingo_gse_$(corner).lib,\
	liberty_pingo_gse_$(corner),$(VIEWS_TOP_LIBERTY_INPUTS) build/pingo_slice/abstract/pingo_slice_$(corner).lib,\
	CORNER=$(corner) $(VIEWS_OPENROAD) flow/views/top_liberty.tcl)))
$(eval $(call views_session,$(VIEWS)/pingo_gse/pingo_gse.lef,abstract_pingo_gse,build/pingo_gse/final.odb \
	flow/views/top_abstract.tcl flow/lib/flow.tcl flow/kit/kit.tcl,$(VIEWS_OPENROAD) flow/views/top_abstract.tcl))

$(VIEWS)/pingo_gse/north_pins.csv: FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/north_pins.py --def build/pingo_gse/final.def --out $@

# Each session on the top holds its routed database, several GB, so the views are made one at a time.
.NOTPARALLEL: views-build
views-build: views-copy \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS)/pingo_slice/pingo_slice.$(mode).sdc $(VIEWS)/pingo_gse/pingo_gse.$(mode).sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/pingo_gse/pingo_gse_$(corner).lib) \
	$(VIEWS)/pingo_gse/pingo_gse.lef $(VIEWS)/pingo_gse/north_pins.csv

# north pin order, committed in doc
north-pins:
	$(PYTHON_EXE) scripts/north_pins.py --def build/pingo_gse/final.def --out $(NORTH_PINS)

north-pins-check: views-check-north_pins

# checks, each in a session of its own
# A check passes only when it exits with 0 and prints its pass line, so that a crash, a time-out, a missing file or
# a tool error fails it. $(1) check, $(2) command, $(3) start of the pass line; the first and last are stripped
define views_check
.PHONY: views-check-$(strip $(1))
views-check-$(strip $(1)):
	@mkdir -p $(VIEWS_CHECK)
	@timeout $(VIEWS_CHECK_TIMEOUT) $(2) > $(VIEWS_CHECK)/$(strip $(1)).log 2>&1; status=$$$$?; \
	grep '^check_[a-z_]*: .*FAIL' $(VIEWS_CHECK)/$(strip $(1)).log | head -n 20; \
	if [ $$$$status -eq 0 ] && grep -q '^$(strip $(3))' $(VIEWS_CHECK)/$(strip $(1)).log; then \
		echo "views-check: $(strip $(1)) passed"; \
	else \
		[ $$$$status -ne 124 ] || echo "views-check: $(strip $(1)) stopped after $(VIEWS_CHECK_TIMEOUT) s"; \
		echo "views-check: $(strip $(1)) FAILED, see $(VIEWS_CHECK)/$(strip $(1)).log"; exit 1; \
	fi
VIEWS_CHECK_NAMES += $(strip $(1))
endef

VIEWS_CHECK_NAMES :=
VIEWS_CHECK_TIMEOUT ?= 1800
VIEWS_CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/check_views.tcl
VIEWS_CHECK_STA = sta -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/check_views.tcl
VIEWS_NETLISTS := $(foreach level,pingo_slice pingo_gse,$(VIEWS)/$(level)/$(level).v $(VIEWS)/$(level)/$(level)_pg.v)

$(foreach level,pingo_slice pingo_gse,$(eval $(call views_check,library_$(level),env VIEWS_DIR=$(VIEWS) \
	VIEWS_STEP=library VIEWS_LEVEL=$(level) $(VIEWS_CHECK_OPENROAD),check_views: library $(level) PASS)))
$(eval $(call views_check,floorplan_pingo_gse,env VIEWS_DIR=$(VIEWS) VIEWS_STEP=floorplan VIEWS_LEVEL=pingo_gse \
	VIEWS_TABLE=$(NORTH_PINS) $(VIEWS_CHECK_OPENROAD),check_views: floorplan pingo_gse PASS))
$(foreach level,pingo_slice pingo_gse,$(foreach netlist,$(level) $(level)_pg,$(eval $(call views_check,\
	netlist_$(netlist),env VIEWS_DIR=$(VIEWS) VIEWS_STEP=netlist VIEWS_LEVEL=$(level) \
	VIEWS_FILE=$(VIEWS)/$(level)/$(netlist).v $(VIEWS_CHECK_OPENROAD),check_views: netlist $(level) $(netlist).v PASS))))
$(foreach level,pingo_slice pingo_gse,$(foreach mode,$(VIEWS_MODES),$(eval $(call views_check,sdc_$(level)_$(mode),\
	env VIEWS_DIR=$(VIEWS) VIEWS_STEP=sdc VIEWS_LEVEL=$(level) VIEWS_MODE=$(mode) \
	VIEWS_FILE=$(VIEWS)/$(level)/$(level).$(mode).sdc $(VIEWS_CHECK_STA),\
	check_views: sdc $(level) $(mode) $(level).$(mode).sdc PASS))))
$(eval $(call views_check,gds_pingo_slice,$(PYTHON_EXE) scripts/check_views_gds.py \
	$(VIEWS)/pingo_slice/pingo_slice.gds --top pingo_slice,check_views_gds: $(VIEWS)/pingo_slice/pingo_slice.gds PASS))
$(eval $(call views_check,gds_pingo_gse,$(PYTHON_EXE) scripts/check_views_gds.py $(VIEWS)/pingo_gse/pingo_gse.gds \
	--top pingo_gse --block pingo_slice --copies 8,check_views_gds: $(VIEWS)/pingo_gse/pingo_gse.gds PASS))
$(eval $(call views_check,withdrawn,$(PYTHON_EXE) scripts/check_withdrawn.py $(VIEWS_NETLISTS),\
	check_withdrawn: PASS))
$(eval $(call views_check,north_pins,$(PYTHON_EXE) scripts/check_north_pins.py --table $(NORTH_PINS) \
	--def build/pingo_gse/final.def,check_north_pins: PASS))

# every check, whatever failed before it
views-check:
	@passed=0; failed=0; \
	for name in $(VIEWS_CHECK_NAMES); do \
		if $(MAKE) --no-print-directory views-check-$$name; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "views-check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The checks on their cases: the good one must pass, and each bad one fail with the message given. A Liberty view
# cut short and a missing view folder are made from the built views.
VIEWS_SDC_CASE = env VIEWS_DIR=$(VIEWS) VIEWS_STEP=sdc VIEWS_LEVEL=pingo_slice VIEWS_MODE=func

views-cases:
	@mkdir -p $(VIEWS_CASES)/truncated/pingo_slice; \
	cp $(VIEWS)/pingo_slice/pingo_slice.lef $(VIEWS)/pingo_slice/pingo_slice_ss.lib \
		$(VIEWS)/pingo_slice/pingo_slice_ff.lib $(VIEWS_CASES)/truncated/pingo_slice || exit 1; \
	head -n 2000 $(VIEWS)/pingo_slice/pingo_slice_tt.lib > $(VIEWS_CASES)/truncated/pingo_slice/pingo_slice_tt.lib; \
	failed=0; \
	expect() { \
		message=$$1; shift; \
		if "$$@" > $(VIEWS_CASES)/case.log 2>&1; then got=pass; else got=fail; fi; \
		if [ "$$message" = pass ] && [ $$got = pass ]; then echo "ok    passes: $$*"; \
		elif [ "$$message" != pass ] && [ $$got = fail ] && grep -qF "$$message" $(VIEWS_CASES)/case.log; then \
			echo "ok    fails with '$$message': $$*"; \
		else echo "WRONG: $$*"; tail -n 20 $(VIEWS_CASES)/case.log; failed=1; fi; \
	}; \
	expect pass $(VIEWS_SDC_CASE) VIEWS_FILE=tests/cases/views_sdc_good.sdc $(VIEWS_CHECK_STA); \
	expect "unconstrained ports (1): ld_valid" $(VIEWS_SDC_CASE) VIEWS_FILE=tests/cases/views_sdc_port_bad.sdc \
		$(VIEWS_CHECK_STA); \
	expect "not an SDC command: source /opt/signoff/sdc.tcl" $(VIEWS_SDC_CASE) \
		VIEWS_FILE=constraints/pingo_slice.func.sdc $(VIEWS_CHECK_STA); \
	expect "$(VIEWS_CASES)/missing/pingo_slice/pingo_slice.lef is missing or empty" env \
		VIEWS_DIR=$(VIEWS_CASES)/missing VIEWS_STEP=library VIEWS_LEVEL=pingo_slice $(VIEWS_CHECK_OPENROAD); \
	expect "FAIL: read_liberty -corner tt" env VIEWS_DIR=$(VIEWS_CASES)/truncated VIEWS_STEP=library \
		VIEWS_LEVEL=pingo_slice $(VIEWS_CHECK_OPENROAD); \
	expect "FAIL: link_design pingo_slice: ORD-2013" env VIEWS_DIR=$(VIEWS) VIEWS_STEP=netlist \
		VIEWS_LEVEL=pingo_slice VIEWS_FILE=tests/cases/flat_timing_cell_bad.v $(VIEWS_CHECK_OPENROAD); \
	expect "the top cells are ['pingo_slice'], not pingo_gse" $(PYTHON_EXE) scripts/check_views_gds.py \
		$(VIEWS)/pingo_slice/pingo_slice.gds --top pingo_gse --block pingo_slice --copies 8; \
	expect "2 rows of tests/cases/north_pins_swapped_bad.csv differ" $(PYTHON_EXE) scripts/check_north_pins.py \
		--table tests/cases/north_pins_swapped_bad.csv --def build/pingo_gse/final.def; \
	exit $$failed

# worst slack of each interface at SS (setup and hold) and FF (hold), from the views, for the integration notes
.PHONY: interface-slack
interface-slack:
	@for corner in ss ff; do \
		CORNER=$$corner sta -no_init -no_splash -exit scripts/interface_slack.tcl > $(VIEWS_LOGS)/interface_slack_$$corner.log 2>&1 \
			|| { tail -5 $(VIEWS_LOGS)/interface_slack_$$corner.log; exit 1; }; \
		grep '^interface_slack:' $(VIEWS_LOGS)/interface_slack_$$corner.log; \
	done
