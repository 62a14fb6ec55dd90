# Sustained 1-bit run at RTL and gate level, and the integration figures

.PHONY: check-sustained-rtl check-sustained-gate check-sustained-damaged integration-pins integration-clock \
  integration-power

SUSTAINED := $(BUILD)/checks_sim/sustained
SUSTAINED_THREADS ?= 2
SUSTAINED_TOP_NETLIST ?= $(TOP)/final.v
SUSTAINED_TILE_NETLIST ?= $(TILE)/final.v
sustained_run = $(PYTHON_EXE) checks/sustained_run.py $(1) --libs "$(SLOW_LIBS)" --yosys $(YOSYS) \
  --threads $(SUSTAINED_THREADS)

# Run the workload on the RTL, with the spine's assertions
check-sustained-rtl:
	$(call run_check,$(SUSTAINED)/rtl.log,sustained run rtl, \
	  $(call sustained_run,rtl) --out $(SUSTAINED)/rtl)

# Run the workload on the final netlists of the top and the tile
check-sustained-gate: $(SLOW_LIBS)
	$(call run_check,$(SUSTAINED)/gate.log,sustained run gate, \
	  $(call sustained_run,gate $(SUSTAINED_TOP_NETLIST) $(SUSTAINED_TILE_NETLIST)) --out $(SUSTAINED)/gate)

# The run must fail with too few credits, and on a netlist whose res_valid comes two cycles late
check-sustained-damaged: $(SLOW_LIBS)
	$(call expect_sim_failure,$(SUSTAINED)/rtl_credits.log,sustained run rtl, \
	  $(call sustained_run,rtl) --out $(SUSTAINED)/rtl --plusarg +credits=8,eight credits)
	@mkdir -p $(SUSTAINED)/late
	@$(PYTHON_EXE) checks/sustained/delay_valid.py $(SUSTAINED_TOP_NETLIST) $(SUSTAINED)/late/lutmm.v
	$(call expect_sim_failure,$(SUSTAINED)/late.log,sustained run gate, \
	  $(call sustained_run,gate $(SUSTAINED)/late/lutmm.v $(SUSTAINED_TILE_NETLIST)) --out $(SUSTAINED)/late, \
	  res_valid two cycles late)

# Pin map of the top's abstract, as built
INTEGRATION := $(BUILD)/integration
integration-pins:
	@mkdir -p $(INTEGRATION)
	@$(PYTHON_EXE) runs/pin_map.py $(TOP)/views/lutmm.lef | tee $(INTEGRATION)/pin_map.log

# Insertion delay per corner, from the per-pin tables of check-flat-clock-top
integration-clock:
	@mkdir -p $(INTEGRATION)
	@$(PYTHON_EXE) runs/clock_insertion.py $(foreach corner,SS TT FF,$(FLAT)/clock_lutmm_func_$(corner).tsv) \
	  | tee $(INTEGRATION)/clock_insertion.log

# Power of the workload's steady window at each corner
# The activity comes from a flat model with tile 0 at gate level and the other tiles in RTL: a hierarchical
# model traces nothing inside a tile, and the build of a flat one of all sixteen tile netlists grew past
# 10 GB and was stopped.
POWER := $(INTEGRATION)/power
POWER_CORNERS ?= SS TT FF
POWER_GATE_TILES ?= 0
integration-power: $(FLAT_LIBRARIES)
	@mkdir -p $(POWER)
	$(call run_check,$(POWER)/activity.log,sustained run gate, \
	  $(call sustained_run,gate $(SUSTAINED_TOP_NETLIST) $(SUSTAINED_TILE_NETLIST)) --out $(POWER)/model \
	  --gate-tiles $(POWER_GATE_TILES) --saif $(POWER)/workload.saif)
	@for corner in $(POWER_CORNERS); do \
	  eval libraries=\"\$$FLAT_LIBS_$$corner\"; \
	  env BUILD=$(BUILD) FLAT_LEVEL=lutmm FLAT_MODE=func FLAT_CORNER=$$corner FLAT_LIBS="$$libraries" \
	    FLAT_OUT=$(POWER) POWER_SAIF=$(POWER)/workload.saif POWER_GATE_TILES=$(POWER_GATE_TILES) \
	    $(STA) -threads $(SUSTAINED_THREADS) -no_splash -exit runs/power_corners.tcl > $(POWER)/$$corner.log 2>&1; \
	  grep -E '^power: ' $(POWER)/$$corner.log; \
	  grep -qx "flat: PASS lutmm_func_$$corner" $(POWER)/$$corner.log \
	    || { echo "integration-power: FAIL at $$corner, see $(POWER)/$$corner.log"; exit 1; }; \
	done
	@$(PYTHON_EXE) flow/handoff.py corners --run $(HANDOFF_TOP_RUN) --out runs/power_corners.csv \
	  $(foreach corner,$(POWER_CORNERS),$(POWER)/$(corner).log)
