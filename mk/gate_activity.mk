# Gate activity of the top's clock gates

# A gate held open gives the same function, so the testbench alone cannot
# see it. These runs count the clock pulses at every gated register against
# its SRAM's reads and writes or its FIFO entry's pushes.
GATE_ACTIVITY := tests/gate_activity/run_gate_activity.sh
GATE_ACTIVITY_NETLIST ?= build/$(TOP)/6_final.v build/$(TILE)/6_final.v
GATE_ACTIVITY_GROUP := u_bank_even_3 read

.PHONY: check-gate-activity check-gate-activity-negative check-gate-activity-netlist \
	check-gate-activity-netlist-negative

check-gate-activity:
	NETLIST= $(GATE_ACTIVITY)

check-gate-activity-netlist:
	NETLIST="$(GATE_ACTIVITY_NETLIST)" $(GATE_ACTIVITY)

# Expect the check to fail on one group alone, with the testbench passing
# $(1) target, $(2) log
define expect_open_gate
	@if grep -q "GATE-ACTIVITY FAIL: 1 of [0-9]* groups: $(GATE_ACTIVITY_GROUP), BENCH PASS" $(2); then \
	  echo "$(1): PASS, the check rejected the open gate of $(GATE_ACTIVITY_GROUP)"; \
	else \
	  echo "$(1): FAIL, the check did not name $(GATE_ACTIVITY_GROUP) alone, see $(2)"; exit 1; \
	fi
endef

# The check must reject a copy of the RTL in which u_bank_even_3 takes a bank
# module whose read-data gate has its enable tied high.
check-gate-activity-negative:
	@mkdir -p build/verif
	@if NETLIST= OPEN_GATE=1 OPEN_GROUP="$(GATE_ACTIVITY_GROUP)" TESTS=workload \
	  BUILD=build/verif/gate_activity_negative $(GATE_ACTIVITY) 2>&1 | tee build/verif/gate_activity_negative.log; then \
	  echo "check-gate-activity-negative: FAIL, the check passed an open gate"; exit 1; fi
	$(call expect_open_gate,check-gate-activity-negative,build/verif/gate_activity_negative.log)

# The same on a copy of the top's netlist with that gate's ENA pin tied high
check-gate-activity-netlist-negative:
	@mkdir -p build/verif
	@if NETLIST="$(GATE_ACTIVITY_NETLIST)" OPEN_GATE=1 OPEN_GROUP="$(GATE_ACTIVITY_GROUP)" TESTS=workload \
	  BUILD=build/verif/gate_activity_netlist_negative $(GATE_ACTIVITY) 2>&1 \
	  | tee build/verif/gate_activity_netlist_negative.log; then \
	  echo "check-gate-activity-netlist-negative: FAIL, the check passed an open gate"; exit 1; fi
	$(call expect_open_gate,check-gate-activity-netlist-negative,build/verif/gate_activity_netlist_negative.log)
