# Four-state reset simulation

RESET_X_OUT := $(BUILD)/reset_x
RESET_X_BAD := $(RESET_X_OUT)/bad
RESET_X_PATCH := tests/cases/reset_x_ring_in_ready.patch

.PHONY: reset-x reset-x-bad

reset-x:
	python3 scripts/reset_x.py --out $(RESET_X_OUT)/design

# The patch removes the reset of ring_in_ready in a copy of the RTL. The
# target passes only when the check fails on that copy and names the port.
reset-x-bad:
	rm -rf $(RESET_X_BAD)
	mkdir -p $(RESET_X_BAD)
	cp -r design.json rtl $(RESET_X_BAD)/
	patch --directory=$(RESET_X_BAD) --strip=1 --forward --no-backup-if-mismatch < $(RESET_X_PATCH)
	@python3 scripts/reset_x.py --root $(RESET_X_BAD) --out $(RESET_X_BAD)/run | tee $(RESET_X_BAD)/run.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ]; then \
	  echo "reset-x-bad: FAIL, the check should fail on the patched RTL (exit 1), exit $$status"; exit 1; \
	fi; \
	if ! grep -q '^RESET-X FAIL:.*ring_in_ready' $(RESET_X_BAD)/run.log; then \
	  echo "reset-x-bad: FAIL, the failure does not name ring_in_ready"; exit 1; \
	fi; \
	echo "reset-x-bad: PASS, the check fails on the patched RTL and names ring_in_ready"
