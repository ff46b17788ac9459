# =============================================================================
# Makefile  Kintamani-TTC build, test and hand-off targets
# =============================================================================

LEVELS    := ttc_bank ttc_root ttc
BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF   := signoff

.PHONY: all test lock bench model signoff handoff handoff-views clean

all: test

# -----------------------------------------------------------------------------
# Tool-specific rules (synthesis, layout, simulation, equivalence)
# -----------------------------------------------------------------------------
include tools/flow.mk
include tools/flow_top.mk
include tools/equivalence.mk
include tools/flat.mk
include tools/handoff.mk
include tools/integration.mk

# -----------------------------------------------------------------------------
# Function and constraint checks run on every landing
# -----------------------------------------------------------------------------
lock:
	$(SIGNOFF) lock

bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/$*.bench

test:
	bash scripts/ci_checks.sh

# -----------------------------------------------------------------------------
# Floorplan and scan targets of a placed level
# -----------------------------------------------------------------------------
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS    := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS_ttc_bank := $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeram7_64x28.lef
CHECK_LEFS_ttc_root := $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeram7_64x21.lef
CHECK_LEFS_ttc      := $(CELL_LEFS) $(BUILD)/ttc_bank/views/ttc_bank.lef $(BUILD)/ttc_root/views/ttc_root.lef
CHECK_CHAINS_ttc_bank := 4
CHECK_CHAINS_ttc_root := 4
CHECK_CHAINS_ttc      := 23

floorplan-check-%:
	TTC_LEVEL=$* \
	TTC_DEF=$(or $(CHECK_DEF),$(BUILD)/$*/orfs/results/asap7/$*/base/3_place.def) \
	TTC_LEFS="$(CHECK_LEFS_$*)" \
	TTC_MAX_LAYER=$$($(MAKE) -s -f flow/$*/config.mk -f scripts/print.mk print-MAX_ROUTING_LAYER) \
	TTC_CHAINS=$(CHECK_CHAINS_$*) \
	openroad -no_init -exit scripts/check_floorplan.tcl

# Router DRC and final slack of a routed level, against signoff/pending
layout-check-%:
	python3 scripts/check_layout.py $* --work $(if $(filter ttc,$*),$(TOP_WORK),$(BUILD)/$*/orfs)

# -----------------------------------------------------------------------------
# Own checks: reset unknowns, scan shift, SLVT share
# -----------------------------------------------------------------------------
.PHONY: reset-check
reset-check:
	tools/check_reset_x.sh

.PHONY: wb-station-check
wb-station-check:
	tools/check_wb_station.sh

# A placed partition shifts its own four chains. The top shifts all its
# chains on its routed netlist, with the routed partitions' netlists in
# place of their views. Each level is read as STEM.def and STEM.v, and
# SCAN_STEM_<level> points the check at a copy. SCAN_OUT moves the check's
# own files.
scan-check-%:
	$(if $(SCAN_OUT),OUT=$(SCAN_OUT)) tools/check_scan_shift.sh $* $(BUILD)/$*/orfs/results/asap7/$*/base/3_place.def

SCAN_STEM_ttc      ?= $(TOP_RESULTS)/6_final
SCAN_STEM_ttc_bank ?= $(call flat_stem,ttc_bank)
SCAN_STEM_ttc_root ?= $(call flat_stem,ttc_root)

scan-check-ttc:
	$(if $(SCAN_OUT),OUT=$(SCAN_OUT)) tools/check_scan_shift.sh ttc $(SCAN_STEM_ttc).def \
	  --netlist $(SCAN_STEM_ttc).v --chains $(CHECK_CHAINS_ttc) \
	  --lef $(TTC_BANK_VIEWS)/ttc_bank.lef --lef $(TTC_ROOT_VIEWS)/ttc_root.lef \
	  --block ttc_bank=$(SCAN_STEM_ttc_bank) --block ttc_root=$(SCAN_STEM_ttc_root)

slvt-check-%:
	python3 scripts/check_slvt.py $(BUILD)/$*/orfs/results/asap7/$*/base/3_place.def

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Layout, netlist, parasitics, LEF, Liberty and constraints of every level
# into build/handoff, with the budget sets, the rebudget record and the
# manifest. The commit of the checkout, the commit that the layouts were
# built from and the run names go into the manifest. A missing
# record is listed in the manifest and fails the target after the views are
# written.
BUDGET_RECORD  ?= doc/rebudget.rst
HANDOFF_RUNS   ?= ttc_bank=part-b19 ttc_root=part-r16 ttc=int-10
HANDOFF_LAYOUT ?= 250ec7f

handoff:
	$(MAKE) --no-print-directory handoff-lib-ttc_bank handoff-lib-ttc_root
	$(MAKE) --no-print-directory handoff-lib-ttc
	$(MAKE) --no-print-directory $(LEVELS:%=handoff-sdc-%)
	python3 scripts/handoff.py --build $(BUILD) --top-work $(TOP_WORK) --record $(BUDGET_RECORD) \
	  --layout-commit $(HANDOFF_LAYOUT) $(foreach run,$(HANDOFF_RUNS),--run $(run)) \
	  $(if $(HANDOFF_VIEWS),--views $(HANDOFF_VIEWS))

# Regenerates the committed text views in views/ from the routed layouts
handoff-views:
	$(MAKE) --no-print-directory handoff HANDOFF_VIEWS=views

# -----------------------------------------------------------------------------
# Layouts of every level
# -----------------------------------------------------------------------------
# A level is built from synthesis through GDS only when it has no final GDS,
# so a built tree is taken as it stands. The partitions build side by side
# under make -j2, and the top then places on their routed views. Each level's
# own stages run one job at a time, since the layout flow's rules race when
# they share a job server.
.PHONY: layouts $(PARTITIONS:%=layout-%)

$(PARTITIONS:%=layout-%): layout-%:
	@test -s $(call results_of,$*)/6_final.gds && echo "$*: final layout present, not rebuilt" || \
	  { $(MAKE) --no-print-directory -j1 place-$* && \
	    $(MAKE) --no-print-directory -j1 final-$* gds-$* && \
	    $(MAKE) --no-print-directory -j1 views-routed-$*; }

layouts:
	$(MAKE) --no-print-directory $(PARTITIONS:%=layout-%)
	@test -s $(TOP_RESULTS)/6_final.gds && echo "ttc: final layout present, not rebuilt" || \
	  { $(MAKE) --no-print-directory -j1 synth-ttc && \
	    $(MAKE) --no-print-directory -j1 place-ttc && \
	    $(MAKE) --no-print-directory -j1 final-ttc gds-ttc; }

# -----------------------------------------------------------------------------
# Whole sign-off of every level, outside CI
# -----------------------------------------------------------------------------
# Missing layouts are built first, and the hand-off views are written from
# them, since sign-off compares the committed ones with them. Each level then runs at four jobs and records its
# figures. Every level runs even after a failure, and the target fails unless
# all three pass. With make -j2 the partitions (bank, then root) run beside
# the top; plain make runs bank, root and top in turn.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff-handoff signoff-partitions signoff-top

signoff-handoff:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/*.verdict
	$(MAKE) --no-print-directory layouts > $(SIGNOFF_OUT)/layouts.log 2>&1 || \
	  { echo "layouts failed (see $(SIGNOFF_OUT)/layouts.log)"; exit 1; }
	$(MAKE) --no-print-directory -j1 handoff > $(SIGNOFF_OUT)/handoff.log 2>&1 || \
	  echo "handoff failed (see $(SIGNOFF_OUT)/handoff.log), so the views' check will fail"

# One level, as a recipe line; its verdict line goes to LEVEL.verdict, and a
# run with none leaves a line that says so.
define signoff_level
start=$$(date +%s); \
$(SIGNOFF) run signoff/$(1).toml --record -j 4 --out $(SIGNOFF_OUT)/$(1).whole \
  > $(SIGNOFF_OUT)/$(1).whole.log 2>&1; \
verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/$(1).whole.log | tail -1); \
echo "$(1): $${verdict:-no verdict (see $(SIGNOFF_OUT)/$(1).whole.log)} ($$(( ($$(date +%s) - start) / 60 )) min)" \
  > $(SIGNOFF_OUT)/$(1).verdict; \
cat $(SIGNOFF_OUT)/$(1).verdict
endef

signoff-partitions: signoff-handoff
	@$(call signoff_level,ttc_bank)
	@$(call signoff_level,ttc_root)

signoff-top: signoff-handoff
	@$(call signoff_level,ttc)

signoff: signoff-partitions signoff-top
	@status=0; \
	for level in $(LEVELS); do \
	  line=$$(cat $(SIGNOFF_OUT)/$$level.verdict 2>/dev/null || echo "$$level: no verdict"); \
	  echo "$$line"; \
	  case "$$line" in "$$level: SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Top drop with each partition's current drawn along its pins
# -----------------------------------------------------------------------------
# Stands in for sign-off's drop at the top, whose solver draws a partition's
# whole current at the middle of each of its pin shapes (README, section 5).
# The partitions draw the power of their recorded runs, and the top's own
# cells the power of the top's whole run. ir-lumped keeps the solver's own
# model, and ir-case runs both models on one small block.
.PHONY: ir-spread ir-lumped ir-case
IR_DIR    := $(BUILD)/ir
IR_POWER  ?= $(SIGNOFF_OUT)/ttc.whole/power/instances.tsv
IR_BUMPS  ?= $(TOP_RESULTS)/ttc_bumps.txt
IR_LIMIT  ?= 1.5
IR_PAD    ?= 0
recorded_mw = $$(awk -F, '$$1 == "$(1)" && $$2 == "power_mw" { value = $$3 } END { if (value == "") exit 1; print value }' runs/signoff.csv)

ir-spread ir-lumped: ir-%:
	mkdir -p $(IR_DIR)
	test -s $(IR_POWER) && test -s $(IR_BUMPS)
	bank_mw=$(call recorded_mw,ttc_bank) && root_mw=$(call recorded_mw,ttc_root) && \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TTC_IR_MODE=$* TTC_IR_OUT=$(IR_DIR)/$* \
	TTC_IR_LEFS="$(CHECK_LEFS_ttc)" TTC_IR_DEF=$(TOP_RESULTS)/6_final.def \
	TTC_IR_POWER=$(IR_POWER) TTC_IR_BLOCK_MW="ttc_bank $$bank_mw ttc_root $$root_mw" \
	TTC_IR_SOURCES=$(IR_BUMPS) TTC_IR_VOLTS=0.7 TTC_IR_LIMIT_PCT=$(IR_LIMIT) TTC_IR_STEP_UM=2 TTC_IR_PAD_UM=$(IR_PAD) \
	openroad -no_init -exit scripts/ir_spread.tcl > $(IR_DIR)/$*.log 2>&1; \
	status=$$?; grep '^DROP' $(IR_DIR)/$*.log || tail -20 $(IR_DIR)/$*.log; exit $$status

ir-case:
	mkdir -p $(IR_DIR)
	for mode in lumped spread; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TTC_IR_MODE=$$mode TTC_IR_OUT=$(IR_DIR)/case_$$mode \
	  openroad -no_init -exit scripts/ir_spread_case.tcl > $(IR_DIR)/case_$$mode.log 2>&1 || exit 1; \
	  grep '^DROP' $(IR_DIR)/case_$$mode.log || exit 1; \
	done

# -----------------------------------------------------------------------------
# M4 markers at SRAM pins nested in the partitions
# -----------------------------------------------------------------------------
# Runs the platform's KLayout deck on the top's GDS around one tag macro of
# u_bank2, as streamed and with the macro's M4 supply pins drawn (README,
# section 3). Needs Python with the klayout module (PYTHON_EXE).
.PHONY: nested-pin-case
nested-pin-case:
	$${PYTHON_EXE:-python3} scripts/nested_pin_case.py $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def \
	  $(call results_of,ttc_bank)/6_final.def $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef \
	  $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(BUILD)/nested_pin_case

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
