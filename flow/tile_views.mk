# The tile's timing views, one Liberty file a corner from flat timing of its final netlist and parasitics
# (flow/lutmm_tile/timing_views.tcl). The top's flow and sign-off read them for the sixteen tiles. The
# rule names the flow's files, since checks/flat/load.tcl would otherwise take sign-off's exports where a
# run has left them. The Liberty copies are order-only: they follow the kit by date, and a
# fresh copy of the kit must not rebuild the views.

TILE_VIEW_THREADS ?= 4

$(TILE)/hash/timing_views: FORCE
	$(call content_hash,flow/lutmm_tile/timing_views.tcl flow/port_timing.tcl checks/flat/load.tcl constraints/lutmm_tile.func.sdc,$(VIEW_DRIVER) $(VIEW_LOAD_FF))

define tile_timing_view_rule
$(TILE)/views/lutmm_tile_$(2).lib: $(TILE)/hash/timing_views $(TILE)/final.v $(TILE)/final.spef | $(FLAT_LIBRARIES)
	@mkdir -p $(TILE)/views $(TILE)/logs
	@echo "$(1) timing view of lutmm_tile from flat timing"
	@start=$$$$(date +%s); env BUILD=$(BUILD) VIEW_CORNER=$(1) VIEW_OUT=$(TILE)/views \
	  LUTMM_TILE_NETLIST=$(TILE)/final.v LUTMM_TILE_SPEF=$(TILE)/final.spef \
	  VIEW_DRIVER=$$(VIEW_DRIVER) VIEW_LOAD_FF=$$(VIEW_LOAD_FF) FLAT_LIBS="$$(FLAT_LIBS_$(1))" \
	  $(STA) -threads $(TILE_VIEW_THREADS) -no_splash -exit flow/lutmm_tile/timing_views.tcl > $(TILE)/logs/timing_view_$(1).log 2>&1 \
	  || { tail -20 $(TILE)/logs/timing_view_$(1).log; exit 1; }; \
	  grep -q '^views: PASS' $(TILE)/logs/timing_view_$(1).log || { tail -20 $(TILE)/logs/timing_view_$(1).log; exit 1; }; \
	  echo "$(1) timing view of lutmm_tile written in $$$$(( $$$$(date +%s) - start )) s"
endef
$(eval $(call tile_timing_view_rule,SS,ss))
$(eval $(call tile_timing_view_rule,FF,ff))
$(eval $(call tile_timing_view_rule,TT,tt))
