# =============================================================================
# flow.mk  Synthesis and layout rules for gatesyn and laypnr
# =============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

TTC_BUILD := $(abspath $(BUILD))
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
COMMON_SOURCES   := rtl/common/ttc_pkg.sv $(filter-out rtl/common/ttc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
# Packages ahead of the modules that import them
level_sources = $(sort $(wildcard $(1:%=%/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard $(1:%=%/*.sv))))
SOURCES_ttc_bank := $(COMMON_SOURCES) $(call level_sources,rtl/bank)
SOURCES_ttc_root := $(COMMON_SOURCES) $(call level_sources,rtl/root)
SOURCES_ttc      := $(COMMON_SOURCES) $(call level_sources,rtl/bank rtl/root rtl/top)

MACROS_ttc_bank  := fakeram7_64x256 fakeram7_64x28
MACROS_ttc_root  := fakeram7_64x256 fakeram7_64x21
MACROS_ttc       := fakeram7_64x256 fakeram7_64x28 fakeram7_64x21

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Slow corner, every threshold flavour, macros last.
SYNTH_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_LEAK_PRICE ?= 0.04

.SECONDARY: synth-ttc_bank synth-ttc_root synth-ttc
synth-%:
	mkdir -p $(BUILD)/$*/synth
	DESIGN=$* OUT_DIR=$(BUILD)/$*/synth NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(foreach macro,$(MACROS_$*),$(ASAP7_LIB)/$(macro).lib)" \
	SYNTH_SOURCES="$(SOURCES_$*)" SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(GATESYN) tools/synth.tcl > $(BUILD)/$*/synth/synth.log 2>&1 || (tail -20 $(BUILD)/$*/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(BUILD)/$*/synth/synth.log || true

# -----------------------------------------------------------------------------
# Partition layout through placement
# -----------------------------------------------------------------------------
# The flow stages of OpenROAD-flow-scripts run on laypnr. DFFHQx4 goes on the
# command line because the platform sets DONT_USE_CELLS itself.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
  WORK_HOME=$(TTC_BUILD)/$*/orfs \
  TTC_BUILD_DIR=$(TTC_BUILD) \
  TTC_SIZE_FILE=$(TTC_BUILD)/$*/size.mk \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

PARTITIONS := ttc_bank ttc_root

$(PARTITIONS:%=place-%): place-%: synth-%
	rm -rf $(BUILD)/$*/orfs $(BUILD)/$*/size.mk $(BUILD)/$*/views
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/size.tcl RUN_LOG_NAME_STEM=size
	$(ORFS) place
	$(MAKE) --no-print-directory report-$*
	$(MAKE) --no-print-directory views-$*

# -----------------------------------------------------------------------------
# Partition views for the top
# -----------------------------------------------------------------------------
# LEF and one Liberty view a corner, each corner in a laypnr session of its
# own, from the placed database until the partitions have clock trees.
VIEW_SOURCE ?= 3_place

$(PARTITIONS:%=views-%): views-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  TTC_VIEW_CORNER=slow TTC_VIEW_SOURCE=$(VIEW_SOURCE) TTC_VIEW_DIR=$(TTC_BUILD)/$*/views
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  TTC_VIEW_CORNER=fast TTC_VIEW_SOURCE=$(VIEW_SOURCE) TTC_VIEW_DIR=$(TTC_BUILD)/$*/views
	test -s $(BUILD)/$*/views/$*.lef
	test -s $(BUILD)/$*/views/$*_slow.lib
	test -s $(BUILD)/$*/views/$*_fast.lib

# -----------------------------------------------------------------------------
# Reports and pictures
# -----------------------------------------------------------------------------
# laypnr's database is read back by openroad only as DEF.
$(PARTITIONS:%=report-%): report-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  TTC_PICTURE=$(TTC_BUILD)/$*/$*_placed.png
