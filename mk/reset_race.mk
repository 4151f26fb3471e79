# Core and ring resets released together

# The ring side powers up in mid-transfer, and the core must take no
# configuration from it before the ring reset has acted.
.PHONY: reset-race

reset-race:
	tests/reset_race/run_reset_race.sh
