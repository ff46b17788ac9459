# =============================================================================
# flat.mk  Flat timing of the routed hierarchy with laypnr
# =============================================================================

# Each mode and corner runs in a session of its own, with only that corner's
# libraries, at four threads.
FLAT_DIR      := $(BUILD)/flat
FLAT_MACROS   := $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeram7_64x21,$(ASAP7_LIB)/$(macro).lib)
flat_libs      = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(FLAT_MACROS)
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)
flat_stem      = $(TTC_BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final

FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))

.PHONY: flat-timing port-groups
flat-timing: $(FLAT_RUNS:%=$(FLAT_DIR)/%.txt)
	cat $^

FLAT_INPUTS = $(foreach level,ttc ttc_bank ttc_root,$(call flat_stem,$(level)).v $(call flat_stem,$(level)).spef) \
  scripts/flat_timing.tcl $(wildcard constraints/*.sdc)

# The top's port budgets count from the registers that the top's own timing
# on the partitions' views takes as reference.
.PRECIOUS: $(FLAT_DIR)/%.reference
$(FLAT_DIR)/%.reference: scripts/top_reference.tcl $(FLAT_INPUTS)
	mkdir -p $(FLAT_DIR)
	TTC_REF_MODE=$(word 1,$(subst _, ,$*)) TTC_REF_CORNER=$(word 2,$(subst _, ,$*)) \
	TTC_REF_SDC=constraints/ttc.$(word 1,$(subst _, ,$*)).sdc \
	TTC_REF_LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" TTC_REF_VIEWS=$(TTC_BUILD) \
	TTC_REF_TOP=$(call flat_stem,ttc) TTC_REF_OUT=$@.tmp \
	$(LAYPNR) -exit -no_init -threads 4 scripts/top_reference.tcl > $(FLAT_DIR)/$*.reference.log 2>&1 \
	  || (tail -20 $(FLAT_DIR)/$*.reference.log; exit 1)
	mv $@.tmp $@

$(FLAT_DIR)/%.txt: $(FLAT_INPUTS) $(FLAT_DIR)/%.reference
	mkdir -p $(FLAT_DIR)
	TTC_FLAT_MODE=$(word 1,$(subst _, ,$*)) TTC_FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	TTC_FLAT_SDC=constraints/ttc.$(word 1,$(subst _, ,$*)).sdc \
	TTC_FLAT_PARTITION_SDCS="$(foreach level,ttc_bank ttc_root,constraints/$(level).$(word 1,$(subst _, ,$*)).sdc)" \
	TTC_FLAT_LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" \
	TTC_FLAT_TOP=$(call flat_stem,ttc) TTC_FLAT_BANK=$(call flat_stem,ttc_bank) \
	TTC_FLAT_ROOT=$(call flat_stem,ttc_root) TTC_TOP_REFERENCE=$(FLAT_DIR)/$*.reference TTC_FLAT_OUT=$@.tmp TTC_FLAT_PATHS=$(FLAT_DIR)/$*.paths \
	$(LAYPNR) -exit -no_init -threads 4 scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || (tail -20 $(FLAT_DIR)/$*.log; exit 1)
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Port-group slack of each routed partition alone, for the rebudget
# -----------------------------------------------------------------------------
port-groups: $(foreach level,ttc_bank ttc_root,$(foreach corner,slow fast,$(FLAT_DIR)/$(level)_$(corner).groups))
	cat $^

define port_groups_rule
$(FLAT_DIR)/$(1)_$(2).groups: scripts/port_groups.tcl constraints/$(1).func.sdc $(call flat_stem,$(1)).v $(call flat_stem,$(1)).spef
	mkdir -p $(FLAT_DIR)
	TTC_PG_LEVEL=$(1) TTC_PG_CORNER=$(2) TTC_PG_STEM=$(call flat_stem,$(1)) \
	TTC_PG_SDC=constraints/$(1).func.sdc TTC_PG_LIBS="$(FLAT_LIBS_$(2))" TTC_PG_OUT=$$@.tmp \
	$(LAYPNR) -exit -no_init -threads 4 scripts/port_groups.tcl > $(FLAT_DIR)/$(1)_$(2).groups.log 2>&1 \
	  || (tail -20 $(FLAT_DIR)/$(1)_$(2).groups.log; exit 1)
	mv $$@.tmp $$@
endef
$(foreach level,ttc_bank ttc_root,$(foreach corner,slow fast,$(eval $(call port_groups_rule,$(level),$(corner)))))
