# The top's last ECO stops on a pin that it cannot bring under its slew limit

# A bad input for 5_eco4: the top's routed 5_eco3 database under the
# project's SDC with a load of 2 pF on the output port readout_data[0]. Its
# driver's pin is then far over the library's slew limit of 320 ps at SS,
# and no faster flavour of the driver brings it under, so the stage must
# stop with FLW 997 and name the pin as over its limit after the swaps. An
# input port's set_input_transition cannot serve: the SDC's driving cell
# takes precedence over it. The source database is named rather than made,
# so the check never starts a stage of the flow.
ECO4_NEGATIVE := build/verif/eco4_negative
ECO4_SOURCE ?= build/$(TOP)/5_eco3.odb

.PHONY: eco4-slew-negative

eco4-slew-negative:
	@test -f $(ECO4_SOURCE) || { echo "eco4-slew-negative: FAIL, $(ECO4_SOURCE) is missing"; exit 1; }
	@rm -rf $(ECO4_NEGATIVE) && mkdir -p $(ECO4_NEGATIVE)/reports
	@ln -s $(abspath $(ECO4_SOURCE)) $(ECO4_NEGATIVE)/5_eco3.odb
	@printf '%s\n' '# Written by make eco4-slew-negative: the project SDC with a heavy output load' \
	  'source $(abspath constraints/$(TOP).func.sdc)' \
	  'set_load 2000 [get_ports {readout_data[0]}]' > $(ECO4_NEGATIVE)/func.sdc
	@status=0; BLOCK=$(TOP) BUILD_DIR=$(ECO4_NEGATIVE) FUNC_SDC=$(abspath $(ECO4_NEGATIVE)/func.sdc) \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init flow/$(TOP)/5_eco4.tcl \
	  > $(ECO4_NEGATIVE)/5_eco4.log 2>&1 || status=$$?; \
	grep -E '^eco: .*slew|FLW-099' $(ECO4_NEGATIVE)/5_eco4.log; \
	if [ $$status -eq 0 ]; then \
	  echo "eco4-slew-negative: FAIL, 5_eco4 passed a pin over its slew limit"; exit 1; \
	elif ! grep -q 'FLW-0997' $(ECO4_NEGATIVE)/5_eco4.log; then \
	  echo "eco4-slew-negative: FAIL, 5_eco4 stopped without FLW 997, see $(ECO4_NEGATIVE)/5_eco4.log"; exit 1; \
	elif ! grep -q 'after the swaps' $(ECO4_NEGATIVE)/5_eco4.log; then \
	  echo "eco4-slew-negative: FAIL, 5_eco4 stopped with FLW 997 without naming a pin"; exit 1; \
	else \
	  echo "eco4-slew-negative: PASS, 5_eco4 stopped with FLW 997 on the loaded output"; \
	fi
