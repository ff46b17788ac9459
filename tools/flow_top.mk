# =============================================================================
# flow_top.mk  Top synthesis, layout and reports with gatesyn and laypnr
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Only the port lists of ttc_bank and ttc_root are read, with the packages
# that they import. This rule takes the place of the flat synth-ttc.
TOP_BOXES   := ttc_bank ttc_root
TOP_SOURCES := $(COMMON_SOURCES) \
  $(sort $(wildcard rtl/bank/*_pkg.sv rtl/root/*_pkg.sv)) \
  rtl/bank/ttc_bank.sv rtl/root/ttc_root.sv \
  $(call level_sources,rtl/top)

synth-ttc:
	mkdir -p $(BUILD)/ttc/synth
	OUT_DIR=$(BUILD)/ttc/synth NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_BLACKBOXES="$(TOP_BOXES)" \
	SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=constraints/ttc.func.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(GATESYN) tools/synth_top.tcl > $(BUILD)/ttc/synth/synth.log 2>&1 || (tail -20 $(BUILD)/ttc/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(BUILD)/ttc/synth/synth.log || true

$(BUILD)/ttc/synth/ttc.v:
	$(MAKE) --no-print-directory synth-ttc

# -----------------------------------------------------------------------------
# Top layout through placement
# -----------------------------------------------------------------------------
# The partitions enter as their LEF and Liberty views. TTC_BANK_VIEWS,
# TTC_ROOT_VIEWS and TOP_WORK point a trial at other views and folders.
TTC_BANK_VIEWS ?= $(TTC_BUILD)/ttc_bank/views
TTC_ROOT_VIEWS ?= $(TTC_BUILD)/ttc_root/views
TOP_WORK       ?= $(TTC_BUILD)/ttc/orfs
TOP_ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ttc/config.mk \
  WORK_HOME=$(TOP_WORK) \
  TTC_BUILD_DIR=$(TTC_BUILD) \
  TTC_BANK_VIEWS=$(TTC_BANK_VIEWS) \
  TTC_ROOT_VIEWS=$(TTC_ROOT_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

TOP_TYPICAL    = $(foreach level,$(PARTITIONS),$(TTC_BUILD)/$(level)/views/$(level)_typical.lib)
TOP_VIEW_FILES = $(foreach corner,.lef _slow.lib _fast.lib, \
  $(TTC_BANK_VIEWS)/ttc_bank$(corner) $(TTC_ROOT_VIEWS)/ttc_root$(corner))

.PHONY: place-ttc report-ttc
place-ttc: $(BUILD)/ttc/synth/ttc.v $(if $(filter $(TTC_BUILD)/ttc_bank/views,$(TTC_BANK_VIEWS)),$(TOP_TYPICAL))
	for view in $(TOP_VIEW_FILES); do test -s $$view || { echo "missing partition view $$view"; exit 1; }; done
	rm -rf $(TOP_WORK)
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory report-ttc

# -----------------------------------------------------------------------------
# Top reports and picture
# -----------------------------------------------------------------------------
# openroad reads laypnr's database only as DEF, so the picture comes last.
report-ttc:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ttc/report.tcl RUN_LOG_NAME_STEM=report
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  RUN_SCRIPT=$(CURDIR)/flow/ttc/picture.tcl RUN_LOG_NAME_STEM=picture \
	  TTC_PICTURE=$(TOP_WORK)/ttc_placed_full.png
	convert $(TOP_WORK)/ttc_placed_full.png -resize 1400x -colors 64 $(TOP_WORK)/ttc_placed.png

# -----------------------------------------------------------------------------
# Typical partition views for sign-off
# -----------------------------------------------------------------------------
# Sign-off times the top at the typical corner too. Each view is written in
# a session of its own, as the slow and fast ones are, and again whenever
# the slow view is newer.
$(TOP_TYPICAL): $(TTC_BUILD)/%_typical.lib: $(TTC_BUILD)/%_slow.lib
	$(MAKE) --no-print-directory views-typical-$(notdir $*)

$(PARTITIONS:%=views-typical-%): views-typical-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  TTC_VIEW_CORNER=typical TTC_VIEW_SOURCE=$(or $(VIEW_SOURCE),3_place) TTC_VIEW_DIR=$(TTC_BUILD)/$*/views \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TTC_MACRO_LIBS)'
	test -s $(BUILD)/$*/views/$*_typical.lib
