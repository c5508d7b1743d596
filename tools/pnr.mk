# Layout from floorplan to GDS: the stock OpenROAD flow scripts run on
# laypnr, with the synthesized netlist in place of the flow's own synthesis.
#
# The flow is cut into stages (place, cts, grt, route, finish), each of which
# saves its database. A stage reruns when the content of its inputs changes
# (the stamp of the stage before it, and its own settings and hooks), not
# their dates, and every later stage follows. Stages run with the flow's do-
# targets, which skip its own rules by date.

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null)
PNR_VIEWER ?= openroad
PNR_CORES ?= 4
PNR_LEVELS := $(ALL_LEVELS)
PNR_PARTITIONS := $(sort $(foreach product,$(PRODUCT_NAMES),$(PARTITIONS_$(product))))

PNR_STAGES_place := do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc \
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
  do-3_5_place_dp do-3_place do-3_place.sdc
PNR_STAGES_cts := do-4_1_cts do-4_cts
PNR_STAGES_grt := do-5_1_grt
PNR_STAGES_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
PNR_STAGES_finish := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
PNR_FLOORPLAN_STAGES := do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Each later stage and what it reads besides the stage before it; what it
# writes, cleared before it runs
PNR_LATE_STAGES := cts grt route finish
PNR_PREVIOUS_cts := place
PNR_PREVIOUS_grt := cts
PNR_PREVIOUS_route := grt
PNR_PREVIOUS_finish := route
PNR_FILES_cts := flow/common/clock.mk flow/common/clock_tree_pre.tcl flow/common/clock_tree_post.tcl \
  flow/common/scan_enable_hold.tcl
PNR_FILES_grt := flow/common/route.mk
PNR_FILES_route := flow/common/detail_route_post.tcl
PNR_FILES_finish := flow/common/finish.mk flow/common/final_rc.tcl flow/common/final_timing.tcl
PNR_OUTPUTS_cts := 4_* 5_* 6_*
PNR_OUTPUTS_grt := 5_* 6_*
PNR_OUTPUTS_route := 5_2_* 5_3_* 5_route* 6_*
PNR_OUTPUTS_finish := 6_*

$(foreach level,$(PNR_LEVELS),$(eval PNR_NETLIST_$(level) ?= $(call level_dir,$(level))/synth/$(call level_module,$(level)).v))
PNR_SDC_txs_bank ?= constraints/txs_bank.sdc flow/txs_bank/hold_margins.sdc
PNR_SDC_txs_filter ?= constraints/txs_filter.sdc
PNR_SDC_txs_top ?= constraints/txs_top_func.sdc constraints/txs_top.sdc flow/txs_top/hold_margins.sdc

# A level's folders; its flow runs under the top module's name
pnr_dir = $(call level_dir,$(1))/pnr
pnr_sdc = $(call pnr_dir,$(1))/func.sdc
pnr_module_dir = $(call pnr_dir,$(1))/$(2)/asap7/$(call level_module,$(1))/base
pnr_results = $(call pnr_module_dir,$(1),results)
pnr_logs = $(call pnr_module_dir,$(1),logs)
pnr_reports = $(call pnr_module_dir,$(1),reports)
pnr_netlist = $(PNR_NETLIST_$(1))
pnr_sdc_files = $(PNR_SDC_$(call level_module,$(1)))

# A top takes the partitions of its own product
pnr_is_top = $(filter txs_top,$(call level_module,$(1)))
pnr_partitions = $(if $(call pnr_is_top,$(1)),$(PARTITIONS_$(call level_product,$(1))))
pnr_partition_dirs = $(foreach part,$(call pnr_partitions,$(1)),\
  PARTITION_DIR_$(call level_module,$(part))=$(abspath $(call level_dir,$(part))))

pnr_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(call level_module,$(1))/config.mk) WORK_HOME=$(abspath $(call pnr_dir,$(1))) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) LEVEL_SDC=$(abspath $(call pnr_sdc,$(1))) \
  DECODER_LANES=$(call level_lanes,$(1)) $(call pnr_partition_dirs,$(1)) $(PNR_ARGS_$(call level_module,$(1))) $(2)

# Top before global routing
# The top's hook holds laypnr's own commands: the crosstalk buffers of its
# repair turned off, and the clock trunks kept to M6 and M7.
PNR_TOP_HOOK := tools/txs_top_global_route.tcl
PNR_ARGS_txs_top = PRE_GLOBAL_ROUTE_TCL=$(abspath $(PNR_TOP_HOOK))
PNR_FILES_grt_txs_top = $(PNR_TOP_HOOK) flow/txs_top/global_route_post.tcl
PNR_FILES_cts_txs_top = flow/txs_top/clock_trunk.tcl flow/txs_top/clock_tree_post.tcl

# $(call pnr_stamp,STAMP,FILES) rewrites STAMP only when the content of FILES
# or the router's version changes
pnr_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(PNR_VERSION)'; } > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || { mv $(1).new $(1) && echo "$(1): inputs changed"; }; }

# Constraints kept through the stages
# Every SDC that a stage writes must hold each clock, case analysis and path
# exception that the level's constraints give on that stage's netlist: the
# router reads them onto the stage's database and writes them as the stage
# does (flow/stage_sdc.tcl), and flow/sdc_kept.tcl compares. Every stage
# fails where one is lost; check-sdc-kept-LEVEL checks them again.
# The first global placement writes 2_floorplan.sdc again once the spares and
# chains are in (flow/common/scan_stitch.tcl), so that file is checked as its
# copy 3_place.sdc, on the placed netlist.
PNR_SDC_CHECKED := $(PNR_LEVELS)
PNR_SDC_STAGES_place := 1_synth 2_1_floorplan 3_place
PNR_SDC_STAGES_cts := 4_cts
PNR_SDC_STAGES_grt := 5_1_grt
PNR_SDC_STAGES_route := 5_route
PNR_SDC_STAGES_finish := 6_1_fill 6_final
PNR_SDC_STAGES := $(foreach stage,place $(PNR_LATE_STAGES),$(PNR_SDC_STAGES_$(stage)))
pnr_sdc_dir = $(call pnr_dir,$(1))/sdc_kept
pnr_sdc_kept = mkdir -p $(call pnr_sdc_dir,$(1)) && $(foreach stage,$(2),\
  $(call pnr_flow,$(1),run RUN_SCRIPT=$(abspath flow/stage_sdc.tcl) RUN_LOG_NAME_STEM=sdc_kept_$(stage) \
    SDC_STAGE=$(stage) SDC_REFERENCE=$(abspath $(call pnr_sdc_dir,$(1)))/$(stage).sdc) \
    > $(call pnr_sdc_dir,$(1))/$(stage).log 2>&1 && \
  tclsh flow/sdc_kept.tcl $(call pnr_sdc_dir,$(1))/$(stage).sdc $(call pnr_results,$(1))/$(stage).sdc &&) true
pnr_sdc_kept_top = $(if $(filter $(1),$(PNR_SDC_CHECKED)),$(call pnr_sdc_kept,$(1),$(PNR_SDC_STAGES_$(2))),true)
HELP_LINES += 'check-sdc-kept-LEVEL' 'every saved stage SDC of a level against its constraints'

# $(call pnr_clear,LEVEL,PATTERNS) removes a stage's earlier results, logs
# and reports
pnr_clear = cd $(call pnr_dir,$(1)) && for pattern in $(2); do \
  rm -rf $(foreach kind,results logs reports,$(kind)/asap7/$(call level_module,$(1))/base/$$pattern); done

# Placed and routed partitions as blocks of a top: LEF and one timing view
# a corner
pnr_view_files = $(foreach level,$(1),$(addprefix $(call pnr_dir,$(level))/views/$(call level_module,$(level)), \
  .lef _slow.lib _typical.lib _fast.lib))
PNR_VIEWS = $(call pnr_view_files,$(filter $(PNR_PARTITIONS),$(PRODUCT_LEVELS)))

PNR_LATE_FILES := $(foreach stage,$(PNR_LATE_STAGES),$(PNR_FILES_$(stage)))
pnr_place_files = $(call pnr_netlist,$(1)) $(call pnr_sdc_files,$(1)) flow/export.tcl \
  $(filter-out $(PNR_LATE_FILES) $(foreach stage,$(PNR_LATE_STAGES),$(PNR_FILES_$(stage)_$(call level_module,$(1)))),\
    $(sort $(wildcard flow/$(call level_module,$(1))/* flow/common/*))) \
  $(sort $(wildcard $(call pnr_view_files,$(call pnr_partitions,$(1)))))

.PHONY: FORCE
FORCE:

# Floorplan and placement of one level
define PNR_LEVEL
$(call pnr_dir,$(1))/place.sha: $(call pnr_netlist,$(1)) $(call pnr_sdc_files,$(1)) \
  $(call pnr_view_files,$(call pnr_partitions,$(1))) FORCE
	@$$(call pnr_stamp,$$@,$$(call pnr_place_files,$(1)))

$(call pnr_dir,$(1))/place.done: $(call pnr_dir,$(1))/place.sha
	rm -rf $(call pnr_dir,$(1))/results $(call pnr_dir,$(1))/logs $(call pnr_dir,$(1))/reports
	mkdir -p $(call pnr_results,$(1))
	cp $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v
	cat $(call pnr_sdc_files,$(1)) > $(call pnr_sdc,$(1))
	cp $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc
	$(call pnr_flow,$(1),$(PNR_STAGES_place))
	$(call pnr_sdc_kept_top,$(1),place)
	EXPORT_STEM=$(abspath $(call pnr_results,$(1)))/3_place \
	  $(PNR_EXE) -exit -no_splash flow/export.tcl > $(call pnr_dir,$(1))/export.log 2>&1
	touch $$@

.PHONY: place-$(1) floorplan-$(1) route-$(1)
place-$(1): $(call pnr_dir,$(1))/place.done
route-$(1): $(call pnr_dir,$(1))/finish.done

# Floorplan alone, for a quick look; always runs
floorplan-$(1): $(call pnr_dir,$(1))/place.sha
	mkdir -p $(call pnr_results,$(1))
	cp $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v
	cat $(call pnr_sdc_files,$(1)) > $(call pnr_sdc,$(1))
	cp $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc
	$(call pnr_flow,$(1),$(PNR_FLOORPLAN_STAGES))
	EXPORT_STEM=$(abspath $(call pnr_results,$(1)))/2_floorplan \
	  $(PNR_EXE) -exit -no_splash flow/export.tcl > $(call pnr_dir,$(1))/export.log 2>&1
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call PNR_LEVEL,$(level))))

# One later stage of one level: $(call PNR_STAGE,LEVEL,STAGE)
define PNR_STAGE
$(call pnr_dir,$(1))/$(2).sha: $(call pnr_dir,$(1))/$(PNR_PREVIOUS_$(2)).done $(PNR_FILES_$(2)_$(call level_module,$(1))) FORCE
	@$$(call pnr_stamp,$$@,$(call pnr_dir,$(1))/$(PNR_PREVIOUS_$(2)).sha $(PNR_FILES_$(2)) $(PNR_FILES_$(2)_$(call level_module,$(1))))

$(call pnr_dir,$(1))/$(2).done: $(call pnr_dir,$(1))/$(2).sha
	$$(call pnr_clear,$(1),$(PNR_OUTPUTS_$(2)))
	$(call pnr_flow,$(1),$(PNR_STAGES_$(2)))
	$(call pnr_sdc_kept_top,$(1),$(2))
	touch $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(call pnr_dir,$(1))/$(2).done
endef

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_LATE_STAGES),$(eval $(call PNR_STAGE,$(level),$(stage)))))

# Views of a routed partition, each corner in a session of its own, from the
# level's constraints without the flow's own margins
define PNR_VIEW
$(call pnr_dir,$(1))/views/inputs.sha: $(call pnr_dir,$(1))/finish.done FORCE
	@$$(call pnr_stamp,$$@,$(call pnr_dir,$(1))/finish.sha flow/write_views.tcl)

$(call pnr_view_files,$(1)) &: $(call pnr_dir,$(1))/views/inputs.sha
	cat $(filter constraints/%,$(call pnr_sdc_files,$(1))) > $(call pnr_dir,$(1))/views/func.sdc
	$(foreach corner,slow typical fast,$(call pnr_flow,$(1),run RUN_SCRIPT=$(abspath flow/write_views.tcl) \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEW_SDC=$(abspath $(call pnr_dir,$(1))/views/func.sdc) \
	  VIEW_DIR=$(abspath $(call pnr_dir,$(1))/views)) > /dev/null &&) true
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call PNR_VIEW,$(level))))

# Floorplan and scan checks on the placed DEF, and pictures
PNR_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PNR_CELL_LEFS = $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PNR_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
PNR_SRAM_LEFS = $(foreach macro,fakeram7_128x64 fakeram_32x46 fakeram_256x128 fakeram7_64x256,$(PNR_LEF_DIR)/$(macro).lef)
pnr_lefs = $(PNR_CELL_LEFS) $(if $(filter txs_bank,$(call level_module,$(1))),$(PNR_SRAM_LEFS)) \
  $(foreach part,$(call pnr_partitions,$(1)),$(call pnr_dir,$(part))/views/$(call level_module,$(part)).lef)

# About 0.2 um a pixel, the coarsest at which the viewer still draws cells
PNR_PICTURE_PIXELS_txs_bank = 600
PNR_PICTURE_PIXELS_txs_filter = 950
PNR_PICTURE_PIXELS_txs_top = 2100

# The floorplan check reads the level's settings as make evaluates them at
# its lane count, since the configuration may choose its outline by it
define PNR_CHECK
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(call pnr_dir,$(1))/place.done
	$$(MAKE) -s --no-print-directory -f flow/$(call level_module,$(1))/config.mk -f flow/settings.mk \
	  DECODER_LANES=$(call level_lanes,$(1)) settings > $(call pnr_dir,$(1))/settings.mk
	python3 flow/check_floorplan.py $(call level_module,$(1)) $(call pnr_dir,$(1))/settings.mk \
	  $(call pnr_results,$(1))/3_place.def $(call pnr_lefs,$(1))

$(call pnr_dir,$(1))/picture.sha: $(call pnr_dir,$(1))/place.done FORCE
	@$$(call pnr_stamp,$$@,$(call pnr_dir,$(1))/place.sha flow/picture.tcl)

runs/place_$(1).png: $(call pnr_dir,$(1))/picture.sha
	PICTURE_LEFS="$(call pnr_lefs,$(1))" PICTURE_DEF=$(call pnr_results,$(1))/3_place.def \
	  PICTURE_PNG=$$@ PICTURE_PIXELS=$(PNR_PICTURE_PIXELS_$(call level_module,$(1))) QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEWER) -exit -no_splash flow/picture.tcl > $(call pnr_dir,$(1))/picture.log 2>&1

$(call pnr_dir,$(1))/route_picture.sha: $(call pnr_dir,$(1))/finish.done FORCE
	@$$(call pnr_stamp,$$@,$(call pnr_dir,$(1))/finish.sha flow/picture.tcl)

runs/route_$(1).png: $(call pnr_dir,$(1))/route_picture.sha
	PICTURE_LEFS="$(call pnr_lefs,$(1))" PICTURE_DEF=$(call pnr_results,$(1))/6_final.def \
	  PICTURE_PNG=$$@ PICTURE_PIXELS=$(PNR_PICTURE_PIXELS_$(call level_module,$(1))) PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEWER) -exit -no_splash flow/picture.tcl > $(call pnr_dir,$(1))/route_picture.log 2>&1
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call PNR_CHECK,$(level))))

# Every stage SDC that a level has saved, against its constraints
define PNR_SDC_CHECK
.PHONY: check-sdc-kept-$(1)
check-sdc-kept-$(1):
	@status=0; $$(foreach stage,$$(PNR_SDC_STAGES),$$(if $$(wildcard $(call pnr_results,$(1))/$$(stage).odb),\
	  { $$(call pnr_sdc_kept,$(1),$$(stage)); } || status=1;)) exit $$$$status
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call PNR_SDC_CHECK,$(level))))

# Trial global route of a placed level, for its congestion
define PNR_CONGESTION
.PHONY: congestion-$(1)
congestion-$(1): $(call pnr_dir,$(1))/place.done
	$(call pnr_flow,$(1),run RUN_SCRIPT=$(abspath flow/route_estimate.tcl) RUN_LOG_NAME_STEM=congestion) \
	  > $(call pnr_dir,$(1))/congestion.log 2>&1
	@grep -h 'GRT-9010\|GRT-0115\|overflow' $(call pnr_dir,$(1))/congestion.log || true
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call PNR_CONGESTION,$(level))))

# Global route overflow at the end of the global route stage, and the
# detailed router's violations after each iteration, counted in front of the
# macros' pin edges and drawn over the placed layout
define PNR_VIOLATIONS
.PHONY: route-violations-$(1)
route-violations-$(1): $(call pnr_dir,$(1))/grt.done
	rm -f $(call pnr_reports,$(1))/route_violations.rpt*
	$(call pnr_flow,$(1),run RUN_SCRIPT=$(abspath flow/route_violations.tcl) RUN_LOG_NAME_STEM=route_violations \
	  ROUTE_VIOLATIONS=$(abspath $(call pnr_reports,$(1)))/route_violations) > $(call pnr_dir,$(1))/route_violations.log 2>&1
	@grep -h 'Number of violations' $(call pnr_dir,$(1))/route_violations.log
	@for report in $(call pnr_reports,$(1))/congestion_post_recover_power.rpt \
	    $$$$(ls -v $(call pnr_reports,$(1))/route_violations.rpt-*.rpt); do \
	  python3 -B flow/violation_map.py $(call pnr_results,$(1))/3_place.def $$$$report $$$$report.png \
	    $(call pnr_lefs,$(1)) || exit 1; \
	done
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call PNR_VIOLATIONS,$(level))))

.PHONY: check-floorplan check-floorplan-bad check-floorplan-spares-bad check-floorplan-lanes-bad pictures route-pictures congestion
check-floorplan: $(foreach level,$(PRODUCT_LEVELS),check-floorplan-$(level))
pictures: $(foreach level,$(PRODUCT_LEVELS),runs/place_$(level).png)
route-pictures: $(foreach level,$(PRODUCT_LEVELS),runs/route_$(level).png)
congestion: $(foreach level,$(PRODUCT_LEVELS),congestion-$(level))

# The check must fail, and not for want of inputs, on a bank with the faults
# that tests/cases/check_floorplan_bad describes
check-floorplan-bad:
	@python3 flow/check_floorplan.py txs_bank tests/cases/check_floorplan_bad/config.mk \
	  tests/cases/check_floorplan_bad/placed.def $(call pnr_lefs,txs_bank); status=$$?; \
	if [ $$status -eq 1 ]; then echo "check_floorplan failed the bad floorplan, as it should"; \
	else echo "check_floorplan ended with $$status on the bad floorplan, not 1"; exit 1; fi

# The check must fail on the bank's placed DEF with the spare faults of
# tests/cases/check_floorplan_spares_bad.sed, naming both
check-floorplan-spares-bad: check-floorplan-txs_bank
	@sed -f tests/cases/check_floorplan_spares_bad.sed $(call pnr_results,txs_bank)/3_place.def \
	  > $(call pnr_dir,txs_bank)/spares_bad.def
	@! cmp -s $(call pnr_results,txs_bank)/3_place.def $(call pnr_dir,txs_bank)/spares_bad.def
	@python3 flow/check_floorplan.py txs_bank $(call pnr_dir,txs_bank)/settings.mk $(call pnr_dir,txs_bank)/spares_bad.def \
	  $(call pnr_lefs,txs_bank) > $(call pnr_dir,txs_bank)/spares_bad.log; status=$$?; \
	grep 'FAIL  cluster' $(call pnr_dir,txs_bank)/spares_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL  cluster c02: .*missing XOR2x1 0 of 1' $(call pnr_dir,txs_bank)/spares_bad.log && \
	  grep -q 'FAIL  cluster c01: .*1 inputs not tied, such as spare_c01_nand2x1_0/B' $(call pnr_dir,txs_bank)/spares_bad.log; then \
	  echo "check_floorplan failed the bank with the spare faults, as it should"; \
	else echo "check_floorplan ended with $$status without both spare faults"; exit 1; fi

# The check must read the branch of the build's lane count: with eight lanes
# it takes the M6 of tests/cases/check_floorplan_lanes and fails on it
check-floorplan-lanes-bad: $(call pnr_dir,txs_bank)/place.done
	@DECODER_LANES=8 python3 flow/check_floorplan.py txs_bank tests/cases/check_floorplan_lanes/config.mk \
	  $(call pnr_results,txs_bank)/3_place.def $(call pnr_lefs,txs_bank) > $(call pnr_dir,txs_bank)/check_floorplan_lanes.log; \
	status=$$?; grep 'MAX_ROUTING_LAYER' $(call pnr_dir,txs_bank)/check_floorplan_lanes.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL  MAX_ROUTING_LAYER M6, target M5' $(call pnr_dir,txs_bank)/check_floorplan_lanes.log; then \
	  echo "check_floorplan read the eight-lane branch and failed it, as it should"; \
	else echo "check_floorplan ended with $$status without failing the eight-lane branch's layer"; exit 1; fi

# Flat timing of the global hold paths at the first top placement, in the
# top's folder of each product
PNR_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PNR_FLAT_LIBS = $(foreach flavour,RVT LVT SLVT,$(sort $(wildcard $(PNR_LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*))) \
  $(foreach macro,fakeram7_128x64 fakeram_32x46 fakeram_256x128 fakeram7_64x256,$(PNR_LIB_DIR)/$(macro).lib)
pnr_flat = FLAT_LIBS="$(PNR_FLAT_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_DIR=$(1) \
  $(PNR_EXE) -exit -no_splash flow/txs_top/flat_timing.tcl

define PNR_FLAT_HOLD
$(call pnr_dir,$(TOP_$(1)))/flat/inputs.sha: $(foreach level,$(LEVELS_$(1)),$(call pnr_dir,$(level))/place.done) FORCE
	@$$(call pnr_stamp,$$@,$(foreach level,$(LEVELS_$(1)),$(call pnr_dir,$(level))/place.sha) \
	  flow/txs_top/flat_timing.tcl)

$(call pnr_dir,$(TOP_$(1)))/flat/hold_paths.rpt: $(call pnr_dir,$(TOP_$(1)))/flat/inputs.sha
	$(foreach level,$(LEVELS_$(1)),FLAT_STEP=spef FLAT_ODB=$(call pnr_results,$(level))/3_place.odb \
	  FLAT_SDC=$(call pnr_sdc,$(level)) FLAT_SPEF=$(call pnr_dir,$(TOP_$(1)))/flat/$(call level_module,$(level)).spef \
	  $(call pnr_flat,$(call pnr_dir,$(TOP_$(1)))/flat) > $(call pnr_dir,$(TOP_$(1)))/flat/$(call level_module,$(level)).spef.log 2>&1 &&) true
	FLAT_STEP=time FLAT_SDC=$(call pnr_sdc,$(TOP_$(1))) \
	  FLAT_NETLISTS="$(foreach level,$(LEVELS_$(1)),$(call pnr_results,$(level))/3_place.v)" \
	  $(call pnr_flat,$(call pnr_dir,$(TOP_$(1)))/flat) > $$@.log 2>&1
	grep -v '^\[INFO' $$@.log > $$@

.PHONY: flat-hold$(PRODUCT_TAG_$(1))
flat-hold$(PRODUCT_TAG_$(1)): $(call pnr_dir,$(TOP_$(1)))/flat/hold_paths.rpt
endef

$(foreach product,$(PRODUCT_NAMES),$(eval $(call PNR_FLAT_HOLD,$(product))))

.PHONY: place route views layout
place: $(foreach level,$(PRODUCT_LEVELS),place-$(level))
route: $(foreach level,$(PRODUCT_LEVELS),route-$(level))
views: $(PNR_VIEWS)
layout: place check-floorplan check-floorplan-bad $(foreach product,$(PRODUCTS),flat-hold$(PRODUCT_TAG_$(product))) \
  pictures route route-pictures
