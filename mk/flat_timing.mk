# Flat timing of the top with its tiles

# Sign-off output folders of each level
TILE_SIGNOFF ?= build/signoff/$(TILE)
TOP_SIGNOFF ?= build/signoff/$(TOP)
FLAT_TIMING_JOBS ?= 2
FLAT_TIMING_NEGATIVE := build/flat_timing/negative

.PHONY: flat-timing flat-timing-negative

flat-timing:
	TILE_SIGNOFF=$(TILE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) JOBS=$(FLAT_TIMING_JOBS) \
	  scripts/run_flat_timing.sh

# The run must fail on a tile netlist with a delay chain ahead of one accumulator register.
flat-timing-negative:
	NETLIST=$(TILE_SIGNOFF)/layout/final.v BAD_NETLIST=$(FLAT_TIMING_NEGATIVE)/tile_delayed.v \
	  tclsh tests/cases/flat_timing_delay_chain.tcl
	@if TILE_SIGNOFF=$(TILE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_NETLIST=$(FLAT_TIMING_NEGATIVE)/tile_delayed.v \
	  MODES=func CORNERS=SS OUT=$(FLAT_TIMING_NEGATIVE) scripts/run_flat_timing.sh \
	  | tee $(FLAT_TIMING_NEGATIVE)/run.log; then \
	  echo "flat-timing-negative: FAIL, the run passed the delay chain"; exit 1; \
	elif ! grep -q '^flat: FAIL func SS setup -' $(FLAT_TIMING_NEGATIVE)/run.log; then \
	  echo "flat-timing-negative: FAIL, the run failed without a setup miss"; exit 1; \
	elif ! grep -q '^flat: FAIL func SS annotation' $(FLAT_TIMING_NEGATIVE)/run.log; then \
	  echo "flat-timing-negative: FAIL, the run missed the chain's unannotated nets"; exit 1; \
	else echo "flat-timing-negative: PASS, the run rejected the delay chain"; fi
