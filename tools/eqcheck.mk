# Equivalence of each synthesized netlist with its RTL, by eqcheck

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
# different, with the same reference and job (tests/cases/eqcheck_eco_bad)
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
