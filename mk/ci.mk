# Continuous integration

.PHONY: ci

ci:
	bash scripts/ci_steps.sh
