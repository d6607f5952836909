SLICE := build/pingo_slice
SLICE_LOGS := $(SLICE)/logs
SLICE_FLOW := flow/kit/kit.tcl $(wildcard flow/lib/*.tcl) flow/pingo_slice/setup.tcl $(KIT_DIR)/manifest.sha256
SLICE_SDC := constraints/pingo_slice.func.sdc constraints/pingo_slice.shift.sdc
SLICE_PINS := $(wildcard build/pingo_gse/slice_pins.def)
SLICE_RTL := $(wildcard rtl/pingo_slice.v rtl/slice_*.v rtl/fp32_add.v rtl/gather_ram.v rtl/accum_ram.v rtl/clock_gate.v)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-abstract

# synthesis
slice-synth: $(SLICE)/synth.v

$(HASH_DIR)/slice-synth.sha256: $(KIT_DIR)/manifest.sha256 FORCE
	$(call content_stamp,$(SLICE_RTL) flow/lib/synth.tcl $(SLICE_FLOW))

$(SLICE)/synth.v: $(HASH_DIR)/slice-synth.sha256
	@mkdir -p $(SLICE_LOGS)
	BLOCK=pingo_slice yosys -c flow/lib/synth.tcl > $(SLICE_LOGS)/synth.log 2>&1 || { tail -20 $(SLICE_LOGS)/synth.log; exit 1; }
	@cat $(SLICE)/synth_cells.txt

# layout stages
# $(1) stage, $(2) script, $(3) the database it starts from, $(4) other inputs
define slice_stage
slice-$(1): $(SLICE)/$(1).odb

$(HASH_DIR)/slice-$(1).sha256: $(3) FORCE
	$$(call content_stamp,$(3) flow/pingo_slice/$(2).tcl $(4) $(SLICE_FLOW) $(SLICE_SDC))

$(SLICE)/$(1).odb: $(HASH_DIR)/slice-$(1).sha256
	@mkdir -p $(SLICE_LOGS)
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/pingo_slice/$(2).tcl \
		> $(SLICE_LOGS)/$(1).log 2>&1 || { tail -30 $(SLICE_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call slice_stage,floorplan,floorplan,$(SLICE)/synth.v,flow/pingo_slice/power.tcl flow/pingo_slice/pins.tcl $(wildcard flow/scan/*.tcl) $(SLICE_PINS)))
$(eval $(call slice_stage,place,place,$(SLICE)/floorplan.odb,$(wildcard flow/scan/*.tcl)))
$(eval $(call slice_stage,cts,clock,$(SLICE)/place.odb,))
$(eval $(call slice_stage,route,route,$(SLICE)/cts.odb,))
$(eval $(call slice_stage,eco,eco,$(SLICE)/route.odb,))
$(eval $(call slice_stage,final,final,$(SLICE)/eco.odb,flow/lib/stream.py flow/lib/picture.py))

# abstract, one corner a session
SLICE_ABSTRACT_CORNERS := ss tt ff

slice-abstract: $(SLICE)/abstract/pingo_slice.lef $(foreach corner,$(SLICE_ABSTRACT_CORNERS),$(SLICE)/abstract/pingo_slice_$(corner).lib)

$(HASH_DIR)/slice-abstract.sha256: $(SLICE)/final.odb FORCE
	$(call content_stamp,$(SLICE)/final.odb flow/pingo_slice/abstract.tcl flow/pingo_slice/abstract_merge.py \
		$(SLICE_FLOW) $(SLICE_SDC))

# the ss session writes the LEF too
$(SLICE)/abstract/pingo_slice.lef: $(SLICE)/abstract/pingo_slice_ss.lib
	@test -s $@

$(SLICE)/abstract/pingo_slice_%.lib: $(HASH_DIR)/slice-abstract.sha256
	@mkdir -p $(@D) $(SLICE_LOGS)
	CORNER=$* openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/pingo_slice/abstract.tcl \
		> $(SLICE_LOGS)/abstract_$*.log 2>&1 || { tail -30 $(SLICE_LOGS)/abstract_$*.log; exit 1; }

# estimate-to-route correlation on the routed slice (a measurement for the run records)
.PHONY: slice-rc-correlation
slice-rc-correlation: $(SLICE)/eco.odb
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/pingo_slice/rc_correlation.tcl > $(SLICE)/logs/rc_correlation.log 2>&1 \
		|| { tail -20 $(SLICE)/logs/rc_correlation.log; exit 1; }
	@grep -v '^net \|^endpoint ' $(SLICE)/reports/rc_correlation.txt
