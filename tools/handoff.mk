# Handoff of both revisions of one product: GDS, abstracts, Liberty by
# corner, netlists, SPEF, plain SDC by mode and pin orders of every level.
# HANDOFF_PRODUCT names the product, l4 unless handoff-l8 runs it; its files
# go to handoff/ in the product's folder, named by module as the levels'
# own are.

HANDOFF_PRODUCT ?= l4
HANDOFF_DIR := $(PRODUCT_DIR_$(HANDOFF_PRODUCT))/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := txs_bank txs_filter txs_top
HANDOFF_PARTITIONS := txs_bank txs_filter
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PNR = laypnr -exit -no_splash

.PHONY: handoff handoff-base handoff-eco handoff-checks-bad $(addprefix handoff-,$(PRODUCT_NAMES))
HELP_LINES += 'handoff' 'handoff views of the base and ECO revisions of PRODUCTS, in handoff/ of each product' \
  'handoff-base' 'those of the four-lane base revision alone (HANDOFF_PRODUCT=l8 for the derivative)' \
  'handoff-checks-bad' 'the handoff checks on their bad inputs, where they must fail'

# Sources of each revision
# The base revision is what route and views keep, which cover the product's
# levels alone in the make that handoff-l4 or handoff-l8 starts. The ECO changes the bank
# inside and leaves its ports; the filter and the top's own layout are the
# base ones, and the top's GDS is merged again with the ECO bank.
HANDOFF_LAYOUT_base := route views
HANDOFF_LAYOUT_eco := eco-layout$(PRODUCT_TAG_$(HANDOFF_PRODUCT))

ECO_BANK_RESULTS ?= $(call eco_results,$(HANDOFF_PRODUCT))
ECO_BANK_VIEWS ?= $(call eco_views,$(HANDOFF_PRODUCT))
ECO_TOP_GDS ?= $(call eco_top,$(HANDOFF_PRODUCT))/6_final.gds

HANDOFF_SOURCE_txs_bank := $(BANK_$(HANDOFF_PRODUCT))
HANDOFF_SOURCE_txs_filter := txs_filter
HANDOFF_SOURCE_txs_top := $(TOP_$(HANDOFF_PRODUCT))
handoff_base_results = $(call level_dir,$(HANDOFF_SOURCE_$(1)))/pnr/results/asap7/$(1)/base
HANDOFF_RESULTS_base_txs_bank = $(call handoff_base_results,txs_bank)
HANDOFF_RESULTS_base_txs_filter = $(call handoff_base_results,txs_filter)
HANDOFF_RESULTS_base_txs_top = $(call handoff_base_results,txs_top)
HANDOFF_RESULTS_eco_txs_bank = $(ECO_BANK_RESULTS)
HANDOFF_RESULTS_eco_txs_filter = $(HANDOFF_RESULTS_base_txs_filter)
HANDOFF_RESULTS_eco_txs_top = $(HANDOFF_RESULTS_base_txs_top)

HANDOFF_GDS_base_txs_bank = $(HANDOFF_RESULTS_base_txs_bank)/6_final.gds
HANDOFF_GDS_base_txs_filter = $(HANDOFF_RESULTS_base_txs_filter)/6_final.gds
HANDOFF_GDS_base_txs_top = $(HANDOFF_RESULTS_base_txs_top)/6_final.gds
HANDOFF_GDS_eco_txs_bank = $(ECO_BANK_RESULTS)/6_final.gds
HANDOFF_GDS_eco_txs_filter = $(HANDOFF_GDS_base_txs_filter)
HANDOFF_GDS_eco_txs_top = $(ECO_TOP_GDS)

HANDOFF_VIEWS_base_txs_bank = $(call level_dir,$(HANDOFF_SOURCE_txs_bank))/pnr/views
HANDOFF_VIEWS_base_txs_filter = $(call level_dir,txs_filter)/pnr/views
HANDOFF_VIEWS_eco_txs_bank = $(ECO_BANK_VIEWS)
HANDOFF_VIEWS_eco_txs_filter = $(HANDOFF_VIEWS_base_txs_filter)

# Constraints of each mode
HANDOFF_SDC_txs_bank_func = constraints/txs_bank.sdc
HANDOFF_SDC_txs_bank_shift = constraints/txs_bank_shift.sdc constraints/txs_bank.sdc
HANDOFF_SDC_txs_filter_func = constraints/txs_filter.sdc
HANDOFF_SDC_txs_filter_shift = constraints/txs_filter_shift.sdc constraints/txs_filter.sdc
HANDOFF_SDC_txs_top_func = constraints/txs_top_func.sdc constraints/txs_top.sdc
HANDOFF_SDC_txs_top_shift = constraints/txs_top_shift.sdc constraints/txs_top.sdc

# Libraries: $(call handoff_libs,REVISION,LEVEL,CORNER)
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_KIT_slow := SS
HANDOFF_KIT_typical := TT
HANDOFF_KIT_fast := FF
handoff_cell_libs = $(foreach flavour,RVT LVT SLVT,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_, \
  AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
  SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))
HANDOFF_SRAM_LIBS = $(foreach macro,fakeram7_128x64 fakeram_32x46 fakeram_256x128 fakeram7_64x256,$(HANDOFF_LIB_DIR)/$(macro).lib)
handoff_partition_libs = $(foreach part,$(HANDOFF_PARTITIONS),$(HANDOFF_VIEWS_$(1)_$(part))/$(part)_$(2).lib)
handoff_libs = $(call handoff_cell_libs,$(HANDOFF_KIT_$(3))) $(if $(filter txs_bank,$(2)),$(HANDOFF_SRAM_LIBS)) \
  $(if $(filter txs_top,$(2)),$(call handoff_partition_libs,$(1),$(3)))

# Checks on a written SDC
# $(call handoff_no_source,SDC) fails on a line that sources a file.
# $(call handoff_read_back,LOG,WRITTEN,READ) fails where the fresh session
# warned or stopped while it read the SDC, or timed the layout otherwise
# than the session that wrote it.
handoff_no_source = if grep -nE '^[[:space:]]*source([[:space:]]|$$)' $(1); then echo "$(1): sources a file"; exit 1; fi
handoff_read_back = grep -qx 'handoff_sdc: read' $(1) || { echo "$(1): the SDC was not read to its end"; exit 1; }; \
  if sed -n '/^handoff_sdc: reading back/,/^handoff_sdc: read$$/p' $(1) | grep -E 'WARNING|ERROR|Error'; then \
    echo "$(1): warnings or errors while the SDC was read"; exit 1; fi; \
  cmp -s $(2) $(3) || { echo "$(3): the SDC read back times otherwise than when written"; diff $(2) $(3); exit 1; }

# $(call handoff_sdc_session,REVISION,LEVEL,STEP,SDC,SLACK,PROJECT_SDC)
# The bank's constraints take the product's decoder lane count from the
# environment, in both revisions.
HANDOFF_LANES := $(call level_lanes,$(BANK_$(HANDOFF_PRODUCT)))
handoff_sdc_session = DECODER_LANES=$(HANDOFF_LANES) HANDOFF_STEP=$(3) HANDOFF_SDC=$(strip $(4)) HANDOFF_SLACK=$(strip $(5)) HANDOFF_PROJECT_SDC="$(6)" \
  HANDOFF_LIBS_SLOW="$(call handoff_libs,$(1),$(2),slow)" HANDOFF_LIBS_FAST="$(call handoff_libs,$(1),$(2),fast)" \
  HANDOFF_ODB=$(HANDOFF_RESULTS_$(1)_$(2))/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1)_$(2))/6_final.spef \
  $(HANDOFF_PNR) flow/handoff_sdc.tcl

# $(call handoff_lane_budgets,LANES,SDC) fails where a written SDC of the
# bank holds other minimum input delays than its constraints give that
# lane count.
handoff_lane_budgets = python3 -B signoff/scripts/lane_budgets.py constraints/txs_bank.sdc --written $(1) $(2)

# $(call handoff_sdc_mode,REVISION,LEVEL,MODE) writes the SDC of one mode and
# checks it, the bank's also against its lane count
handoff_sdc_mode = work=$(HANDOFF_WORK)/$(1)/$(2)/$(3); sdc=$(HANDOFF_DIR)/$(1)/sdc/$(2)_$(3).sdc; \
  $(call handoff_sdc_session,$(1),$(2),write,$$sdc,$$work.written,$(HANDOFF_SDC_$(2)_$(3))) > $$work.write.log 2>&1 || \
    { tail -n 5 $$work.write.log; exit 1; }; \
  $(call handoff_no_source,$$sdc); \
  $(call handoff_sdc_session,$(1),$(2),read,$$sdc,$$work.read) > $$work.read.log 2>&1 || \
    { tail -n 5 $$work.read.log; exit 1; }; \
  $(call handoff_read_back,$$work.read.log,$$work.written,$$work.read); \
  $(if $(filter txs_bank,$(2)),$(call handoff_lane_budgets,$(HANDOFF_LANES),$$sdc) || exit 1;) \
  echo "$(1) $(2) $(3): no source line; read back with the same slacks: $$(paste -sd' ' $$work.read)"

# $(call handoff_top_view,REVISION,CORNER) writes the top's Liberty of one
# corner, and its abstract in the slow corner's session
handoff_top_view = log=$(HANDOFF_WORK)/$(1)/txs_top/views_$(2).log; \
  HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_libs,$(1),txs_top,$(2))" \
  HANDOFF_ODB=$(HANDOFF_RESULTS_$(1)_txs_top)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1)_txs_top)/6_final.spef \
  HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/txs_top/views.sdc HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/lib/txs_top_$(2).lib \
  $(if $(filter slow,$(2)),HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/lef/txs_top.lef) \
  $(HANDOFF_PNR) flow/handoff_views.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }

# Every file of a revision
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),gds/$(level).gds lef/$(level).lef netlist/$(level).v \
  spef/$(level).spef pins/$(level).csv $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc)) reports/clock_arrival.rpt

# One level of one revision: $(call HANDOFF_LEVEL,REVISION,LEVEL)
define HANDOFF_LEVEL
$(HANDOFF_WORK)/$(1)/$(2)/layout.sha: $(HANDOFF_LAYOUT_$(1)) FORCE
	@$$(call content_stamp,$$@,$(addprefix $(HANDOFF_RESULTS_$(1)_$(2))/6_final.,odb def v spef) $(HANDOFF_GDS_$(1)_$(2)) \
	  $(if $(HANDOFF_VIEWS_$(1)_$(2)),$(HANDOFF_VIEWS_$(1)_$(2))/$(2).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1)_$(2))/$(2)_$(corner).lib)),$$(PNR_VERSION))

# The files that go as they are
$(HANDOFF_DIR)/$(1)/gds/$(2).gds $(HANDOFF_DIR)/$(1)/netlist/$(2).v $(HANDOFF_DIR)/$(1)/spef/$(2).spef \
  $(if $(HANDOFF_VIEWS_$(1)_$(2)),$(HANDOFF_DIR)/$(1)/lef/$(2).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/lib/$(2)_$(corner).lib)) &: $(HANDOFF_WORK)/$(1)/$(2)/layout.sha
	mkdir -p $(addprefix $(HANDOFF_DIR)/$(1)/,gds netlist spef lef lib)
	cp $(HANDOFF_GDS_$(1)_$(2)) $(HANDOFF_DIR)/$(1)/gds/$(2).gds
	cp $(HANDOFF_RESULTS_$(1)_$(2))/6_final.v $(HANDOFF_DIR)/$(1)/netlist/$(2).v
	cp $(HANDOFF_RESULTS_$(1)_$(2))/6_final.spef $(HANDOFF_DIR)/$(1)/spef/$(2).spef
	$(if $(HANDOFF_VIEWS_$(1)_$(2)),cp $(HANDOFF_VIEWS_$(1)_$(2))/$(2).lef $(HANDOFF_DIR)/$(1)/lef/)
	$(if $(HANDOFF_VIEWS_$(1)_$(2)),cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1)_$(2))/$(2)_$(corner).lib) \
	  $(HANDOFF_DIR)/$(1)/lib/)

# SDC of each mode, written by the timer; then no source line, and a fresh
# session reads it back and times the layout as the writing one did
$(HANDOFF_WORK)/$(1)/$(2)/sdc.sha: $(HANDOFF_LAYOUT_$(1)) FORCE
	@$$(call content_stamp,$$@,$(addprefix $(HANDOFF_RESULTS_$(1)_$(2))/6_final.,odb spef) \
	  $(sort $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(2)_$(mode)))) flow/handoff_sdc.tcl tools/handoff.mk signoff/scripts/lane_budgets.py \
	  $(if $(filter txs_top,$(2)),$(call handoff_partition_libs,$(1),slow) $(call handoff_partition_libs,$(1),fast)),$$(PNR_VERSION) lanes $(HANDOFF_LANES))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/sdc/$(2)_$(mode).sdc) &: $(HANDOFF_WORK)/$(1)/$(2)/sdc.sha
	mkdir -p $(HANDOFF_DIR)/$(1)/sdc
	@$(foreach mode,$(HANDOFF_MODES),$$(call handoff_sdc_mode,$(1),$(2),$(mode));)

# Pin order, from the DEF and the handed-off abstract
$(HANDOFF_WORK)/$(1)/$(2)/pins.sha: $(HANDOFF_LAYOUT_$(1)) $(HANDOFF_DIR)/$(1)/lef/$(2).lef FORCE
	@$$(call content_stamp,$$@,$(HANDOFF_RESULTS_$(1)_$(2))/6_final.def $(HANDOFF_DIR)/$(1)/lef/$(2).lef flow/pin_order.py,)

$(HANDOFF_DIR)/$(1)/pins/$(2).csv: $(HANDOFF_WORK)/$(1)/$(2)/pins.sha
	mkdir -p $$(dir $$@)
	python3 -B flow/pin_order.py $(2) $(HANDOFF_RESULTS_$(1)_$(2))/6_final.def $(HANDOFF_DIR)/$(1)/lef/$(2).lef $$@
endef

$(foreach revision,base eco,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_LEVEL,$(revision),$(level)))))

# The top's abstract and Liberty, each corner in a session of its own, from
# its functional constraints without the set_driving_cell line; the
# partitions' views of the same revision stand for the partitions
define HANDOFF_TOP
$(HANDOFF_WORK)/$(1)/txs_top/views.sha: $(HANDOFF_LAYOUT_$(1)) FORCE
	@$$(call content_stamp,$$@,$(addprefix $(HANDOFF_RESULTS_$(1)_txs_top)/6_final.,odb spef) $(HANDOFF_SDC_txs_top_func) \
	  flow/handoff_views.tcl tools/handoff.mk $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_partition_libs,$(1),$(corner))),$$(PNR_VERSION))

$(HANDOFF_DIR)/$(1)/lef/txs_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/lib/txs_top_$(corner).lib) &: \
  $(HANDOFF_WORK)/$(1)/txs_top/views.sha
	mkdir -p $(HANDOFF_DIR)/$(1)/lef $(HANDOFF_DIR)/$(1)/lib
	sed '/^set_driving_cell/d' $(HANDOFF_SDC_txs_top_func) > $(HANDOFF_WORK)/$(1)/txs_top/views.sdc
	@! grep -n set_driving_cell $(HANDOFF_WORK)/$(1)/txs_top/views.sdc || { echo 'a set_driving_cell line is left'; exit 1; }
	@$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_top_view,$(1),$(corner));)

# Clock arrival at the registers, flat at the slow corner
$(HANDOFF_WORK)/$(1)/txs_top/clock.sha: $(HANDOFF_LAYOUT_$(1)) FORCE
	@$$(call content_stamp,$$@,$(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_RESULTS_$(1)_$(level))/6_final.,v spef)) \
	  $(HANDOFF_SDC_txs_top_func) flow/handoff_clock.tcl tools/handoff.mk,$$(PNR_VERSION))

$(HANDOFF_DIR)/$(1)/reports/clock_arrival.rpt: $(HANDOFF_WORK)/$(1)/txs_top/clock.sha
	mkdir -p $$(dir $$@)
	HANDOFF_LIBS="$(call handoff_cell_libs,SS) $(HANDOFF_SRAM_LIBS)" \
	  HANDOFF_NETLISTS="$(foreach level,txs_top txs_bank txs_filter,$(HANDOFF_RESULTS_$(1)_$(level))/6_final.v)" \
	  HANDOFF_TOP_SPEF=$(HANDOFF_RESULTS_$(1)_txs_top)/6_final.spef HANDOFF_BANK_SPEF=$(HANDOFF_RESULTS_$(1)_txs_bank)/6_final.spef \
	  HANDOFF_FILTER_SPEF=$(HANDOFF_RESULTS_$(1)_txs_filter)/6_final.spef HANDOFF_SDC="$(HANDOFF_SDC_txs_top_func)" \
	  HANDOFF_REPORT=$$@ $(HANDOFF_PNR) flow/handoff_clock.tcl > $(HANDOFF_WORK)/$(1)/txs_top/clock.log 2>&1 || \
	  { rm -f $$@; tail -n 5 $(HANDOFF_WORK)/$(1)/txs_top/clock.log; exit 1; }

# Everything of the revision, with a list of checksums
$(HANDOFF_DIR)/$(1)/SHA256SUMS: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_FILES))
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(HANDOFF_FILES) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
endef

$(foreach revision,base eco,$(eval $(call HANDOFF_TOP,$(revision))))

# The ECO must leave every pin where the base has it, since the top's own
# layout is the base one
$(HANDOFF_WORK)/eco/pins.same: $(foreach revision,base eco,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(revision)/pins/$(level).csv))
	$(foreach level,$(HANDOFF_LEVELS),cmp $(HANDOFF_DIR)/base/pins/$(level).csv $(HANDOFF_DIR)/eco/pins/$(level).csv || \
	  { echo "$(level): the ECO moves pins"; exit 1; };)
	touch $@

# Each product in a make of its own, as HANDOFF_PRODUCT sets every path above.
# The products go one after the other, since both makes would otherwise
# build the filter and the patched copy at once.
handoff:
	$(foreach product,$(PRODUCTS),$(MAKE) --no-print-directory handoff-base handoff-eco \
	  HANDOFF_PRODUCT=$(product) PRODUCTS=$(product)$(newline))
$(addprefix handoff-,$(PRODUCT_NAMES)): handoff-%:
	$(MAKE) --no-print-directory handoff-base handoff-eco HANDOFF_PRODUCT=$* PRODUCTS=$*

handoff-base handoff-eco: handoff-%: $(HANDOFF_DIR)/%/SHA256SUMS
	@echo "$*: $$(wc -l < $<) files in $(HANDOFF_DIR)/$*, listed with their checksums in $<"
handoff-eco: $(HANDOFF_WORK)/eco/pins.same

# Bad inputs
# The pin order must fail the block of tests/cases/pin_order_bad; the SDC
# checks must fail the base bank's written SDC edited by the seds of
# tests/cases/handoff_sdc_bad, the first with a source line, the second with
# a constraint on a port the bank lacks; the lane check must fail that
# written SDC against the other product's lane count.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_OTHER_LANES := $(if $(filter 8,$(HANDOFF_LANES)),4,8)
HANDOFF_BAD_SDC := $(HANDOFF_DIR)/base/sdc/txs_bank_func.sdc

handoff-checks-bad: $(HANDOFF_BAD_SDC)
	@mkdir -p $(HANDOFF_BAD)
	@$(call check_must_fail,pin_order,python3 -B flow/pin_order.py pin_order_bad tests/cases/pin_order_bad/block.def \
	  tests/cases/pin_order_bad/block.lef $(HANDOFF_BAD)/pins.csv,$(HANDOFF_BAD)/pin_order.log,1,FAIL.*4 faults)
	@sed -f tests/cases/handoff_sdc_bad/source_line.sed $(HANDOFF_BAD_SDC) > $(HANDOFF_BAD)/source_line.sdc
	@$(call check_must_fail,no_source,( $(call handoff_no_source,$(HANDOFF_BAD)/source_line.sdc) ), \
	  $(HANDOFF_BAD)/source_line.log,1,sources a file)
	@sed -f tests/cases/handoff_sdc_bad/unknown_port.sed $(HANDOFF_BAD_SDC) > $(HANDOFF_BAD)/unknown_port.sdc
	@$(call check_must_fail,read_back,$(call handoff_sdc_session,base,txs_bank,read,$(HANDOFF_BAD)/unknown_port.sdc, \
	  $(HANDOFF_BAD)/unknown_port.read) > $(HANDOFF_BAD)/unknown_port.read.log 2>&1; \
	  ( $(call handoff_read_back,$(HANDOFF_BAD)/unknown_port.read.log,$(HANDOFF_WORK)/base/txs_bank/func.written, \
	  $(HANDOFF_BAD)/unknown_port.read) ),$(HANDOFF_BAD)/unknown_port.log,1,while the SDC was read)
	@$(call check_must_fail,lane_budgets,$(call handoff_lane_budgets,$(HANDOFF_OTHER_LANES),$(HANDOFF_BAD_SDC)), \
	  $(HANDOFF_BAD)/lane_budgets.log,1,lanes FAIL)
