TOP := build/pingo_gse
TOP_LOGS := $(TOP)/logs
TOP_FLOW := flow/kit/kit.tcl $(wildcard flow/lib/*.tcl) $(wildcard flow/scan/*.tcl) flow/pingo_gse/setup.tcl \
	flow/pingo_gse/top.tcl $(KIT_DIR)/manifest.sha256
TOP_SDC := constraints/pingo_gse.func.sdc constraints/pingo_gse.shift.sdc
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# The slice's own abstract is used once it exists; until then the top floorplan writes a stand-in LEF beside the pin
# DEF and a stand-in Liberty from the slice's synthesized netlist. The slice's views and GDS are taken by content
# only and are never prerequisites, so a top stage does not rebuild the slice.
SLICE_ABSTRACT := $(wildcard build/pingo_slice/abstract/pingo_slice.lef)
ifeq ($(SLICE_ABSTRACT),)
TOP_SLICE_VIEWS := $(TOP)/standin/pingo_slice_ss.lib
else
TOP_SLICE_VIEWS := $(wildcard build/pingo_slice/abstract/pingo_slice.lef build/pingo_slice/abstract/pingo_slice_*.lib)
endif

.PHONY: top-synth top-slice-pins top-floorplan top-place top-cts top-global_route top-route top-eco top-eco2 top-eco_detour top-final \
	top-ir

# synthesis, with the slice as a black box
top-synth: $(TOP)/synth.v

$(HASH_DIR)/top-synth.sha256: $(KIT_DIR)/manifest.sha256 FORCE
	$(call content_stamp,$(wildcard rtl/*.v) flow/lib/synth.tcl $(TOP_FLOW))

$(TOP)/synth.v: $(HASH_DIR)/top-synth.sha256
	@mkdir -p $(TOP_LOGS)
	BLOCK=pingo_gse yosys -c flow/lib/synth.tcl > $(TOP_LOGS)/synth.log 2>&1 || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@cat $(TOP)/synth_cells.txt

# slice pin placement, and the stand-in abstract
top-slice-pins: $(TOP)/slice_pins.def

$(HASH_DIR)/top-slice-pins.sha256: $(KIT_DIR)/manifest.sha256 FORCE
	$(call content_stamp,rtl/pingo_slice.v flow/pingo_gse/slice_pins.tcl flow/pingo_gse/pins.tcl \
		$(wildcard build/pingo_slice/reports/floorplan.txt) $(TOP_FLOW))

$(TOP)/slice_pins.def: $(HASH_DIR)/top-slice-pins.sha256
	@mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/pingo_gse/slice_pins.tcl > $(TOP_LOGS)/slice_pins.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/slice_pins.log; exit 1; }

$(HASH_DIR)/top-standin.sha256: build/pingo_slice/synth.v FORCE
	$(call content_stamp,build/pingo_slice/synth.v flow/pingo_gse/standin.tcl $(TOP_FLOW))

$(TOP)/standin/pingo_slice_ss.lib: $(HASH_DIR)/top-standin.sha256
	@mkdir -p $(@D) $(TOP_LOGS)
	$(TOP_OPENROAD) flow/pingo_gse/standin.tcl > $(TOP_LOGS)/standin.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/standin.log; exit 1; }

# floorplan: slices, rows, pins, power grid and bump model, with the north pin order and a picture
top-floorplan: $(TOP)/floorplan.odb

$(HASH_DIR)/top-floorplan.sha256: $(TOP)/synth.v $(TOP)/slice_pins.def $(filter $(TOP)/standin/%,$(TOP_SLICE_VIEWS)) FORCE
	$(call content_stamp,$(TOP)/synth.v $(TOP)/slice_pins.def $(TOP_SLICE_VIEWS) flow/pingo_gse/floorplan.tcl \
		flow/pingo_gse/pins.tcl flow/pingo_gse/power.tcl $(TOP_FLOW) $(TOP_SDC))

$(TOP)/floorplan.odb: $(HASH_DIR)/top-floorplan.sha256
	@mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/pingo_gse/floorplan.tcl > $(TOP_LOGS)/floorplan.log 2>&1 \
		|| { tail -30 $(TOP_LOGS)/floorplan.log; exit 1; }
	@grep '^floorplan:\|^power:' $(TOP_LOGS)/floorplan.log
	$(PYTHON_EXE) flow/pingo_gse/picture.py $(TOP)/floorplan.def $(TOP)/floorplan.png --lef $(firstword \
		$(SLICE_ABSTRACT) $(TOP)/standin/pingo_slice.lef)

# layout stages after the floorplan
# $(1) stage, $(2) script, $(3) the database it starts from, $(4) other inputs
# The ECO stage repairs the routed layout and routes the change; ECO_SKIP=1 saves the routed layout as it is.
export ECO_SKIP ?= 0

$(TOP)/eco_mode.txt: FORCE
	@mkdir -p $(@D)
	@echo "ECO_SKIP=$(ECO_SKIP)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define top_stage
top-$(1): $(TOP)/$(1).odb

$(HASH_DIR)/top-$(1).sha256: $(3) FORCE
	$$(call content_stamp,$(3) flow/pingo_gse/$(2).tcl $(4) $(TOP_SLICE_VIEWS) $(TOP_FLOW) $(TOP_SDC))

$(TOP)/$(1).odb: $(HASH_DIR)/top-$(1).sha256
	@mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/pingo_gse/$(2).tcl > $(TOP_LOGS)/$(1).log 2>&1 || { tail -30 $(TOP_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,place,place,$(TOP)/floorplan.odb,))
$(eval $(call top_stage,cts,clock,$(TOP)/place.odb,))
$(eval $(call top_stage,global_route,route,$(TOP)/cts.odb,flow/pingo_gse/clock_balance.tcl))
$(eval $(call top_stage,route,detail,$(TOP)/global_route.odb,))
# An ECO round repairs (flow/pingo_gse/eco.tcl) and routes in sessions of its own (flow/pingo_gse/eco_route.tcl),
# each from the repaired database; a session that stops on a pin without an access point lists its instance and
# exits with status 3, and the next one takes that instance's wires off too, up to ECO_ROUTE_ATTEMPTS sessions.
# Vt swaps on the routed change's extraction follow (flow/pingo_gse/eco_vt.tcl). Round 2 repairs what round 1's
# extraction still shows. pd-top-29's first round needed 6 sessions, so a round may take 12.
ECO_ROUTE_ATTEMPTS ?= 12
ECO_SCRIPTS := flow/pingo_gse/eco.tcl flow/pingo_gse/eco_route.tcl flow/pingo_gse/eco_vt.tcl

# $(1) stage, $(2) the stage it starts from, $(3) round
define top_eco_round
top-$(1): $(TOP)/$(1).odb

$(HASH_DIR)/top-$(1).sha256: $(TOP)/$(2).odb $(TOP)/eco_mode.txt FORCE
	$$(call content_stamp,$(TOP)/$(2).odb $(TOP)/$(2).spef $(TOP)/eco_mode.txt $(ECO_SCRIPTS) $(TOP_SLICE_VIEWS) \
		$(TOP_FLOW) $(TOP_SDC))

$(TOP)/$(1).odb: $(HASH_DIR)/top-$(1).sha256
	@mkdir -p $(TOP_LOGS)
	rm -f $(TOP)/$(1).odb $(TOP)/$(1)_repaired.odb $(TOP)/$(1).spef $(TOP)/$(1)_access.txt $(TOP_LOGS)/$(1)_route_*.log
	@if [ -f $(TOP)/$(2)_access.txt ]; then cp $(TOP)/$(2)_access.txt $(TOP)/$(1)_access.txt; fi
	ECO_ROUND=$(3) $(TOP_OPENROAD) flow/pingo_gse/eco.tcl > $(TOP_LOGS)/$(1).log 2>&1 \
		|| { tail -30 $(TOP_LOGS)/$(1).log; exit 1; }
	@if [ -f $(TOP)/$(1)_repaired.odb ]; then \
		flow/pingo_gse/route_sessions.sh $(ECO_ROUTE_ATTEMPTS) $(TOP_LOGS)/$(1)_route $(1)_route \
			env ECO_ROUND=$(3) $(TOP_OPENROAD) flow/pingo_gse/eco_route.tcl || { rm -f $(TOP)/$(1).odb; exit 1; }; \
		ECO_ROUND=$(3) $(TOP_OPENROAD) flow/pingo_gse/eco_vt.tcl > $(TOP_LOGS)/$(1)_vt.log 2>&1 \
			|| { tail -30 $(TOP_LOGS)/$(1)_vt.log; rm -f $(TOP)/$(1).odb; exit 1; }; \
		grep '^$(1)_vt' $(TOP_LOGS)/$(1)_vt.log; \
	fi
	@test -s $(TOP)/$(1).odb && test -s $(TOP)/$(1).spef
endef

$(eval $(call top_eco_round,eco,route,1))
$(eval $(call top_eco_round,eco2,eco,2))

# Nets that the ECO rounds' routes detoured or moved to thinner layers (flow/pingo_gse/detours.py) are routed again
# alone (flow/pingo_gse/eco_detour.tcl), in sessions like an ECO round's route; hold paths still under the rounds'
# margin on that extraction then take slower flavours (flow/pingo_gse/eco_hold.tcl), which changes no wire.
top-eco_detour: $(TOP)/eco_detour.odb

$(HASH_DIR)/top-eco_detour.sha256: $(TOP)/eco2.odb FORCE
	$(call content_stamp,$(TOP)/eco2.odb $(TOP)/eco2.spef $(TOP)/route.odb flow/pingo_gse/eco_detour.tcl \
		flow/pingo_gse/detours.py flow/pingo_gse/eco_hold.tcl $(TOP_SLICE_VIEWS) $(TOP_FLOW) $(TOP_SDC))

$(TOP)/eco_detour.odb: $(HASH_DIR)/top-eco_detour.sha256
	@mkdir -p $(TOP_LOGS)
	rm -f $(TOP)/eco_detour.odb $(TOP)/eco_detour.spef $(TOP)/eco_detour_nets.txt $(TOP)/eco_detour_resistance.txt \
		$(TOP)/eco_detour_access.txt $(TOP_LOGS)/eco_detour_route_*.log
	@if [ -f $(TOP)/eco2_access.txt ]; then cp $(TOP)/eco2_access.txt $(TOP)/eco_detour_access.txt; fi
	DETOUR_RC=$(KIT_DIR)/asap7/setRC.tcl DETOUR_BEFORE=$(TOP)/route.odb DETOUR_AFTER=$(TOP)/eco2.odb \
		DETOUR_OUT=$(TOP)/eco_detour_nets.txt DETOUR_RESISTANCE_OUT=$(TOP)/eco_detour_resistance.txt \
		openroad -python -no_splash -exit -threads 1 flow/pingo_gse/detours.py > $(TOP_LOGS)/detours.log 2>&1 \
		|| { cat $(TOP_LOGS)/detours.log; exit 1; }
	@grep '^detours:' $(TOP_LOGS)/detours.log
	flow/pingo_gse/route_sessions.sh $(ECO_ROUTE_ATTEMPTS) $(TOP_LOGS)/eco_detour_route eco_detour \
		$(TOP_OPENROAD) flow/pingo_gse/eco_detour.tcl || { rm -f $(TOP)/eco_detour.odb; exit 1; }
	$(TOP_OPENROAD) flow/pingo_gse/eco_hold.tcl > $(TOP_LOGS)/eco_hold.log 2>&1 \
		|| { tail -30 $(TOP_LOGS)/eco_hold.log; rm -f $(TOP)/eco_detour.odb; exit 1; }
	@grep '^eco_hold' $(TOP_LOGS)/eco_hold.log
	@test -s $(TOP)/eco_detour.odb && test -s $(TOP)/eco_detour.spef

$(eval $(call top_stage,final,final,$(TOP)/eco_detour.odb,flow/pingo_gse/stream.py flow/pingo_gse/picture.py \
	$(wildcard build/pingo_slice/final.gds)))

# static drop estimate on the placed grid, with the slices at the grid's design load
top-ir: $(TOP)/place.odb
	@mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/pingo_gse/ir.tcl > $(TOP_LOGS)/ir.log 2>&1 || { tail -30 $(TOP_LOGS)/ir.log; exit 1; }
	@grep '^ir:\|Worstcase\|Average\|Percentage' $(TOP_LOGS)/ir.log

# estimate-to-route correlation of the routed top (a measurement for the run records)
.PHONY: top-rc-correlation
top-rc-correlation: $(TOP)/route.odb
	$(TOP_OPENROAD) flow/pingo_gse/rc_correlation.tcl > $(TOP_LOGS)/rc_correlation.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/rc_correlation.log; exit 1; }
	@grep -v '^net \|^endpoint ' $(TOP)/reports/rc_correlation.txt
