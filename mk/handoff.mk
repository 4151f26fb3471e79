# Hand-off views of both levels

# Sources of the release
# The release takes the ECO'd tile and the top signed off again on it. Name
# other folders on the command line; nothing falls back to them.
HANDOFF := build/handoff
HANDOFF_TILE ?= build/$(TILE)_eco
HANDOFF_TOP ?= build/$(TOP)_eco
HANDOFF_TILE_SIGNOFF ?= build/signoff/$(TILE)_eco
HANDOFF_TOP_SIGNOFF ?= build/signoff/$(TOP)_eco
HANDOFF_CHECK := build/handoff_check
HANDOFF_SOURCES = HANDOFF=$(HANDOFF) HANDOFF_TILE=$(HANDOFF_TILE) HANDOFF_TOP=$(HANDOFF_TOP) \
	HANDOFF_TILE_SIGNOFF=$(HANDOFF_TILE_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF)

TOP_VIEWS := build/$(TOP)/abstract/$(TOP).lef build/$(TOP)/abstract/$(TOP)_slow.lib \
	build/$(TOP)/abstract/$(TOP)_typical.lib build/$(TOP)/abstract/$(TOP)_fast.lib

# Write the top's views, one corner a session
build/$(TOP)/stamps/abstract.hash: build/$(TOP)/6_final.odb flow/$(TOP)/abstract.tcl \
		$(COMMON_TCL) $(wildcard constraints/$(TOP).func.sdc) constraints/environment.sdc FORCE
	$(write_stamp)

$(TOP_VIEWS) &: build/$(TOP)/stamps/abstract.hash
	@mkdir -p build/$(TOP)/abstract build/$(TOP)/logs build/$(TOP)/reports
	@for corner in slow typical fast; do \
	  echo "stage: $(TOP) abstract $$corner"; \
	  BLOCK=$(TOP) BUILD_DIR=build/$(TOP) CORNERS=$$corner \
	    $(TIME) -f "$(TOP) abstract_$$corner wall %e s peak %M kB" \
	    -o build/$(TOP)/reports/abstract_$$corner.resources \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init flow/$(TOP)/abstract.tcl \
	    > build/$(TOP)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 40 build/$(TOP)/logs/abstract_$$corner.log; exit 1; }; \
	  cat build/$(TOP)/reports/abstract_$$corner.resources; \
	done

.PHONY: top-views handoff check-handoff-sdc check-handoff-sdc-negative
top-views: $(TOP_VIEWS)

# Collect GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of each level
# The rule builds nothing: its sources must stand complete and signed off.
handoff:
	$(HANDOFF_SOURCES) OPENROAD=$(OPENROAD) THREADS=$(THREADS) scripts/write_handoff.sh

# Time each level under its hand-off SDC and under the project's, at SS and FF
check-handoff-sdc:
	$(HANDOFF_SOURCES) OUT=$(HANDOFF_CHECK) OPENROAD=$(OPENROAD) THREADS=$(THREADS) scripts/check_handoff_sdc.sh

# The check must reject a tile SDC that has lost the setup budget of count[0].
check-handoff-sdc-negative:
	@mkdir -p $(HANDOFF_CHECK)_negative/sdc
	tclsh tests/cases/handoff_sdc_drop_delay.tcl $(HANDOFF)/$(TILE)/$(TILE).func.slow.sdc \
	  $(HANDOFF_CHECK)_negative/sdc/$(TILE).func.slow.sdc 'count[0]'
	@if $(HANDOFF_SOURCES) OUT=$(HANDOFF_CHECK)_negative/run SDC_DIR=$(HANDOFF_CHECK)_negative/sdc \
	  LEVELS=$(TILE) MODES=func CORNERS=slow OPENROAD=$(OPENROAD) THREADS=$(THREADS) \
	  scripts/check_handoff_sdc.sh | tee $(HANDOFF_CHECK)_negative/run.log; then \
	  echo "check-handoff-sdc-negative: FAIL, the check passed an SDC without the delay"; exit 1; \
	elif ! grep -q '^handoff-sdc-check: FAIL $(TILE) func slow count\[0\] setup' $(HANDOFF_CHECK)_negative/run.log; then \
	  echo "check-handoff-sdc-negative: FAIL, the check failed without naming count[0]"; exit 1; \
	else echo "check-handoff-sdc-negative: PASS, the check rejected the SDC without the delay"; fi
