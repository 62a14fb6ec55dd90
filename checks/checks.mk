# Project checks and the CI entry

.PHONY: ci ci-function ci-flow ci-tile-function ci-top-function check-targets check-targets-damaged \
  early-tile early-top check-targets-top signoff signoff-tile signoff-top own-checks \
  signoff-release-tile signoff-release-top release

CI := $(BUILD)/ci
SIGNOFF ?= signoff

# Floorplan and scan targets of the placed tile
check-targets: $(TILE)/detail_place.odb
	@mkdir -p $(BUILD)/checks
	@echo "targets of lutmm_tile"
	@env DESIGN=lutmm_tile DATABASE=$< $(OPENROAD) -no_init -no_splash -exit checks/targets.tcl \
	  > $(BUILD)/checks/targets_tile.log 2>&1; status=$$?; grep '^targets:' $(BUILD)/checks/targets_tile.log; exit $$status

# Floorplan and scan targets of the placed top
check-targets-top: $(TOP)/detail_place.odb $(TILE_LEF)
	@mkdir -p $(BUILD)/checks
	@echo "targets of lutmm"
	@env DESIGN=lutmm DATABASE=$< MACRO_LEFS=$(TILE_LEF) $(OPENROAD) -no_init -no_splash -exit checks/targets.tcl \
	  > $(BUILD)/checks/targets_top.log 2>&1; status=$$?; grep '^targets:' $(BUILD)/checks/targets_top.log; exit $$status

# The same check must fail on a damaged copy
check-targets-damaged: $(TILE)/detail_place.odb
	@mkdir -p $(BUILD)/checks
	@env DATABASE=$< OUTPUT=$(BUILD)/checks/damaged_tile.odb $(OPENROAD) -no_init -no_splash -exit \
	  checks/damage_targets.tcl > $(BUILD)/checks/damage.log 2>&1 || { tail -5 $(BUILD)/checks/damage.log; exit 1; }
	@grep '^damage:' $(BUILD)/checks/damage.log
	@if env DESIGN=lutmm_tile DATABASE=$(BUILD)/checks/damaged_tile.odb $(OPENROAD) -no_init -no_splash -exit \
	  checks/targets.tcl > $(BUILD)/checks/targets_damaged.log 2>&1; then \
	  echo "targets check passed a damaged tile"; exit 1; fi
	@grep 'FAIL' $(BUILD)/checks/targets_damaged.log
	@echo "targets check failed on the damaged tile, as it must"

# Constraints and taps before routing
early-tile: $(TILE)/detail_place.odb
	$(SIGNOFF) run signoff/lutmm_tile.toml --early $< --out $(CI)/early_tile

early-top: $(TOP)/synth/lutmm.v
	$(SIGNOFF) run signoff/lutmm.toml --early $< --out $(CI)/early_top

# Function checks of each level, each in its own folder
ci-tile-function:
	$(SIGNOFF) run signoff/lutmm_tile.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/tile_function

ci-top-function:
	$(SIGNOFF) run signoff/lutmm.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/top_function

ci-function: ci-tile-function ci-top-function

# Flow of the main partition through placement, then the checks that read it
ci-flow: tile-place check-targets check-targets-damaged early-tile early-top check-reset-x check-reset-x-damaged \
  check-spine-bound check-spine-bound-damaged check-clock-gate check-clock-gate-damaged

ci:
	@mkdir -p $(CI)
	@$(MAKE) --no-print-directory ci-function > $(CI)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow THREADS=6 > $(CI)/flow.log 2>&1; flow=$$?; cat $(CI)/flow.log; \
	wait $$function; functions=$$?; cat $(CI)/function.log; \
	echo "ci: flow exit $$flow, function exit $$functions"; \
	test $$flow -eq 0 -a $$functions -eq 0

# Sign-off: every level from the checkout to GDS and views, the sign-off command at each level with its
# figures recorded, then the project's own checks. Every step runs; make fails unless the command says
# SIGNOFF PASS at both levels and every own check passes.
OWN_CHECKS := check-targets check-targets-damaged check-targets-top check-scan-flush-tile check-scan-flush-top \
  check-scan-flush-damaged check-reset-x check-reset-x-damaged check-flat-timing-tile check-flat-clock-tile \
  check-flat-timing-top check-flat-clock-top check-slvt check-spine-bound check-flat-damaged check-clock-gate \
  check-clock-gate-damaged check-view-readback-damaged check-sustained-rtl check-sustained-gate check-sustained-damaged \
  check-views-top check-views-load-damaged check-views-damaged check-views-tile check-views-tile-damaged check-spares \
  check-spares-damaged check-spares-used-damaged check-stall-rtl check-stall-gate check-stall-damaged \
  check-powerup-x check-powerup-x-damaged

signoff-tile: tile
	-$(SIGNOFF) run signoff/lutmm_tile.toml --record

# The released views that [[rebuilt]] compares are built ahead of the run; the hand-off folder, which
# copies sign-off's power figures, follows it
# The synthesized netlist, which sign-off's files.synth names, is named here too
signoff-top: top top-views $(TOP)/synth/lutmm.v \
  $(foreach suffix,ss ff tt,$(BUILD)/handoff_work/lutmm_$(suffix).lib $(BUILD)/handoff_work/lutmm_$(suffix)_early.lib)
	-$(SIGNOFF) run signoff/lutmm.toml --record

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

# With RELEASE=1 (make release), the command's release bars follow at each level, each run in its own
# folder, while the own checks go on beside them
RELEASE ?= 0
RELEASE_OUT := $(BUILD)/signoff_release
RELEASE_LEVELS := $(if $(filter 1,$(RELEASE)),release_lutmm_tile release_lutmm)

signoff-release-tile:
	-$(SIGNOFF) run signoff/lutmm_tile.toml --release -j 4 --out $(RELEASE_OUT)/lutmm_tile

signoff-release-top:
	-$(SIGNOFF) run signoff/lutmm.toml --release -j 6 --out $(RELEASE_OUT)/lutmm

signoff: tile top top-views
	@mkdir -p $(BUILD)/signoff_runs
	@status=0; \
	  $(MAKE) --no-print-directory signoff-tile 2>&1 | tee $(BUILD)/signoff_runs/lutmm_tile.log; \
	  $(MAKE) --no-print-directory signoff-top 2>&1 | tee $(BUILD)/signoff_runs/lutmm.log; \
	  $(MAKE) --no-print-directory handoff 2>&1 | tee $(BUILD)/signoff_runs/handoff.log; \
	  grep -q '^handoff: MANIFEST' $(BUILD)/signoff_runs/handoff.log || { echo "signoff: handoff failed"; status=1; }; \
	  release=""; \
	  if [ "$(RELEASE)" = 1 ]; then \
	    echo "signoff: release runs start at $$(date -u +%H:%M:%S)"; \
	    { $(MAKE) --no-print-directory signoff-release-tile > $(BUILD)/signoff_runs/release_lutmm_tile.log 2>&1; \
	      $(MAKE) --no-print-directory signoff-release-top > $(BUILD)/signoff_runs/release_lutmm.log 2>&1; } & release=$$!; \
	  fi; \
	  $(MAKE) --no-print-directory own-checks 2>&1 | tee $(BUILD)/signoff_runs/own_checks.log; \
	  tail -n 1 $(BUILD)/signoff_runs/own_checks.log | grep -q '^own checks: all passed' || status=1; \
	  if [ -n "$$release" ]; then wait $$release; echo "signoff: release runs ended at $$(date -u +%H:%M:%S)"; fi; \
	  for level in lutmm_tile lutmm $(RELEASE_LEVELS); do \
	    verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' $(BUILD)/signoff_runs/$$level.log | tail -n 1); \
	    echo "signoff: $$level: $${verdict:-no verdict}"; \
	    echo "$$verdict" | grep -q '^SIGNOFF PASS' || status=1; \
	  done; exit $$status

# A release: every level from the checkout, sign-off with its figures recorded, the hand-off, the own checks
# and the release bars at both levels
release:
	@$(MAKE) --no-print-directory signoff RELEASE=1
