FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_FILES ?= $(sort $(wildcard rtl/*.v)) $(sort $(wildcard sim/*.v))

.PHONY: four-state

# every register starts as X, so a control output left unknown after both resets fails the run
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@command -v iverilog >/dev/null || { echo "four-state: FAIL: iverilog not found"; exit 1; }
	iverilog -g2012 -s four_state_tb -o $(FOUR_STATE_DIR)/four_state.vvp tb/four_state_tb.sv $(FOUR_STATE_FILES)
	@timeout 60 vvp -n $(FOUR_STATE_DIR)/four_state.vvp > $(FOUR_STATE_DIR)/four_state.log 2>&1; status=$$?; \
	grep '^four-state' $(FOUR_STATE_DIR)/four_state.log; \
	if [ $$status -eq 124 ]; then echo "four-state: FAIL: time-out after 60 s"; exit 1; fi; \
	[ $$status -eq 0 ] && [ "$$(grep '^four-state' $(FOUR_STATE_DIR)/four_state.log | tail -n 1)" = "four-state PASS" ] \
		|| { echo "four-state: FAIL, see $(FOUR_STATE_DIR)/four_state.log"; exit 1; }
