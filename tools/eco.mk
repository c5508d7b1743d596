# Late change on the routed bank of each product: ECO stage, last stage,
# views and top GDS

# These rules read the base layout's results by content and never name its
# make targets, so the base is not rebuilt from here; a renewed base database
# simply reruns the stage. The ECO stage reads the base database, the ECO
# scripts and the patched RTL, and nothing of the patched bench or model.
ECO_SCRIPTS := $(sort $(wildcard flow/txs_bank_eco/*.tcl))
ECO_CORES ?= 4

eco_base = $(call level_dir,$(BANK_$(1)))/pnr/results/asap7/txs_bank/base
eco_dir = $(PRODUCT_DIR_$(1))/txs_bank_eco
eco_pnr = $(call eco_dir,$(1))/pnr
eco_results = $(call eco_pnr,$(1))/results/asap7/txs_bank/eco
eco_views = $(call eco_pnr,$(1))/views
eco_parasitics = $(call eco_dir,$(1))/base_parasitics
eco_top_base = $(call level_dir,$(TOP_$(1)))/pnr/results/asap7/txs_top/base
eco_top = $(PRODUCT_DIR_$(1))/txs_top_eco
eco_view_files = $(addprefix $(call eco_views,$(1))/txs_bank,.lef _slow.lib _typical.lib _fast.lib)

HELP_LINES += 'eco-layout' 'the late change on the routed bank, its views and the top GDS with it (eco-layout-l8 in l8)'

# $(call eco_flow,PRODUCT,ARGUMENTS) runs stages of the stock flow on the
# bank in the eco variant
eco_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/txs_bank/config.mk) \
  WORK_HOME=$(abspath $(call eco_pnr,$(1))) FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES) \
  DECODER_LANES=$(call level_lanes,$(ECO_BANK_$(1))) $(2)

# The ECO stage, then fill, final report and GDS as the base flow's last stage
eco_layout_files = $(call eco_base,$(1))/6_final.odb $(call eco_base,$(1))/6_final.sdc \
  $(call eco_parasitics,$(1))/parasitics/SS.spef $(call eco_parasitics,$(1))/parasitics/FF.spef \
  $(ECO_SCRIPTS) constraints/txs_bank.sdc flow/txs_bank/config.mk flow/common/platform.mk \
  flow/common/density_regions.tcl $(PNR_FILES_finish) $(call design_files,$(ECO_BANK_$(1)))

# $(call eco_compare,PRODUCT,ODB,PARASITICS,TITLE,REPORT)
eco_compare = $(call eco_flow,$(1),run RUN_SCRIPT=$(abspath flow/txs_bank_eco/compare_report.tcl) \
  RUN_LOG_NAME_STEM=compare COMPARE_ODB=$(abspath $(2)) COMPARE_SDC=$(abspath constraints/txs_bank.sdc) \
  COMPARE_PARASITICS=$(abspath $(3)) COMPARE_TITLE="$(4)" COMPARE_REPORT=$(abspath $(5))) > /dev/null

define ECO_PRODUCT
.PHONY: eco-layout$(PRODUCT_TAG_$(1)) eco-parasitics$(PRODUCT_TAG_$(1)) eco-compare-paths$(PRODUCT_TAG_$(1))

# Sign-off parasitics of the base layout, each corner's
$(call eco_parasitics,$(1))/inputs.sha: FORCE
	@$$(call pnr_stamp,$$@,$(call eco_base,$(1))/6_final.def $(call eco_base,$(1))/6_final.gds signoff/$(BANK_$(1)).toml)

$(call eco_parasitics,$(1))/parasitics/SS.spef $(call eco_parasitics,$(1))/parasitics/FF.spef &: $(call eco_parasitics,$(1))/inputs.sha
	signoff run signoff/$(BANK_$(1)).toml --only parasitics -j $(ECO_CORES) --out $(call eco_parasitics,$(1))/run \
	  > $(call eco_dir,$(1))/base_parasitics.log 2>&1 || { tail -n 5 $(call eco_dir,$(1))/base_parasitics.log; exit 1; }
	mkdir -p $(call eco_parasitics,$(1))/parasitics
	cp $(call eco_parasitics,$(1))/run/parasitics/SS.spef $(call eco_parasitics,$(1))/run/parasitics/FF.spef \
	  $(call eco_parasitics,$(1))/parasitics/

eco-parasitics$(PRODUCT_TAG_$(1)): $(call eco_parasitics,$(1))/parasitics/SS.spef

$(call eco_pnr,$(1))/layout.sha: $(call eco_parasitics,$(1))/parasitics/SS.spef $(ECO_SRC)/rtl.applied FORCE
	@$$(call pnr_stamp,$$@,$$(call eco_layout_files,$(1)))

$(call eco_pnr,$(1))/layout.done: $(call eco_pnr,$(1))/layout.sha
	rm -rf $(addprefix $(call eco_pnr,$(1))/,results logs reports objects)
	$$(call eco_flow,$(1),run RUN_SCRIPT=$(abspath flow/txs_bank_eco/eco.tcl) \
	  RUN_LOG_NAME_STEM=5_eco ECO_BASE=$(abspath $(call eco_base,$(1))) ECO_SDC=$(abspath constraints/txs_bank.sdc) \
	  ECO_PARASITICS=$(abspath $(call eco_parasitics,$(1))/parasitics)) > $(call eco_pnr,$(1))/eco.log 2>&1 || \
	  { tail -n 20 $(call eco_pnr,$(1))/eco.log; exit 1; }
	$$(call eco_flow,$(1),$$(PNR_STAGES_finish)) > $(call eco_pnr,$(1))/finish.log 2>&1 || \
	  { tail -n 20 $(call eco_pnr,$(1))/finish.log; exit 1; }
	@grep -h '^ECO:' $(call eco_pnr,$(1))/eco.log
	touch $$@

# Views of the changed bank, each corner in a session of its own
$(call eco_views,$(1))/inputs.sha: $(call eco_pnr,$(1))/layout.done FORCE
	@$$(call pnr_stamp,$$@,$(call eco_pnr,$(1))/layout.sha flow/write_views.tcl)

$(call eco_view_files,$(1)) &: $(call eco_views,$(1))/inputs.sha
	cat $$(filter constraints/%,$$(PNR_SDC_txs_bank)) > $(call eco_pnr,$(1))/func.sdc
	$$(foreach corner,slow typical fast,$$(call eco_flow,$(1),run \
	  RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$$(corner) CORNERS=$$(corner) \
	  VIEW_SDC=$(abspath $(call eco_pnr,$(1))/func.sdc) VIEW_DIR=$(abspath $(call eco_views,$(1)))) > /dev/null &&) true

# Top GDS: the top's own routed layout with the changed bank's cell in place
# of the base one, so every bank instance takes it and nothing else changes
$(call eco_top,$(1))/inputs.sha: $(call eco_pnr,$(1))/layout.done FORCE
	@$$(call pnr_stamp,$$@,$(call eco_top_base,$(1))/6_final.gds $(call eco_results,$(1))/6_final.gds flow/txs_bank_eco/replace_cell.py)

$(call eco_top,$(1))/6_final.gds: $(call eco_top,$(1))/inputs.sha
	klayout -zz -rd top_gds=$(call eco_top_base,$(1))/6_final.gds -rd block_gds=$(call eco_results,$(1))/6_final.gds \
	  -rd cell=txs_bank -rd out_gds=$$@ -r flow/txs_bank_eco/replace_cell.py > $(call eco_top,$(1))/gds.log 2>&1 || \
	  { tail -n 5 $(call eco_top,$(1))/gds.log; rm -f $$@; exit 1; }
	@cat $(call eco_top,$(1))/gds.log

eco-layout$(PRODUCT_TAG_$(1)): $(call eco_pnr,$(1))/layout.done $(call eco_views,$(1))/txs_bank.lef $(call eco_top,$(1))/6_final.gds

# The ECO script on a copy of the base database whose luma valid bit 0 feeds
# the compare cone and the tag write data through one buffer
# (tests/cases/eco_shared_valid), where it must stop before any edit
.PHONY: eco-layout-bad$(PRODUCT_TAG_$(1))
eco-layout-bad$(PRODUCT_TAG_$(1)): $(call eco_parasitics,$(1))/parasitics/SS.spef
	rm -rf $(call eco_dir,$(1))/shared_valid && mkdir -p $(call eco_dir,$(1))/shared_valid
	$$(call eco_flow,$(1),WORK_HOME=$(abspath $(call eco_dir,$(1))/shared_valid/pnr) run \
	  RUN_SCRIPT=$(abspath tests/cases/eco_shared_valid/share_valid.tcl) RUN_LOG_NAME_STEM=share_valid \
	  ECO_BASE=$(abspath $(call eco_base,$(1))) BAD_BASE=$(abspath $(call eco_dir,$(1))/shared_valid/base)) \
	  > $(call eco_dir,$(1))/shared_valid/share_valid.log 2>&1 || { tail -n 5 $(call eco_dir,$(1))/shared_valid/share_valid.log; exit 1; }
	@$$(call eco_flow,$(1),WORK_HOME=$(abspath $(call eco_dir,$(1))/shared_valid/pnr) run \
	  RUN_SCRIPT=$(abspath flow/txs_bank_eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_BASE=$(abspath $(call eco_dir,$(1))/shared_valid/base) ECO_SDC=$(abspath constraints/txs_bank.sdc) \
	  ECO_PARASITICS=$(abspath $(call eco_parasitics,$(1))/parasitics)) > $(call eco_dir,$(1))/shared_valid/eco.log 2>&1; \
	  status=$$$$?; grep -h 'raw valid bit' $(call eco_dir,$(1))/shared_valid/eco.log; \
	  if [ $$$$status -ne 0 ] && grep -q 'passes a raw valid bit' $(call eco_dir,$(1))/shared_valid/eco.log; then \
	    echo "the ECO script stopped on the shared valid bit, as it should"; \
	  else echo "the ECO script ended with $$$$status on the shared valid bit, not with its message"; exit 1; fi

# Tag compare paths of the base and the changed bank, each with its own
# sign-off parasitics
$(call eco_dir,$(1))/eco_parasitics/parasitics/SS.spef $(call eco_dir,$(1))/eco_parasitics/parasitics/FF.spef &: \
  $(call eco_pnr,$(1))/layout.done
	signoff run signoff/$(ECO_BANK_$(1)).toml --only parasitics -j $(ECO_CORES) --out $(call eco_dir,$(1))/eco_parasitics/run \
	  > $(call eco_dir,$(1))/eco_parasitics.log 2>&1 || { tail -n 5 $(call eco_dir,$(1))/eco_parasitics.log; exit 1; }
	mkdir -p $(call eco_dir,$(1))/eco_parasitics/parasitics
	cp $(call eco_dir,$(1))/eco_parasitics/run/parasitics/SS.spef $(call eco_dir,$(1))/eco_parasitics/run/parasitics/FF.spef \
	  $(call eco_dir,$(1))/eco_parasitics/parasitics/

$(call eco_dir,$(1))/compare_paths.rpt: $(call eco_dir,$(1))/eco_parasitics/parasitics/SS.spef \
  $(call eco_parasitics,$(1))/parasitics/SS.spef flow/txs_bank_eco/compare_report.tcl flow/txs_bank_eco/compare_paths.tcl
	$$(call eco_compare,$(1),$(call eco_base,$(1))/6_final.odb,$(call eco_parasitics,$(1))/parasitics,base bank,$$@.base)
	$$(call eco_compare,$(1),$(call eco_results,$(1))/6_final.odb,$(call eco_dir,$(1))/eco_parasitics/parasitics,bank with the late change,$$@.eco)
	cat $$@.base $$@.eco > $$@ && rm $$@.base $$@.eco

eco-compare-paths$(PRODUCT_TAG_$(1)): $(call eco_dir,$(1))/compare_paths.rpt
	@cat $(call eco_dir,$(1))/compare_paths.rpt
endef

$(foreach product,$(PRODUCT_NAMES),$(eval $(call ECO_PRODUCT,$(product))))
HELP_LINES += 'eco-layout-bad' 'the ECO script on a bank whose compare cone shares a valid bit, which must stop (eco-layout-bad-l8 in l8)'
HELP_LINES += 'eco-compare-paths' 'slack of the tag compare paths before and after the late change (eco-compare-paths-l8 in l8)'
