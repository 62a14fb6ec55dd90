# Coaming-LUTMM build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
BUILD ?= build
THREADS ?= 8

export FLOW_HOME THREADS

.PHONY: all tile tile-synth tile-place tile-views tile-pictures top-synth FORCE
all: tile

# kit Liberty at the slow and fast corners, LVT first, unpacked once
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM
KIT := $(BUILD)/kit
corner_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT)/lib/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib INVBUF_$(vt)_$(1)_nldm_220122.lib OA_$(vt)_$(1)_nldm_211120.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib SEQ_$(vt)_$(1)_nldm_220123.lib))
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS

$(KIT)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(LIB_SOURCE)/$*.lib.gz ]; then gunzip -c $(LIB_SOURCE)/$*.lib.gz > $@; else cp $(LIB_SOURCE)/$*.lib $@; fi

# Rewrite a stage's hash only when the content of its inputs or settings changes, so that make reruns on content, not dates
define content_hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F) changed"; fi
endef

# RTL files of a level, as its design description lists them
design_files = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null)
package_value = $(shell sed -n 's/.*localparam int $(1) = \([0-9]*\);.*/\1/p' rtl/lutmm_pkg.sv)

# synthesis of a level: level, RTL files, black boxes, settings
define synth_rules
$(BUILD)/$(1)/hash/synth: FORCE
	$$(call content_hash,$(2) flow/synth.tcl,833 $(3) $(4) $$(notdir $$(SLOW_LIBS)))

# A netlist equal to the last one is kept with its date, so that the stages behind it don't run again
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/hash/synth $$(SLOW_LIBS)
	@rm -rf $$(@D).new
	@mkdir -p $$(@D).new $$(@D) $(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	@env DESIGN=$(1) OUT=$$(@D).new RTL_FILES="$(2)" BLACKBOXES="$(3)" SYNTH_PERIOD_PS=833 $(4) \
	  ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script \
	  $(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@if cmp -s $$(@D).new/$(1).v $$@; then \
	  rm $$(@D).new/$(1).v; touch -r $$@ $(BUILD)/$(1)/hash/synth; echo "synthesis of $(1): netlist unchanged"; fi
	@cp -p $$(@D).new/* $$(@D)/ && rm -rf $$(@D).new
	@cat $$(@D)/summary.rpt
endef

# one OpenROAD stage: level, stage, previous checkpoint, settings
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
sourced_scripts = $(shell [ -f $(1) ] && sed -n 's/^source \(flow\/[^ ]*\)$$/\1/p' $(1))
stage_data = $(if $(filter place,$(1)),flow/spares.json)
define stage_rules
$(BUILD)/$(1)/hash/$(2): FORCE
	$$(call content_hash,$(call stage_script,$(1),$(2)) $(call sourced_scripts,$(call stage_script,$(1),$(2))) $(call stage_data,$(2)) constraints/$(1).func.sdc,$(4))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/hash/$(2) $(3) $$(SLOW_LIBS) $$(FAST_LIBS)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(1)"
	@env DESIGN=$(1) LEVEL_BUILD=$(BUILD)/$(1) $(4) \
	  $(OPENROAD) -no_init -no_splash -exit $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^(floorplan|scan|pins|checkpoint|worst|tns|Design area|==)' $(BUILD)/$(1)/logs/$(2).log || true
endef

# tile
TILE := $(BUILD)/lutmm_tile
TILE_RTL ?= $(call design_files,lutmm_tile)
TILE_SETTINGS := MIN_LAYER=M2 MAX_LAYER=M6 PLACE_DENSITY=0.62 SCAN_CHAINS=$(call package_value,TILE_CHAINS) SCAN_FROM_TOP=1

$(eval $(call synth_rules,lutmm_tile,$(TILE_RTL),))
$(eval $(call stage_rules,lutmm_tile,floorplan,$(TILE)/synth/lutmm_tile.v,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,pins,$(TILE)/floorplan.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,taps,$(TILE)/pins.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,grid,$(TILE)/taps.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,place,$(TILE)/grid.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,detail_place,$(TILE)/place.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,cts,$(TILE)/detail_place.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,global_route,$(TILE)/cts.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,route,$(TILE)/global_route.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,route_repair,$(TILE)/route.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,fill,$(TILE)/route_repair.odb,$(TILE_SETTINGS)))
$(eval $(call stage_rules,lutmm_tile,final,$(TILE)/fill.odb,$(TILE_SETTINGS)))

tile-synth: $(TILE)/synth/lutmm_tile.v
tile-place: $(TILE)/detail_place.odb
tile: $(TILE)/final.odb

# GDS of a level: level, options for hardened blocks
define gds_rules
$(BUILD)/$(1)/hash/gds: FORCE
	$$(call content_hash,flow/gds.py,$(1) $(2))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/hash/gds $(BUILD)/$(1)/final.odb
	@echo "gds of $(1)"
	@env FLOW_HOME=$(FLOW_HOME) $(KLAYOUT) -zz -r flow/gds.py -rd design=$(1) $(2) \
	  -rd def_file=$(BUILD)/$(1)/final.def -rd out_file=$$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/$(1)/logs/gds.log
endef

# The abstract of a level: level, settings
# Its timing views come from flat timing (flow/tile_views.mk).
define view_rules
$(BUILD)/$(1)/hash/views: FORCE
	$$(call content_hash,flow/views.tcl flow/kit.tcl,$(strip $(1) $(2)))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/hash/views $(BUILD)/$(1)/final.odb
	@echo "abstract of $(1)"
	@env DESIGN=$(1) LEVEL_BUILD=$(BUILD)/$(1) $(2) \
	  $(OPENROAD) -no_init -no_splash -exit flow/views.tcl > $(BUILD)/$(1)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/views_abstract.log; exit 1; }
	@grep '^views:' $(BUILD)/$(1)/logs/views_abstract.log
endef

$(eval $(call gds_rules,lutmm_tile))
$(eval $(call view_rules,lutmm_tile))

tile-views: $(TILE)/views/lutmm_tile.lef $(TILE)/views/lutmm_tile_ss.lib $(TILE)/views/lutmm_tile_ff.lib $(TILE)/views/lutmm_tile_tt.lib
tile: $(TILE)/final.gds tile-views

# top level, with the tile as a black box
TOP := $(BUILD)/lutmm

top-synth: $(TOP)/synth/lutmm.v
include flow/lutmm.mk

# Layout pictures of the placed and the routed tile
runs/lutmm_tile_place.png: $(TILE)/detail_place.odb flow/picture.tcl flow/picture_session.tcl
	@env QT_QPA_PLATFORM=offscreen PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_WIRES=0 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture_session.tcl > $(TILE)/logs/picture_place.log 2>&1 \
	  || { tail -20 $(TILE)/logs/picture_place.log; exit 1; }
	@grep '^picture:' $(TILE)/logs/picture_place.log

runs/lutmm_tile_final.png: $(TILE)/final.odb flow/picture.tcl flow/picture_session.tcl
	@env QT_QPA_PLATFORM=offscreen PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_WIRES=1 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture_session.tcl > $(TILE)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(TILE)/logs/picture_final.log; exit 1; }
	@grep '^picture:' $(TILE)/logs/picture_final.log

tile-pictures: runs/lutmm_tile_place.png runs/lutmm_tile_final.png
include checks/checks.mk
include checks/own_sim.mk
include checks/own_gate.mk
include checks/own_flat.mk
include checks/own_views.mk
include checks/own_spares.mk
include flow/tile_views.mk
include checks/own_demo.mk
include checks/own_stall.mk
include checks/own_powerup.mk
include flow/handoff.mk
