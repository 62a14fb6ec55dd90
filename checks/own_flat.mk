# Flat checks across the hierarchy

.PHONY: check-flat-timing-tile check-flat-timing-top check-flat-clock-tile check-flat-clock-top check-slvt \
  check-spine-bound check-flat-timing-damaged check-flat-clock-damaged check-slvt-damaged check-spine-bound-damaged \
  check-flat check-flat-damaged

STA ?= sta
FLAT := $(BUILD)/checks_flat
FLAT_THREADS ?= 4
FLAT_TIMING_MODES ?= func shift
FLAT_TIMING_CORNERS ?= SS FF
FLAT_CLOCK_MODES ?= func shift
FLAT_CLOCK_CORNERS ?= SS FF TT

# The clock tree is the same in both modes (the tile gives equal arrivals in func and shift), so the top's
# clock sessions, about six minutes each, run in func alone.
FLAT_CLOCK_TOP_MODES ?= func

# Copy the Liberty of each corner
# The clock gate's CLK to GCLK fall arc has a condition that OpenSTA evaluates under case analysis, which
# leaves the registers behind an open gate without a clock. Sign-off times a copy without that condition.
# The standalone sta also stops the clock at the same condition on the CLK pulse-width check, so the flat
# sessions read SEQ copies without either.
flat_liberty = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(FLAT)/lib/$(notdir $(file)),$(file)))
FLAT_LIBS_SS := $(call flat_liberty,$(SLOW_LIBS))
FLAT_LIBS_FF := $(call flat_liberty,$(FAST_LIBS))
FLAT_LIBS_TT := $(patsubst $(KIT)/lib/%,$(FLAT)/lib/%,$(call corner_libs,TT))
export FLAT_LIBS_SS FLAT_LIBS_FF FLAT_LIBS_TT

$(FLAT)/lib/%.lib: checks/flat/clock_gate_arc.awk $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(@D)
	@if [ -f $(KIT)/lib/$*.lib ]; then cat $(KIT)/lib/$*.lib; \
	  elif [ -f $(LIB_SOURCE)/$*.lib.gz ]; then gunzip -c $(LIB_SOURCE)/$*.lib.gz; else cat $(LIB_SOURCE)/$*.lib; fi \
	  | awk -f checks/flat/clock_gate_arc.awk > $@.new && mv $@.new $@

FLAT_LIBRARIES := $(filter $(FLAT)/%,$(FLAT_LIBS_SS) $(FLAT_LIBS_FF) $(FLAT_LIBS_TT)) $(SLOW_LIBS) $(FAST_LIBS)
FLAT_SESSIONS = env BUILD=$(BUILD) FLAT_OUT=$(FLAT) STA=$(STA) FLAT_THREADS=$(FLAT_THREADS) bash checks/flat/sessions.sh

# Time the hierarchy flat
check-flat-timing-tile: $(FLAT_LIBRARIES)
	@$(FLAT_SESSIONS) check-flat-timing checks/flat_timing.tcl lutmm_tile "$(FLAT_TIMING_MODES)" "$(FLAT_TIMING_CORNERS)"

check-flat-timing-top: $(FLAT_LIBRARIES)
	@$(FLAT_SESSIONS) check-flat-timing checks/flat_timing.tcl lutmm "$(FLAT_TIMING_MODES)" "$(FLAT_TIMING_CORNERS)"

# Measure the clock arrival flat
check-flat-clock-tile: $(FLAT_LIBRARIES)
	@$(FLAT_SESSIONS) check-flat-clock checks/flat_clock.tcl lutmm_tile "$(FLAT_CLOCK_MODES)" "$(FLAT_CLOCK_CORNERS)"

check-flat-clock-top: $(FLAT_LIBRARIES)
	@$(FLAT_SESSIONS) check-flat-clock checks/flat_clock.tcl lutmm "$(FLAT_CLOCK_TOP_MODES)" "$(FLAT_CLOCK_CORNERS)"

# Count the SLVT cells at each level and over the hierarchy
check-slvt:
	@mkdir -p $(FLAT)
	@$(PYTHON_EXE) checks/slvt_share.py --build $(BUILD) --report $(FLAT)/slvt_share.rpt > $(FLAT)/slvt_share.log 2>&1; \
	  status=$$?; cat $(FLAT)/slvt_share.log; \
	  if [ $$status -eq 0 ] && grep -q '^slvt share: PASS' $(FLAT)/slvt_share.log; then echo "check-slvt: PASS"; \
	  else echo "check-slvt: FAIL, $$(grep -m1 -E '^slvt share: FAIL|Error' $(FLAT)/slvt_share.log)"; exit 1; fi

# Count the register stages of the spine
check-spine-bound: $(SLOW_LIBS)
	@mkdir -p $(FLAT)
	@$(PYTHON_EXE) checks/spine_bound.py --build $(BUILD) --yosys $(YOSYS) --liberty $(SLOW_LIBS) \
	  --report $(FLAT)/spine_bound.rpt > $(FLAT)/spine_bound.log 2>&1; \
	  status=$$?; cat $(FLAT)/spine_bound.log; \
	  if [ $$status -eq 0 ] && grep -q '^spine bound: PASS' $(FLAT)/spine_bound.log; then echo "check-spine-bound: PASS"; \
	  else echo "check-spine-bound: FAIL, $$(grep -m1 -E '^spine bound: FAIL|Error' $(FLAT)/spine_bound.log)"; exit 1; fi

# Run each check on damaged inputs
# Each check must fail on a damaged copy, for the expected reason: name, expected text in the log, command.
# The clock check gets a leaf clock buffer 400 ps slower through an SDF delay, which skews its ten registers.
DAMAGED := $(FLAT)/damaged
define expect_flat_failure
	@mkdir -p $(DAMAGED)
	@$(3) > $(DAMAGED)/$(1).log 2>&1; status=$$?; \
	  verdict=$$(grep -m1 -E '(FAIL|^Error)' $(DAMAGED)/$(1).log); \
	  if [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed a damaged input"; exit 1; fi; \
	  if ! grep -qE '$(2)' $(DAMAGED)/$(1).log; then echo "$(1): FAIL, the check failed for another reason: $$verdict"; exit 1; fi; \
	  echo "$(1): PASS, the check failed as it must: $$verdict"
endef
FLAT_TILE_SDC := constraints/lutmm_tile.func.sdc
FLAT_TILE_NETLIST := $(firstword $(wildcard $(BUILD)/signoff/lutmm_tile/layout/final.v) $(TILE)/final.v)
FLAT_TILE_SPEF := $(firstword $(wildcard $(BUILD)/signoff/lutmm_tile/parasitics/SS.spef) $(TILE)/final.spef)
FLAT_DAMAGED_SESSION = env BUILD=$(BUILD) FLAT_OUT=$(DAMAGED) FLAT_LEVEL=lutmm_tile FLAT_MODE=func FLAT_CORNER=SS \
  FLAT_LIBS="$(FLAT_LIBS_SS)"
FLAT_STA = $(STA) -threads $(FLAT_THREADS) -no_splash -exit

check-flat-timing-damaged: $(FLAT_LIBRARIES)
	@mkdir -p $(DAMAGED)
	@sed 's/-period 833.33/-period 700/' $(FLAT_TILE_SDC) > $(DAMAGED)/period.sdc
	@grep -q 'period 700' $(DAMAGED)/period.sdc
	$(call expect_flat_failure,timing-period,FAIL.* setup -,$(FLAT_DAMAGED_SESSION) FLAT_SDC=$(DAMAGED)/period.sdc $(FLAT_STA) checks/flat_timing.tcl)
	@sed 's/-hold 8 /-hold 60 /' $(FLAT_TILE_SDC) > $(DAMAGED)/hold.sdc
	@grep -q 'hold 60' $(DAMAGED)/hold.sdc
	$(call expect_flat_failure,timing-hold,FAIL.* hold -,$(FLAT_DAMAGED_SESSION) FLAT_SDC=$(DAMAGED)/hold.sdc $(FLAT_STA) checks/flat_timing.tcl)
	@cp $(FLAT_TILE_SDC) $(DAMAGED)/slew.sdc
	@echo 'set_max_transition 10 [current_design]' >> $(DAMAGED)/slew.sdc
	$(call expect_flat_failure,timing-slew,FAIL.*max slew over at,$(FLAT_DAMAGED_SESSION) FLAT_SDC=$(DAMAGED)/slew.sdc $(FLAT_STA) checks/flat_timing.tcl)
	@awk '/^\*D_NET/ { count++ } count > 1000 && /^\*D_NET/ { exit } { print }' $(FLAT_TILE_SPEF) > $(DAMAGED)/cut.spef
	$(call expect_flat_failure,timing-parasitics,FAIL.*unannotated,$(FLAT_DAMAGED_SESSION) LUTMM_TILE_SPEF=$(DAMAGED)/cut.spef $(FLAT_STA) checks/flat_timing.tcl)
	@sed '0,/ SDFHx1_ASAP7_75t_L / s// UNKNOWNx1_ASAP7_75t_L /' $(FLAT_TILE_NETLIST) > $(DAMAGED)/unlinked.v
	$(call expect_flat_failure,timing-link,FAIL.*(without a Liberty view|link),$(FLAT_DAMAGED_SESSION) LUTMM_TILE_NETLIST=$(DAMAGED)/unlinked.v $(FLAT_STA) checks/flat_timing.tcl)
	$(call expect_flat_failure,timing-missing,FAIL missing,$(FLAT_DAMAGED_SESSION) LUTMM_TILE_SPEF=$(DAMAGED)/absent.spef $(FLAT_STA) checks/flat_timing.tcl)
	@cp constraints/lutmm_tile.shift.sdc $(DAMAGED)/scan_en.sdc
	@printf '%s\n' '# scan_en held at 1 in shift' 'set_case_analysis 1 [get_ports scan_en]' >> $(DAMAGED)/scan_en.sdc
	$(call expect_flat_failure,timing-scan-en,FAIL.*scan_en untimed at,$(FLAT_DAMAGED_SESSION) FLAT_MODE=shift FLAT_SDC=$(DAMAGED)/scan_en.sdc $(FLAT_STA) checks/flat_timing.tcl)
	@echo "check-flat-timing-damaged: PASS, every damaged input failed"

check-flat-clock-damaged: $(FLAT_LIBRARIES)
	@mkdir -p $(DAMAGED)/skew $(DAMAGED)/slew
	@cp $(FLAT_TILE_SDC) $(DAMAGED)/skew/lutmm_tile.func.sdc
	@printf '%s\n' '(DELAYFILE (SDFVERSION "3.0") (DESIGN "lutmm_tile") (TIMESCALE 1ps)' \
	  '  (CELL (CELLTYPE "BUFx8_ASAP7_75t_L") (INSTANCE clkbuf_leaf_15_clk_core_regs)' \
	  '    (DELAY (ABSOLUTE (IOPATH A Y (400:400:400) (400:400:400))))))' > $(DAMAGED)/skew/leaf.sdf
	@echo 'read_sdf $(DAMAGED)/skew/leaf.sdf' >> $(DAMAGED)/skew/lutmm_tile.func.sdc
	$(call expect_flat_failure,clock-skew,FAIL.*skew .* over,$(FLAT_DAMAGED_SESSION) FLAT_SDC=$(DAMAGED)/skew/lutmm_tile.func.sdc $(FLAT_STA) checks/flat_clock.tcl)
	@grep -q 'insertion .* over' $(DAMAGED)/clock-skew.log && echo "clock-skew: the insertion limit failed too"
	@cp $(FLAT_TILE_SDC) $(DAMAGED)/slew/lutmm_tile.func.sdc
	@echo 'set_max_transition 10 -clock_path [get_clocks clk_core]' >> $(DAMAGED)/slew/lutmm_tile.func.sdc
	$(call expect_flat_failure,clock-slew,FAIL.*clock slew over,$(FLAT_DAMAGED_SESSION) FLAT_SDC=$(DAMAGED)/slew/lutmm_tile.func.sdc FLAT_CONSTRAINTS=$(DAMAGED)/slew $(FLAT_STA) checks/flat_clock.tcl)
	@echo "check-flat-clock-damaged: PASS, every damaged input failed"

FLAT_TOP_STAND_IN := $(firstword $(wildcard $(BUILD)/signoff/lutmm/layout/final.v $(TOP)/final.v) $(TOP)/synth/lutmm.v)

check-slvt-damaged:
	@mkdir -p $(DAMAGED)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FLAT_TILE_NETLIST) > $(DAMAGED)/slvt.v
	$(call expect_flat_failure,slvt,FAIL over 28%.*lutmm_tile,$(PYTHON_EXE) checks/slvt_share.py --build $(BUILD) --tile-netlist $(DAMAGED)/slvt.v --top-netlist $(FLAT_TOP_STAND_IN))
	@echo "check-slvt-damaged: PASS, the damaged netlist failed"

check-spine-bound-damaged: $(SLOW_LIBS)
	@mkdir -p $(DAMAGED)
	@$(PYTHON_EXE) checks/flat/damage_spine.py $(FLAT_TOP_STAND_IN) $(DAMAGED)/spine_one.v --bits 0 --stages 1
	$(call expect_flat_failure,spine-differ,FAIL.*differ,$(PYTHON_EXE) checks/spine_bound.py --build $(BUILD) --yosys $(YOSYS) --liberty $(SLOW_LIBS) --netlist $(DAMAGED)/spine_one.v)
	@$(PYTHON_EXE) checks/flat/damage_spine.py $(FLAT_TOP_STAND_IN) $(DAMAGED)/spine_two.v --bits all --stages 2
	$(call expect_flat_failure,spine-over,FAIL.*over 5,$(PYTHON_EXE) checks/spine_bound.py --build $(BUILD) --yosys $(YOSYS) --liberty $(SLOW_LIBS) --netlist $(DAMAGED)/spine_two.v)
	@echo "check-spine-bound-damaged: PASS, every damaged netlist failed"

check-flat-damaged: check-flat-timing-damaged check-flat-clock-damaged check-slvt-damaged check-spine-bound-damaged
check-flat: check-flat-timing-tile check-flat-clock-tile check-slvt check-spine-bound check-flat-timing-top check-flat-clock-top

# Try the top on its placed database
# Placement-estimated parasitics stand in for the top's own, so the hierarchy, the tile SPEF paths and the
# constraints are exercised before the top is routed. The figures are estimates and never pass.
TRIAL := $(FLAT)/trial
TRIAL_ODB ?= $(TOP)/detail_place.odb

.PHONY: flat-top-trial
flat-top-trial: $(FLAT_LIBRARIES)
	@test -f $(TRIAL_ODB) || { echo "flat-top-trial: FAIL, missing $(TRIAL_ODB)"; exit 1; }
	@mkdir -p $(TRIAL)
	@env FLOW_HOME=$(FLOW_HOME) TRIAL_ODB=$(TRIAL_ODB) TRIAL_OUT=$(TRIAL) \
	  TRIAL_LIBS="$(SLOW_LIBS) $(BUILD)/lutmm_tile_abstract/lutmm_tile_ss.lib" \
	  $(OPENROAD) -threads $(FLAT_THREADS) -no_init -no_splash -exit checks/flat/trial_top.tcl > $(TRIAL)/trial_top.log 2>&1 \
	  || { tail -5 $(TRIAL)/trial_top.log; exit 1; }
	@grep '^trial:' $(TRIAL)/trial_top.log
	@for script in timing clock; do \
	  env BUILD=$(BUILD) FLAT_TRIAL=1 FLAT_OUT=$(TRIAL) FLAT_LEVEL=lutmm FLAT_MODE=func FLAT_CORNER=SS \
	    LUTMM_NETLIST=$(TRIAL)/lutmm.v LUTMM_SPEF=$(TRIAL)/lutmm.spef FLAT_LIBS="$(FLAT_LIBS_SS)" \
	    $(FLAT_STA) checks/flat_$$script.tcl > $(TRIAL)/$$script.log 2>&1; \
	  grep -E '^flat( timing| clock)?: ' $(TRIAL)/$$script.log | grep -vE 'unannotated drivers in|Liberty files'; \
	  grep -qE '^flat (timing: lutmm func SS setup|clock: clk_core registers)' $(TRIAL)/$$script.log \
	    || { echo "flat-top-trial: FAIL, the $$script trial did not reach its figures"; exit 1; }; \
	done
	@echo "flat-top-trial: ran through the hierarchy; estimates from placement, not a sign-off result"
