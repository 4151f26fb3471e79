# Directed tests of the mutation survivors

# Each test must pass on the RTL and fail on a copy of the RTL that carries
# the mutant it was written for. Entries are the sign-off's mutant number,
# the mutant and the test.
SURVIVORS := tests/survivors/run_survivors.sh
SURVIVOR_MUTANTS := 0:shadow_bit29_low:accumulator_range 21:header_count_bit14_low:long_window_header \
	98:window_closed_cleared:window_gap 104:length_before_take:length_handshake

.PHONY: check-survivors check-survivors-negative

check-survivors:
	$(SURVIVORS)

# A status of 1 is a failing test. Any other failure means that the test could
# not be built or judged, which rejects nothing.
check-survivors-negative:
	@failed=0; \
	for entry in $(SURVIVOR_MUTANTS); do \
	  number=$${entry%%:*}; rest=$${entry#*:}; mutant=$${rest%%:*}; test=$${rest#*:}; \
	  copy=build/verif/survivors/mutants/$$mutant; \
	  python3 tests/cases/survivor_mutants.py $$mutant rtl $$copy || exit 1; \
	  status=0; \
	  RTL=$$copy BUILD=build/verif/survivors_negative/$$mutant TESTS=$$test $(SURVIVORS) || status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "check-survivors-negative: PASS, $$test rejected survivor $$number ($$mutant)"; \
	  elif [ $$status -eq 0 ]; then \
	    echo "check-survivors-negative: FAIL, $$test passed survivor $$number ($$mutant)"; failed=1; \
	  else \
	    echo "check-survivors-negative: FAIL, $$test could not run on survivor $$number ($$mutant)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
