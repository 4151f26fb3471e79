# Machakos-COR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff
THREADS := 4
TIME := /usr/bin/time

TILE := correlator_tile
TOP := correlator
STAGES := 2_floorplan 3_pdn 4_place 5_groute

# Tile database that the abstract is written from
ABSTRACT_SOURCE ?= 6_final

# Top database for the early check: synth or 4_place
TOP_EARLY_SOURCE ?= synth

.PHONY: all tile top synth-tile synth-top abstract early early-tile early-top \
	check check-tile check-top check-negative clean-tile clean-top FORCE

all: tile abstract top

# Content stamps
# A stamp holds the hash of its prerequisites and is rewritten only when that
# hash changes, so stages follow the content of their inputs, not their dates.
define write_stamp
	@mkdir -p $(@D)
	@hash=$$(sha256sum /dev/null $(sort $(filter-out FORCE,$^)) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then \
	  echo "$$hash" > $@; echo "stamp: $(@F) changed"; fi
endef

# Run one stage with its log and resource record
# OpenROAD reads its script as it goes, so the stage runs a copy that an
# edit of the script cannot change.
# $(1) block, $(2) stage
define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "stage: $(1) $(2)"
	@cp flow/$(1)/$(2).tcl build/$(1)/logs/$(2).tcl
	@BLOCK=$(1) BUILD_DIR=build/$(1) $(TIME) -f "$(1) $(2) wall %e s peak %M kB" \
	  -o build/$(1)/reports/$(2).resources \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init build/$(1)/logs/$(2).tcl \
	  > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 build/$(1)/logs/$(2).log; exit 1; }
	@cat build/$(1)/reports/$(2).resources
endef

COMMON_TCL := $(wildcard flow/common/*.tcl)
SCAN_TCL := $(wildcard flow/scan/*.tcl)
HEADERS := $(sort $(wildcard rtl/*.vh rtl/*.svh))
SYNTH_SCRIPTS := $(sort $(wildcard flow/synth/*))
TILE_ABSTRACT := build/$(TILE)/abstract/$(TILE).lef \
	build/$(TILE)/abstract/$(TILE)_slow.lib build/$(TILE)/abstract/$(TILE)_typical.lib \
	build/$(TILE)/abstract/$(TILE)_fast.lib

# Helper scripts of a block: every Tcl file that is not a stage
helpers = $(filter-out $(foreach s,$(STAGES) abstract,flow/$(1)/$(s).tcl),$(wildcard flow/$(1)/*.tcl))

# RTL files of a block, from its design description
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null)

# Synthesis
# $(1) block, $(2) level
define synth_rules
build/$(1)/stamps/1_synth.hash: designs/$(1).json $$(call design_files,$(1)) $(HEADERS) $(SYNTH_SCRIPTS) FORCE
	$$(write_stamp)

build/$(1)/synth/synth.v: build/$(1)/stamps/1_synth.hash
	@mkdir -p build/$(1)/logs build/$(1)/reports build/$(1)/synth
	@echo "stage: $(1) 1_synth"
	@BLOCK=$(1) OUT_DIR=build/$(1)/synth $(TIME) -f "$(1) 1_synth wall %e s peak %M kB" \
	  -o build/$(1)/reports/1_synth.resources \
	  $(YOSYS) -c flow/synth/synth.tcl > build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 build/$(1)/logs/1_synth.log; exit 1; }
	@cat build/$(1)/reports/1_synth.resources

synth-$(2): build/$(1)/synth/synth.v
endef

# Place and route stages
# $(1) block, $(2) level, $(3) stage, $(4) previous database, $(5) extra inputs
define stage_rules
build/$(1)/stamps/$(3).hash: $(4) $(5) flow/$(1)/$(3).tcl $(COMMON_TCL) $(SCAN_TCL) \
		$$(call helpers,$(1)) $(wildcard constraints/$(1).*.sdc) FORCE
	$$(write_stamp)

build/$(1)/$(3).odb: build/$(1)/stamps/$(3).hash
	$$(call run_stage,$(1),$(3))

$(2)-$(word 2,$(subst _, ,$(3))): build/$(1)/$(3).odb
endef

# Tile stages after placement
STAGES += 4_cts 5_route 5_eco 5_eco2 5_eco3 5_eco4 6_final

$(eval $(call synth_rules,$(TILE),tile))
$(eval $(call synth_rules,$(TOP),top))

$(eval $(call stage_rules,$(TILE),tile,2_floorplan,build/$(TILE)/synth/synth.v,constraints/$(TILE).pins))
$(eval $(call stage_rules,$(TILE),tile,3_pdn,build/$(TILE)/2_floorplan.odb))
$(eval $(call stage_rules,$(TILE),tile,4_place,build/$(TILE)/3_pdn.odb))
$(eval $(call stage_rules,$(TILE),tile,4_cts,build/$(TILE)/4_place.odb))
$(eval $(call stage_rules,$(TILE),tile,5_groute,build/$(TILE)/4_cts.odb))
$(eval $(call stage_rules,$(TILE),tile,5_route,build/$(TILE)/5_groute.odb))
$(eval $(call stage_rules,$(TILE),tile,5_eco,build/$(TILE)/5_route.odb))
$(eval $(call stage_rules,$(TILE),tile,6_final,build/$(TILE)/5_eco.odb,flow/$(TILE)/stream_gds.py flow/$(TILE)/draw_gds.py))

# Tile abstract as the top reads it
# The top follows the content of the abstract that is there and never builds
# it, so that a top run cannot start the tile's stages.
TOP_ABSTRACT := build/$(TILE)/abstract/$(TILE).lef \
	build/$(TILE)/abstract/$(TILE)_slow.lib build/$(TILE)/abstract/$(TILE)_fast.lib

build/$(TOP)/stamps/tile_abstract.hash: FORCE
	@mkdir -p $(@D)
	@for file in $(TOP_ABSTRACT); do [ -f $$file ] || { echo "top: $$file is missing"; exit 1; }; done
	@hash=$$(sha256sum $(TOP_ABSTRACT) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then \
	  echo "$$hash" > $@; echo "stamp: $(@F) changed"; fi

$(eval $(call stage_rules,$(TOP),top,2_floorplan,build/$(TOP)/synth/synth.v,build/$(TOP)/stamps/tile_abstract.hash \
	constraints/$(TOP).pins))
$(eval $(call stage_rules,$(TOP),top,3_pdn,build/$(TOP)/2_floorplan.odb,build/$(TOP)/stamps/tile_abstract.hash))
$(eval $(call stage_rules,$(TOP),top,4_place,build/$(TOP)/3_pdn.odb,build/$(TOP)/stamps/tile_abstract.hash))
$(eval $(call stage_rules,$(TOP),top,4_cts,build/$(TOP)/4_place.odb,build/$(TOP)/stamps/tile_abstract.hash))
$(eval $(call stage_rules,$(TOP),top,5_groute,build/$(TOP)/4_cts.odb,build/$(TOP)/stamps/tile_abstract.hash))
$(eval $(call stage_rules,$(TOP),top,5_route,build/$(TOP)/5_groute.odb,build/$(TOP)/stamps/tile_abstract.hash))
$(eval $(call stage_rules,$(TOP),top,5_eco,build/$(TOP)/5_route.odb,build/$(TOP)/stamps/tile_abstract.hash))
$(eval $(call stage_rules,$(TOP),top,5_eco2,build/$(TOP)/5_eco.odb,build/$(TOP)/stamps/tile_abstract.hash))
$(eval $(call stage_rules,$(TOP),top,5_eco3,build/$(TOP)/5_eco2.odb,build/$(TOP)/stamps/tile_abstract.hash))
$(eval $(call stage_rules,$(TOP),top,5_eco4,build/$(TOP)/5_eco3.odb,build/$(TOP)/stamps/tile_abstract.hash))
$(eval $(call stage_rules,$(TOP),top,6_final,build/$(TOP)/5_eco4.odb,build/$(TOP)/stamps/tile_abstract.hash \
	flow/$(TOP)/stream_gds.py $(wildcard build/$(TILE)/6_final.gds)))

tile: tile-final
top: top-final

# Tile abstract
# Each Liberty view is written in a session with only its own corner loaded.
build/$(TILE)/stamps/abstract.hash: build/$(TILE)/$(ABSTRACT_SOURCE).odb flow/$(TILE)/abstract.tcl \
		$(COMMON_TCL) $(wildcard constraints/$(TILE).func.sdc) FORCE
	$(write_stamp)

$(TILE_ABSTRACT) &: build/$(TILE)/stamps/abstract.hash
	@mkdir -p build/$(TILE)/abstract build/$(TILE)/logs build/$(TILE)/reports
	@for corner in slow typical fast; do \
	  echo "stage: $(TILE) abstract $$corner"; \
	  BLOCK=$(TILE) BUILD_DIR=build/$(TILE) CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    $(TIME) -f "$(TILE) abstract_$$corner wall %e s peak %M kB" \
	    -o build/$(TILE)/reports/abstract_$$corner.resources \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init flow/$(TILE)/abstract.tcl \
	    > build/$(TILE)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 40 build/$(TILE)/logs/abstract_$$corner.log; exit 1; }; \
	  cat build/$(TILE)/reports/abstract_$$corner.resources; \
	done

abstract: $(TILE_ABSTRACT)

# Early sign-off on each level
early: early-tile early-top

early-tile: build/$(TILE)/4_place.odb
	$(SIGNOFF) run signoff/$(TILE).toml --early $<

ifeq ($(TOP_EARLY_SOURCE),synth)
early-top: build/$(TOP)/synth/synth.v
else
early-top: build/$(TOP)/$(TOP_EARLY_SOURCE).odb
endif
	$(SIGNOFF) run signoff/$(TOP).toml --early $<

# Floorplan and scan check
CHECK := $(OPENROAD) -threads $(THREADS) -exit -no_init scripts/check_floorplan.tcl

check: check-tile check-top

check-tile: build/$(TILE)/4_place.odb
	BLOCK=$(TILE) DATABASE=$< $(CHECK)

check-top: build/$(TOP)/4_place.odb
	BLOCK=$(TOP) DATABASE=$< $(CHECK)

# The check must reject a tile database with one history pin moved to the west edge,
# and one with two pins swapped and a pin on the wrong layer.
NEGATIVE_DATABASE ?= build/$(TILE)/4_place.odb

check-negative: $(NEGATIVE_DATABASE)
	@mkdir -p build/flowcheck
	BLOCK=$(TILE) DATABASE=$< BAD_DATABASE=build/flowcheck/moved_pin.odb \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init tests/cases/floorplan_move_pin.tcl
	@if BLOCK=$(TILE) DATABASE=build/flowcheck/moved_pin.odb $(CHECK); then \
	  echo "check-negative: FAIL, the check passed a moved pin"; exit 1; \
	else echo "check-negative: PASS, the check rejected the moved pin"; fi
	BLOCK=$(TILE) DATABASE=$< BAD_DATABASE=build/flowcheck/pin_order.odb \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init tests/cases/floorplan_pin_order.tcl
	-BLOCK=$(TILE) DATABASE=build/flowcheck/pin_order.odb $(CHECK) > build/flowcheck/pin_order.log 2>&1
	@grep "^check: FAIL pins: " build/flowcheck/pin_order.log || true
	@if grep -q "^check: FAIL pins: north edge: place .* holds history_even_rd\[1\]" build/flowcheck/pin_order.log && \
	  grep -q "^check: FAIL pins: history_even_wr\[5\] is on M3, M5 in" build/flowcheck/pin_order.log; then \
	  echo "check-negative: PASS, the check rejected swapped pins and a pin on the wrong layer"; \
	else echo "check-negative: FAIL, the check passed swapped pins or a pin on the wrong layer"; exit 1; fi

# Pin order files
# Both files are committed. They are written again from the synthesized
# netlists only on request, for the tile at the die height given here.
TILE_PIN_DIE_HEIGHT := 130.680

.PHONY: pin-files
pin-files: build/$(TILE)/synth/synth.v build/$(TOP)/synth/synth.v
	tclsh scripts/make_pin_files.tcl $(TILE) build/$(TILE)/synth/synth.v constraints/$(TILE).pins \
	  $(TILE_PIN_DIE_HEIGHT)
	tclsh scripts/make_pin_files.tcl $(TOP) build/$(TOP)/synth/synth.v constraints/$(TOP).pins

clean-tile:
	rm -rf build/$(TILE)

clean-top:
	rm -rf build/$(TOP)

FORCE:

# Continuous integration: the README's test command
.PHONY: ci
ci:
	scripts/run_ci.sh

# Four-state simulation of the top from power-up
# Give FOUR_STATE_NETLIST (the top's netlist and the tile's) to run it on gates.
.PHONY: four-state four-state-negative scan-shift-tile scan-shift-top scan-shift-tile-eco scan-shift-negative
FOUR_STATE_NETLIST ?=

four-state:
	NETLIST="$(FOUR_STATE_NETLIST)" tests/four_state/run_four_state.sh

# The check must reject a copy of the readout FIFO whose valid flag has no reset.
four-state-negative:
	@if BAD_RESET=1 BUILD=build/verif/four_state_negative tests/four_state/run_four_state.sh; then \
	  echo "four-state-negative: FAIL, the check passed a missing reset"; exit 1; \
	else echo "four-state-negative: PASS, the check rejected the missing reset"; fi

# Scan shift through every chain of a stitched database
SCAN_TILE_DATABASE ?= build/$(TILE)/6_final.odb
SCAN_TOP_DATABASE ?= build/$(TOP)/6_final.odb

scan-shift-tile: $(SCAN_TILE_DATABASE)
	BLOCK=$(TILE) DATABASE=$< BUILD=build/verif/scan_shift/$(TILE) tests/scan_shift/run_scan_shift.sh

scan-shift-top: $(SCAN_TOP_DATABASE) $(SCAN_TILE_DATABASE)
	BLOCK=$(TOP) DATABASE=$(SCAN_TOP_DATABASE) EXTRA_DATABASE=$(SCAN_TILE_DATABASE) \
	  BUILD=build/verif/scan_shift/$(TOP) tests/scan_shift/run_scan_shift.sh

# The ECO'd tile's chains, which carry the broadcast-register copies
scan-shift-tile-eco:
	BLOCK=$(TILE) DATABASE=build/$(TILE)_eco/6_final.odb BUILD=build/verif/scan_shift/$(TILE)_eco \
	  tests/scan_shift/run_scan_shift.sh

# The check must reject a tile chain with one flop's SI or SE tied low.
scan-shift-negative: $(SCAN_TILE_DATABASE)
	@for pin in si se; do \
	  if BLOCK=$(TILE) DATABASE=$< BREAK=$$pin BUILD=build/verif/scan_shift/negative_$$pin \
	    tests/scan_shift/run_scan_shift.sh; then \
	    echo "scan-shift-negative: FAIL, the check passed a chain with $$pin tied low"; exit 1; \
	  else echo "scan-shift-negative: PASS, the check rejected a chain with $$pin tied low"; fi; \
	done

# Own checks and views, one fragment each
include $(sort $(wildcard mk/*.mk))
