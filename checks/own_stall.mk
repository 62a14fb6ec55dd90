# Credit stall cases at RTL and gate level

.PHONY: check-stall-rtl check-stall-gate check-stall-damaged

STALL := $(BUILD)/checks_sim/stall
STALL_THREADS ?= 4
STALL_TOP_NETLIST ?= $(TOP)/final.v
STALL_TILE_NETLIST ?= $(TILE)/final.v
stall_run = $(PYTHON_EXE) checks/stall_run.py $(1) --libs "$(SLOW_LIBS)" --yosys $(YOSYS) --threads $(STALL_THREADS)

# Release 1.2, whose STATUS has no CREDIT_STALL
STALL_BASE ?= 8409ba1f6462536d0493a321781079a7871cda33

# Run the stall cases on the RTL
check-stall-rtl:
	$(call run_check,$(STALL)/rtl.log,stall run rtl,$(call stall_run,rtl) --out $(STALL)/rtl)

# Run them on the final netlists of the top and the tile
check-stall-gate: $(SLOW_LIBS)
	$(call run_check,$(STALL)/gate.log,stall run gate, \
	  $(call stall_run,gate $(STALL_TOP_NETLIST) $(STALL_TILE_NETLIST)) --out $(STALL)/gate)

# The cases must fail in the bench on release 1.2's RTL, not before it
check-stall-damaged:
	@rm -rf $(STALL)/base_rtl
	@mkdir -p $(STALL)/base_rtl
	@for file in $(TOP_RTL); do \
	  git show $(STALL_BASE):$$file > $(STALL)/base_rtl/$$(basename $$file) \
	    || { echo "stall run rtl, release 1.2's RTL: FAIL, no $$file at $(STALL_BASE)"; exit 1; }; done
	$(call expect_sim_failure,$(STALL)/base_rtl.log,stall run rtl, \
	  $(call stall_run,rtl) --rtl $(STALL)/base_rtl --out $(STALL)/base_rtl_sim,release 1.2's RTL)
	@grep -q '^stall run rtl: FAIL, the bench failed' $(STALL)/base_rtl.log \
	  || { echo "stall run rtl, release 1.2's RTL: FAIL, the run stopped before the bench (log $(STALL)/base_rtl.log)"; exit 1; }

