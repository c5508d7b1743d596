# Late change on the routed bank: ECO stage, last stage, views and top GDS

# These rules read the base layout's results by content and never name its
# make targets, so the base is not rebuilt from here; a renewed base database
# simply reruns the stage.
ECO_BASE := $(BUILD)/txs_bank/pnr/results/asap7/txs_bank/base
ECO_DIR := $(BUILD)/txs_bank_eco
ECO_PNR := $(ECO_DIR)/pnr
ECO_RESULTS := $(ECO_PNR)/results/asap7/txs_bank/eco
ECO_VIEWS := $(ECO_PNR)/views
ECO_PARASITICS := $(ECO_DIR)/base_parasitics
ECO_SCRIPTS := $(sort $(wildcard flow/txs_bank_eco/*.tcl))
ECO_TOP_BASE := $(BUILD)/txs_top/pnr/results/asap7/txs_top/base
ECO_TOP := $(BUILD)/txs_top_eco
ECO_CORES ?= 4

.PHONY: eco-layout eco-parasitics
HELP_LINES += 'eco-layout' 'the late change on the routed bank, its views and the top GDS with it'

# $(call eco_flow,ARGUMENTS) runs stages of the stock flow on the bank in the
# eco variant
eco_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/txs_bank/config.mk) \
  WORK_HOME=$(abspath $(ECO_PNR)) FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES) $(1)

# Sign-off parasitics of the base layout, each corner's
$(ECO_PARASITICS)/inputs.sha: FORCE
	@$(call pnr_stamp,$@,$(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.gds signoff/txs_bank.toml)

$(ECO_PARASITICS)/parasitics/SS.spef $(ECO_PARASITICS)/parasitics/FF.spef &: $(ECO_PARASITICS)/inputs.sha
	signoff run signoff/txs_bank.toml --only parasitics -j $(ECO_CORES) --out $(ECO_PARASITICS)/run > $(ECO_DIR)/base_parasitics.log 2>&1 || \
	  { tail -n 5 $(ECO_DIR)/base_parasitics.log; exit 1; }
	mkdir -p $(ECO_PARASITICS)/parasitics
	cp $(ECO_PARASITICS)/run/parasitics/SS.spef $(ECO_PARASITICS)/run/parasitics/FF.spef $(ECO_PARASITICS)/parasitics/

eco-parasitics: $(ECO_PARASITICS)/parasitics/SS.spef

# The ECO stage, then fill, final report and GDS as the base flow's last stage
ECO_LAYOUT_FILES = $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc \
  $(ECO_PARASITICS)/parasitics/SS.spef $(ECO_PARASITICS)/parasitics/FF.spef \
  $(ECO_SCRIPTS) constraints/txs_bank.sdc flow/txs_bank/config.mk flow/common/platform.mk \
  flow/common/density_regions.tcl $(PNR_FILES_finish)

$(ECO_PNR)/layout.sha: $(ECO_PARASITICS)/parasitics/SS.spef FORCE
	@$(call pnr_stamp,$@,$(ECO_LAYOUT_FILES))

$(ECO_PNR)/layout.done: $(ECO_PNR)/layout.sha
	rm -rf $(ECO_PNR)/results $(ECO_PNR)/logs $(ECO_PNR)/reports $(ECO_PNR)/objects
	$(call eco_flow,run RUN_SCRIPT=$(abspath flow/txs_bank_eco/eco.tcl) \
	  RUN_LOG_NAME_STEM=5_eco ECO_BASE=$(abspath $(ECO_BASE)) ECO_SDC=$(abspath constraints/txs_bank.sdc) \
	  ECO_PARASITICS=$(abspath $(ECO_PARASITICS)/parasitics)) > $(ECO_PNR)/eco.log 2>&1 || \
	  { tail -n 20 $(ECO_PNR)/eco.log; exit 1; }
	$(call eco_flow,$(PNR_STAGES_finish)) > $(ECO_PNR)/finish.log 2>&1 || \
	  { tail -n 20 $(ECO_PNR)/finish.log; exit 1; }
	@grep -h '^ECO:' $(ECO_PNR)/eco.log
	touch $@

# Views of the changed bank, each corner in a session of its own
$(ECO_VIEWS)/inputs.sha: $(ECO_PNR)/layout.done FORCE
	@$(call pnr_stamp,$@,$(ECO_PNR)/layout.sha flow/write_views.tcl)

$(ECO_VIEWS)/txs_bank.lef $(ECO_VIEWS)/txs_bank_slow.lib $(ECO_VIEWS)/txs_bank_typical.lib \
  $(ECO_VIEWS)/txs_bank_fast.lib &: $(ECO_VIEWS)/inputs.sha
	cat $(PNR_SDC_txs_bank) > $(ECO_PNR)/func.sdc
	$(foreach corner,slow typical fast,$(call eco_flow,run \
	  RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) \
	  VIEW_SDC=$(abspath $(ECO_PNR)/func.sdc) VIEW_DIR=$(abspath $(ECO_VIEWS))) > /dev/null &&) true

# Top GDS: the top's own routed layout with the changed bank's cell in place
# of the base one, so every bank instance takes it and nothing else changes
$(ECO_TOP)/inputs.sha: $(ECO_PNR)/layout.done FORCE
	@$(call pnr_stamp,$@,$(ECO_TOP_BASE)/6_final.gds $(ECO_RESULTS)/6_final.gds flow/txs_bank_eco/replace_cell.py)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/inputs.sha
	klayout -zz -rd top_gds=$(ECO_TOP_BASE)/6_final.gds -rd block_gds=$(ECO_RESULTS)/6_final.gds \
	  -rd cell=txs_bank -rd out_gds=$@ -r flow/txs_bank_eco/replace_cell.py > $(ECO_TOP)/gds.log 2>&1 || \
	  { tail -n 5 $(ECO_TOP)/gds.log; rm -f $@; exit 1; }
	@cat $(ECO_TOP)/gds.log

eco-layout: $(ECO_PNR)/layout.done $(ECO_VIEWS)/txs_bank.lef $(ECO_TOP)/6_final.gds

# Tag compare paths of the base and the changed bank, each with its own
# sign-off parasitics
ECO_AFTER_PARASITICS := $(ECO_DIR)/eco_parasitics
ECO_COMPARE := $(ECO_DIR)/compare_paths.rpt

.PHONY: eco-compare-paths
HELP_LINES += 'eco-compare-paths' 'slack of the tag compare paths before and after the late change'

$(ECO_AFTER_PARASITICS)/parasitics/SS.spef $(ECO_AFTER_PARASITICS)/parasitics/FF.spef &: $(ECO_PNR)/layout.done
	signoff run signoff/txs_bank_eco.toml --only parasitics -j $(ECO_CORES) --out $(ECO_AFTER_PARASITICS)/run \
	  > $(ECO_DIR)/eco_parasitics.log 2>&1 || { tail -n 5 $(ECO_DIR)/eco_parasitics.log; exit 1; }
	mkdir -p $(ECO_AFTER_PARASITICS)/parasitics
	cp $(ECO_AFTER_PARASITICS)/run/parasitics/SS.spef $(ECO_AFTER_PARASITICS)/run/parasitics/FF.spef \
	  $(ECO_AFTER_PARASITICS)/parasitics/

# $(call eco_compare,ODB,PARASITICS,TITLE,REPORT)
eco_compare = $(call eco_flow,run RUN_SCRIPT=$(abspath flow/txs_bank_eco/compare_report.tcl) \
  RUN_LOG_NAME_STEM=compare COMPARE_ODB=$(abspath $(1)) COMPARE_SDC=$(abspath constraints/txs_bank.sdc) \
  COMPARE_PARASITICS=$(abspath $(2)) COMPARE_TITLE="$(3)" COMPARE_REPORT=$(abspath $(4))) > /dev/null

$(ECO_COMPARE): $(ECO_AFTER_PARASITICS)/parasitics/SS.spef $(ECO_PARASITICS)/parasitics/SS.spef \
  flow/txs_bank_eco/compare_report.tcl flow/txs_bank_eco/compare_paths.tcl
	$(call eco_compare,$(ECO_BASE)/6_final.odb,$(ECO_PARASITICS)/parasitics,base bank,$@.base)
	$(call eco_compare,$(ECO_RESULTS)/6_final.odb,$(ECO_AFTER_PARASITICS)/parasitics,bank with the late change,$@.eco)
	cat $@.base $@.eco > $@ && rm $@.base $@.eco

eco-compare-paths: $(ECO_COMPARE)
	@cat $(ECO_COMPARE)
