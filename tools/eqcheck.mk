# Equivalence of the synthesized, placed and final netlists with the RTL, by eqcheck

EQCHECK := eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# Clocks of each level
# With two clocks the control rule is off: eqcheck then leaves glitches and
# the crossings unchecked, which sign-off's crossings check covers.
top_clocks := 'clk', 'ring_clk'
eqcheck_clocks = $(if $(filter txs_top,$(1)),$(top_clocks),'clk')
eqcheck_control = $(if $(filter txs_top,$(1)),off,on)

.PHONY: eqcheck $(addprefix eqcheck-,$(LEVELS))
ALL_TARGETS += eqcheck
HELP_LINES += 'eqcheck' 'equivalence of every synthesized netlist with its RTL' 'eqcheck-LEVEL' 'equivalence of one level'

eqcheck: $(addprefix eqcheck-,$(LEVELS))

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder behind build/ with its inputs one folder below.
# Only exit 0 is a proof; 2 is no answer, which fails here as well.
define equivalence
$(BUILD)/$(1)/eqcheck/inputs.sha256: $(BUILD)/$(1)/synth/$(1).v FORCE
	@$$(call content_stamp,$$@,$(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/reference.v tools/eqcheck.yaml tools/eqcheck.mk,$(EQCHECK_VERSION))

$(BUILD)/$(1)/eqcheck/verdict.txt: $(BUILD)/$(1)/eqcheck/inputs.sha256
	rm -rf $(BUILD)/$(1)/eqcheck/in $(BUILD)/$(1)/eqcheck/verdict.txt && mkdir -p $(BUILD)/$(1)/eqcheck/in
	cp -r $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/reference.v $(BUILD)/$(1)/synth/reference.v.boxes \
	  $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/in/
	sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$$(call eqcheck_clocks,$(1))|" -e "s|@CONTROL_RULE@|$$(call eqcheck_control,$(1))|" \
	  -e "s|@LIBRARIES@|$$$$(sed "s/.*/'&'/" $(BUILD)/$(1)/synth/libraries.txt | paste -sd, | sed 's/,/, /g')|" \
	  tools/eqcheck.yaml > $(BUILD)/$(1)/eqcheck/job.yaml
	cd $$$$(realpath $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -h 'Verdict' run.log; \
	  if [ $$$$status -eq 0 ]; then grep -h 'Verdict' run.log > verdict.txt; else echo "eqcheck exit $$$$status"; exit 1; fi

eqcheck-$(1): $(BUILD)/$(1)/eqcheck/verdict.txt
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence,$(level))))

# Equivalence of the placed bank with its RTL
# The placed netlist has scan flops and stitched chains. Scan is held off,
# and scan_out, which the RTL ties low, is taken off the reference and off a
# copy of the netlist, as the chains drive it there. Repair after synthesis
# may also use SLVT cells, so their views join synthesis's.
PLACED_EQ := $(BUILD)/txs_bank/eqcheck_placed
PLACED_NETLIST := $(BUILD)/txs_bank/pnr/results/asap7/txs_bank/base/3_place.v

.PHONY: equiv-placed-txs_bank
HELP_LINES += 'equiv-placed-txs_bank' 'equivalence of the placed bank with its RTL'

$(PLACED_EQ)/verdict.txt: $(BUILD)/txs_bank/pnr/place.done
	rm -rf $(PLACED_EQ) && mkdir -p $(PLACED_EQ)/in
	gatesyn ref --top txs_bank $$(sed 's/^/--lib /' $(BUILD)/txs_bank/synth/libraries.txt) --remove-port scan_out \
	  -D TXS_DECODER_LANES=$(DECODER_LANES) -o $(PLACED_EQ)/in/reference.v $(call design_files,txs_bank) > $(PLACED_EQ)/reference.log 2>&1
	python3 flow/drop_port.py txs_bank scan_out $(PLACED_NETLIST) $(PLACED_EQ)/in/txs_bank.v
	sed -e "s|in/@TOP@.v|in/txs_bank.v|" -e "s|@TOP@|txs_bank|g" -e "s|@CLOCKS@|'clk'|" -e "s|@CONTROL_RULE@|on|" \
	  -e "s|@LIBRARIES@|$$({ cat $(BUILD)/txs_bank/synth/libraries.txt; grep '_RVT_' $(BUILD)/txs_bank/synth/libraries.txt | sed 's/_RVT_/_SLVT_/'; } | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')|" \
	  -e "/^hints:/d" tools/eqcheck.yaml > $(PLACED_EQ)/job.yaml
	cd $$(realpath $(PLACED_EQ)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; \
	  if [ $$status -eq 0 ]; then grep -h 'Verdict' run.log > verdict.txt; else echo "eqcheck exit $$status"; exit 1; fi

equiv-placed-txs_bank: $(PLACED_EQ)/verdict.txt

# Equivalence of the bank with the late change, from its ECO layout, with the
# patched RTL
# As for the placed bank, scan is held off and scan_out is taken off both
# sides. The final netlist also holds the tree's clock gate (ICGx5, LVT) and
# the hold buffers, whose views join synthesis's with SLVT.
ECO_EQ := $(BUILD)/txs_bank_eco/eqcheck
ECO_EQ_NETLIST := $(BUILD)/txs_bank_eco/pnr/results/asap7/txs_bank/eco/6_final.v
ECO_EQ_LIBRARIES := $(BUILD)/txs_bank_eco/synth/libraries.txt

.PHONY: eqcheck-txs_bank_eco
HELP_LINES += 'eqcheck-txs_bank_eco' 'equivalence of the bank with the late change, from its ECO layout, with the patched RTL'

$(ECO_EQ)/inputs.sha256: $(BUILD)/txs_bank_eco/pnr/layout.done $(ECO_SRC)/applied FORCE
	@$(call content_stamp,$@,$(ECO_EQ_NETLIST) $(call design_files,txs_bank_eco) $(ECO_EQ_LIBRARIES) \
	  tools/eqcheck.yaml tools/eqcheck.mk flow/drop_port.py,$(EQCHECK_VERSION) $(GATESYN_VERSION) lanes $(DECODER_LANES))

$(ECO_EQ)/verdict.txt: $(ECO_EQ)/inputs.sha256
	rm -rf $(ECO_EQ)/in $(ECO_EQ)/verdict.txt && mkdir -p $(ECO_EQ)/in
	gatesyn ref --top txs_bank $$(sed 's/^/--lib /' $(ECO_EQ_LIBRARIES)) --remove-port scan_out \
	  -D TXS_DECODER_LANES=$(DECODER_LANES) -o $(ECO_EQ)/in/reference.v $(call design_files,txs_bank_eco) > $(ECO_EQ)/reference.log 2>&1
	python3 flow/drop_port.py txs_bank scan_out $(ECO_EQ_NETLIST) $(ECO_EQ)/in/txs_bank.v
	sed -e "s|in/@TOP@.v|in/txs_bank.v|" -e "s|@TOP@|txs_bank|g" -e "s|@CLOCKS@|'clk'|" -e "s|@CONTROL_RULE@|on|" \
	  -e "s|@LIBRARIES@|$$({ cat $(ECO_EQ_LIBRARIES); grep '_RVT_' $(ECO_EQ_LIBRARIES) | sed 's/_RVT_/_SLVT_/'; } | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')|" \
	  -e "/^hints:/d" tools/eqcheck.yaml > $(ECO_EQ)/job.yaml
	cd $$(realpath $(ECO_EQ)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; \
	  if [ $$status -eq 0 ]; then grep -h 'Verdict' run.log > verdict.txt; else echo "eqcheck exit $$status"; exit 1; fi

eqcheck-txs_bank_eco: $(ECO_EQ)/verdict.txt

# The base bank's final netlist against the patched RTL must be found
# different, with the same reference and job (tests/cases/equiv_eco_bad)
ECO_EQ_BAD := $(BUILD)/txs_bank_eco/eqcheck_bad
ECO_EQ_BASE_NETLIST := $(BUILD)/txs_bank/pnr/results/asap7/txs_bank/base/6_final.v

.PHONY: eqcheck-txs_bank_eco-bad
HELP_LINES += 'eqcheck-txs_bank_eco-bad' 'the same proof on the unchanged bank, which must fail'

eqcheck-txs_bank_eco-bad: $(ECO_EQ)/verdict.txt
	rm -rf $(ECO_EQ_BAD) && mkdir -p $(ECO_EQ_BAD)/in
	cp $(ECO_EQ)/in/reference.v $(ECO_EQ)/in/reference.v.boxes $(ECO_EQ_BAD)/in/
	cp $(ECO_EQ)/job.yaml $(ECO_EQ_BAD)/
	python3 flow/drop_port.py txs_bank scan_out $(ECO_EQ_BASE_NETLIST) $(ECO_EQ_BAD)/in/txs_bank.v
	@cd $$(realpath $(ECO_EQ_BAD)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; \
	  if [ $$status -eq 1 ] && grep -q 'NOT-EQUIVALENT' run.log; then \
	    echo "the unchanged bank failed the proof against the patched RTL, as it should"; \
	  else echo "the unchanged bank ended with $$status, not 1 with NOT-EQUIVALENT"; exit 1; fi

# Equivalence of the final netlists with the RTL
# The filter is proved alone. The top goes unit by unit: its own final netlist against the whole RTL
# with the partitions as boxes, compared at their pins, and beside it the
# final netlist of each partition that it holds against that partition's
# RTL. Since the boxes' pins are compared and each partition is proved for
# any inputs, together they prove the whole sampler. A flat run of the top
# with the partitions' netlists inside (about 65,000 cells and 12,700
# registers) gave no answer in 13 min on 8 threads, and the synthesis stages
# that guide the top's own run cannot guide a flat one.
# As for the ECO bank, scan is held off and scan_out is taken off the
# reference and off a copy of each netlist. The final netlists are read
# where the layout leaves them, and no layout target is named, so these
# never start the layout.
EQ_FINAL_THREADS := 8
EQ_FINAL_BUDGET := 600
EQ_FINAL_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_FINAL_LIBS = $(foreach flavour,RVT LVT SLVT,$(addprefix $(EQ_FINAL_LIB_DIR)/asap7sc7p5t_, \
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram7_128x64 fakeram_32x46 fakeram_256x128 fakeram7_64x256,$(EQ_FINAL_LIB_DIR)/$(macro).lib)
EQ_FINAL_BAD_EDIT := tests/cases/equiv_final_bad/and_to_or.sed

# Units: folder, top module, final netlist, design description, and for the
# top the boxes, the synthesis stages that guide it and what they need
EQ_FINAL_UNITS := txs_filter txs_bank txs_bank_eco txs_top txs_top_eco

eq_final_dir = $(BUILD)/$(1)/equiv_final
eq_final_top = $(if $(filter txs_top%,$(1)),txs_top,$(if $(filter txs_bank%,$(1)),txs_bank,$(1)))
eq_final_netlist_txs_filter = $(BUILD)/txs_filter/pnr/results/asap7/txs_filter/base/6_final.v
eq_final_netlist_txs_bank = $(BUILD)/txs_bank/pnr/results/asap7/txs_bank/base/6_final.v
eq_final_netlist_txs_bank_eco = $(BUILD)/txs_bank_eco/pnr/results/asap7/txs_bank/eco/6_final.v
eq_final_netlist_txs_top = $(BUILD)/txs_top/pnr/results/asap7/txs_top/base/6_final.v
# The revision with the late change keeps the top's own layout
eq_final_netlist_txs_top_eco = $(eq_final_netlist_txs_top)
eq_final_boxes = $(if $(filter txs_top%,$(1)),--blackbox txs_bank --blackbox txs_filter)
eq_final_hints = $(if $(filter txs_top%,$(1)),$(BUILD)/txs_top/synth/stages)
eq_final_needs = $(if $(filter txs_top%,$(1)),$(BUILD)/txs_top/synth/txs_top.v) $(if $(filter %_eco,$(1)),$(ECO_SRC)/applied)
eq_final_quoted = $(subst $(eq_space),$(eq_comma) ,$(foreach file,$(1),'$(file)'))
eq_space := $(subst x, ,x)
eq_comma := ,

# $(call eq_final_run,FOLDER,UNIT) runs a prepared job; only exit 0 with
# every compare point proved passes
eq_final_run = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
  status=$$?; grep -h 'Verdict' run.log; python3 -B $(abspath tools/eqcheck_summary.py) $(2) report.json > summary.txt; \
  summary=$$?; cat summary.txt; [ $$status -eq 0 ] && [ $$summary -eq 0 ] || { echo "$(2): eqcheck exit $$status, no full proof"; exit 1; }

define EQ_FINAL_UNIT
$(call eq_final_dir,$(1))/inputs.sha256: $(call eq_final_needs,$(1)) FORCE
	@$$(call content_stamp,$$@,$(eq_final_netlist_$(1)) $$(call design_files,$(1)) tools/eqcheck.yaml tools/eqcheck.mk \
	  tools/eqcheck_summary.py flow/drop_port.py,$$(EQCHECK_VERSION) $$(GATESYN_VERSION) $$(EQ_FINAL_BUDGET) $$(EQ_FINAL_THREADS))

$(call eq_final_dir,$(1))/job.yaml: $(call eq_final_dir,$(1))/inputs.sha256
	rm -rf $(call eq_final_dir,$(1))/in $(call eq_final_dir,$(1))/verdict.txt && mkdir -p $(call eq_final_dir,$(1))/in
	$$(GATESYN) ref --top $(call eq_final_top,$(1)) $$(addprefix --lib ,$$(EQ_FINAL_LIBS)) $(call eq_final_boxes,$(1)) \
	  --remove-port scan_out --findings $(call eq_final_dir,$(1))/reference.findings -o $(call eq_final_dir,$(1))/in/reference.v \
	  $$(call design_files,$(1)) > $(call eq_final_dir,$(1))/reference.log 2>&1 || { tail -n 5 $(call eq_final_dir,$(1))/reference.log; exit 1; }
	python3 flow/drop_port.py $(call eq_final_top,$(1)) scan_out $(eq_final_netlist_$(1)) \
	  $(call eq_final_dir,$(1))/in/$(call eq_final_top,$(1)).v
	$(if $(call eq_final_hints,$(1)),cp -r $(call eq_final_hints,$(1)) $(call eq_final_dir,$(1))/in/stages)
	@sed -e "s|@TOP@|$(call eq_final_top,$(1))|g" -e "s|@CLOCKS@|$$(call eqcheck_clocks,$(call eq_final_top,$(1)))|" \
	  -e "s|@CONTROL_RULE@|$$(call eqcheck_control,$(call eq_final_top,$(1)))|" \
	  -e "s|@LIBRARIES@|$$(call eq_final_quoted,$$(EQ_FINAL_LIBS))|" \
	  -e "s|^budget_wall_s: .*|budget_wall_s: $$(EQ_FINAL_BUDGET)|" -e "s|^threads: .*|threads: $$(EQ_FINAL_THREADS)|" \
	  $(if $(call eq_final_hints,$(1)),,-e "/^hints:/d") tools/eqcheck.yaml > $$@

$(call eq_final_dir,$(1))/verdict.txt: $(call eq_final_dir,$(1))/job.yaml
	@rm -f $$@
	@$$(call eq_final_run,$(call eq_final_dir,$(1)),$(1))
	@cp $(call eq_final_dir,$(1))/summary.txt $$@

# The same job on a copy of the netlist with one AND turned into an OR, which
# must end NOT-EQUIVALENT with exit 1
.PHONY: equiv-final-unit-$(1)-bad
equiv-final-unit-$(1)-bad: $(call eq_final_dir,$(1))/job.yaml
	@rm -rf $(call eq_final_dir,$(1))_bad && mkdir -p $(call eq_final_dir,$(1))_bad/in
	@cp -r $(call eq_final_dir,$(1))/in/reference.v $(call eq_final_dir,$(1))/in/reference.v.boxes \
	  $(if $(call eq_final_hints,$(1)),$(call eq_final_dir,$(1))/in/stages) $(call eq_final_dir,$(1))_bad/in/
	@cp $(call eq_final_dir,$(1))/job.yaml $(call eq_final_dir,$(1))_bad/
	@sed -f $(EQ_FINAL_BAD_EDIT) $(call eq_final_dir,$(1))/in/$(call eq_final_top,$(1)).v \
	  > $(call eq_final_dir,$(1))_bad/in/$(call eq_final_top,$(1)).v
	@! cmp -s $(call eq_final_dir,$(1))/in/$(call eq_final_top,$(1)).v \
	  $(call eq_final_dir,$(1))_bad/in/$(call eq_final_top,$(1)).v || { echo '$(1): the edit changed nothing'; exit 1; }
	@cd $$$$(realpath $(call eq_final_dir,$(1))_bad) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict' run.log; \
	  if [ $$$$status -eq 1 ] && grep -q 'NOT-EQUIVALENT' run.log; then echo "$(1): the edited netlist failed the proof, as it should"; \
	  else echo "$(1): the edited netlist ended with $$$$status, not 1 with NOT-EQUIVALENT"; exit 1; fi
endef

$(foreach unit,$(EQ_FINAL_UNITS),$(eval $(call EQ_FINAL_UNIT,$(unit))))

# The filter, and each revision's top with the partitions that it holds
EQ_FINAL_PARTS_txs_filter := txs_filter
EQ_FINAL_PARTS_txs_top := txs_top txs_bank txs_filter
EQ_FINAL_PARTS_txs_top_eco := txs_top_eco txs_bank_eco txs_filter
EQ_FINAL_TARGETS := txs_filter txs_top txs_top_eco

.PHONY: $(foreach level,$(EQ_FINAL_TARGETS),equiv-final-$(level) equiv-final-$(level)-bad)
HELP_LINES += 'equiv-final-LEVEL' 'equivalence of the final netlists of txs_filter, txs_top or txs_top_eco with the RTL' \
  'equiv-final-LEVEL-bad' 'the same on netlists with one gate changed, which must fail'

$(foreach level,$(EQ_FINAL_TARGETS),$(eval equiv-final-$(level): \
  $(foreach unit,$(EQ_FINAL_PARTS_$(level)),$(call eq_final_dir,$(unit))/verdict.txt)))
$(foreach level,$(EQ_FINAL_TARGETS),$(eval equiv-final-$(level)-bad: \
  $(foreach unit,$(EQ_FINAL_PARTS_$(level)),equiv-final-unit-$(unit)-bad)))

equiv-final-txs_filter equiv-final-txs_top equiv-final-txs_top_eco:
	@cat $(foreach unit,$(EQ_FINAL_PARTS_$(patsubst equiv-final-%,%,$@)),$(call eq_final_dir,$(unit))/verdict.txt)
