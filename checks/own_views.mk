# Timing views against flat timing

.PHONY: check-views-top check-views-tile check-views-damaged check-views-tile-damaged check-views-tile-model

VIEW_CHECKS := $(BUILD)/checks_views
VIEW_CORNERS ?= SS FF TT
VIEWS_TOP_DIR ?= $(TOP)/views
VIEWS_TILE_DIR ?= $(TILE)/views
RELEASE_VIEWS_COMMIT ?= 5345b8e

# Figures of the tile's ports from its own final netlist and parasitics, as its sign-off timed them
define tile_figure_rules
$(VIEW_CHECKS)/lutmm_tile_ports_$(2).tsv: flow/lutmm/flat_views.tcl flow/port_timing.tcl checks/flat/load.tcl \
  constraints/lutmm_tile.func.sdc $(TILE)/final.v $(TILE)/final.spef $(FLAT_LIBRARIES)
	@mkdir -p $(VIEW_CHECKS)
	@env BUILD=$(BUILD) VIEW_LEVEL=lutmm_tile VIEW_CORNER=$(1) VIEW_OUT=$(VIEW_CHECKS) VIEW_LIBERTY=0 \
	  VIEW_DRIVER=$$(VIEW_DRIVER) VIEW_LOAD_FF=$$(VIEW_LOAD_FF) FLAT_LIBS="$$(FLAT_LIBS_$(1))" \
	  $(STA) -threads 2 -no_splash -exit flow/lutmm/flat_views.tcl > $(VIEW_CHECKS)/lutmm_tile_ports_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_CHECKS)/lutmm_tile_ports_$(1).log; exit 1; }
endef
$(eval $(call tile_figure_rules,SS,ss))
$(eval $(call tile_figure_rules,FF,ff))
$(eval $(call tile_figure_rules,TT,tt))

# Compare a level's views with its flat figures at every corner: name, level, late view and early view
# patterns (% for the suffix, early empty for a single view), figures pattern
define view_check_corners
	@mkdir -p $(VIEW_CHECKS)
	@failed=""; for corner in $(VIEW_CORNERS); do \
	  suffix=$$(echo $$corner | tr A-Z a-z); \
	  late=$$(echo '$(3)' | sed "s/%/$$suffix/"); early=$$(echo '$(4)' | sed "s/%/$$suffix/"); \
	  figures=$$(echo '$(5)' | sed "s/%/$$suffix/"); \
	  libraries=$$(printenv FLAT_LIBS_$$corner); log=$(VIEW_CHECKS)/$(1)_$$corner.log; start=$$(date +%s); \
	  env CHECK_LEVEL=$(2) CHECK_CORNER=$$corner CHECK_LATE=$$late CHECK_EARLY=$$early CHECK_FLAT=$$figures \
	    CHECK_OUT=$(VIEW_CHECKS) CHECK_TAG=$(1)_$$corner CHECK_LIBS="$$libraries" \
	    CHECK_DRIVER=$(VIEW_DRIVER) CHECK_LOAD_FF=$(VIEW_LOAD_FF) \
	    $(STA) -threads 1 -no_splash -exit checks/view_check.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^view check: ($(1)_|  [a-z])' $$log | grep -v '^view check:   failing'; \
	  grep -E '^view check:   failing' $$log | head -n 12; \
	  if [ $$status -eq 0 ] && grep -q "^view check: PASS $(1)_$$corner" $$log; then \
	    echo "$(1): $$corner passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$(1): $$corner $$(grep -m1 -E '^view check: FAIL|^Error' $$log || echo "exit $$status without a verdict") (log $$log)"; \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL at$$failed"; exit 1; fi; \
	echo "$(1): PASS at $(VIEW_CORNERS)"
endef

TOP_VIEW_FILES := $(foreach suffix,ss ff tt,$(VIEWS_TOP_DIR)/lutmm_$(suffix).lib $(VIEWS_TOP_DIR)/lutmm_$(suffix)_early.lib)
TOP_FIGURES := $(foreach suffix,ss ff tt,$(TOP)/views/lutmm_ports_$(suffix).tsv)
TILE_FIGURES := $(foreach suffix,ss ff tt,$(VIEW_CHECKS)/lutmm_tile_ports_$(suffix).tsv)

# The top's early and late views against flat timing of both levels
check-views-top: $(TOP_VIEW_FILES) $(TOP_FIGURES) $(FLAT_LIBRARIES)
	$(call view_check_corners,check-views-top,lutmm,$(VIEWS_TOP_DIR)/lutmm_%.lib,$(VIEWS_TOP_DIR)/lutmm_%_early.lib,$(TOP)/views/lutmm_ports_%.tsv)

# The tile's views, which the top's sign-off reads, against the tile's flat timing
# They come from flat timing too (flow/lutmm_tile/timing_views.tcl), but in another session, at the pins'
# slews rather than behind the budgets' driver, and through the view's tables.
check-views-tile: $(foreach suffix,ss ff tt,$(VIEWS_TILE_DIR)/lutmm_tile_$(suffix).lib) $(TILE_FIGURES) $(FLAT_LIBRARIES)
	$(call view_check_corners,check-views-tile,lutmm_tile,$(VIEWS_TILE_DIR)/lutmm_tile_%.lib,,$(VIEW_CHECKS)/lutmm_tile_ports_%.tsv)

# The check must fail on the views of release 1.0, whose clock tree paths leave out the tiles' own
RELEASE_VIEWS := $(VIEW_CHECKS)/release
check-views-damaged: $(TOP_FIGURES) $(FLAT_LIBRARIES)
	@mkdir -p $(RELEASE_VIEWS)
	@for suffix in ss ff tt; do \
	  git show $(RELEASE_VIEWS_COMMIT):views/lutmm_$$suffix.lib > $(RELEASE_VIEWS)/lutmm_$$suffix.lib \
	    || { echo "check-views-damaged: FAIL, no views/lutmm_$$suffix.lib at $(RELEASE_VIEWS_COMMIT)"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory check-views-release > $(RELEASE_VIEWS)/check.log 2>&1; status=$$?; \
	  cat $(RELEASE_VIEWS)/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-views-damaged: FAIL, the check passed the views of release 1.0"; exit 1; fi; \
	  for corner in $(VIEW_CORNERS); do \
	    grep -qE "^view check: FAIL check-views-release_$$corner,.* tree_max" $(VIEW_CHECKS)/check-views-release_$$corner.log \
	      || { echo "check-views-damaged: FAIL, the check did not catch the clock tree path at $$corner"; exit 1; }; \
	  done; \
	  echo "check-views-damaged: PASS, the check failed the views of release 1.0 at $(VIEW_CORNERS), clock tree path included"

.PHONY: check-views-release
check-views-release:
	$(call view_check_corners,check-views-release,lutmm,$(RELEASE_VIEWS)/lutmm_%.lib,,$(TOP)/views/lutmm_ports_%.tsv)

# The check must fail on write_timing_model's views of the tile (flow/lutmm/tile_views.tcl, at SS and FF),
# which the top's flow reads: they hold late clock-to-output arcs only, so their early clock-to-output is
# late, and their clock pin was timed with an ideal edge
check-views-tile-damaged: $(TILE_ABSTRACT)/lutmm_tile_ss.lib $(TILE_ABSTRACT)/lutmm_tile_ff.lib \
  $(VIEW_CHECKS)/lutmm_tile_ports_ss.tsv $(VIEW_CHECKS)/lutmm_tile_ports_ff.tsv $(FLAT_LIBRARIES)
	@mkdir -p $(VIEW_CHECKS)
	@$(MAKE) --no-print-directory check-views-tile-model VIEW_CORNERS="SS FF" > $(VIEW_CHECKS)/tile_model.log 2>&1; status=$$?; \
	  cat $(VIEW_CHECKS)/tile_model.log; \
	  if [ $$status -eq 0 ]; then echo "check-views-tile-damaged: FAIL, the check passed write_timing_model's views"; exit 1; fi; \
	  for corner in SS FF; do \
	    grep -qE "^view check: FAIL check-views-tile-model_$$corner,.* early" $(VIEW_CHECKS)/check-views-tile-model_$$corner.log \
	      || { echo "check-views-tile-damaged: FAIL, the check did not catch the early clock-to-output at $$corner"; exit 1; }; \
	  done; \
	  echo "check-views-tile-damaged: PASS, the check failed write_timing_model's views at SS FF, early clock-to-output included"

check-views-tile-model:
	$(call view_check_corners,check-views-tile-model,lutmm_tile,$(TILE_ABSTRACT)/lutmm_tile_%.lib,,$(VIEW_CHECKS)/lutmm_tile_ports_%.tsv)
