# =============================================================================
# integration.mk  Integration notes' figures from the routed layouts with laypnr
# =============================================================================

# Clock arrivals in one laypnr session per level and corner, scan chains in one
# per level, and the top's pins from its hand-off LEF. Every session reads the
# build and writes only into INTEGRATION_OUT, so a finished build can be read
# as it stands.
INTEGRATION_OUT     ?= $(BUILD)/integration
INTEGRATION_CORNERS := SS FF
INTEGRATION_LEF     ?= $(BUILD)/handoff/ttc/ttc.lef

INTEGRATION_ARRIVALS = $(foreach level,$(LEVELS),$(foreach corner,$(INTEGRATION_CORNERS), \
  $(INTEGRATION_OUT)/$(level)_$(corner).arrivals))
INTEGRATION_CHAINS   = $(LEVELS:%=$(INTEGRATION_OUT)/%.chains)

.PHONY: integration-figures
integration-figures: $(INTEGRATION_ARRIVALS) $(INTEGRATION_CHAINS) $(INTEGRATION_OUT)/ttc.pins
	cat $^

define integration_arrivals_rule
$(INTEGRATION_OUT)/$(1)_$(2).arrivals: scripts/clock_arrivals.tcl constraints/$(1).func.sdc
	mkdir -p $(INTEGRATION_OUT)
	TTC_BUILD=$(TTC_BUILD) TTC_LEVEL=$(1) TTC_CORNER=$(2) TTC_LIB_DIR=$(ASAP7_LIB) \
	TTC_SDC=constraints/$(1).func.sdc TTC_OUT=$$@.tmp \
	$(LAYPNR) -exit -no_init -threads 2 scripts/clock_arrivals.tcl > $(INTEGRATION_OUT)/$(1)_$(2).arrivals.log 2>&1 \
	  || (tail -20 $(INTEGRATION_OUT)/$(1)_$(2).arrivals.log; exit 1)
	mv $$@.tmp $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(INTEGRATION_CORNERS), \
  $(eval $(call integration_arrivals_rule,$(level),$(corner)))))

$(INTEGRATION_OUT)/%.chains: scripts/scan_chains.tcl
	mkdir -p $(INTEGRATION_OUT)
	TTC_BUILD=$(TTC_BUILD) TTC_LEVEL=$* TTC_OUT=$@.tmp \
	$(LAYPNR) -exit -no_init -threads 2 scripts/scan_chains.tcl > $(INTEGRATION_OUT)/$*.chains.log 2>&1 \
	  || (tail -20 $(INTEGRATION_OUT)/$*.chains.log; exit 1)
	mv $@.tmp $@

$(INTEGRATION_OUT)/ttc.pins: scripts/lef_pins.py $(INTEGRATION_LEF)
	mkdir -p $(INTEGRATION_OUT)
	python3 scripts/lef_pins.py $(INTEGRATION_LEF) > $@.tmp
	mv $@.tmp $@
