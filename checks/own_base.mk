# The rebuilt base against release 1.2's record

.PHONY: check-base check-base-damaged base-record

BASE_RECORD := checks/base/release-1.2.sha256
BASE_CHECKS := $(BUILD)/checks_base

# Compare the base's layouts and views with release 1.2's
check-base:
	$(call run_check,$(BASE_CHECKS)/base.log,base, \
	  $(PYTHON_EXE) checks/base_check.py $(BASE_RECORD) $(BASE))

# The check must fail on a record with one digest changed
check-base-damaged:
	@mkdir -p $(BASE_CHECKS)
	@awk '!done && /^[0-9a-f]/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } { print }' \
	  $(BASE_RECORD) > $(BASE_CHECKS)/damaged.sha256
	@cmp -s $(BASE_RECORD) $(BASE_CHECKS)/damaged.sha256 && { echo "base, damaged record: FAIL, the damage did not apply"; exit 1; } || true
	$(call expect_sim_failure,$(BASE_CHECKS)/damaged.log,base, \
	  $(PYTHON_EXE) checks/base_check.py $(BASE_CHECKS)/damaged.sha256 $(BASE),one digest changed)

# Write the record from a release run's build folder
base-record:
	@test -n "$(BASE_RECORD_FROM)" || { echo "base-record: name the folder, BASE_RECORD_FROM=..."; exit 1; }
	$(PYTHON_EXE) checks/base_check.py $(BASE_RECORD) $(BASE_RECORD_FROM) --write
