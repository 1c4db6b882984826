# Continuous integration

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-flow ci-early ci-floorplan

ci:
	bash scripts/ci_steps.sh

ci-function:
	signoff run signoff/rse_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/top-function
	signoff run signoff/rse_slice.toml --only lock,design,bench,mutants --out $(CI_OUT)/slice-function
