# Checks beside the signoff command, on one layout stage of every level

# The final stage unless CHECK_STAGE names another (3_place before routing),
# in the level folders under CHECK_ROOT, which are the four-lane product's
# unless signoff-checks-l8 links the derivative's there. CHECK_TOP names the
# top's design description.
CHECK_STAGE ?= 6_final
CHECK_ROOT ?= $(BUILD)
CHECK_DIR ?= $(BUILD)/checks/$(CHECK_STAGE)
CHECK_BAD ?= $(BUILD)/checks/bad
CHECK_TOP ?= txs_top
CHECK_CORES ?= 8
# The bank's constraints take its decoder lane count from the environment
CHECK_LANES ?= $(call level_lanes,$(BANK_l4))
CHECK_PNR = DECODER_LANES=$(CHECK_LANES) laypnr -exit -no_splash
CHECK_SCRIPTS = signoff/scripts
CHECK_PYTHON = python3 -B
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_LEVELS := txs_bank txs_filter txs_top

check_results = $(CHECK_ROOT)/$(1)/pnr/results/asap7/$(1)/base
check_file = $(call check_results,$(1))/$(CHECK_STAGE).$(2)
check_netlists = $(foreach level,$(CHECK_LEVELS),$(call check_results,$(level))/$(1).v)

# Libraries, one corner a session
CHECK_SRAMS := fakeram7_128x64 fakeram_32x46 fakeram_256x128 fakeram7_64x256
check_cell_libs = $(foreach flavour,RVT LVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
  SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))
CHECK_SRAM_LIBS = $(foreach macro,$(CHECK_SRAMS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)
CHECK_LIBS_slow = $(call check_cell_libs,SS) $(CHECK_SRAM_LIBS)
CHECK_LIBS_fast = $(call check_cell_libs,FF) $(CHECK_SRAM_LIBS)

CHECK_CELL_LEFS = $(foreach flavour,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_SRAM_LEFS = $(foreach macro,$(CHECK_SRAMS),$(CHECK_PLATFORM)/lef/$(macro).lef)
CHECK_PARTITION_LEFS = $(foreach level,txs_bank txs_filter,$(CHECK_ROOT)/$(level)/pnr/views/$(level).lef)

CHECK_SDC_txs_bank = constraints/txs_bank.sdc
CHECK_SDC_txs_filter = constraints/txs_filter.sdc
CHECK_SDC_func = constraints/txs_top_func.sdc constraints/txs_top.sdc
CHECK_SDC_txs_top = $(CHECK_SDC_func)
CHECK_SDC_shift = constraints/txs_top_shift.sdc constraints/txs_top.sdc

.PHONY: signoff-checks signoff-checks-bad check-parasitics check-flat-timing check-scan-shift check-scan-data check-scan-enable \
  check-utilization check-channels check-vt-share check-clock-tree check-hold-buffers check-clock-slew

HELP_LINES += 'signoff-checks' 'the checks beside the signoff command (CHECK_STAGE=3_place before routing)' \
  'signoff-checks-l8' 'the same on the eight-lane derivative' \
  'signoff-checks-bad' 'each of those checks on its bad input, where it must fail'

LAYOUT_CHECKS = check-flat-timing check-scan-shift check-scan-data check-scan-enable check-utilization check-channels \
  check-vt-share check-clock-tree check-hold-buffers check-clock-slew
# Equivalence of the final netlists with the RTL, once the layout has them
CHECK_EQUIVALENCE = $(if $(filter 6_final,$(CHECK_STAGE)),equiv-final-txs_filter equiv-final-$(CHECK_TOP))

signoff-checks: $(LAYOUT_CHECKS) $(CHECK_EQUIVALENCE) sim-xcheck signoff-checks-bad
signoff-checks-bad: check-flat-timing-bad check-scan-shift-bad check-scan-data-bad check-scan-enable-bad check-utilization-bad \
  check-channels-bad check-vt-share-bad check-clock-tree-bad check-hold-buffers-bad \
  $(addsuffix -bad,$(CHECK_EQUIVALENCE))

# $(call check_verdict,COMMAND,LOG) runs a check into its log, shows the
# verdict, which is the last line but for Verilator's closing ones, and keeps
# a failure in status
check_verdict = { { $(1); } > $(2) 2>&1 || status=1; grep -v '^- \|^Aborting\|Verilog \$$stop' $(2) | tail -n 1; }

# Parasitics of each level, extracted from a routed stage or estimated from
# the placement before it: $(call check_parasitics,ODB,SPEF)
check_parasitics = CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_ODB=$(strip $(1)) CHECK_SPEF=$(strip $(2)) \
  PLATFORM_DIR=$(CHECK_PLATFORM) $(CHECK_PNR) $(CHECK_SCRIPTS)/level_parasitics.tcl > $(strip $(2)).log 2>&1 || \
  { tail -n 3 $(strip $(2)).log; exit 1; }

check-parasitics:
	@mkdir -p $(CHECK_DIR)/parasitics
	@$(foreach level,$(CHECK_LEVELS),$(call check_parasitics,$(call check_file,$(level),odb), \
	  $(CHECK_DIR)/parasitics/$(level).spef);)

# Flat timing in every mode at both corners:
# $(call check_flat,MODE,CORNER,NETLISTS,PARASITICS,SDC)
check_flat = CHECK_LIBS="$(CHECK_LIBS_$(2))" CHECK_NETLISTS="$(3)" CHECK_PARASITICS=$(strip $(4)) CHECK_SDC="$(5)" \
  CHECK_MODE=$(1) CHECK_CORNER=$(2) $(CHECK_PNR) $(CHECK_SCRIPTS)/flat_timing.tcl

check-flat-timing: check-parasitics
	@status=0; $(foreach mode,func shift,$(foreach corner,slow fast,$(call check_verdict, \
	  $(call check_flat,$(mode),$(corner),$(call check_netlists,$(CHECK_STAGE)),$(CHECK_DIR)/parasitics,$(CHECK_SDC_$(mode))), \
	  $(CHECK_DIR)/flat_$(mode)_$(corner).log);)) exit $$status

# Scan shift through every chain, on the kit's cells as modelled from
# Liberty, with the project's clock gate and SRAM models
CHECK_MODELS = $(BUILD)/checks/cells.v
CHECK_SCAN_MODELS = $(CHECK_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICGx5_ASAP7_75t_L.sv $(sort $(wildcard tb/models/fakeram*.sv))

$(CHECK_MODELS):
	mkdir -p $(dir $@)
	gatesyn models $(addprefix --lib ,$(call check_cell_libs,TT)) -o $@ > $@.log 2>&1

# $(call check_scan,LEVEL,FOLDER,NETLISTS) traces the chains, then builds and
# runs the testbench that they give
check_scan = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_chains.py $(1) $(2) --models $(CHECK_SCAN_MODELS) --netlists $(3) && \
  { verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_CORES) --top-module scan_shift_tb \
    --Mdir $(2)/obj -o scan_shift $(2)/scan_shift_tb.sv $(2)/stubs.v $(CHECK_SCAN_MODELS) $(3) > $(2)/build.log 2>&1 || \
    { echo "scan_chains: cannot run: the testbench did not build, see $(2)/build.log"; false; }; } && \
  $(2)/obj/scan_shift +verilator+rand+reset+2

check_scan_netlists_txs_bank = $(call check_file,txs_bank,v)
check_scan_netlists_txs_filter = $(call check_file,txs_filter,v)
check_scan_netlists_txs_top = $(call check_netlists,$(CHECK_STAGE))

check-scan-shift: $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/scan
	@status=0; $(foreach level,$(CHECK_LEVELS),$(call check_verdict, \
	  $(call check_scan,$(level),$(CHECK_DIR)/scan/$(level),$(check_scan_netlists_$(level))),$(CHECK_DIR)/scan/$(level).log);) \
	exit $$status

# Scan enable held low at every scan data pin that the functional
# constraints cut, in each partition and flat:
# $(call check_scan_data,ODB,SDC) and $(call check_flat_scan_data,NETLISTS,PARASITICS,SDC)
check_scan_data = CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_ODB=$(strip $(1)) CHECK_SDC="$(2)" \
  $(CHECK_PNR) $(CHECK_SCRIPTS)/scan_data.tcl
check_flat_scan_data = CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_NETLISTS="$(1)" CHECK_PARASITICS=$(strip $(2)) \
  CHECK_SDC="$(3)" $(CHECK_PNR) $(CHECK_SCRIPTS)/scan_data.tcl

check-scan-data: check-parasitics
	@status=0; $(foreach level,txs_bank txs_filter,$(call check_verdict,$(call check_scan_data, \
	  $(call check_file,$(level),odb),$(CHECK_SDC_$(level))),$(CHECK_DIR)/scan_data_$(level).log);) \
	$(call check_verdict,$(call check_flat_scan_data,$(call check_netlists,$(CHECK_STAGE)),$(CHECK_DIR)/parasitics, \
	  $(CHECK_SDC_func)),$(CHECK_DIR)/scan_data_flat.log); exit $$status

# The scan enable's tree in the shift mode: every SE pin timed from scan_en,
# setup at the slow corner and hold at the fast one, in each partition and
# flat: $(call check_scan_enable,CORNER,DESIGN,SDC), where DESIGN sets
# CHECK_ODB and CHECK_SPEF, or CHECK_NETLISTS and CHECK_PARASITICS
check_scan_enable = CHECK_LIBS="$(CHECK_LIBS_$(1))" CHECK_CORNER=$(1) $(2) CHECK_SDC="$(3)" \
  $(CHECK_PNR) $(CHECK_SCRIPTS)/scan_enable.tcl

check-scan-enable: check-parasitics
	@status=0; $(foreach corner,slow fast,$(foreach level,txs_bank txs_filter,$(call check_verdict, \
	  $(call check_scan_enable,$(corner),CHECK_ODB=$(call check_file,$(level),odb) \
	    CHECK_SPEF=$(CHECK_DIR)/parasitics/$(level).spef,$(CHECK_SDC_shift_$(level))), \
	  $(CHECK_DIR)/scan_enable_$(level)_$(corner).log);) \
	$(call check_verdict,$(call check_scan_enable,$(corner),CHECK_NETLISTS="$(call check_netlists,$(CHECK_STAGE))" \
	  CHECK_PARASITICS=$(CHECK_DIR)/parasitics,$(CHECK_SDC_shift)),$(CHECK_DIR)/scan_enable_flat_$(corner).log);) \
	exit $$status

# Setup at the slow corner and hold at the fast one at the scan ports of
# each partition and of the flat sampler, in both modes
SCAN_PORTS_LOG = $(CHECK_DIR)/scan_ports.txt
CHECK_SDC_shift_txs_bank = constraints/txs_bank_shift.sdc constraints/txs_bank.sdc
CHECK_SDC_shift_txs_filter = constraints/txs_filter_shift.sdc constraints/txs_filter.sdc
CHECK_SDC_func_txs_bank = $(CHECK_SDC_txs_bank)
CHECK_SDC_func_txs_filter = $(CHECK_SDC_txs_filter)
scan_ports = CHECK_LIBS="$(CHECK_LIBS_$(2))" CHECK_MODE=$(1) CHECK_CORNER=$(2) $(3) $(CHECK_PNR) $(CHECK_SCRIPTS)/scan_ports.tcl

.PHONY: report-scan-ports
HELP_LINES += 'report-scan-ports' 'setup and hold at the scan ports of every level, in both modes'
report-scan-ports: check-parasitics
	@rm -f $(SCAN_PORTS_LOG)
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach level,txs_bank txs_filter, \
	  $(call scan_ports,$(mode),$(corner),CHECK_ODB=$(call check_file,$(level),odb) \
	    CHECK_SPEF=$(CHECK_DIR)/parasitics/$(level).spef CHECK_SDC="$(CHECK_SDC_$(mode)_$(level))") \
	    2>&1 | grep '^txs_\|cannot run' >> $(SCAN_PORTS_LOG);) \
	  $(call scan_ports,$(mode),$(corner),CHECK_NETLISTS="$(call check_netlists,$(CHECK_STAGE))" \
	    CHECK_PARASITICS=$(CHECK_DIR)/parasitics CHECK_SDC="$(CHECK_SDC_$(mode))") \
	    2>&1 | grep '^txs_\|cannot run' >> $(SCAN_PORTS_LOG);))
	@cat $(SCAN_PORTS_LOG)
	@! grep -q 'cannot run' $(SCAN_PORTS_LOG)

# Floorplan figures from the DEFs
check-utilization:
	@status=0; $(foreach level,txs_bank txs_filter,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/utilization.py $(level) \
	  $(call check_file,$(level),def) $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS) || status=1;) exit $$status

check-channels:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/channels.py $(call check_file,txs_top,def) $(CHECK_CELL_LEFS) $(CHECK_PARTITION_LEFS)

check-vt-share:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/vt_share.py $(call check_file,txs_bank,def):4 \
	  $(call check_file,txs_filter,def) $(call check_file,txs_top,def)

# Clock skew and insertion in each level, then flat:
# $(call check_clock_tree,ODB,SPEF,SDC) and $(call check_flat_clock_tree,NETLISTS,PARASITICS)
check_clock_tree = CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_ODB=$(strip $(1)) CHECK_SPEF=$(strip $(2)) CHECK_SDC="$(3)" \
  $(CHECK_PNR) $(CHECK_SCRIPTS)/clock_tree.tcl
check_flat_clock_tree = CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_NETLISTS="$(1)" CHECK_PARASITICS=$(strip $(2)) \
  CHECK_SDC="$(CHECK_SDC_func)" $(CHECK_PNR) $(CHECK_SCRIPTS)/clock_tree.tcl

check-clock-tree: check-parasitics
	@status=0; $(foreach level,$(CHECK_LEVELS),$(call check_verdict,$(call check_clock_tree,$(call check_file,$(level),odb), \
	  $(CHECK_DIR)/parasitics/$(level).spef,$(CHECK_SDC_$(level))),$(CHECK_DIR)/clock_tree_$(level).log);) \
	$(call check_verdict,$(call check_flat_clock_tree,$(call check_netlists,$(CHECK_STAGE)),$(CHECK_DIR)/parasitics), \
	  $(CHECK_DIR)/clock_tree_flat.log); exit $$status

check-hold-buffers:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/hold_buffers.py $(call check_file,txs_bank,def)

# Reports for the run records
# Hold buffers of each level by the path they serve, and the earliest
# arrivals at the partitions' inputs that their minimum input delays come
# from. The flat timer reads one partition instance a session, since over
# many path searches in one session it came to return paths whose points
# could not be read.
.PHONY: report-hold-classes report-input-arrivals
HELP_LINES += 'report-hold-classes' 'hold buffers of each level by the path they serve' \
  'report-input-arrivals' 'earliest arrivals at the partitions'"'"' inputs, flat at FF'

CHECK_VIEWS_fast = $(foreach level,txs_bank txs_filter,$(CHECK_ROOT)/$(level)/pnr/views/$(level)_fast.lib)
class_libs = $(CHECK_LIBS_fast) $(if $(filter txs_top,$(1)),$(CHECK_VIEWS_fast))

report-hold-classes: check-parasitics
	@$(foreach level,$(CHECK_LEVELS),CLASS_ODB=$(call check_file,$(level),odb) CLASS_LIBS="$(call class_libs,$(level))" \
	  CLASS_SDC="$(CHECK_SDC_$(level))" CLASS_SPEF=$(CHECK_DIR)/parasitics/$(level).spef \
	  $(CHECK_PNR) flow/hold_classes.tcl > $(CHECK_DIR)/hold_classes_$(level).log 2>&1 || \
	  { tail -n 3 $(CHECK_DIR)/hold_classes_$(level).log; exit 1; }; \
	  sed -n '/^hold buffers by/,$$p' $(CHECK_DIR)/hold_classes_$(level).log;)

report-input-arrivals: check-parasitics
	@$(foreach instance,u_bank0 u_bank1 u_bank2 u_bank3 u_filter,ARRIVAL_INSTANCES=$(instance) \
	  ARRIVAL_LIBS="$(CHECK_LIBS_fast)" ARRIVAL_NETLISTS="$(call check_netlists,$(CHECK_STAGE))" \
	  ARRIVAL_PARASITICS=$(CHECK_DIR)/parasitics ARRIVAL_SDC="$(CHECK_SDC_func)" \
	  $(CHECK_PNR) flow/input_arrivals.tcl > $(CHECK_DIR)/input_arrivals_$(instance).log 2>&1 || \
	  { tail -n 3 $(CHECK_DIR)/input_arrivals_$(instance).log; exit 1; }; \
	  sed -n '/^partition/,$$p' $(CHECK_DIR)/input_arrivals_$(instance).log;)

# Clock slew needs a check of its own only where the constraints limit it
check-clock-slew:
	@if grep -n 'set_max_transition.*-clock_path' constraints/*.sdc; then \
	  echo 'the constraints limit clock slew, which no check here covers'; exit 1; \
	else echo 'no clock slew limit in constraints/, so no clock slew check'; fi

# Bad inputs
# Each check must fail on its case under tests/cases, with the status and
# the message of that fault. A case edits a file of the placed layout or
# stands alone.
check_placed_file = $(call check_results,$(1))/3_place.$(2)

# $(call check_must_fail,NAME,COMMAND,LOG,STATUS,TEXT)
check_must_fail = { $(2); } > $(3) 2>&1; status=$$?; grep -v '^- \|^Aborting\|Verilog \$$stop' $(3) | tail -n 1; \
  if [ $$status -eq $(4) ] && grep -q '$(strip $(5))' $(3); then echo "$(1) failed the bad input, as it should"; \
  else echo "$(1) ended with $$status on the bad input, not $(4) with '$(strip $(5))'"; exit 1; fi

.PHONY: check-flat-timing-bad check-scan-shift-bad check-scan-data-bad check-scan-enable-bad check-utilization-bad check-channels-bad \
  check-vt-share-bad check-clock-tree-bad check-hold-buffers-bad

check-flat-timing-bad:
	@mkdir -p $(CHECK_BAD)/parasitics
	@sed -f tests/cases/flat_timing_bad/half_period.sed constraints/txs_top.sdc > $(CHECK_BAD)/txs_top.sdc
	@! cmp -s constraints/txs_top.sdc $(CHECK_BAD)/txs_top.sdc || { echo 'the edit changed nothing'; exit 1; }
	@$(foreach level,$(CHECK_LEVELS),$(call check_parasitics,$(call check_placed_file,$(level),odb), \
	  $(CHECK_BAD)/parasitics/$(level).spef);)
	@$(call check_must_fail,flat_timing,$(call check_flat,func,slow,$(call check_netlists,3_place), \
	  $(CHECK_BAD)/parasitics,constraints/txs_top_func.sdc $(CHECK_BAD)/txs_top.sdc),$(CHECK_BAD)/flat_timing.log,1,setup -[0-9.]* ps)

check-scan-shift-bad: $(CHECK_MODELS)
	@mkdir -p $(CHECK_BAD)/scan
	@sed -f tests/cases/scan_shift_bad/scan_enable_low.sed $(call check_placed_file,txs_filter,v) > $(CHECK_BAD)/scan/txs_filter.v
	@! cmp -s $(call check_placed_file,txs_filter,v) $(CHECK_BAD)/scan/txs_filter.v || { echo 'the edit changed nothing'; exit 1; }
	@$(call check_must_fail,scan_shift,$(call check_scan,txs_filter,$(CHECK_BAD)/scan,$(CHECK_BAD)/scan/txs_filter.v), \
	  $(CHECK_BAD)/scan.log,1,SCAN FAIL)

check-scan-data-bad:
	@mkdir -p $(CHECK_BAD)
	@sed -f tests/cases/scan_data_bad/scan_enable_free.sed $(CHECK_SDC_txs_bank) > $(CHECK_BAD)/txs_bank_scan_free.sdc
	@! cmp -s $(CHECK_SDC_txs_bank) $(CHECK_BAD)/txs_bank_scan_free.sdc || { echo 'the edit changed nothing'; exit 1; }
	@$(call check_must_fail,scan_data,$(call check_scan_data,$(call check_placed_file,txs_bank,odb), \
	  $(CHECK_BAD)/txs_bank_scan_free.sdc),$(CHECK_BAD)/scan_data.log,1,^scan_data .*FAIL)

# The shift mode as it was before it left the scan enable free: no path
# from scan_en is timed, so the check must fail
check-scan-enable-bad:
	@mkdir -p $(CHECK_BAD)
	@sed -f tests/cases/scan_enable_bad/enable_held.sed constraints/txs_bank_shift.sdc > $(CHECK_BAD)/txs_bank_shift.sdc
	@! cmp -s constraints/txs_bank_shift.sdc $(CHECK_BAD)/txs_bank_shift.sdc || { echo 'the edit changed nothing'; exit 1; }
	@$(call check_must_fail,scan_enable,$(call check_scan_enable,fast,CHECK_ODB=$(call check_placed_file,txs_bank,odb), \
	  $(CHECK_BAD)/txs_bank_shift.sdc constraints/txs_bank.sdc),$(CHECK_BAD)/scan_enable.log,1,no path from scan_en is timed FAIL)

check-utilization-bad:
	@mkdir -p $(CHECK_BAD)
	@$(call check_must_fail,utilization,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/utilization.py txs_filter \
	  tests/cases/utilization_bad/txs_filter.def $(CHECK_CELL_LEFS),$(CHECK_BAD)/utilization.log,1,utilization.*FAIL)

check-channels-bad:
	@mkdir -p $(CHECK_BAD)
	@$(call check_must_fail,channels,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/channels.py tests/cases/channels_bad/txs_top.def \
	  tests/cases/channels_bad/partitions.lef,$(CHECK_BAD)/channels.log,1,channels.*FAIL)

check-vt-share-bad:
	@mkdir -p $(CHECK_BAD)
	@sed -f tests/cases/vt_share_bad/lvt_to_slvt.sed $(call check_placed_file,txs_filter,def) > $(CHECK_BAD)/txs_filter.def
	@$(call check_must_fail,vt_share,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/vt_share.py $(CHECK_BAD)/txs_filter.def, \
	  $(CHECK_BAD)/vt_share.log,1,^txs_filter .*FAIL)

# A placed database has no clock tree, so these two cannot run on it. The
# clock tree check must also fail on the routed top with the ring clock's
# insertion over its own limit.
check-clock-tree-bad:
	@mkdir -p $(CHECK_BAD)/parasitics
	@$(call check_parasitics,$(call check_placed_file,txs_filter,odb),$(CHECK_BAD)/parasitics/txs_filter.spef)
	@$(call check_must_fail,clock_tree,$(call check_clock_tree,$(call check_placed_file,txs_filter,odb), \
	  $(CHECK_BAD)/parasitics/txs_filter.spef,$(CHECK_SDC_txs_filter)),$(CHECK_BAD)/clock_tree.log,2,no clock tree)
	@$(call check_parasitics,$(call check_results,txs_top)/6_final.odb,$(CHECK_BAD)/parasitics/txs_top.spef)
	@$(call check_must_fail,clock_tree,$(call check_clock_tree,$(call check_results,txs_top)/6_final.odb, \
	  $(CHECK_BAD)/parasitics/txs_top.spef,$(CHECK_SDC_txs_top) tests/cases/clock_tree_bad/ring_latency.sdc), \
	  $(CHECK_BAD)/clock_tree_ring.log,1,^ring_clk .*FAIL)

check-hold-buffers-bad:
	@mkdir -p $(CHECK_BAD)
	@$(call check_must_fail,hold_buffers,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/hold_buffers.py \
	  $(call check_placed_file,txs_bank,def),$(CHECK_BAD)/hold_buffers.log,2,no clock tree)

# Every check above on the derivative
# Its bank and top are linked beside the shared filter into one folder, laid
# out as CHECK_ROOT expects; the logs go to build/l8/checks. The bench's X
# run is the derivative's.
L8_CHECK_ROOT = $(PRODUCT_DIR_l8)/checks/levels

.PHONY: signoff-checks-l8
signoff-checks-l8:
	@rm -rf $(L8_CHECK_ROOT) && mkdir -p $(L8_CHECK_ROOT)
	@ln -s $(foreach level,$(LEVELS_l8),$(abspath $(call level_dir,$(level)))) $(L8_CHECK_ROOT)/
	$(MAKE) --no-print-directory -k signoff-checks CHECK_ROOT=$(L8_CHECK_ROOT) CHECK_DIR=$(PRODUCT_DIR_l8)/checks/$(CHECK_STAGE) \
	  CHECK_BAD=$(PRODUCT_DIR_l8)/checks/bad CHECK_TOP=$(TOP_l8) CHECK_LANES=$(call level_lanes,$(BANK_l8)) $(SIM_L8)

# Every check above on the revision with the late change, in each product
# The revision's levels are the changed bank with the base filter and top,
# whose layouts the change leaves as they are. A folder of links lays them
# out as CHECK_ROOT expects, and the checks' logs go to checks/eco/6_final.
# The bench's four-state and X runs on the patched sources come after them,
# then the equivalence of the revision's final netlists with the patched RTL.
eco_check_root = $(PRODUCT_DIR_$(1))/checks/eco/levels

define CHECK_ECO
.PHONY: signoff-checks-eco$(PRODUCT_TAG_$(1))
signoff-checks-eco$(PRODUCT_TAG_$(1)): eco-layout$(PRODUCT_TAG_$(1))
	@rm -rf $(call eco_check_root,$(1)) && mkdir -p $(call eco_check_root,$(1))/txs_bank/pnr/results/asap7/txs_bank
	@ln -s $$(abspath $$(call eco_results,$(1))) $(call eco_check_root,$(1))/txs_bank/pnr/results/asap7/txs_bank/base
	@ln -s $$(abspath $$(call eco_views,$(1))) $(call eco_check_root,$(1))/txs_bank/pnr/views
	@ln -s $(abspath $(call level_dir,txs_filter)) $(abspath $(call level_dir,$(TOP_$(1)))) $(call eco_check_root,$(1))/
	@status=0; $$(MAKE) --no-print-directory -k $$(LAYOUT_CHECKS) CHECK_STAGE=6_final CHECK_ROOT=$(call eco_check_root,$(1)) \
	  CHECK_DIR=$(PRODUCT_DIR_$(1))/checks/eco/6_final CHECK_LANES=$(call level_lanes,$(ECO_BANK_$(1))) || status=1; \
	$$(MAKE) --no-print-directory -k eco-xcheck$(PRODUCT_TAG_$(1)) eco-fourstate$(PRODUCT_TAG_$(1)) || status=1; \
	$$(MAKE) --no-print-directory -k equiv-final-$(ECO_TOP_$(1)) equiv-final-$(ECO_TOP_$(1))-bad || status=1; exit $$$$status
endef

$(foreach product,$(PRODUCT_NAMES),$(eval $(call CHECK_ECO,$(product))))
HELP_LINES += 'signoff-checks-eco' 'the same checks on the revision with the late change (signoff-checks-eco-l8 in l8)'
