# Full build and sign-off of both levels

.PHONY: signoff handoff

# Every level to GDS, the sign-off command on each, and the project's
# own scripts. Each step runs even when an earlier one fails, and the
# target fails if any did.
signoff:
	bash scripts/signoff_steps.sh
