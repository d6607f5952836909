SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff

# own scripts that follow the sign-off runs
SIGNOFF_OWN := check-withdrawn check-vt check-floorplan-slice check-floorplan-top flat-timing scan-shift four-state \
	check-cases

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-own

# Every level to GDS, the sign-off command on both, then the own scripts. Each make below is a run of its own,
# because the slice's pin DEF and abstract decide what the later stages read, and make looks for them when it starts.
# A failed level or check does not stop the ones after it, and the target fails at the end.
signoff:
	$(MAKE) --no-print-directory signoff-build
	@status=0; \
	for step in signoff-slice signoff-top signoff-own; do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

signoff-build:
	$(MAKE) --no-print-directory kit top-slice-pins
	$(MAKE) --no-print-directory slice-final slice-abstract
	$(MAKE) --no-print-directory top-final

signoff-slice:
	signoff run signoff/pingo_slice.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/pingo_slice

signoff-top:
	signoff run signoff/pingo_gse.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/pingo_gse

signoff-own:
	@status=0; \
	for step in $(SIGNOFF_OWN); do \
		echo "==== $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "==== $$step FAILED"; status=1; }; \
	done; \
	exit $$status
