# Spare cells of both levels against the plan

.PHONY: check-spares check-spares-tile check-spares-top check-spares-damaged check-spares-used-damaged

SPARES ?= $(BUILD)/checks_spares
SPARES_THREADS ?= 2
SPARES_ODB_lutmm_tile ?= $(TILE)/final.odb
SPARES_ODB_lutmm ?= $(TOP)/final.odb

# Lists of the spares that a metal-only fix used (instance, kind, cluster, connections); empty when none
SPARES_USED_lutmm_tile ?=
SPARES_USED_lutmm ?=

# Check one level's database: level, database, output folder, list of used spares
# The list of spares lands beside the log. A run that ends without its own verdict line fails.
spares_session = env DESIGN=$(1) LEVEL_BUILD=$(3) SPARES_ODB=$(2) SPARES_OUT=$(3) SPARES_USED=$(4) \
  THREADS=$(SPARES_THREADS) $(OPENROAD) -threads $(SPARES_THREADS) -no_init -no_splash -exit checks/spares.tcl
define spares_check
	@mkdir -p $(3)
	@$(call spares_session,$(1),$(2),$(3),$(4)) > $(3)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(spares:|Error)' $(3)/$(1).log; \
	  if [ $$status -eq 0 ] && tail -n 1 $(3)/$(1).log | grep -q '^spares: PASS $(1),'; then exit 0; fi; \
	  tail -n 1 $(3)/$(1).log | grep -q '^spares: FAIL' \
	    || echo "spares: FAIL $(1), exit $$status without a verdict (log $(3)/$(1).log)"; \
	  exit 1
endef

check-spares-tile: $(SLOW_LIBS)
	$(call spares_check,lutmm_tile,$(SPARES_ODB_lutmm_tile),$(SPARES),$(SPARES_USED_lutmm_tile))

check-spares-top: $(SLOW_LIBS)
	$(call spares_check,lutmm,$(SPARES_ODB_lutmm),$(SPARES),$(SPARES_USED_lutmm))

# Both levels, the top's check also when the tile's fails
check-spares:
	@status=0; \
	  $(MAKE) --no-print-directory check-spares-tile || status=1; \
	  $(MAKE) --no-print-directory check-spares-top || status=1; \
	  exit $$status

# The check must pass the tile's database, then fail each damaged copy for its own reason, and fail
# without a database: damage, category that the verdict line must name
SPARES_DAMAGED := $(SPARES)/damaged
SPARES_DAMAGE_ODB ?= $(SPARES_ODB_lutmm_tile)
define expect_spares_failure
	@mkdir -p $(SPARES_DAMAGED)/$(1)
	@env DATABASE=$(SPARES_DAMAGE_ODB) OUTPUT=$(SPARES_DAMAGED)/$(1).odb DAMAGE=$(1) \
	  $(OPENROAD) -threads $(SPARES_THREADS) -no_init -no_splash -exit checks/damage_spares.tcl \
	  > $(SPARES_DAMAGED)/$(1)/damage.log 2>&1 \
	  || { tail -5 $(SPARES_DAMAGED)/$(1)/damage.log; echo "spares-$(1): FAIL, the damage did not apply"; exit 1; }
	@grep '^damage:' $(SPARES_DAMAGED)/$(1)/damage.log
	@$(call spares_session,lutmm_tile,$(SPARES_DAMAGED)/$(1).odb,$(SPARES_DAMAGED)/$(1)) \
	  > $(SPARES_DAMAGED)/$(1)/lutmm_tile.log 2>&1; status=$$?; \
	  verdict=$$(tail -n 1 $(SPARES_DAMAGED)/$(1)/lutmm_tile.log); \
	  if [ $$status -eq 0 ]; then echo "spares-$(1): FAIL, the check passed a damaged tile"; exit 1; fi; \
	  if ! echo "$$verdict" | grep -qE '^spares: FAIL lutmm_tile, ([^;]*, )?$(2) \([0-9]+\)'; then \
	    echo "spares-$(1): FAIL, the check failed for another reason: $$verdict"; exit 1; fi; \
	  grep -m1 '^spares:   FAIL $(2):' $(SPARES_DAMAGED)/$(1)/lutmm_tile.log; \
	  echo "spares-$(1): PASS, the check failed as it must: $$verdict"
	@rm -f $(SPARES_DAMAGED)/$(1).odb
endef

check-spares-damaged: $(SLOW_LIBS)
	@echo "spares-damaged: the undamaged tile must pass first"
	$(call spares_check,lutmm_tile,$(SPARES_DAMAGE_ODB),$(SPARES_DAMAGED)/undamaged)
	$(call expect_spares_failure,removed,short)
	$(call expect_spares_failure,wrong_cell,wrong cell)
	$(call expect_spares_failure,input,untied input)
	$(call expect_spares_failure,output,output connected)
	$(call expect_spares_failure,chain,scan chain)
	$(call expect_spares_failure,clock,clock)
	$(call expect_spares_failure,supply,supply)
	$(call expect_spares_failure,unfixed,not fixed)
	$(call expect_spares_failure,dont_touch,dont_touch)
	$(call expect_spares_failure,scan_type,scan flop)
	$(call expect_spares_failure,moved,reach)
	@$(call spares_session,lutmm_tile,$(SPARES_DAMAGED)/absent.odb,$(SPARES_DAMAGED)/missing) \
	  > $(SPARES_DAMAGED)/missing.log 2>&1; status=$$?; verdict=$$(tail -n 1 $(SPARES_DAMAGED)/missing.log); \
	  if [ $$status -ne 0 ] && echo "$$verdict" | grep -q '^spares: FAIL lutmm_tile, no database'; then \
	    echo "spares-missing: PASS, the check failed as it must: $$verdict"; \
	  else echo "spares-missing: FAIL, exit $$status: $$verdict"; exit 1; fi
	@echo "check-spares-damaged: PASS, every damaged tile failed for its own reason"

# The check with a list of used spares: a copy of the top whose sequencer cluster lends an inverter and a
# NAND2 to a made-up fix must pass with that fix's list and mark the two used in its spare list. It must
# then fail without the list, on each damaged list, on an unused spare untied and on a used spare's output
# on a chain, each for its own reason, and on a list that is missing or has no header.
SPARES_USED_DAMAGED := $(SPARES)/used
SPARES_USED_ODB ?= $(TOP)/final.odb
SPARES_PATCHED := $(SPARES_USED_DAMAGED)/patched.odb
SPARES_PATCH_LIST := $(SPARES_USED_DAMAGED)/used.tsv

# Damage a copy of a database: damage, database, copy
define damage_copy
	@env DATABASE=$(2) OUTPUT=$(3) DAMAGE=$(1) USED_LIST=$(SPARES_PATCH_LIST) \
	  $(OPENROAD) -threads $(SPARES_THREADS) -no_init -no_splash -exit checks/damage_spares.tcl \
	  > $(3:.odb=.log) 2>&1 || { tail -5 $(3:.odb=.log); echo "spares-used: FAIL, the damage $(1) did not apply"; exit 1; }
	@grep '^damage:' $(3:.odb=.log)
endef

# Check the top against a list and expect a failure: case, database, list, what the verdict line must name
define expect_used_failure
	@mkdir -p $(SPARES_USED_DAMAGED)/$(1)
	@$(call spares_session,lutmm,$(2),$(SPARES_USED_DAMAGED)/$(1),$(3)) > $(SPARES_USED_DAMAGED)/$(1)/lutmm.log 2>&1; \
	  status=$$?; verdict=$$(tail -n 1 $(SPARES_USED_DAMAGED)/$(1)/lutmm.log); \
	  if [ $$status -eq 0 ]; then echo "spares-used-$(1): FAIL, the check passed"; exit 1; fi; \
	  if ! echo "$$verdict" | grep -qE '^spares: FAIL lutmm, ([^;]*, )?$(4)'; then \
	    echo "spares-used-$(1): FAIL, the check failed for another reason: $$verdict"; exit 1; fi; \
	  grep -m1 '^spares:   FAIL' $(SPARES_USED_DAMAGED)/$(1)/lutmm.log || true; \
	  echo "spares-used-$(1): PASS, the check failed as it must: $$verdict"
endef

check-spares-used-damaged: $(SLOW_LIBS)
	@mkdir -p $(SPARES_USED_DAMAGED)
	@echo "spares-used: a made-up fix on a copy of $(SPARES_USED_ODB)"
	$(call damage_copy,used,$(SPARES_USED_ODB),$(SPARES_PATCHED))
	@echo "spares-used: the patched top must pass with its list"
	$(call spares_check,lutmm,$(SPARES_PATCHED),$(SPARES_USED_DAMAGED)/consistent,$(SPARES_PATCH_LIST))
	@marked=$$(awk -F '\t' '!/^#/ && $$NF == "yes" {print $$1}' $(SPARES_USED_DAMAGED)/consistent/lutmm_spares.tsv | sort); \
	  listed=$$(awk -F '\t' 'NR > 1 {print $$1}' $(SPARES_PATCH_LIST) | sort); \
	  if [ "$$marked" != "$$listed" ]; then \
	    echo "spares-used: FAIL, the spare list marks $$(echo $$marked) used, the fix lists $$(echo $$listed)"; exit 1; fi; \
	  echo "spares-used: the spare list marks $$(echo $$marked) used"
	$(call expect_used_failure,unlisted,$(SPARES_PATCHED),,output connected \([0-9]+\))
	@awk -F '\t' '$$2 != "nand2"' $(SPARES_PATCH_LIST) > $(SPARES_USED_DAMAGED)/missing.tsv
	$(call expect_used_failure,missing,$(SPARES_PATCHED),$(SPARES_USED_DAMAGED)/missing.tsv,not listed \(1\))
	@{ cat $(SPARES_PATCH_LIST); printf 'spare_sequencer_nor2_1\tnor2\tsequencer\tA=eco_check_term Y=eco_check_extra\n'; } \
	  > $(SPARES_USED_DAMAGED)/extra.tsv
	$(call expect_used_failure,extra,$(SPARES_PATCHED),$(SPARES_USED_DAMAGED)/extra.tsv,not used \(1\))
	@awk -F '\t' -v OFS='\t' '$$2 == "inverter" {sub(/Y=eco_check_inverted/, "Y=eco_check_term")} 1' \
	  $(SPARES_PATCH_LIST) > $(SPARES_USED_DAMAGED)/wrong.tsv
	$(call expect_used_failure,wrong,$(SPARES_PATCHED),$(SPARES_USED_DAMAGED)/wrong.tsv,wrong connection \(1\))
	@awk -F '\t' -v OFS='\t' '$$2 == "nand2" {$$2 = "nor2"} 1' $(SPARES_PATCH_LIST) > $(SPARES_USED_DAMAGED)/kind.tsv
	$(call expect_used_failure,kind,$(SPARES_PATCHED),$(SPARES_USED_DAMAGED)/kind.tsv,used list \(1\))
	$(call damage_copy,input,$(SPARES_PATCHED),$(SPARES_USED_DAMAGED)/untied.odb)
	$(call expect_used_failure,untied,$(SPARES_USED_DAMAGED)/untied.odb,$(SPARES_PATCH_LIST),untied input \(1\))
	$(call damage_copy,chain_output,$(SPARES_PATCHED),$(SPARES_USED_DAMAGED)/chain.odb)
	$(call expect_used_failure,chain,$(SPARES_USED_DAMAGED)/chain.odb,$(SPARES_PATCH_LIST),scan chain \(1\))
	$(call expect_used_failure,absent,$(SPARES_PATCHED),$(SPARES_USED_DAMAGED)/absent.tsv,no list of used spares)
	@tail -n +2 $(SPARES_PATCH_LIST) > $(SPARES_USED_DAMAGED)/headless.tsv
	$(call expect_used_failure,headless,$(SPARES_PATCHED),$(SPARES_USED_DAMAGED)/headless.tsv,[^ ]+ begins with)
	@rm -f $(SPARES_PATCHED) $(SPARES_USED_DAMAGED)/untied.odb $(SPARES_USED_DAMAGED)/chain.odb
	@echo "check-spares-used-damaged: PASS, the patched top passed with its list and failed each damaged case for its own reason"
