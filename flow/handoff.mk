# Hand-off rules

.PHONY: handoff check-view-readback check-view-readback-damaged

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
# Runs that the manifest names: the build's own, unless a release run names itself
HANDOFF_TOP_RUN ?= top-13
HANDOFF_TILE_RUN ?= tile-13
READBACK_THREADS ?= 2

# The top's early and late views, a flat session a corner: corner, suffix
# The session times both levels' final netlists with their parasitics (checks/flat/load.tcl) at the
# budgets' driver and load, writes every port's figures and the two views from them. It names the flow's
# files, since load.tcl would otherwise take sign-off's exports where a run has left them, and the views
# must not depend on whether sign-off ran first. The Liberty copies are order-only and their script is in
# the hash, so that a checkout laid anew over a kept build folder does not rebuild the views by its dates.
VIEW_THREADS ?= 3
VIEW_DRIVER ?= BUFx4_ASAP7_75t_R
VIEW_LOAD_FF ?= 5.0
$(TOP)/hash/flat_views: FORCE
	$(call content_hash,flow/lutmm/flat_views.tcl flow/port_timing.tcl checks/flat/load.tcl checks/flat/clock_gate_arc.awk constraints/lutmm.func.sdc,$(VIEW_DRIVER) $(VIEW_LOAD_FF))

define flat_view_rules
$(TOP)/views/lutmm_$(2).lib: $(TOP)/hash/flat_views $(TOP)/final.v $(TOP)/final.spef $(TILE)/final.v $(TILE)/final.spef \
  | $(FLAT_LIBRARIES)
	@mkdir -p $(TOP)/views $(TOP)/logs
	@echo "$(1) views of lutmm from flat timing"
	@start=$$$$(date +%s); env BUILD=$(BUILD) VIEW_LEVEL=lutmm VIEW_CORNER=$(1) VIEW_OUT=$(TOP)/views VIEW_LIBERTY=1 \
	  LUTMM_NETLIST=$(TOP)/final.v LUTMM_SPEF=$(TOP)/final.spef LUTMM_TILE_NETLIST=$(TILE)/final.v \
	  LUTMM_TILE_SPEF=$(TILE)/final.spef \
	  VIEW_DRIVER=$(VIEW_DRIVER) VIEW_LOAD_FF=$(VIEW_LOAD_FF) FLAT_LIBS="$$(FLAT_LIBS_$(1))" \
	  $(STA) -threads $(VIEW_THREADS) -no_splash -exit flow/lutmm/flat_views.tcl > $(TOP)/logs/flat_views_$(1).log 2>&1 \
	  || { tail -20 $(TOP)/logs/flat_views_$(1).log; exit 1; }; \
	  grep -q '^views: PASS' $(TOP)/logs/flat_views_$(1).log || { tail -20 $(TOP)/logs/flat_views_$(1).log; exit 1; }; \
	  echo "$(1) views of lutmm written in $$$$(( $$$$(date +%s) - start )) s"

$(TOP)/views/lutmm_$(2)_early.lib $(TOP)/views/lutmm_ports_$(2).tsv: $(TOP)/views/lutmm_$(2).lib ;
endef
$(eval $(call flat_view_rules,SS,ss))
$(eval $(call flat_view_rules,FF,ff))
$(eval $(call flat_view_rules,TT,tt))

# Leakage at a corner and the Liberty views that carry it: corner, suffix, libraries' variable
# The tile's leakage goes into its view first, so that the top's report counts each tile from that view.
define leakage_rules
$(HANDOFF_WORK)/lutmm_tile_$(2).leakage: $(TILE)/final.odb $(TILE)/final.spef flow/leakage.tcl flow/kit.tcl $$($(3)_LIBS)
	@mkdir -p $(HANDOFF_WORK)/logs
	@env DESIGN=lutmm_tile LEVEL_BUILD=$(TILE) POWER_CORNER=$(1) POWER_OUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/leakage.tcl > $(HANDOFF_WORK)/logs/leakage_lutmm_tile_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/leakage_lutmm_tile_$(2).log; exit 1; }
	@grep '^leakage:' $(HANDOFF_WORK)/logs/leakage_lutmm_tile_$(2).log

$(HANDOFF_WORK)/lutmm_tile_$(2).lib: $(TILE)/views/lutmm_tile_$(2).lib $(HANDOFF_WORK)/lutmm_tile_$(2).leakage flow/handoff.py
	@$(PYTHON_EXE) flow/handoff.py liberty --view $$< --leakage $(HANDOFF_WORK)/lutmm_tile_$(2).leakage --out $$@

$(HANDOFF_WORK)/lutmm_$(2).leakage: $(TOP)/final.odb $(TOP)/final.spef flow/leakage.tcl flow/kit.tcl $$($(3)_LIBS) \
  $(HANDOFF_WORK)/lutmm_tile_$(2).lib
	@env DESIGN=lutmm LEVEL_BUILD=$(TOP) POWER_CORNER=$(1) POWER_OUT=$$@ \
	  $(3)_LIBS="$$($(3)_LIBS) $(HANDOFF_WORK)/lutmm_tile_$(2).lib" \
	  $(OPENROAD) -no_init -no_splash -exit flow/leakage.tcl > $(HANDOFF_WORK)/logs/leakage_lutmm_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/leakage_lutmm_$(2).log; exit 1; }
	@grep '^leakage:' $(HANDOFF_WORK)/logs/leakage_lutmm_$(2).log

$(HANDOFF_WORK)/lutmm_$(2).lib: $(TOP)/views/lutmm_$(2).lib $(HANDOFF_WORK)/lutmm_$(2).leakage flow/handoff.py \
  $(TOP)/views/lutmm.lef
	@$(PYTHON_EXE) flow/handoff.py liberty --view $$< --leakage $(HANDOFF_WORK)/lutmm_$(2).leakage \
	  --block-leakage $(HANDOFF_WORK)/lutmm_tile_$(2).leakage --abstract $(TOP)/views/lutmm.lef --out $$@

$(HANDOFF_WORK)/lutmm_$(2)_early.lib: $(TOP)/views/lutmm_$(2)_early.lib $(HANDOFF_WORK)/lutmm_$(2).leakage flow/handoff.py \
  $(TOP)/views/lutmm.lef
	@$(PYTHON_EXE) flow/handoff.py liberty --view $$< --leakage $(HANDOFF_WORK)/lutmm_$(2).leakage \
	  --block-leakage $(HANDOFF_WORK)/lutmm_tile_$(2).leakage --abstract $(TOP)/views/lutmm.lef --out $$@
endef
$(eval $(call leakage_rules,slow,ss,SLOW))
$(eval $(call leakage_rules,fast,ff,FAST))
$(eval $(call leakage_rules,typical,tt,TYPICAL))

# Spare lists of each level from its final database, with the spares that a fix used marked, kept only
# when the spares check passes
$(HANDOFF_WORK)/lutmm_tile_spares.tsv: $(TILE)/final.odb checks/spares.tcl flow/spares.json $(SLOW_LIBS) \
  $(SPARES_USED_lutmm_tile)
	$(call spares_check,lutmm_tile,$<,$(HANDOFF_WORK)/spares,$(SPARES_USED_lutmm_tile))
	@cp $(HANDOFF_WORK)/spares/lutmm_tile_spares.tsv $@

$(HANDOFF_WORK)/lutmm_spares.tsv: $(TOP)/final.odb checks/spares.tcl flow/spares.json $(SLOW_LIBS) $(SPARES_USED_lutmm)
	$(call spares_check,lutmm,$<,$(HANDOFF_WORK)/spares,$(SPARES_USED_lutmm))
	@cp $(HANDOFF_WORK)/spares/lutmm_spares.tsv $@

HANDOFF_SOURCES := $(TOP)/final.gds $(TOP)/views/lutmm.lef $(TOP)/final.v $(TOP)/final.spef \
  $(TILE)/final.gds $(TILE)/views/lutmm_tile.lef $(TILE)/final.v $(TILE)/final.spef \
  $(HANDOFF_WORK)/lutmm_tile_spares.tsv $(HANDOFF_WORK)/lutmm_spares.tsv \
  $(foreach level,lutmm lutmm_tile,$(foreach suffix,ss ff tt,$(HANDOFF_WORK)/$(level)_$(suffix).lib)) \
  $(foreach suffix,ss ff tt,$(HANDOFF_WORK)/lutmm_$(suffix)_early.lib) \
  $(foreach level,lutmm lutmm_tile,$(foreach mode,func shift,constraints/$(level).$(mode).sdc))

# Read-back of a folder's views in sta: level, folder, output folder, corners (all three by default)
view_readback = env READBACK_DIR=$(2) READBACK_LEVEL=$(1) READBACK_OUT=$(3) READBACK_THREADS=$(READBACK_THREADS) \
  READBACK_ARCS=$(if $(filter lutmm,$(1)),0,1) \
  READBACK_CORNERS="$(or $(4),SS FF TT)" \
  READBACK_LIBS_SS="$(FLAT_LIBS_SS)" READBACK_LIBS_FF="$(FLAT_LIBS_FF)" READBACK_LIBS_TT="$(FLAT_LIBS_TT)" STA=$(STA) \
  $(STA) -no_splash -exit checks/view_readback.tcl

# Write the folder, read its views back, then list every file with its checksum
# The manifest comes last, so that a folder whose views fail the read-back has none.
handoff: $(HANDOFF_SOURCES) $(FLAT_LIBRARIES) runs/power_corners.csv
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)/readback
	@$(PYTHON_EXE) flow/handoff.py folder --build $(BUILD) --work $(HANDOFF_WORK) --out $(HANDOFF) \
	  --top-run "$(HANDOFF_TOP_RUN)" --tile-run "$(HANDOFF_TILE_RUN)"
	$(call run_check,$(HANDOFF_WORK)/readback/lutmm.log,view readback,$(call view_readback,lutmm,$(HANDOFF),$(HANDOFF_WORK)/readback))
	$(call run_check,$(HANDOFF_WORK)/readback/lutmm_tile.log,view readback,$(call view_readback,lutmm_tile,$(HANDOFF),$(HANDOFF_WORK)/readback))
	@cat $(HANDOFF_WORK)/readback/readback_lutmm.rpt $(HANDOFF_WORK)/readback/readback_lutmm_tile.rpt > $(HANDOFF)/readback.rpt
	@$(PYTHON_EXE) flow/handoff.py manifest --build $(BUILD) --work $(HANDOFF_WORK) --out $(HANDOFF) \
	  --top-run "$(HANDOFF_TOP_RUN)" --tile-run "$(HANDOFF_TILE_RUN)"

# Read back the views of a hand-off folder as it stands, for example one that was copied elsewhere
VIEW_READBACK_DIR ?= $(HANDOFF)
check-view-readback: $(FLAT_LIBRARIES)
	$(call run_check,$(HANDOFF_WORK)/check/lutmm.log,view readback,$(call view_readback,lutmm,$(VIEW_READBACK_DIR),$(HANDOFF_WORK)/check))
	$(call run_check,$(HANDOFF_WORK)/check/lutmm_tile.log,view readback,$(call view_readback,lutmm_tile,$(VIEW_READBACK_DIR),$(HANDOFF_WORK)/check))

# Copy the folder as links, so that one file of a case can be replaced
READBACK_DAMAGED := $(HANDOFF_WORK)/damaged
define damaged_folder
	@test -f $(HANDOFF)/power.csv -a -d $(HANDOFF)/lutmm -a -d $(HANDOFF)/lutmm_tile || \
	  { echo "check-view-readback-damaged: FAIL, no hand-off folder at $(HANDOFF) to damage (make handoff)"; exit 1; }
	@rm -rf $(READBACK_DAMAGED)/$(1)
	@mkdir -p $(READBACK_DAMAGED)/$(1)/lutmm $(READBACK_DAMAGED)/$(1)/lutmm_tile
	@for file in $(HANDOFF)/power.csv $(HANDOFF)/lutmm/* $(HANDOFF)/lutmm_tile/*; do \
	  ln -s $$(realpath $$file) $(READBACK_DAMAGED)/$(1)/$${file#$(HANDOFF)/}; done
	@rm $(READBACK_DAMAGED)/$(1)/lutmm/$(2)
endef

# The read-back must fail on a view with one pin removed, on a cut view and on a missing corner
check-view-readback-damaged: $(FLAT_LIBRARIES)
	$(call damaged_folder,pin,lutmm_ss.lib)
	@awk '/^    pin\("act_ready"\) \{/ { skip = 1 } skip && /^    \}$$/ { skip = 0; next } !skip' \
	  $(HANDOFF)/lutmm/lutmm_ss.lib > $(READBACK_DAMAGED)/pin/lutmm/lutmm_ss.lib
	@! grep -q 'pin("act_ready")' $(READBACK_DAMAGED)/pin/lutmm/lutmm_ss.lib
	$(call expect_flat_failure,readback-pin,FAIL .*signal pins and the abstract,\
	  $(call view_readback,lutmm,$(READBACK_DAMAGED)/pin,$(READBACK_DAMAGED)/pin/out,SS))
	$(call damaged_folder,cut,lutmm_ff.lib)
	@head -c 1000000 $(HANDOFF)/lutmm/lutmm_ff.lib > $(READBACK_DAMAGED)/cut/lutmm/lutmm_ff.lib
	$(call expect_flat_failure,readback-cut,FAIL .*does not parse,\
	  $(call view_readback,lutmm,$(READBACK_DAMAGED)/cut,$(READBACK_DAMAGED)/cut/out,FF))
	$(call damaged_folder,corner,lutmm_tt.lib)
	$(call expect_flat_failure,readback-corner,FAIL .*missing TT view,\
	  $(call view_readback,lutmm,$(READBACK_DAMAGED)/corner,$(READBACK_DAMAGED)/corner/out))
	@echo "check-view-readback-damaged: PASS, every damaged folder failed"
