# Four-state power-up simulation of the final netlists

.PHONY: check-powerup-x check-powerup-x-damaged

POWERUP := $(BUILD)/checks_sim/powerup_x
POWERUP_THREADS ?= 2
POWERUP_TOP_NETLIST ?= $(TOP)/final.v
POWERUP_TILE_NETLIST ?= $(TILE)/final.v
powerup_x = $(PYTHON_EXE) checks/powerup_x.py $(POWERUP_TOP_NETLIST) $(POWERUP_TILE_NETLIST) --libs "$(SLOW_LIBS)" \
  --yosys $(YOSYS) --threads $(POWERUP_THREADS)

# Read STATUS from unknown state after the core reset that the interface specification names
check-powerup-x: $(SLOW_LIBS)
	$(call run_check,$(POWERUP)/powerup_x.log,powerup_x,$(powerup_x) --out $(POWERUP)/sim)

# The check must fail when rst_core_n is low for two pclk cycles only, one short of that reset
check-powerup-x-damaged: $(SLOW_LIBS)
	@rm -f $(POWERUP)/short/*.log
	$(call expect_sim_failure,$(POWERUP)/short.log,powerup_x,$(powerup_x) --core-low-pclk 2 --out $(POWERUP)/short, \
	  rst_core_n low for two pclk cycles)
	@grep -q '^powerup_x: FAIL CREDIT_STALL unknown in read 0' $(POWERUP)/short/core_late_tight.log \
	  || { echo "powerup_x, rst_core_n low for two pclk cycles: FAIL, the first read of core_late_tight was not unknown (log $(POWERUP)/short.log)"; exit 1; }
