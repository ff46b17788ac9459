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

# -----------------------------------------------------------------------------
# Partition clock tree, routing and final layout
# -----------------------------------------------------------------------------
# Each stage starts from the database of the stage before it, so a changed
# hook reruns its own stage and those after it, never placement. The rules
# are written out for each partition because the results folder holds its
# name twice.
orfs_for = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(TTC_BUILD)/$(1)/orfs \
  TTC_BUILD_DIR=$(TTC_BUILD) \
  TTC_SIZE_FILE=$(TTC_BUILD)/$(1)/size.mk \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
results_of = $(TTC_BUILD)/$(1)/orfs/results/asap7/$(1)/base

CTS_HOOKS   := flow/common/pre_cts.tcl flow/common/post_cts.tcl
GRT_HOOKS   := flow/common/global_route.tcl
FINAL_HOOKS := flow/common/final.tcl
ROUTE_HOOKS := tools/route_repair.tcl flow/common/eco_slew.tcl

define partition_stages
$(call results_of,$(1))/3_place.odb:
	@echo "$(1) is not placed: run make place-$(1) first"; exit 1

$(call results_of,$(1))/4_cts.odb: $(call results_of,$(1))/3_place.odb $(CTS_HOOKS)
	$$(call orfs_for,$(1)) do-cts

$(call results_of,$(1))/5_1_grt.odb: $(call results_of,$(1))/4_cts.odb $(GRT_HOOKS)
	$$(call orfs_for,$(1)) do-grt

# The router's markers are mended and timing repaired on extracted wires
# before the fill cells go in. A scripted ECO then buffers the nets that
# still break the slew limit.
$(call results_of,$(1))/5_route.odb: $(call results_of,$(1))/5_1_grt.odb $(ROUTE_HOOKS)
	$$(call orfs_for,$(1)) do-5_2_route
	$$(call orfs_for,$(1)) run RUN_SCRIPT=$(CURDIR)/tools/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair
	$$(call orfs_for,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$$(call orfs_for,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

$(call results_of,$(1))/6_final.def: $(call results_of,$(1))/5_route.odb $(FINAL_HOOKS)
	$$(call orfs_for,$(1)) do-finish

$(call results_of,$(1))/6_final.gds: $(call results_of,$(1))/6_final.def scripts/gds_level_cells.py
	$$(call orfs_for,$(1)) do-gds
	python3 scripts/gds_level_cells.py $$@ $(1)

cts-$(1):   $(call results_of,$(1))/4_cts.odb
grt-$(1):   $(call results_of,$(1))/5_1_grt.odb
route-$(1): $(call results_of,$(1))/5_route.odb
final-$(1): $(call results_of,$(1))/6_final.def
	QT_QPA_PLATFORM=offscreen $$(call orfs_for,$(1)) run OPENROAD_EXE=$$(shell command -v $$(OPENROAD)) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/picture_routed.tcl RUN_LOG_NAME_STEM=picture_routed \
	  TTC_PICTURE=$(TTC_BUILD)/$(1)/$(1)_routed_full.png
	convert $(TTC_BUILD)/$(1)/$(1)_routed_full.png -resize 50% -colors 64 $(TTC_BUILD)/$(1)/$(1)_routed.png
gds-$(1):   $(call results_of,$(1))/6_final.gds

# Views for the top from the routed partition, one corner a session
views-routed-$(1): $(call results_of,$(1))/6_final.def
	$$(MAKE) --no-print-directory views-$(1) VIEW_SOURCE=6_final
	$$(MAKE) --no-print-directory views-typical-$(1) VIEW_SOURCE=6_final

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) views-routed-$(1)
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_stages,$(level))))
