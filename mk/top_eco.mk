# Top on the ECO'd tile

# The routed top is reused with its wires as they stand. Registers that the
# ECO'd tile leaves short of hold get slower threshold voltages, the GDS is
# streamed again with the ECO'd tile's layout, and the views are written
# against the ECO'd tile's. Both levels' files and sign-off folders are named
# rather than made, so that these rules never start a stage of either
# level's flow.
TOP_ECO := build/$(TOP)_eco
TOP_ECO_FROZEN ?= build/$(TOP)
TOP_ECO_FROZEN_SIGNOFF ?= build/signoff/$(TOP)
TOP_ECO_TILE ?= build/$(TILE)_eco
TOP_ECO_TILE_SIGNOFF ?= build/signoff/$(TILE)_eco
TOP_ECO_FROZEN_TILE ?= build/$(TILE)
TOP_ECO_FROZEN_FILES = $(foreach file,odb v spef,$(TOP_ECO_FROZEN)/6_final.$(file))
TOP_ECO_FLAT_FILES = $(foreach signoff,$(TOP_ECO_FROZEN_SIGNOFF) $(TOP_ECO_TILE_SIGNOFF),\
	$(signoff)/layout/final.v $(signoff)/parasitics/FF.spef)
TOP_ECO_TILE_FILES = $(TOP_ECO_TILE)/6_final.gds $(TOP_ECO_TILE)/abstract/$(TILE).lef \
	$(foreach corner,slow typical fast,$(TOP_ECO_TILE)/abstract/$(TILE)_$(corner).lib)
TOP_ECO_VIEWS := $(TOP_ECO)/abstract/$(TOP).lef \
	$(foreach corner,slow typical fast,$(TOP_ECO)/abstract/$(TOP)_$(corner).lib)
TOP_ECO_PYTHON := $(or $(PYTHON_EXE),python3)
TOP_ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: eco-top eco-top-copy eco-top-swaps eco-top-gds eco-top-views eco-top-views-negative eco-top-check-gds \
	eco-top-check-gds-negative eco-top-count eco-top-count-negative eco-top-swaps-case flat-timing-eco \
	eco-top-unchanged eco-top-unchanged-negative

eco-top: eco-top-views eco-top-check-gds eco-top-unchanged

# Hash the named inputs of each level
# $(1) stamp, $(2) files
define input_stamp
	@mkdir -p $(@D)
	@for file in $(2); do [ -f $$file ] || { echo "eco-top: $$file is missing"; exit 1; }; done
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$hash" ]; then \
	  echo "$$hash" > $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

$(TOP_ECO)/stamps/frozen.hash: FORCE
	$(call input_stamp,$@,$(TOP_ECO_FROZEN_FILES))

$(TOP_ECO)/stamps/tile.hash: FORCE
	$(call input_stamp,$@,$(TOP_ECO_TILE_FILES))

$(TOP_ECO)/stamps/flat.hash: FORCE
	$(call input_stamp,$@,$(TOP_ECO_FLAT_FILES))

# Copy the routed top's database, netlist and parasitics
# The swaps below change no wire, so the parasitics are the closed top's.
$(TOP_ECO)/frozen.odb $(TOP_ECO)/frozen.v $(TOP_ECO)/6_final.spef &: $(TOP_ECO)/stamps/frozen.hash
	@mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	cp $(TOP_ECO_FROZEN)/6_final.odb $(TOP_ECO)/frozen.odb
	cp $(TOP_ECO_FROZEN)/6_final.v $(TOP_ECO)/frozen.v
	cp $(TOP_ECO_FROZEN)/6_final.spef $(TOP_ECO)/6_final.spef

eco-top-copy: $(TOP_ECO)/frozen.odb

# Time the closed top flat on the ECO'd tile at FF, and list the hold endpoints under the floor
# The floor is release 1.1's target of hold at FF in flat timing on the
# ECO'd levels (+3 ps), so that each swapped register ends above it. Flat
# timing is expected to fail here, so only a session that did not finish
# stops the rule.
TOP_ECO_HOLD_FLOOR := 3.0
TOP_ECO_FLAT := $(TOP_ECO)/flat_closed_top
TOP_ECO_HOLD_LISTS := $(foreach mode,func shift,$(TOP_ECO_FLAT)/$(mode)_FF/hold_under.tsv)

$(TOP_ECO_HOLD_LISTS) &: $(TOP_ECO)/frozen.v $(TOP_ECO)/stamps/flat.hash scripts/flat_timing.tcl scripts/run_flat_timing.sh
	@echo "eco-top: flat hold of the closed top on $(TOP_ECO_TILE_SIGNOFF), floor $(TOP_ECO_HOLD_FLOOR) ps"
	@HOLD_FLOOR_PS=$(TOP_ECO_HOLD_FLOOR) TILE_SIGNOFF=$(TOP_ECO_TILE_SIGNOFF) TOP_SIGNOFF=$(TOP_ECO_FROZEN_SIGNOFF) \
	  TOP_NETLIST=$(TOP_ECO)/frozen.v MODES="func shift" CORNERS=FF OUT=$(TOP_ECO_FLAT) JOBS=$(FLAT_TIMING_JOBS) \
	  scripts/run_flat_timing.sh > $(TOP_ECO)/logs/flat_closed_top.log 2>&1 \
	  || echo "eco-top: the closed top fails flat timing on the ECO'd tile"
	@sed -n '/^mode /,$$p' $(TOP_ECO)/logs/flat_closed_top.log
	@for mode in func shift; do \
	  grep -q "^flat: $$mode FF done" $(TOP_ECO_FLAT)/$${mode}_FF/flat.log && \
	  grep "^flat: $$mode FF hold .* endpoints under" $(TOP_ECO_FLAT)/$${mode}_FF/flat.log \
	  || { echo "eco-top: FAIL the flat session $$mode FF did not finish, see $(TOP_ECO_FLAT)"; exit 1; }; \
	done

# Give the registers under the floor the regular threshold voltage
$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.v $(TOP_ECO)/reports/hold_swaps.tsv &: \
		$(TOP_ECO)/frozen.odb $(TOP_ECO_HOLD_LISTS) $(TOP_ECO)/stamps/tile.hash eco/$(TOP)/hold_swaps.tcl \
		eco/$(TOP)/tile_views.tcl $(COMMON_TCL)
	@echo "eco-top: hold swaps"
	@BLOCK=$(TOP) BUILD_DIR=$(TOP_ECO) TILE_VIEWS=$(TOP_ECO_TILE)/abstract HOLD_LISTS="$(TOP_ECO_HOLD_LISTS)" \
	  $(TIME) -f "$(TOP)_eco hold_swaps wall %e s peak %M kB" -o $(TOP_ECO)/reports/hold_swaps.resources \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init eco/$(TOP)/hold_swaps.tcl > $(TOP_ECO)/logs/hold_swaps.log 2>&1 \
	  || { tail -n 20 $(TOP_ECO)/logs/hold_swaps.log; exit 1; }
	@grep '^swaps:' $(TOP_ECO)/logs/hold_swaps.log
	@cat $(TOP_ECO)/reports/hold_swaps.resources

eco-top-swaps: $(TOP_ECO)/6_final.odb

# With no swap, the top on the ECO'd tile must be the closed top's database
# This stands in for the sign-off's frozen check, which stops when its start
# equals the final layout (row correlator_eco:frozen of signoff/pending).
TOP_ECO_UNCHANGED = eco/$(TOP)/check_unchanged.sh

eco-top-unchanged: $(TOP_ECO)/reports/hold_swaps.tsv $(TOP_ECO)/6_final.odb eco/$(TOP)/check_unchanged.sh
	$(TOP_ECO_UNCHANGED) $(TOP_ECO)/reports/hold_swaps.tsv $(TOP_ECO_FROZEN)/6_final.odb $(TOP_ECO)/6_final.odb

# The check must reject a database that differs while the table lists no swap.
eco-top-unchanged-negative: $(TOP_ECO)/6_final.odb eco/$(TOP)/check_unchanged.sh
	@mkdir -p $(TOP_ECO)/verif
	@printf 'instance\twas\tnow\tslack_ps\n' > $(TOP_ECO)/verif/no_swaps.tsv
	@if $(TOP_ECO_UNCHANGED) $(TOP_ECO)/verif/no_swaps.tsv $(TOP_ECO_FROZEN)/5_eco4.odb $(TOP_ECO)/6_final.odb \
	    > $(TOP_ECO)/verif/unchanged_negative.log 2>&1; then \
	  echo "eco-top-unchanged-negative: FAIL, the check passed the closed top's 5_eco4 database"; exit 1; \
	elif ! grep -q '^unchanged: FAIL no swap, but' $(TOP_ECO)/verif/unchanged_negative.log; then \
	  cat $(TOP_ECO)/verif/unchanged_negative.log; \
	  echo "eco-top-unchanged-negative: FAIL, the check failed for another reason"; exit 1; \
	else cat $(TOP_ECO)/verif/unchanged_negative.log; \
	  echo "eco-top-unchanged-negative: PASS, the check rejected a database other than the closed top's"; fi

# The stage must swap a top register and leave a tile register and an SRAM pin, naming both.
TOP_ECO_SWAPS_CASE := $(TOP_ECO)/verif/swaps_case

eco-top-swaps-case: $(TOP_ECO)/frozen.odb tests/cases/eco_top_unmendable.tsv eco/$(TOP)/hold_swaps.tcl
	@rm -rf $(TOP_ECO_SWAPS_CASE)
	@mkdir -p $(TOP_ECO_SWAPS_CASE)/reports
	@ln -s $(abspath $(TOP_ECO)/frozen.odb) $(TOP_ECO_SWAPS_CASE)/frozen.odb
	@BLOCK=$(TOP) BUILD_DIR=$(TOP_ECO_SWAPS_CASE) TILE_VIEWS=$(TOP_ECO_TILE)/abstract \
	  HOLD_LISTS=tests/cases/eco_top_unmendable.tsv \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init eco/$(TOP)/hold_swaps.tcl > $(TOP_ECO_SWAPS_CASE).log 2>&1 \
	  || { tail -n 20 $(TOP_ECO_SWAPS_CASE).log; exit 1; }
	@grep -E '^(swaps|report):' $(TOP_ECO_SWAPS_CASE).log
	@if grep -q '^report: top_eco hold_swaps 1$$' $(TOP_ECO_SWAPS_CASE).log && \
	    grep -q '^swaps: NOT MENDED u_tile_4/.*not on a cell of the top' $(TOP_ECO_SWAPS_CASE).log && \
	    grep -q '^swaps: NOT MENDED u_bank_even_7.u_sram.*not a register' $(TOP_ECO_SWAPS_CASE).log; then \
	  echo "eco-top-swaps-case: PASS, one register swapped and the tile and SRAM endpoints named"; \
	else echo "eco-top-swaps-case: FAIL, the stage did not sort the endpoints"; exit 1; fi

# Stream the top GDS again with the ECO'd tile's layout
# The banks have no GDS in the kit and stay outlines, as in the top's final stage.
TOP_ECO_STREAM_VIEWS = $(TOP_ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(TOP_ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef $(TOP_ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(TOP_ECO_PLATFORM)/lef/fakeram7_256x256.lef $(abspath $(TOP_ECO_TILE)/abstract/$(TILE).lef $(TOP_ECO_TILE)/6_final.gds)

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.def $(TOP_ECO)/stamps/tile.hash flow/$(TOP)/stream_gds.py
	@echo "eco-top: stream $@ with $(TOP_ECO_TILE)/6_final.gds"
	@$(TIME) -f "$(TOP)_eco stream wall %e s peak %M kB" -o $(TOP_ECO)/reports/stream.resources \
	  $(TOP_ECO_PYTHON) flow/$(TOP)/stream_gds.py $(TOP_ECO_PLATFORM)/KLayout/asap7.lyt $< $(TOP) $@ $(TOP_ECO_STREAM_VIEWS) \
	  > $(TOP_ECO)/logs/stream.log 2>&1 || { tail -n 20 $(TOP_ECO)/logs/stream.log; exit 1; }
	@grep '^stream:' $(TOP_ECO)/logs/stream.log
	@cat $(TOP_ECO)/reports/stream.resources

eco-top-gds: $(TOP_ECO)/6_final.gds

# Check that the tile cell of the streamed top is the ECO'd tile's layout
TOP_ECO_CHECK_GDS = $(TOP_ECO_PYTHON) eco/$(TOP)/check_tile_gds.py

eco-top-check-gds: $(TOP_ECO)/6_final.gds eco/$(TOP)/check_tile_gds.py
	$(TOP_ECO_CHECK_GDS) $< $(TOP_ECO_TILE)/6_final.gds

# The check must reject the closed top's GDS, which holds the closed tile.
eco-top-check-gds-negative: eco/$(TOP)/check_tile_gds.py
	@mkdir -p $(TOP_ECO)/verif
	@if $(TOP_ECO_CHECK_GDS) $(TOP_ECO_FROZEN)/6_final.gds $(TOP_ECO_TILE)/6_final.gds \
	    > $(TOP_ECO)/verif/tile_gds_negative.log 2>&1; then \
	  echo "eco-top-check-gds-negative: FAIL, the check passed the closed top's GDS"; exit 1; \
	elif ! grep -q '^tile-gds: FAIL $(TILE) in .* differs' $(TOP_ECO)/verif/tile_gds_negative.log; then \
	  tail -n 5 $(TOP_ECO)/verif/tile_gds_negative.log; \
	  echo "eco-top-check-gds-negative: FAIL, the check failed without finding the closed tile"; exit 1; \
	else grep '^tile-gds:' $(TOP_ECO)/verif/tile_gds_negative.log; \
	  echo "eco-top-check-gds-negative: PASS, the check rejected the closed top's GDS"; fi

# Write the top's views against the ECO'd tile's, one corner a session
$(TOP_ECO_VIEWS) &: $(TOP_ECO)/6_final.odb $(TOP_ECO)/stamps/tile.hash eco/$(TOP)/views.tcl eco/$(TOP)/tile_views.tcl \
		flow/$(TOP)/abstract.tcl $(COMMON_TCL) constraints/$(TOP).func.sdc constraints/environment.sdc
	@mkdir -p $(TOP_ECO)/abstract $(TOP_ECO)/logs $(TOP_ECO)/reports
	@for corner in slow typical fast; do \
	  echo "eco-top: abstract $$corner"; \
	  BLOCK=$(TOP) BUILD_DIR=$(TOP_ECO) CORNERS=$$corner TILE_VIEWS=$(TOP_ECO_TILE)/abstract \
	    $(TIME) -f "$(TOP)_eco abstract_$$corner wall %e s peak %M kB" \
	    -o $(TOP_ECO)/reports/abstract_$$corner.resources \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init eco/$(TOP)/views.tcl \
	    > $(TOP_ECO)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 40 $(TOP_ECO)/logs/abstract_$$corner.log; exit 1; }; \
	  grep '^views:' $(TOP_ECO)/logs/abstract_$$corner.log; \
	  cat $(TOP_ECO)/reports/abstract_$$corner.resources; \
	done

eco-top-views: $(TOP_ECO_VIEWS)

# The view check must reject a session that read the closed tile's Liberty.
eco-top-views-negative: tests/cases/eco_top_stray_tile_view.tcl eco/$(TOP)/tile_views.tcl
	@mkdir -p $(TOP_ECO)/verif
	@if TILE_VIEWS=$(TOP_ECO_TILE)/abstract STRAY_LIBERTY=$(TOP_ECO_FROZEN_TILE)/abstract/$(TILE)_fast.lib \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init tests/cases/eco_top_stray_tile_view.tcl \
	    > $(TOP_ECO)/verif/views_negative.log 2>&1; then \
	  echo "eco-top-views-negative: FAIL, the check passed the closed tile's Liberty"; exit 1; \
	elif ! grep -q 'FLW-0985' $(TOP_ECO)/verif/views_negative.log; then \
	  tail -n 5 $(TOP_ECO)/verif/views_negative.log; \
	  echo "eco-top-views-negative: FAIL, the session failed outside the check"; exit 1; \
	else grep -E '^(case|views):|FLW-0985' $(TOP_ECO)/verif/views_negative.log; \
	  echo "eco-top-views-negative: PASS, the check rejected the closed tile's Liberty"; fi

# Load and slack of the tile's count pins in the top, closed top on the closed tile against the top on the ECO'd tile
# Both sides read the closed top's sign-off parasitics, since the swaps change no wire.
COUNT_PARASITICS ?= $(TOP_ECO_FROZEN_SIGNOFF)/parasitics
TOP_ECO_COUNT := $(foreach side,closed eco,$(foreach corner,SS FF,$(TOP_ECO)/reports/count_$(side)_$(corner).tsv))
count_view = $(1)/abstract/$(TILE)_$(if $(filter SS,$(2)),slow,fast).lib

# $(1) side, $(2) corner, $(3) tile Liberty, $(4) top netlist
define count_session
	@echo "eco-top: count pins, $(1) tile at $(2), $(3)"
	@CORNER=$(2) NETLIST=$(4) SPEF=$(COUNT_PARASITICS)/$(2).spef TILE_LIBERTY=$(3) OUT=$@.part \
	  sta -no_splash -exit eco/$(TOP)/count_timing.tcl > $(TOP_ECO)/logs/count_$(1)_$(2).log 2>&1; \
	status=$$?; grep '^count:' $(TOP_ECO)/logs/count_$(1)_$(2).log; \
	[ $$status -eq 0 ] && grep -q '^count: $(2) done' $(TOP_ECO)/logs/count_$(1)_$(2).log \
	  || { tail -n 5 $(TOP_ECO)/logs/count_$(1)_$(2).log; echo "eco-top: FAIL count pins, $(1) tile at $(2)"; exit 1; }
	@mv $@.part $@
endef

$(TOP_ECO)/reports/count_closed_%.tsv: $(TOP_ECO)/frozen.v eco/$(TOP)/count_timing.tcl
	$(call count_session,closed,$*,$(call count_view,$(TOP_ECO_FROZEN_TILE),$*),$(TOP_ECO)/frozen.v)

$(TOP_ECO)/reports/count_eco_%.tsv: $(TOP_ECO)/6_final.v $(TOP_ECO)/stamps/tile.hash eco/$(TOP)/count_timing.tcl
	$(call count_session,eco,$*,$(call count_view,$(TOP_ECO_TILE),$*),$(TOP_ECO)/6_final.v)

eco-top-count: $(TOP_ECO_COUNT) eco/$(TOP)/count_table.py
	$(TOP_ECO_PYTHON) eco/$(TOP)/count_table.py $(TOP_ECO)/reports | tee $(TOP_ECO)/reports/count_pins.txt

# The table must reject a session that lost one count pin.
TOP_ECO_COUNT_NEGATIVE := $(TOP_ECO)/verif/count_negative

eco-top-count-negative: $(TOP_ECO_COUNT) eco/$(TOP)/count_table.py
	@rm -rf $(TOP_ECO_COUNT_NEGATIVE)
	@mkdir -p $(TOP_ECO_COUNT_NEGATIVE)
	@cp $(TOP_ECO_COUNT) $(TOP_ECO_COUNT_NEGATIVE)/
	@sed -i '/^u_tile_3\/count\[5\]\t/d' $(TOP_ECO_COUNT_NEGATIVE)/count_eco_FF.tsv
	@if $(TOP_ECO_PYTHON) eco/$(TOP)/count_table.py $(TOP_ECO_COUNT_NEGATIVE) > $(TOP_ECO_COUNT_NEGATIVE).log 2>&1; then \
	  echo "eco-top-count-negative: FAIL, the table passed a session without u_tile_3/count[5]"; exit 1; \
	elif ! grep -q '^count-table: FAIL .* 63 count pins' $(TOP_ECO_COUNT_NEGATIVE).log; then \
	  tail -n 5 $(TOP_ECO_COUNT_NEGATIVE).log; \
	  echo "eco-top-count-negative: FAIL, the table failed without missing the pin"; exit 1; \
	else cat $(TOP_ECO_COUNT_NEGATIVE).log; \
	  echo "eco-top-count-negative: PASS, the table rejected the session without the pin"; fi

# Flat timing on the ECO'd tile's netlist and parasitics, and the top signed off on it
FLAT_ECO_TOP_SIGNOFF ?= build/signoff/$(TOP)_eco
FLAT_ECO_TOP_NETLIST ?=

flat-timing-eco:
	TILE_SIGNOFF=$(TOP_ECO_TILE_SIGNOFF) TOP_SIGNOFF=$(FLAT_ECO_TOP_SIGNOFF) TOP_NETLIST=$(FLAT_ECO_TOP_NETLIST) \
	  JOBS=$(FLAT_TIMING_JOBS) \
	  OUT=build/flat_timing_eco scripts/run_flat_timing.sh
