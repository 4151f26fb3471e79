# Sign-off of every level from a clean checkout
.PHONY: signoff
signoff:
	scripts/run_signoff.sh
