# Final database checks

# The databases and netlists are named rather than made, so that a check
# never starts a stage of the flow.
FINAL_TILE_DATABASE ?= build/$(TILE)/6_final.odb
FINAL_TOP_DATABASE ?= build/$(TOP)/6_final.odb
FINAL_TILE_NETLIST ?= build/$(TILE)/6_final.v
FINAL_TOP_NETLIST ?= build/$(TOP)/6_final.v
FINAL_SCRATCH := build/verif/check_final
FINAL_NEGATIVE := $(FINAL_SCRATCH)/negative

FINAL_CHECK := OPENROAD=$(OPENROAD) $(OPENROAD) -threads 2 -exit -no_init scripts/check_final.tcl
FINAL_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef)
LOOP_CHECK := python3 scripts/check_loop_latency.py --lef $(FINAL_LEFS)
EDIT_DATABASE := $(OPENROAD) -threads 2 -exit -no_init

.PHONY: check-final check-final-tile check-final-top check-loop check-final-negative

check-final: check-final-tile check-final-top check-loop

check-final-tile:
	@mkdir -p $(FINAL_SCRATCH)/$(TILE)
	BLOCK=$(TILE) DATABASE=$(FINAL_TILE_DATABASE) BUILD_DIR=$(FINAL_SCRATCH)/$(TILE) $(FINAL_CHECK)

check-final-top:
	@mkdir -p $(FINAL_SCRATCH)/$(TOP)
	BLOCK=$(TOP) DATABASE=$(FINAL_TOP_DATABASE) BUILD_DIR=$(FINAL_SCRATCH)/$(TOP) $(FINAL_CHECK)

check-loop:
	$(LOOP_CHECK) --top $(FINAL_TOP_NETLIST) --tile $(FINAL_TILE_NETLIST)

# Expect a named check to fail in a log
# $(1) log, $(2) pattern after "check: FAIL ", $(3) what the bad input holds
define expect_failure
	@if grep -q "^check: FAIL $(2)" $(1); then \
	  echo "check-final-negative: PASS, the check rejected $(3)"; \
	else \
	  echo "check-final-negative: FAIL, the check passed $(3), see $(1)"; exit 1; \
	fi
endef

# Each case runs only the checks that its fault concerns, and a run that
# stops early leaves no FAIL line for its check, so the case fails.
check-final-negative:
	@mkdir -p $(FINAL_NEGATIVE)

	@echo "check-final-negative: tile with every cell on SLVT"
	BLOCK=$(TILE) DATABASE=$(FINAL_TILE_DATABASE) BAD_DATABASE=$(FINAL_NEGATIVE)/tile_slvt.odb \
	  $(EDIT_DATABASE) tests/cases/final_slvt_swap.tcl > $(FINAL_NEGATIVE)/tile_slvt_edit.log 2>&1
	-BLOCK=$(TILE) DATABASE=$(FINAL_NEGATIVE)/tile_slvt.odb BUILD_DIR=$(FINAL_NEGATIVE)/tile_slvt CHECKS=slvt \
	  $(FINAL_CHECK) > $(FINAL_NEGATIVE)/tile_slvt.log 2>&1
	$(call expect_failure,$(FINAL_NEGATIVE)/tile_slvt.log,slvt:,a tile with every cell on SLVT)

	@echo "check-final-negative: tile with its cells at 70% of the core"
	BLOCK=$(TILE) DATABASE=$(FINAL_TILE_DATABASE) BAD_DATABASE=$(FINAL_NEGATIVE)/tile_crowded.odb \
	  $(EDIT_DATABASE) tests/cases/final_tile_crowded.tcl > $(FINAL_NEGATIVE)/tile_crowded_edit.log 2>&1
	-BLOCK=$(TILE) DATABASE=$(FINAL_NEGATIVE)/tile_crowded.odb BUILD_DIR=$(FINAL_NEGATIVE)/tile_crowded \
	  CHECKS=utilization $(FINAL_CHECK) > $(FINAL_NEGATIVE)/tile_crowded.log 2>&1
	$(call expect_failure,$(FINAL_NEGATIVE)/tile_crowded.log,utilization:,a tile at 70% utilization)

	@echo "check-final-negative: tile timing views 100 ps late"
	python3 tests/cases/shift_clock_views.py build/$(TILE)/abstract $(FINAL_NEGATIVE)/late_views 100
	-BLOCK=$(TILE) DATABASE=$(FINAL_TILE_DATABASE) BUILD_DIR=$(FINAL_NEGATIVE)/late_views_check CHECKS=clocks \
	  ABSTRACT_DIR=$(FINAL_NEGATIVE)/late_views $(FINAL_CHECK) > $(FINAL_NEGATIVE)/late_views.log 2>&1
	$(call expect_failure,$(FINAL_NEGATIVE)/late_views.log,tile_insertion_slow:,timing views whose clock tree window is 100 ps late)

	@echo "check-final-negative: top reading tile views 100 ps late"
	-BLOCK=$(TOP) DATABASE=$(FINAL_TOP_DATABASE) BUILD_DIR=$(FINAL_NEGATIVE)/late_views_top CHECKS=clocks \
	  ABSTRACT_DIR=$(FINAL_NEGATIVE)/late_views $(FINAL_CHECK) > $(FINAL_NEGATIVE)/late_views_top.log 2>&1
	$(call expect_failure,$(FINAL_NEGATIVE)/late_views_top.log,tile_clock_slow:,tiles whose registers sit 100 ps later behind their clock pins)

	@echo "check-final-negative: top with a wide channel, a wire in the keep-out and a square die"
	BLOCK=$(TOP) DATABASE=$(FINAL_TOP_DATABASE) BAD_DATABASE=$(FINAL_NEGATIVE)/top_defects.odb \
	  $(EDIT_DATABASE) tests/cases/final_top_defects.tcl > $(FINAL_NEGATIVE)/top_defects_edit.log 2>&1
	-BLOCK=$(TOP) DATABASE=$(FINAL_NEGATIVE)/top_defects.odb BUILD_DIR=$(FINAL_NEGATIVE)/top_defects \
	  CHECKS="aspect floorplan" $(FINAL_CHECK) > $(FINAL_NEGATIVE)/top_defects.log 2>&1
	$(call expect_failure,$(FINAL_NEGATIVE)/top_defects.log,channels:,a tile moved 5 um east)
	$(call expect_failure,$(FINAL_NEGATIVE)/top_defects.log,keepout_routing:,a wire through the keep-out)
	$(call expect_failure,$(FINAL_NEGATIVE)/top_defects.log,aspect:,a square die)
	@rm -f $(FINAL_NEGATIVE)/top_defects.odb

	@echo "check-final-negative: history loop with one register more, one less and four more"
	python3 tests/cases/loop_stages.py $(FINAL_TILE_NETLIST) $(FINAL_NEGATIVE)/tile_extra.v --extra 1
	python3 tests/cases/loop_stages.py $(FINAL_TILE_NETLIST) $(FINAL_NEGATIVE)/tile_fewer.v --remove
	python3 tests/cases/loop_stages.py $(FINAL_TILE_NETLIST) $(FINAL_NEGATIVE)/tile_longer.v --extra 4
	-$(LOOP_CHECK) --top $(FINAL_TOP_NETLIST) --tile $(FINAL_NEGATIVE)/tile_extra.v > $(FINAL_NEGATIVE)/loop_extra.log 2>&1
	-$(LOOP_CHECK) --top $(FINAL_TOP_NETLIST) --tile $(FINAL_NEGATIVE)/tile_fewer.v > $(FINAL_NEGATIVE)/loop_fewer.log 2>&1
	-$(LOOP_CHECK) --top $(FINAL_TOP_NETLIST) --tile $(FINAL_NEGATIVE)/tile_longer.v > $(FINAL_NEGATIVE)/loop_longer.log 2>&1
	$(call expect_failure,$(FINAL_NEGATIVE)/loop_extra.log,loop_latency: 6 cycles.*even,a loop of 6 cycles)
	$(call expect_failure,$(FINAL_NEGATIVE)/loop_fewer.log,loop_latency: 4 cycles.*even,a loop of 4 cycles)
	$(call expect_failure,$(FINAL_NEGATIVE)/loop_longer.log,loop_latency: 9 cycles.*over,a loop of 9 cycles)
