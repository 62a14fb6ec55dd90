# Top level rules

.PHONY: top-synth top-tile-views top-floorplan top-place top-picture top-cts top-route top top-views top-bumps

# The top's RTL list stands in design.json at the root, so redefine the synthesis rules that the
# Makefile wrote for designs/lutmm.json; make warns that it overrides their recipes
TOP_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# The spine's pair, half and total sums are each mapped in an ABC run of their own (flow/synth.tcl)
TOP_SYNTH_SETTINGS := SEPARATE_CONES="u_spine.g_pair*.u_pair.column_data* u_spine.g_half*.u_half.pair_data* u_spine.g_half*.u_half.sum_data* u_spine.total_data*"
$(eval $(call synth_rules,lutmm,$(TOP_RTL),lutmm_tile,$(TOP_SYNTH_SETTINGS)))

# Tile views for the top, from the routed tile
# The database is a prerequisite, so that make builds the tile to the end before the top. It was once
# chosen by a wildcard when make read this file, which in a clean checkout found no routed tile and gave
# the top the placed tile's views, with no clock tree (the release run of commit 9984980). For early
# top work, name the placed tile: make top-place TILE_VIEW_ODB=build/lutmm_tile/detail_place.odb
TILE_ABSTRACT := $(BUILD)/lutmm_tile_abstract
TILE_VIEW_ODB ?= $(TILE)/final.odb
TILE_LEF := $(TILE_ABSTRACT)/lutmm_tile.lef
TILE_LATENCY := $(TILE_ABSTRACT)/lutmm_tile_ss.latency
TILE_MODEL_SLOW_LIB := $(TILE_ABSTRACT)/lutmm_tile_ss.lib
TILE_MODEL_FAST_LIB := $(TILE_ABSTRACT)/lutmm_tile_ff.lib

# The top's stages time the tiles with the views from flat timing that sign-off and the hand-off read
# (flow/tile_views.mk). The model writer's views stay for the abstract's LEF and latency record.
TILE_SLOW_LIB ?= $(TILE)/views/lutmm_tile_ss.lib
TILE_FAST_LIB ?= $(TILE)/views/lutmm_tile_ff.lib
TILE_VIEWS := $(TILE_LEF) $(TILE_LATENCY) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)

# Hash the database itself, so that the views follow the tile without make rebuilding the tile.
# The view script refuses a database whose ports don't match the package.
$(TILE_ABSTRACT)/hash: FORCE $(TILE_VIEW_ODB)
	@test -f $(TILE_VIEW_ODB) || { echo "tile views: $(TILE_VIEW_ODB) does not exist yet"; exit 1; }
	$(call content_hash,flow/lutmm/tile_views.tcl flow/kit.tcl constraints/lutmm_tile.func.sdc $(TILE_VIEW_ODB),$(TILE_VIEW_ODB))

define tile_view_rule
$(1): $(TILE_ABSTRACT)/hash $$(SLOW_LIBS) $$(FAST_LIBS)
	@mkdir -p $(TILE_ABSTRACT)/logs
	@echo "$(2) views of lutmm_tile from $(TILE_VIEW_ODB)"
	@env DESIGN=lutmm_tile LEVEL_BUILD=$(TILE) VIEW_ODB=$(TILE_VIEW_ODB) VIEW_DIR=$(TILE_ABSTRACT) VIEW_CORNER=$(2) \
	  $(OPENROAD) -no_init -no_splash -exit flow/lutmm/tile_views.tcl > $(TILE_ABSTRACT)/logs/views_$(2).log 2>&1 \
	  || { tail -20 $(TILE_ABSTRACT)/logs/views_$(2).log; exit 1; }
	@grep '^views:' $(TILE_ABSTRACT)/logs/views_$(2).log
endef
$(eval $(call tile_view_rule,$(TILE_MODEL_SLOW_LIB),slow))
$(eval $(call tile_view_rule,$(TILE_MODEL_FAST_LIB),fast))
$(TILE_LEF) $(TILE_LATENCY): $(TILE_MODEL_SLOW_LIB)

top-tile-views: $(TILE_VIEWS)

# Top stages, with the tile's views added to each corner
TOP_SETTINGS := MIN_LAYER=M2 MAX_LAYER=M7 PLACE_DENSITY=0.60 TILE_LEF=$(TILE_LEF) TILE_VIEW_DIR=$(TILE_ABSTRACT) \
  SLOW_LIBS="$(SLOW_LIBS) $(TILE_SLOW_LIB)" FAST_LIBS="$(FAST_LIBS) $(TILE_FAST_LIB)" \
  TOP_CHAINS=$(call package_value,TOP_CHAINS) TILE_CHAINS=$(call package_value,TILE_CHAINS)

TOP_STAGES := floorplan pins taps grid place detail_place

$(eval $(call stage_rules,lutmm,floorplan,$(TOP)/synth/lutmm.v,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,pins,$(TOP)/floorplan.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,taps,$(TOP)/pins.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,grid,$(TOP)/taps.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,place,$(TOP)/grid.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,detail_place,$(TOP)/place.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,cts,$(TOP)/detail_place.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,global_route,$(TOP)/cts.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,route,$(TOP)/global_route.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,route_repair,$(TOP)/route.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,eco,$(TOP)/route_repair.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,fill,$(TOP)/eco.odb,$(TOP_SETTINGS)))
$(eval $(call stage_rules,lutmm,final,$(TOP)/fill.odb,$(TOP_SETTINGS)))
TOP_STAGES += cts global_route route route_repair eco fill final
$(foreach stage,$(TOP_STAGES),$(eval $(TOP)/$(stage).odb: $(TILE_VIEWS)))

# The top's GDS merges the tile's signed-off layout
$(eval $(call gds_rules,lutmm,-rd macro_lefs=$(TILE_LEF) -rd macro_gds=$(TILE)/final.gds))
$(TOP)/final.gds: $(TILE)/final.gds $(TILE_LEF)

top-floorplan: $(TOP)/grid.odb
top-place: $(TOP)/detail_place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top: $(TOP)/final.gds

# Layout picture of the placed top
runs/lutmm_place.png: $(TOP)/detail_place.odb flow/lutmm/picture_session.tcl flow/lutmm/picture.tcl
	@echo "picture of lutmm"
	@env PICTURE_ODB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/lutmm/picture_session.tcl > $(TOP)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP)/logs/picture.log; exit 1; }
	@grep '^picture:' $(TOP)/logs/picture.log

# Layout picture of the final top
runs/lutmm_final.png: $(TOP)/final.odb flow/lutmm/picture_session.tcl flow/lutmm/picture.tcl
	@echo "picture of the final lutmm"
	@env PICTURE_ODB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/lutmm/picture_session.tcl > $(TOP)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(TOP)/logs/picture_final.log; exit 1; }
	@grep '^picture:' $(TOP)/logs/picture_final.log

top-picture: runs/lutmm_place.png runs/lutmm_final.png

# The top's own views: the abstract here, the early and late Liberty views from flat timing in
# flow/handoff.mk, which knows the flat checks' Liberty
$(TOP)/hash/abstract: FORCE
	$(call content_hash,flow/lutmm/abstract.tcl flow/kit.tcl,lutmm)

$(TOP)/views/lutmm.lef: $(TOP)/hash/abstract $(TOP)/final.odb
	@mkdir -p $(TOP)/views $(TOP)/logs
	@echo "abstract of lutmm"
	@env DESIGN=lutmm LEVEL_BUILD=$(TOP) $(OPENROAD) -no_init -no_splash -exit flow/lutmm/abstract.tcl \
	  > $(TOP)/logs/abstract.log 2>&1 || { tail -20 $(TOP)/logs/abstract.log; exit 1; }

TOP_VIEWS := $(TOP)/views/lutmm.lef $(foreach suffix,ss ff tt,$(TOP)/views/lutmm_$(suffix).lib $(TOP)/views/lutmm_$(suffix)_early.lib)

# The three corners' view sessions run side by side (about 30 minutes and 9 GB each), whatever -j make has
VIEW_JOBS ?= 3
top-views: top
	@$(MAKE) --no-print-directory -j$(VIEW_JOBS) $(TOP_VIEWS)

# Supply feed points for sign-off from the bump map, generated from the top's grid and committed
top-bumps: $(TOP)/grid.odb
	@env FLOW_HOME=$(FLOW_HOME) BUMP_ODB=$< BUMP_TOML=signoff/lutmm.power.toml \
	  $(OPENROAD) -no_init -no_splash -exit flow/lutmm/bumps.tcl > $(TOP)/logs/bumps.log 2>&1 \
	  || { tail -20 $(TOP)/logs/bumps.log; exit 1; }
	@grep '^bumps:' $(TOP)/logs/bumps.log

# The final stage writes the netlist, DEF and parasitics beside its database
$(TILE)/final.v $(TILE)/final.spef $(TILE)/final.def: $(TILE)/final.odb ;
$(TOP)/final.v $(TOP)/final.spef $(TOP)/final.def: $(TOP)/final.odb ;
