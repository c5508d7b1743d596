# Synthesis with gatesyn

GATESYN := gatesyn
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LANE_COUNTS := $(DECODER_LANE_COUNTS)
synth_defines = TXS_DECODER_LANES=$(call level_lanes,$(1))

.PHONY: synth lanes $(addprefix synth-,$(ALL_LEVELS))
ALL_TARGETS += synth
HELP_LINES += 'synth' 'synthesis of every level of PRODUCTS' 'synth-LEVEL' 'synthesis of one level' \
  'lanes' 'txs_bank with DECODER_LANES = $(LANE_COUNTS), and their cell counts'

synth: $(addprefix synth-,$(PRODUCT_LEVELS))

# $(call synthesis,LEVEL,FOLDER,DEFINES[,DESIGN,NEEDS,ENVIRONMENT])
# The stamp holds the sources, the constraints, the script, the tool's
# version, the defines and the environment, so a change to any of them
# redoes the run. DESIGN names another design description of the same top
# module, whose sources NEEDS makes. A constraint line that synthesis could
# not run (SDC-002) is only a warning there, so it fails the run here.
define synthesis
$(2)/inputs.sha256: $(5) FORCE
	@$$(call content_stamp,$$@,$$(call design_files,$(or $(4),$(1))) constraints/$(1).sdc tools/synth.tcl tools/synth.mk,$(GATESYN_VERSION) $(3) $(6))

$(2)/$(1).v: $(2)/inputs.sha256
	printf '%s\n' $$(call design_files,$(or $(4),$(1))) > $(2)/sources.txt
	$(6) $(GATESYN) tools/synth.tcl $(1) $(2) $(2)/sources.txt $(3) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(2)/synth.log; then echo "$(2)/synth.log: a constraint line was not run"; rm -f $$@; exit 1; fi
	@sed -n 's/^Note: \[FLOW-040\] /estimate /p' $(2)/synth.log >> $(2)/summary.txt
	@grep -E '^Note: \[FLOW-04[0-6]\]' $(2)/synth.log || true
endef

synth_level = $(call synthesis,$(call level_module,$(1)),$(call level_dir,$(1))/synth,$(call synth_defines,$(1)),$(1))
$(foreach level,$(ALL_LEVELS),$(eval $(call synth_level,$(level))))
$(foreach level,$(ALL_LEVELS),$(eval synth-$(level): $(call level_dir,$(level))/synth/$(call level_module,$(level)).v))

# The bank with the late change, in each product, from the patched RTL alone
define SYNTH_ECO
$(call synthesis,txs_bank,$(PRODUCT_DIR_$(1))/txs_bank_eco/synth,$(call synth_defines,$(ECO_BANK_$(1))),$(ECO_BANK_$(1)),$(ECO_SRC)/rtl.applied)
.PHONY: synth-$(ECO_BANK_$(1))
synth-$(ECO_BANK_$(1)): $(PRODUCT_DIR_$(1))/txs_bank_eco/synth/txs_bank.v
endef

$(foreach product,$(PRODUCT_NAMES),$(eval $(call SYNTH_ECO,$(product))))
HELP_LINES += 'synth-txs_bank_eco' 'synthesis of the bank with the late change (synth-txs_bank_l8_eco in l8)'

# Decoder lane trial
# txs_bank with each lane count defined at read time, whatever the build's own.
# Two lanes have no layout, so their constraints carry no minimum input
# delays (LANE_TRIAL), which synthesis does not time.
# The sources are the derivative's, since only its list holds the registered
# write that eight lanes instantiate; fewer lanes leave that module unused.
$(foreach count,$(LANE_COUNTS),$(eval $(call synthesis,txs_bank,$(BUILD)/txs_bank/lanes/$(count),TXS_DECODER_LANES=$(count),$(BANK_l8),,LANE_TRIAL=1)))

lanes: $(foreach count,$(LANE_COUNTS),$(BUILD)/txs_bank/lanes/$(count)/txs_bank.v)
	@printf '%-14s %7s %10s %10s  %s\n' DECODER_LANES cells area_um2 wns_ps 'estimate of the layout'
	@for count in $(LANE_COUNTS); do \
	  awk -v lanes=$$count '{ value[$$1] = $$2 } /^estimate / && match($$0, /the clock of [0-9]+ ps [^,;]*/) { estimate = substr($$0, RSTART, RLENGTH) } \
	    END { printf "%-14s %7s %10s %10s  %s\n", lanes, value["cells"], value["area_um2"], value["wns_ps"], estimate }' \
	    $(BUILD)/txs_bank/lanes/$$count/summary.txt; \
	done
