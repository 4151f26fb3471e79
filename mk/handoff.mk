# Hand-off views of both levels

HANDOFF := build/handoff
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

# Collect GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of each level
.PHONY: handoff
handoff: $(TILE_ABSTRACT) $(TOP_VIEWS) build/$(TILE)/6_final.odb build/$(TOP)/6_final.odb
	@rm -rf $(HANDOFF)
	@for block in $(TILE) $(TOP); do \
	  out=$(HANDOFF)/$$block; mkdir -p $$out; \
	  cp build/$$block/6_final.gds $$out/$$block.gds; \
	  cp build/$$block/6_final.v $$out/$$block.v; \
	  cp build/$$block/6_final.spef $$out/$$block.spef; \
	  cp build/$$block/abstract/$$block.lef $$out/; \
	  for corner in slow typical fast; do cp build/$$block/abstract/$${block}_$$corner.lib $$out/; done; \
	  cp constraints/$$block.func.sdc constraints/$$block.shift.sdc constraints/$$block.pins $$out/; \
	done
	@cp constraints/environment.sdc $(HANDOFF)/$(TOP)/
	@cp constraints/environment.sdc constraints/$(TILE).ports.sdc $(HANDOFF)/$(TILE)/
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
