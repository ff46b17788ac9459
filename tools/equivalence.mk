# =============================================================================
# equivalence.mk  Equivalence of each level's layout netlist with eqcheck
# =============================================================================

EQCHECK         ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S  ?= 1200

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# The top compares both partitions at their pins, as synthesis saw them.
EQCHECK_SOURCES_ttc_bank := $(SOURCES_ttc_bank)
EQCHECK_SOURCES_ttc_root := $(SOURCES_ttc_root)
EQCHECK_SOURCES_ttc      := $(TOP_SOURCES)

EQCHECK_BOXES_ttc := $(TOP_BOXES)

EQCHECK_CLOCKS_ttc_bank := clk
EQCHECK_CLOCKS_ttc_root := clk
EQCHECK_CLOCKS_ttc      := clk cfg_clk

EQCHECK_RESULTS_ttc_bank = $(TTC_BUILD)/ttc_bank/orfs/results/asap7/ttc_bank/base
EQCHECK_RESULTS_ttc_root = $(TTC_BUILD)/ttc_root/orfs/results/asap7/ttc_root/base
EQCHECK_RESULTS_ttc      = $(TOP_WORK)/results/asap7/ttc/base

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
# The netlist comes from the last layout stage there is. EQCHECK_NETLIST
# gives a compared netlist instead, and EQCHECK_WORK another folder, so
# that a case can run beside the real check.
.PHONY: eqcheck $(LEVELS:%=eqcheck-%) $(LEVELS:%=equivalence-%) equivalence-fails-on-inverted-gate
eqcheck: $(LEVELS:%=eqcheck-%)

# Tool-neutral names for the rest of the project
$(LEVELS:%=equivalence-%): equivalence-%: eqcheck-%

# The check must find one inverted gate in the bank's netlist.
equivalence-fails-on-inverted-gate:
	tools/equivalence_inverted_gate.sh $(BUILD)/ttc_bank/eqcheck/in/net.v

$(LEVELS:%=eqcheck-%): eqcheck-%:
	@EQCHECK="$(EQCHECK)" LAYPNR="$(LAYPNR)" GATESYN="$(GATESYN)" \
	EQCHECK_LEVEL=$* \
	EQCHECK_WORK=$(abspath $(or $(EQCHECK_WORK),$(BUILD)/$*/eqcheck)) \
	EQCHECK_RESULTS=$(EQCHECK_RESULTS_$*) \
	EQCHECK_STAGES=$(TTC_BUILD)/$*/synth/stages \
	EQCHECK_NETLIST=$(if $(EQCHECK_NETLIST),$(abspath $(EQCHECK_NETLIST))) \
	EQCHECK_SOURCES="$(EQCHECK_SOURCES_$*)" \
	EQCHECK_BOXES="$(EQCHECK_BOXES_$*)" \
	EQCHECK_CLOCKS="$(EQCHECK_CLOCKS_$*)" \
	EQCHECK_LIBS="$(SYNTH_CELL_LIBS) $(foreach macro,$(MACROS_$*),$(ASAP7_LIB)/$(macro).lib)" \
	EQCHECK_THREADS=$(EQCHECK_THREADS) \
	EQCHECK_WALL_S=$(EQCHECK_WALL_S) \
	tools/eqcheck_level.sh
