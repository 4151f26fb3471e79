# Broadcast-register duplication ECO of the tile

# The ECO reads a copy of the frozen tile's final database and writes only
# under its own folder. The frozen files are named rather than made, so that
# the ECO never starts a stage of the tile's flow.
ECO := build/$(TILE)_eco
ECO_FROZEN ?= build/$(TILE)
ECO_FROZEN_FILES = $(ECO_FROZEN)/6_final.odb $(ECO_FROZEN)/6_final.spef
ECO_VIEWS := $(ECO)/abstract/$(TILE).lef $(ECO)/abstract/$(TILE)_slow.lib \
	$(ECO)/abstract/$(TILE)_typical.lib $(ECO)/abstract/$(TILE)_fast.lib
ECO_PLAN := $(ECO)/reports/copies_plan.tsv
ECO_MEASURES := $(foreach state,before after,$(foreach corner,slow fast,$(ECO)/reports/broadcast_$(state)_$(corner).tsv))
ECO_FANOUT := python3 scripts/check_fanout.py --plan $(ECO_PLAN)

.PHONY: eco eco-copies eco-swaps eco-final eco-views eco-measure eco-fanout eco-fanout-negative \
	eco-clocks eco-clocks-negative eco-windows eco-windows-negative

eco: eco-views eco-measure eco-fanout eco-clocks

# Run one ECO session with its log and resource record
# $(1) script under eco/$(TILE), $(2) log name, $(3) environment
eco_session = echo "eco: $(2)"; \
	cp eco/$(TILE)/$(1).tcl $(ECO)/logs/$(2).tcl; \
	BLOCK=$(TILE) BUILD_DIR=$(ECO) $(3) $(TIME) -f "$(TILE)_eco $(2) wall %e s peak %M kB" \
	  -o $(ECO)/reports/$(2).resources \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init $(ECO)/logs/$(2).tcl \
	  > $(ECO)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(ECO)/logs/$(2).log; exit 1; }; \
	cat $(ECO)/reports/$(2).resources

define run_eco
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@$(call eco_session,$(1),$(2),$(3))
endef

# Copy the frozen tile's final database and its parasitics
$(ECO)/stamps/frozen.hash: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_FROZEN_FILES); do [ -f $$file ] || { echo "eco: $$file is missing"; exit 1; }; done
	@hash=$$(sha256sum $(ECO_FROZEN_FILES) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then \
	  echo "$$hash" > $@; echo "stamp: $(@F) changed"; fi

$(ECO)/frozen.odb $(ECO)/frozen.spef &: $(ECO)/stamps/frozen.hash
	cp $(ECO_FROZEN)/6_final.odb $(ECO)/frozen.odb
	cp $(ECO_FROZEN)/6_final.spef $(ECO)/frozen.spef

# Copy the registers, link them into the chains, repair hold and route
# The copies session ends without copies.odb where its incremental route
# stops on DRT-1231 or leaves markers, and reroute.tcl then routes its placed
# database from fresh global routes. The plan stays as the copies wrote it.
$(ECO)/stamps/copies.hash: $(ECO)/frozen.odb eco/$(TILE)/copies.tcl eco/$(TILE)/broadcast.tcl \
		eco/$(TILE)/reroute.tcl $(COMMON_TCL) $(wildcard constraints/$(TILE).*.sdc) FORCE
	$(write_stamp)

$(ECO)/copies.odb $(ECO_PLAN) &: $(ECO)/stamps/copies.hash
	@rm -f $(ECO)/copies.odb $(ECO)/copies_placed.odb
	$(call run_eco,copies,copies)
	@if [ ! -f $(ECO)/copies.odb ]; then \
	  grep '^eco: the route' $(ECO)/logs/copies.log; \
	  $(call eco_session,reroute,reroute); \
	fi

# Swap threshold voltages where setup needs it, on the routed wires
$(ECO)/swaps.odb: $(ECO)/copies.odb eco/$(TILE)/swaps.tcl
	$(call run_eco,swaps,swaps)

# Fill, write the netlist and GDS, extract
$(ECO)/6_final.odb $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO)/6_final.gds &: $(ECO)/swaps.odb \
		eco/$(TILE)/final.tcl flow/$(TILE)/stream_gds.py
	$(call run_eco,final,final)

# Timing views and SPEF of each corner, one corner a session
$(ECO_VIEWS) &: $(ECO)/6_final.odb flow/$(TILE)/abstract.tcl
	@mkdir -p $(ECO)/abstract $(ECO)/logs $(ECO)/reports
	@for corner in slow typical fast; do \
	  echo "eco: abstract $$corner"; \
	  BLOCK=$(TILE) BUILD_DIR=$(ECO) CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    $(TIME) -f "$(TILE)_eco abstract_$$corner wall %e s peak %M kB" \
	    -o $(ECO)/reports/abstract_$$corner.resources \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init flow/$(TILE)/abstract.tcl \
	    > $(ECO)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 40 $(ECO)/logs/abstract_$$corner.log; exit 1; }; \
	  cat $(ECO)/reports/abstract_$$corner.resources; \
	done
	@if cmp -s $(ECO)/abstract/$(TILE).lef $(ECO_FROZEN)/abstract/$(TILE).lef; then \
	  echo "eco: the LEF equals the frozen tile's"; \
	else echo "eco: the LEF differs from the frozen tile's"; exit 1; fi

eco-copies: $(ECO)/copies.odb
eco-swaps: $(ECO)/swaps.odb
eco-final: $(ECO)/6_final.odb
eco-views: $(ECO_VIEWS)

# Fanout and slack of every broadcast register, before and after, one corner a session
$(ECO)/reports/broadcast_before_%.tsv: $(ECO)/frozen.odb $(ECO_PLAN) eco/$(TILE)/measure.tcl eco/$(TILE)/broadcast.tcl
	$(call run_eco,measure,measure_before_$*,CORNERS=$* DATABASE=$(ECO)/frozen.odb SPEF=$(ECO)/frozen.spef PLAN=$(ECO_PLAN) OUT=$@)

$(ECO)/reports/broadcast_after_%.tsv: $(ECO)/6_final.odb $(ECO_PLAN) eco/$(TILE)/measure.tcl eco/$(TILE)/broadcast.tcl
	$(call run_eco,measure,measure_after_$*,CORNERS=$* DATABASE=$(ECO)/6_final.odb SPEF=$(ECO)/6_final.spef PLAN=$(ECO_PLAN) OUT=$@)

eco-measure: $(ECO_MEASURES)

# Each broadcast register and its copies against the planned fanout
eco-fanout: $(ECO)/6_final.v $(ECO_PLAN)
	$(ECO_FANOUT) --netlist $(ECO)/6_final.v

# The check must reject the frozen tile's netlist, which has no copies.
eco-fanout-negative: $(ECO_PLAN)
	@mkdir -p $(ECO)/verif
	@if $(ECO_FANOUT) --netlist $(ECO_FROZEN)/6_final.v > $(ECO)/verif/fanout_negative.log 2>&1; then \
	  echo "eco-fanout-negative: FAIL, the check passed the frozen netlist"; exit 1; \
	elif ! grep -q '^fanout: FAIL .*planned' $(ECO)/verif/fanout_negative.log; then \
	  tail -n 5 $(ECO)/verif/fanout_negative.log; \
	  echo "eco-fanout-negative: FAIL, the check failed without a fanout miss"; exit 1; \
	else echo "eco-fanout-negative: PASS, the check rejected the frozen netlist" \
	  "($$(grep -c '^fanout: FAIL' $(ECO)/verif/fanout_negative.log) registers)"; fi

# Clock of every copy against its original's, from the database
ECO_CLOCKS = BLOCK=$(TILE) BUILD_DIR=$(ECO) $(OPENROAD) -threads $(THREADS) -exit -no_init eco/$(TILE)/clocks.tcl

eco-clocks: $(ECO)/6_final.odb eco/$(TILE)/clocks.tcl
	@mkdir -p $(ECO)/verif
	@DATABASE=$< OUT=$(ECO)/reports/copy_clocks.tsv $(ECO_CLOCKS) > $(ECO)/verif/clocks.log 2>&1; \
	status=$$?; grep '^clocks' $(ECO)/verif/clocks.log | tail -n 20 || tail -n 20 $(ECO)/verif/clocks.log; \
	[ $$status -eq 0 ] && grep -q '^clocks: PASS' $(ECO)/verif/clocks.log

# A copy of the ECO'd tile with the copies of product_clear behind the level-2 gate
$(ECO)/verif/gated_leaf.odb: $(ECO)/6_final.odb tests/cases/eco_copy_gated_leaf.tcl
	@mkdir -p $(@D)
	BLOCK=$(TILE) BUILD_DIR=$(ECO) DATABASE=$< BAD_DATABASE=$@ \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init tests/cases/eco_copy_gated_leaf.tcl > $(@D)/gated_leaf.log 2>&1 \
	  || { tail -n 20 $(@D)/gated_leaf.log; exit 1; }
	@grep '^case:' $(@D)/gated_leaf.log

# The clock check must reject copies behind a clock gate.
eco-clocks-negative: $(ECO)/verif/gated_leaf.odb eco/$(TILE)/clocks.tcl
	@if DATABASE=$< OUT=$(ECO)/verif/copy_clocks_negative.tsv $(ECO_CLOCKS) > $(ECO)/verif/clocks_negative.log 2>&1; then \
	  echo "eco-clocks-negative: FAIL, the check passed copies behind a clock gate"; exit 1; \
	elif ! grep -q '^clocks: FAIL .*behind cell:.*ICG' $(ECO)/verif/clocks_negative.log; then \
	  tail -n 5 $(ECO)/verif/clocks_negative.log; \
	  echo "eco-clocks-negative: FAIL, the check failed without finding a gate"; exit 1; \
	else echo "eco-clocks-negative: PASS, the check rejected" \
	  "$$(grep -c '^clocks: FAIL .*behind' $(ECO)/verif/clocks_negative.log) copies behind a clock gate"; fi

# Bench with five-frame windows in the R5 test
# The frozen tests stay as they are: the patch is applied to a copy of tb.
ECO_WINDOWS := $(ECO)/windows

$(ECO_WINDOWS)/tb/correlator_tests.svh: $(wildcard tb/*) eco/$(TILE)/five_frame_windows.patch
	rm -rf $(ECO_WINDOWS)/tb
	mkdir -p $(ECO_WINDOWS)
	cp -r tb $(ECO_WINDOWS)/tb
	patch -d $(ECO_WINDOWS) -p1 --forward --fuzz=0 --no-backup-if-mismatch < eco/$(TILE)/five_frame_windows.patch

$(ECO_WINDOWS)/$(TILE).json: designs/$(TILE).json eco/$(TILE)/windows_design.py $(ECO_WINDOWS)/tb/correlator_tests.svh
	python3 eco/$(TILE)/windows_design.py $< $(ECO_WINDOWS)/tb $@

# Run it on the RTL, the synthesized netlist and the ECO'd netlist
eco-windows: $(ECO_WINDOWS)/$(TILE).json $(ECO)/6_final.odb
	signoff run eco/$(TILE)/windows.toml --only bench,gatesim -j $(THREADS) \
	  --out build/signoff/$(TILE)_eco_windows

# The bench must fail on the netlist whose clear copies sit behind the level-2 gate.
eco-windows-negative: $(ECO_WINDOWS)/$(TILE).json $(ECO)/verif/gated_leaf.odb
	@if signoff run eco/$(TILE)/windows.toml --only gatesim -j $(THREADS) -D odb=$(ECO)/verif/gated_leaf.odb \
	    --out build/signoff/$(TILE)_eco_windows_negative > $(ECO)/verif/windows_negative.log 2>&1; then \
	  echo "eco-windows-negative: FAIL, the bench passed copies behind a clock gate"; exit 1; \
	elif ! grep -q '^FAIL  gatesim' $(ECO)/verif/windows_negative.log; then \
	  tail -n 10 $(ECO)/verif/windows_negative.log; \
	  echo "eco-windows-negative: FAIL, the run failed outside the gate-level bench"; exit 1; \
	else grep -A 8 '^FAIL  gatesim' $(ECO)/verif/windows_negative.log; \
	  echo "eco-windows-negative: PASS, the bench rejected copies behind a clock gate"; fi
