# Roseroot-TXS build: synthesis, equivalence, layout and sign-off

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: all help FORCE

# Build folder
# The checkout's own, made on first use. A link made by hand in its place
# lets checkouts of one commit share results, as the read-me's section Build
# and test says.
$(shell mkdir -p $(BUILD))

# Stamps by content
# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the
# contents or names of FILES or the WORDS change, so whatever depends on
# STAMP is redone then and not when a file is merely touched.
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# Products
# The released sampler (l4) has banks of four decoder lanes, its derivative
# (l8) eight, and both have the same filter. A level is named as its design
# description and sign-off configuration. The derivative's own levels are
# txs_bank_l8 and txs_top_l8, built from the same RTL and flow settings as
# txs_bank and txs_top but in build/l8. The filter is one level of both, in
# build/txs_filter. PRODUCTS selects what synth, place, route, signoff,
# handoff, the reports and ci cover.
PRODUCT_NAMES := l4 l8
PRODUCTS ?= $(PRODUCT_NAMES)
ifneq ($(filter-out $(PRODUCT_NAMES),$(PRODUCTS)),)
$(error PRODUCTS is '$(PRODUCTS)'; the products are $(PRODUCT_NAMES))
endif
LEVELS_l4 := txs_bank txs_filter txs_top
LEVELS_l8 := txs_bank_l8 txs_filter txs_top_l8
PARTITIONS_l4 := txs_bank txs_filter
PARTITIONS_l8 := txs_bank_l8 txs_filter
BANK_l4 := txs_bank
BANK_l8 := txs_bank_l8
TOP_l4 := txs_top
TOP_l8 := txs_top_l8
ECO_BANK_l4 := txs_bank_eco
ECO_BANK_l8 := txs_bank_l8_eco
ECO_TOP_l4 := txs_top_eco
ECO_TOP_l8 := txs_top_l8_eco
# Results of a product, and the ending of its targets that are not a level's
PRODUCT_DIR_l4 := $(BUILD)
PRODUCT_DIR_l8 := $(BUILD)/l8
PRODUCT_TAG_l4 :=
PRODUCT_TAG_l8 := -l8
ALL_LEVELS := $(sort $(foreach product,$(PRODUCT_NAMES),$(LEVELS_$(product))))
PRODUCT_LEVELS := $(sort $(foreach product,$(PRODUCTS),$(LEVELS_$(product))))

# $(call level_module,LEVEL), level_product and level_dir: txs_bank_l8 is
# the module txs_bank of the product l8, built in build/l8/txs_bank
level_module = $(patsubst %_l8,%,$(1))
level_product = $(if $(findstring _l8,$(1)),l8,l4)
level_dir = $(PRODUCT_DIR_$(call level_product,$(1)))/$(call level_module,$(1))

# Decoder lanes
# A level has the TXS_DECODER_LANES of its design description's defines, and
# without one the default of rtl/txs_lanes.svh. Synthesis, the bench,
# equivalence and the layout's outline check (the flow's DECODER_LANES) all
# take the level's count.
DECODER_LANE_COUNTS := 2 4 8
DEFAULT_LANES := $(shell sed -n 's/^`define TXS_DECODER_LANES \([0-9][0-9]*\)$$/\1/p' rtl/txs_lanes.svh)
DESIGN_LANES := $(shell python3 -c 'import json, sys; \
  [print(path.split("/")[-1][:-5] + "=" + " ".join(define.split("=", 1)[1] for define in json.load(open(path)).get("defines") or [] \
    if define.startswith("TXS_DECODER_LANES="))) for path in sys.argv[1:]]' designs/*.json)
level_lanes = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(DESIGN_LANES))),$(DEFAULT_LANES))
$(foreach level,$(ALL_LEVELS) $(foreach product,$(PRODUCT_NAMES),$(ECO_BANK_$(product)) $(ECO_TOP_$(product))),\
  $(if $(filter $(DECODER_LANE_COUNTS),$(call level_lanes,$(level))),,\
    $(error $(level) has DECODER_LANES '$(call level_lanes,$(level))', not one of $(DECODER_LANE_COUNTS))))
ifeq ($(origin DECODER_LANES),command line)
$(error the lane count comes from each level's design description: PRODUCTS=l8 builds the eight-lane derivative, and SIM_LANES runs the bench at another count)
endif

# A line break, for recipes that make one line for each of a list
define newline


endef

# RTL of a level, as its design description lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Late change
# The revision with the late change is built from a copy of the sources with
# the patches in eco/ applied; rtl/, model/ and tb/ stay as the base revision
# has them, so make still rebuilds the base databases. Both products share
# the copy. Its RTL is made from rtl/ and eco/rtl.patch alone, and only that
# part feeds synthesis, equivalence and the ECO layout. Each patch is applied
# in a folder that holds only what it may change, so that a bench patch
# which touches the RTL fails here instead of reaching the layout unseen.
ECO_SRC := $(BUILD)/eco/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_BENCH_PATCHES := $(filter-out $(ECO_RTL_PATCH),$(sort $(wildcard eco/*.patch)))
ECO_BENCH_COPIED := model tb tests
source_files = $(shell find $(1) -type f -not -path '*/__pycache__/*' | sort)

# $(call eco_apply,FOLDER,COPIED,PATCHES) copies the folders COPIED into a
# fresh FOLDER and applies PATCHES there; a patch that names a file outside
# them finds no file to patch and fails
eco_apply = rm -rf $(1) && mkdir -p $(1) && cp -r $(2) $(1)/ && \
  $(foreach patch,$(3),patch -p1 -s --batch -d $(1) < $(patch) &&) true

$(ECO_SRC)/rtl.sha256: FORCE
	@$(call content_stamp,$@,$(ECO_RTL_PATCH) $(call source_files,rtl),)

$(ECO_SRC)/rtl.applied: $(ECO_SRC)/rtl.sha256
	$(call eco_apply,$(ECO_SRC)/rtl.new,rtl,$(ECO_RTL_PATCH))
	rm -rf $(ECO_SRC)/rtl && mv $(ECO_SRC)/rtl.new/rtl $(ECO_SRC)/ && rmdir $(ECO_SRC)/rtl.new
	touch $@

$(ECO_SRC)/bench.sha256: FORCE
	@$(call content_stamp,$@,$(ECO_BENCH_PATCHES) $(call source_files,$(ECO_BENCH_COPIED)),)

$(ECO_SRC)/applied: $(ECO_SRC)/bench.sha256 $(ECO_SRC)/rtl.applied
	$(call eco_apply,$(ECO_SRC)/bench.new,$(ECO_BENCH_COPIED),$(ECO_BENCH_PATCHES))
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_BENCH_COPIED))
	mv $(addprefix $(ECO_SRC)/bench.new/,$(ECO_BENCH_COPIED)) $(ECO_SRC)/ && rmdir $(ECO_SRC)/bench.new
	python3 $(ECO_SRC)/model/make_vectors.py > $(ECO_SRC)/vectors.log
	touch $@

.PHONY: eco-src eco-rtl eco-src-bad
eco-src: $(ECO_SRC)/applied
eco-rtl: $(ECO_SRC)/rtl.applied

# A bench patch that edits the RTL (tests/cases/eco_patch_bad) must fail
eco-src-bad:
	@mkdir -p $(BUILD)/eco; { $(call eco_apply,$(BUILD)/eco/bad_patch,$(ECO_BENCH_COPIED),tests/cases/eco_patch_bad/bench_edits_rtl.patch); } \
	  > $(BUILD)/eco/bad_patch.log 2>&1; status=$$?; grep -m 1 'No file to patch' $(BUILD)/eco/bad_patch.log; \
	if [ $$status -ne 0 ] && grep -q 'No file to patch' $(BUILD)/eco/bad_patch.log; then \
	  echo "the bench patch that edits the RTL failed, as it should"; \
	else echo "the bench patch that edits the RTL ended with $$status"; exit 1; fi

# Bench runs on the patched copy: every run of the base and the table
# select run, at each product's lane count. The copy's vectors come from its
# own model, made above.
eco_sim = SIM_ROOT=$(abspath $(ECO_SRC)) SIM_BUILD=$(abspath $(PRODUCT_DIR_$(1)))/eco/tb \
  SIM_LANES=$(call level_lanes,$(BANK_$(1))) SIM_RUNS="$(SIM_RUNS) qsel"
ECO_SIM = $(call eco_sim,l4)

define ECO_BENCH
.PHONY: eco-sim$(PRODUCT_TAG_$(1)) eco-fourstate$(PRODUCT_TAG_$(1)) eco-xcheck$(PRODUCT_TAG_$(1))
eco-sim$(PRODUCT_TAG_$(1)): eco-src
	$$(MAKE) --no-print-directory sim-verilator $$(call eco_sim,$(1))

eco-fourstate$(PRODUCT_TAG_$(1)): eco-src
	$$(MAKE) --no-print-directory sim-fourstate $$(call eco_sim,$(1))

eco-xcheck$(PRODUCT_TAG_$(1)): eco-src
	$$(MAKE) --no-print-directory sim-xcheck $$(call eco_sim,$(1))
endef

$(foreach product,$(PRODUCT_NAMES),$(eval $(call ECO_BENCH,$(product))))

# The bench at the derivative's lane count, in build/l8/tb
SIM_L8 = SIM_LANES=$(call level_lanes,$(BANK_l8)) SIM_BUILD=$(abspath $(PRODUCT_DIR_l8))/tb
.PHONY: sim-verilator-l8 sim-fourstate-l8 sim-xcheck-l8 sim-all-l8
sim-verilator-l8 sim-fourstate-l8 sim-xcheck-l8 sim-all-l8: %-l8:
	$(MAKE) --no-print-directory $* $(SIM_L8)

# The table select cases on two designs without the whole late change: the
# base RTL, where every case but the same-table one must fail, and the
# patched RTL without its victim rule (tests/cases/eco_no_victim_rule.sed),
# where the cases built on that rule must fail. Every other case must pass.
ECO_BAD := $(BUILD)/eco/bad
ECO_QSEL_CASES := qsel_other qsel_r25 qsel_same qsel_ways qsel_alternate
ECO_CAUGHT_base := qsel_other qsel_r25 qsel_ways qsel_alternate
ECO_CAUGHT_novictim := qsel_other qsel_r25 qsel_ways qsel_alternate
eco_bad_sim = SIM_ROOT=$(abspath $(ECO_BAD))/$(1)/src SIM_BUILD=$(abspath $(ECO_BAD))/$(1)/tb SIM_RUNS="$(ECO_QSEL_CASES)"

.PHONY: eco-qsel-bad
eco-qsel-bad: eco-src
	rm -rf $(ECO_BAD)/base/src $(ECO_BAD)/novictim/src
	mkdir -p $(ECO_BAD)/base/src $(ECO_BAD)/novictim/src
	cp -rp rtl $(addprefix $(ECO_SRC)/,model tb tests) $(ECO_BAD)/base/src/
	cp -rp $(addprefix $(ECO_SRC)/,rtl model tb tests) $(ECO_BAD)/novictim/src/
	sed -i -f tests/cases/eco_no_victim_rule.sed $(ECO_BAD)/novictim/src/rtl/txs_bank_plane.sv
	! cmp -s $(ECO_SRC)/rtl/txs_bank_plane.sv $(ECO_BAD)/novictim/src/rtl/txs_bank_plane.sv
	-$(MAKE) --no-print-directory sim-verilator $(call eco_bad_sim,base)
	-$(MAKE) --no-print-directory sim-verilator $(call eco_bad_sim,novictim)
	@status=0; \
	for variant in base novictim; do \
	  caught=" $(ECO_CAUGHT_base) "; [ $$variant = novictim ] && caught=" $(ECO_CAUGHT_novictim) "; \
	  for run in $(ECO_QSEL_CASES); do \
	    log=$(ECO_BAD)/$$variant/tb/$$run.verilator.log; \
	    if [[ "$$caught" == *" $$run "* ]]; then \
	      if grep -q 'BENCH FAIL' $$log; then verdict=fails; else verdict="does not fail"; status=1; fi; \
	    else \
	      if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=passes; else verdict="does not pass"; status=1; fi; \
	    fi; \
	    printf '%-9s %-15s %s\n' $$variant $$run "$$verdict"; \
	  done; \
	done; \
	exit $$status

# Decoder run on faulty RTL
# Each tests/cases/decode_*.sed makes a copy of the RTL with one fault, on
# which the decoder run in four states must fail, first in the section of
# its 'section' line, at the lane count of its 'lanes' line. 'start: zero'
# starts the registers at zero, for a fault that power-up would show first.
DECODE_BAD := $(BUILD)/decode_bad
DECODE_FAULTS := $(sort $(wildcard tests/cases/decode_*.sed))

.PHONY: decode-bad
decode-bad:
	@status=0; for fault in $(DECODE_FAULTS); do \
	  name=$$(basename $$fault .sed); \
	  field() { sed -n "s/^# $$1: //p" $$fault; }; \
	  file=$$(field file); lanes=$$(field lanes); section=$$(field section); \
	  zero=$$([ "$$(field start)" = zero ] && echo 1); \
	  rm -rf $(DECODE_BAD)/$$name && mkdir -p $(DECODE_BAD)/$$name/src && cp -r rtl tb tests $(DECODE_BAD)/$$name/src/ && \
	  tb/proofs/mutate.sh $$fault rtl/$$file $(DECODE_BAD)/$$name/src/rtl/$$file || { status=1; continue; }; \
	  $(MAKE) --no-print-directory sim-fourstate SIM_ROOT=$(abspath $(DECODE_BAD))/$$name/src \
	    SIM_BUILD=$(abspath $(DECODE_BAD))/$$name/tb SIM_RUNS=decode SIM_LANES=$$lanes SIM_ZERO_START=$$zero \
	    > $(DECODE_BAD)/$$name.log 2>&1; \
	  log=$(DECODE_BAD)/$$name/tb/fourstate/decode.log; \
	  first=$$(grep -m 1 -n 'BENCH FAIL: decode:' $$log | cut -d: -f1); \
	  if [ -n "$$first" ] && head -n $$first $$log | grep '^\[decode\] cycle' | tail -n 1 | grep -qF "$$section"; then \
	    verdict="fails in: $$section"; else verdict="does not fail first in: $$section"; status=1; fi; \
	  printf '%-24s %s lanes  %s\n' $$name $$lanes "$$verdict"; \
	  grep -m 1 'BENCH FAIL: decode:' $$log | cut -c 1-160 | sed 's/^/    /'; \
	done; exit $$status

# Tool steps
# Each include adds its entry targets to ALL_TARGETS and its lines to HELP_LINES.
ALL_TARGETS :=
HELP_LINES :=
include $(sort $(wildcard tools/*.mk))

# Everything from committed files
all: $(ALL_TARGETS) $(if $(wildcard tools/pnr.mk),place views)

# Constraints and taps before routing
# The placed DEF when the layout has written one, else the synthesized netlist.
placed_def = $(call level_dir,$(1))/pnr/results/asap7/$(call level_module,$(1))/base/3_place.def
synth_netlist = $(call level_dir,$(1))/synth/$(call level_module,$(1)).v
early_input = $(firstword $(wildcard $(call placed_def,$(1))) $(call synth_netlist,$(1)))

.PHONY: $(addprefix signoff-early-,$(ALL_LEVELS))
$(addprefix signoff-early-,$(ALL_LEVELS)): signoff-early-%: synth-%
	signoff run signoff/$*.toml --early $(call early_input,$*) --out $(BUILD)/signoff/$*.early

FORCE:

help:
	@echo 'Products: l4, the released sampler with four decoder lanes, and l8, the'
	@echo 'derivative with eight. PRODUCTS=l4 or PRODUCTS=l8 narrows the targets marked *'
	@echo 'to one of them (default: both). Levels: $(LEVELS_l4) in l4;'
	@echo '$(LEVELS_l8) in l8. A per-product target without -l8 is the four-lane one.'
	@echo 'Targets:'
	@echo '  all *                  every result from the committed files'
	@echo '  place route views *    layout of every level (place-LEVEL, route-LEVEL for one)'
	@echo '  signoff *              every revision, partitions first, then the own checks (SIGNOFF_ARGS, SIGNOFF_PARALLEL)'
	@echo '  signoff-schedule *     the plan of signoff runs side by side within the memory available now'
	@echo '  signoff-memory-table * the peaks measured by the last signoff into $(SIGNOFF_MEMORY) (SIGNOFF_MEMORY_RUN)'
	@echo '  signoff-schedule-bad   the scheduler on a made-up table, a bad one and stand-in runs, one failing'
	@echo '  peak-memory-bad        the peak sampler on a process left behind and on a killed command'
	@echo '  ci *                   the landing check, CI_PARALLEL jobs of CI_JOBS threads side by side'
	@printf '  %-22s %s\n' $(HELP_LINES)
	@echo '  signoff-early-LEVEL    sign-off of constraints on the placed DEF, or on the netlist before layout'
	@echo '  check-sdc-kept-bad     the check of constraints kept through the stages, on a stage SDC that lost one'
	@echo '  report-cells *         cells of the whole sampler by kind, at placement or REPORT_STAGE'
	@echo '  report-power *         power of the whole sampler by part, from the last sign-off runs'
	@echo '  sim-verilator sim-fourstate sim-xcheck   the bench at four lanes (-l8: at eight, in $(PRODUCT_DIR_l8)/tb)'
	@echo '  eco-src                the sources with the late change, under $(ECO_SRC); eco-rtl, their RTL alone'
	@echo '  eco-src-bad            a bench patch that edits the RTL, which must fail'
	@echo '  eco-sim eco-fourstate eco-xcheck   the bench runs on them (-l8: at eight lanes)'
	@echo '  eco-qsel-bad           the table select cases on designs without the late change'
	@echo '  sim-lanes              every bench run at each decoder lane count ($(DECODER_LANE_COUNTS))'
	@echo '  decode-bad             the decoder run on RTL with the faults of tests/cases/decode_*.sed'
	@echo '  mutant-proofs          formal proofs of the mutant survivors, and their bad inputs'
	@echo '  mutant-proofs-eco      the same on the sources with the late change'
	@echo 'Results go to $(BUILD)/LEVEL/ ($(PRODUCT_DIR_l8)/ for the derivative'"'"'s own levels) and $(BUILD)/signoff/.'

# Registered write against the direct write
# The write miter compares a bank at eight lanes with its registered write
# against the same bank with the direct write, on the base sources and on the
# patched copy. write-miter-bad runs it on RTL with each fault of
# tests/cases/write_*.sed: the whole run must fail, and the run that compares
# the ports alone must give the verdict of the script's 'ports' line. All of
# it takes under a minute, so the landing check runs it.
WRITE_MITER_BAD := $(BUILD)/write_miter_bad
WRITE_FAULTS := $(sort $(wildcard tests/cases/write_*.sed))
HELP_LINES += 'write-miter' 'registered against direct write of the data SRAMs, random ports, four seeds' \
  'write-miter-eco' 'the same on the sources with the late change' \
  'write-miter-bad' 'the write miter on RTL with the faults of tests/cases/write_*.sed' \
  'write-proofs' 'proof of the rules of the registered write at eight lanes, and its bad inputs' \
  'write-proofs-eco' 'the same on the sources with the late change' \
  'write-equivalent' 'proofs that the write faults which change no port are equivalent, and their bad inputs' \
  'write-equivalent-eco' 'the same on the sources with the late change' \
  'write-cases-bench' 'cases of the registered write that the bench reaches at eight lanes' \
  'write-cases-bench-eco' 'the same on the sources with the late change, table select run included'

.PHONY: write-miter-eco write-cases-bench-eco write-proofs write-proofs-eco write-equivalent write-equivalent-eco write-miter-bad ci-write
write-miter-eco: eco-src
	$(MAKE) --no-print-directory write-miter SIM_ROOT=$(abspath $(ECO_SRC)) SIM_BUILD=$(abspath $(BUILD))/eco/tb WRITE_MITER_ARGS=+late_change

write-cases-bench-eco: eco-src
	$(MAKE) --no-print-directory write-cases-bench $(ECO_SIM)

# The write path's rules proved at eight lanes, with the same faults as bad inputs
write-proofs:
	PROOF_ONLY=write_rules PROOF_OUT=$(abspath $(BUILD))/proofs/write tb/proofs/run.sh

write-proofs-eco: eco-src
	PROOF_ONLY=write_rules PROOF_OUT=$(abspath $(BUILD))/proofs/write-eco $(ECO_SRC)/tb/proofs/run.sh

# The faults whose 'ports' line says pass, each proved to change no port of
# the bank at eight lanes, with the facts that those proofs take as given.
# no_forward and pending_from_read are the bad inputs.
write-equivalent:
	PROOF_ONLY=write_equivalent PROOF_OUT=$(abspath $(BUILD))/proofs/equivalent tb/proofs/run.sh

write-equivalent-eco: eco-src
	PROOF_ONLY=write_equivalent PROOF_OUT=$(abspath $(BUILD))/proofs/equivalent-eco $(ECO_SRC)/tb/proofs/run.sh

write-miter-bad:
	@status=0; for fault in $(WRITE_FAULTS); do \
	  name=$$(basename $$fault .sed); \
	  field() { sed -n "s/^# $$1: //p" $$fault; }; \
	  file=$$(field file); ports=$$(field ports); \
	  rm -rf $(WRITE_MITER_BAD)/$$name && mkdir -p $(WRITE_MITER_BAD)/$$name/src && cp -r rtl tb $(WRITE_MITER_BAD)/$$name/src/ && \
	  tb/proofs/mutate.sh $$fault rtl/$$file $(WRITE_MITER_BAD)/$$name/src/rtl/$$file || { status=1; continue; }; \
	  for mode in whole ports; do \
	    $(MAKE) --no-print-directory write-miter SIM_ROOT=$(abspath $(WRITE_MITER_BAD))/$$name/src \
	      SIM_BUILD=$(abspath $(WRITE_MITER_BAD))/$$name/$$mode WRITE_MITER_SEEDS=1 WRITE_MITER_CYCLES=300000 \
	      WRITE_MITER_ARGS=$$([ $$mode = ports ] && echo +ports_only) > $(WRITE_MITER_BAD)/$$name/$$mode.log 2>&1; \
	  done; \
	  whole=$(WRITE_MITER_BAD)/$$name/whole/write_miter/seed1.log; \
	  ports_log=$(WRITE_MITER_BAD)/$$name/ports/write_miter/seed1.log; \
	  if grep -q 'BENCH FAIL' $$ports_log; then seen=fail; \
	  elif [ "$$(tail -n 1 $$ports_log)" = "BENCH PASS" ]; then seen=pass; else seen="no verdict"; fi; \
	  if grep -q 'BENCH FAIL' $$whole && [ "$$seen" = "$$ports" ]; then verdict="fails, ports alone: $$seen"; \
	  else verdict="does not fail, or ports alone $$seen where $$ports was expected"; status=1; fi; \
	  printf '%-26s %s\n' $$name "$$verdict"; \
	  grep -m 1 'BENCH FAIL' $$whole | cut -c 1-150 | sed 's/^/    /'; \
	done; exit $$status

# Stale way against an invalid way
# With the late change a way that matches under the other select is the next
# victim even where the other way is invalid. tb/stale_rank_tb.sv allocates
# under such a match on the patched RTL at four and eight lanes and checks
# the tag word, the data SRAM write and the lookups after it. stale-rank-bad
# runs it with tests/cases/stale_rank_invalid_first.sed, which ranks the
# invalid way first: both lane counts must fail on the allocation.
STALE_RANK := $(BUILD)/stale_rank
STALE_RANK_LANES := 4 8
HELP_LINES += 'stale-rank' 'allocation under a stale match with the other way invalid, patched RTL, 4 and 8 lanes' \
  'stale-rank-bad' 'the same with the invalid way ranked first, which must fail'

.PHONY: stale-rank stale-rank-bad
stale-rank: eco-rtl
	@status=0; for lanes in $(STALE_RANK_LANES); do \
	  $(MAKE) --no-print-directory stale-rank-run STALE_RANK_RTL=$(abspath $(ECO_SRC))/rtl SIM_LANES=$$lanes \
	    STALE_RANK_LOG=$(abspath $(STALE_RANK))/patched/lanes$$lanes.log || status=1; \
	done; exit $$status

stale-rank-bad: eco-rtl
	@rm -rf $(STALE_RANK)/invalid_first && mkdir -p $(STALE_RANK)/invalid_first && cp -r $(ECO_SRC)/rtl $(STALE_RANK)/invalid_first/ && \
	tb/proofs/mutate.sh tests/cases/stale_rank_invalid_first.sed $(ECO_SRC)/rtl/txs_bank_plane.sv $(STALE_RANK)/invalid_first/rtl/txs_bank_plane.sv
	@status=0; for lanes in $(STALE_RANK_LANES); do \
	  log=$(abspath $(STALE_RANK))/invalid_first/lanes$$lanes.log; \
	  $(MAKE) --no-print-directory stale-rank-run STALE_RANK_RTL=$(abspath $(STALE_RANK))/invalid_first/rtl SIM_LANES=$$lanes \
	    STALE_RANK_LOG=$$log > /dev/null 2>&1; \
	  if grep -q 'BENCH FAIL: .*allocation did not replace the stale way 0' $$log; then verdict=fails; \
	  else verdict="does not fail on the allocation"; status=1; fi; \
	  printf 'invalid way first, %s lanes  %s\n' $$lanes "$$verdict"; \
	  grep -m 1 'BENCH FAIL' $$log | cut -c 1-150 | sed 's/^/    /'; \
	done; exit $$status

# The landing check runs the write miter on both revisions and its faults,
# and the stale rank test with its bad input

ci-write: write-miter write-miter-eco write-miter-bad write-proofs write-proofs-eco stale-rank stale-rank-bad

# Mutant proofs
# The survivors that the bench record calls harmless, proved so under the
# interface's rules, and each proof run on bad inputs that it must reject.
# Results and times go to $(BUILD)/proofs/summary.txt. This takes longer than
# a minute, so the landing check leaves it out.
.PHONY: mutant-proofs mutant-proofs-eco
mutant-proofs:
	tb/proofs/run.sh

# The same proofs on the patched copy, with their results in build/proofs/eco
mutant-proofs-eco: eco-src
	PROOF_OUT=$(abspath $(BUILD))/proofs/eco $(ECO_SRC)/tb/proofs/run.sh

# Placed-design check: legal macros and connected supplies
PLACED_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram7_128x64 fakeram_32x46 fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
check_placed = CHECK_LEFS="$(PLACED_LEFS)" CHECK_DEF=$(1) openroad -exit -no_splash flow/check_placed.tcl
PLACED_CHECKED := $(filter txs_bank% txs_filter,$(ALL_LEVELS))

.PHONY: $(addprefix check-placed-,$(PLACED_CHECKED)) check-placed-bad
$(addprefix check-placed-,$(PLACED_CHECKED)): check-placed-%: place-%
	$(call check_placed,$(call placed_def,$*)) > $(call level_dir,$*)/pnr/check_placed.log 2>&1 || \
	  { grep FAULT $(call level_dir,$*)/pnr/check_placed.log; exit 1; }
	@tail -n 1 $(call level_dir,$*)/pnr/check_placed.log

# The check must fail on the bank's DEF edited by tests/cases/check_placed_bad.sed
check-placed-bad: place-txs_bank
	sed -f tests/cases/check_placed_bad.sed $(call placed_def,txs_bank) > $(BUILD)/txs_bank/pnr/check_placed_bad.def
	@$(call check_placed,$(BUILD)/txs_bank/pnr/check_placed_bad.def) > $(BUILD)/txs_bank/pnr/check_placed_bad.log 2>&1; \
	status=$$?; grep -c FAULT $(BUILD)/txs_bank/pnr/check_placed_bad.log | sed 's/^/faults found: /'; \
	if [ $$status -eq 1 ] && grep -q 'overlaps' $(BUILD)/txs_bank/pnr/check_placed_bad.log && \
	  grep -q 'not on a GROUND net' $(BUILD)/txs_bank/pnr/check_placed_bad.log; then \
	  echo "check_placed failed the bad bank, as it should"; \
	else echo "check_placed ended with $$status on the bad bank without both faults"; exit 1; fi

# The check of constraints kept through the layout stages must fail on a
# stage SDC of the top with one exception removed, and name that one alone
SDC_KEPT_BAD := $(BUILD)/checks/sdc_kept_bad
.PHONY: check-sdc-kept-bad
check-sdc-kept-bad:
	@mkdir -p $(SDC_KEPT_BAD)
	@xz -dc tests/cases/sdc_kept_bad/reference.sdc.xz > $(SDC_KEPT_BAD)/reference.sdc
	@xz -dc tests/cases/sdc_kept_bad/4_cts.sdc.xz > $(SDC_KEPT_BAD)/4_cts.sdc
	@tclsh flow/sdc_kept.tcl $(SDC_KEPT_BAD)/reference.sdc $(SDC_KEPT_BAD)/4_cts.sdc > $(SDC_KEPT_BAD)/result.txt; \
	status=$$?; cut -c 1-160 $(SDC_KEPT_BAD)/result.txt; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^missing' $(SDC_KEPT_BAD)/result.txt)" = 1 ] && \
	  grep -q '^missing in 4_cts.sdc: set_max_delay .*u_config.commit_ack' $(SDC_KEPT_BAD)/result.txt; then \
	  echo "sdc_kept failed the stage SDC without the commit_ack bound, as it should"; \
	else echo "sdc_kept ended with $$status on the stage SDC without the commit_ack bound"; exit 1; fi

# Cells of the whole sampler as placed (REPORT_STAGE=6_final for the final
# layout), for the targets table, in each product
REPORT_STAGE ?= 3_place
report_def = $(call level_dir,$(1))/pnr/results/asap7/$(call level_module,$(1))/base/$(REPORT_STAGE).def
.PHONY: report-cells
report-cells:
	@$(foreach product,$(PRODUCTS),echo '$(product): $(BANK_$(product)), txs_filter and $(TOP_$(product)) at $(REPORT_STAGE)' && \
	  python3 -B flow/cell_counts.py $(foreach level,$(BANK_$(product)) txs_filter $(TOP_$(product)),$(call report_def,$(level))) &&) true

# Power of the whole sampler by part, from the last sign-off run of each
# level, for the integration notes: both revisions of each product
.PHONY: report-power report-power-bad
report-power:
	$(foreach product,$(PRODUCTS),python3 -B flow/power_split.py $(BUILD)/signoff $(TOP_$(product)) $(BANK_$(product)) txs_filter && \
	  python3 -B flow/power_split.py $(BUILD)/signoff $(ECO_TOP_$(product)) $(ECO_BANK_$(product)) txs_filter &&) true

# The split must refuse a top whose banks come from another sign-off run
report-power-bad:
	@python3 -B flow/power_split.py tests/cases/power_split_bad; status=$$?; \
	if [ $$status -eq 1 ]; then echo "power_split refused the mixed runs, as it should"; \
	else echo "power_split ended with $$status on the mixed runs, not 1"; exit 1; fi

# Pictures of the spare cells on each level's final layout, the banks' with
# the spares that the late change took
spare_lefs = $(PLACED_LEFS) $(if $(filter txs_top,$(call level_module,$(1))),$(foreach part,$(PARTITIONS_$(call level_product,$(1))),\
  $(call level_dir,$(part))/pnr/views/$(call level_module,$(part)).lef))
spare_final = $(call level_dir,$(1))/pnr/results/asap7/$(call level_module,$(1))/base/6_final.def
spare_used = $(if $(filter txs_bank,$(call level_module,$(1))),--used $(call mask_bank_eco,$(call level_product,$(1))))
HELP_LINES += 'spare-pictures' 'the spare cells of every level of PRODUCTS, in runs/spares_LEVEL.png'

.PHONY: spare-pictures
spare-pictures:
	@$(foreach level,$(PRODUCT_LEVELS),python3 -B flow/spare_map.py $(call spare_final,$(level)) runs/spares_$(level).png \
	  $(call spare_lefs,$(level)) $(subst .gds,.def,$(call spare_used,$(level))) &&) true

# Masks of the two revisions
# The revision with the late change must share every mask below the first
# metal with the base revision, in the bank's GDS and in the top's GDS that
# holds it (flow/mask_diff.py). mask-diff-bad moves one AND2x2 of the base
# bank by one site, which must fail.
MASK_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
mask_diff = klayout -b -r flow/mask_diff.py -rd base=$(1) -rd revised=$(2) -rd layers=$(MASK_LAYERS) -rd report=$(3) > $(3).log 2>&1
mask_bank_base = $(call level_dir,$(BANK_$(1)))/pnr/results/asap7/txs_bank/base/6_final.gds
mask_bank_eco = $(PRODUCT_DIR_$(1))/txs_bank_eco/pnr/results/asap7/txs_bank/eco/6_final.gds
mask_top_base = $(call level_dir,$(TOP_$(1)))/pnr/results/asap7/txs_top/base/6_final.gds
mask_top_eco = $(PRODUCT_DIR_$(1))/txs_top_eco/6_final.gds
HELP_LINES += 'mask-diff' 'masks that differ between the two revisions, bank and top (mask-diff-l8 in l8)' \
  'mask-diff-bad' 'the same on a base bank with one cell moved, which must fail'

define MASK_DIFF
.PHONY: mask-diff$(PRODUCT_TAG_$(1))
mask-diff$(PRODUCT_TAG_$(1)): eco-layout$(PRODUCT_TAG_$(1))
	@mkdir -p $(PRODUCT_DIR_$(1))/checks/masks
	@status=0; for part in bank top; do \
	  if [ $$$$part = bank ]; then base=$(call mask_bank_base,$(1)); revised=$(call mask_bank_eco,$(1)); \
	  else base=$(call mask_top_base,$(1)); revised=$(call mask_top_eco,$(1)); fi; \
	  $$(call mask_diff,$$$$base,$$$$revised,$(PRODUCT_DIR_$(1))/checks/masks/$$$$part.txt) || status=1; \
	  echo "$(1) $$$$part: $$$$(grep '^masks that differ' $(PRODUCT_DIR_$(1))/checks/masks/$$$$part.txt.log)"; \
	  tail -n 1 $(PRODUCT_DIR_$(1))/checks/masks/$$$$part.txt.log; \
	done; exit $$$$status
endef

$(foreach product,$(PRODUCT_NAMES),$(eval $(call MASK_DIFF,$(product))))

.PHONY: mask-diff-bad
mask-diff-bad:
	@mkdir -p $(BUILD)/checks/masks_bad
	@klayout -b -r tests/cases/mask_diff_bad/move_spare.py -rd gds=$(call mask_bank_base,l4) \
	  -rd out=$(BUILD)/checks/masks_bad/moved.gds > $(BUILD)/checks/masks_bad/move.log 2>&1 || { cat $(BUILD)/checks/masks_bad/move.log; exit 1; }
	@$(call mask_diff,$(call mask_bank_base,l4),$(BUILD)/checks/masks_bad/moved.gds,$(BUILD)/checks/masks_bad/report.txt); \
	status=$$?; tail -n 1 $(BUILD)/checks/masks_bad/report.txt.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  masks below M1 differ: .*Gate' $(BUILD)/checks/masks_bad/report.txt.log; then \
	  echo "mask_diff failed the bank with a moved cell, as it should"; \
	else echo "mask_diff ended with $$status on the bank with a moved cell"; exit 1; fi

# Minimum input delays of every bank configuration against its lane count:
# each sign-off configuration of a bank gives both modes the lane count of
# its design description, and its port rows the delays of that count's table
# in the bank's constraints. The bad input is the eight-lane configuration
# with the late change edited back to the four-lane rows and no lane count,
# which must fail.
.PHONY: check-lane-budgets check-lane-budgets-bad
HELP_LINES += 'check-lane-budgets' 'minimum input delays of every bank sign-off configuration against its lane count' \
  'check-lane-budgets-bad' 'the same on a configuration with another count'"'"'s rows, which must fail'
BANK_CONFIGS := $(foreach product,$(PRODUCT_NAMES),signoff/$(BANK_$(product)).toml signoff/$(ECO_BANK_$(product)).toml)
check-lane-budgets:
	@python3 -B signoff/scripts/lane_budgets.py constraints/txs_bank.sdc $(BANK_CONFIGS)

check-lane-budgets-bad:
	@mkdir -p $(BUILD)/checks/lane_budgets_bad/signoff
	@sed -f tests/cases/lane_budgets_bad/four_lane_rows.sed signoff/$(ECO_BANK_l8).toml \
	  > $(BUILD)/checks/lane_budgets_bad/signoff/$(ECO_BANK_l8).toml
	@! cmp -s signoff/$(ECO_BANK_l8).toml $(BUILD)/checks/lane_budgets_bad/signoff/$(ECO_BANK_l8).toml || \
	  { echo 'the edit changed nothing'; exit 1; }
	@$(call check_must_fail,lane_budgets,python3 -B signoff/scripts/lane_budgets.py constraints/txs_bank.sdc \
	  $(BUILD)/checks/lane_budgets_bad/signoff/$(ECO_BANK_l8).toml,$(BUILD)/checks/lane_budgets_bad/result.txt,1, \
	  lkp_\* has a minimum input delay of 25 ps)

# Landing check
# For each product: bench, coverage and mutants on the RTL and on the
# revision with the late change, the bank (and the filter) through placement
# with the floorplan, placement and equivalence checks, and the constraints
# of every level by early sign-off, and the sign-off scheduler and memory
# sampler on their bad inputs. The pieces are independent and run side
# by side, CI_PARALLEL at a time with CI_JOBS threads each: 3 x 5 keeps to the
# 15 cores of the machine, and a layout job's PNR_CORES to 4 of its 5.
# Mutants take longest, so they start first.
CI_PARALLEL ?= 3
CI_JOBS ?= 5
CI_TOPS := $(foreach product,$(PRODUCTS),$(TOP_$(product)) $(ECO_TOP_$(product)))
CI_ECO_TOPS := $(filter %_eco,$(CI_TOPS))
CI_PARTITIONS := $(filter-out $(CI_TOPS),$(PRODUCT_LEVELS))
CI_BENCH := $(addprefix ci-bench-,$(PRODUCT_LEVELS) $(CI_ECO_TOPS))
CI_MUTANTS := $(addprefix ci-mutants-,$(CI_TOPS))
CI_COVERAGE := $(addprefix ci-coverage-,$(CI_TOPS))
CI_XCHECK := $(foreach product,$(PRODUCTS),ci-xcheck$(PRODUCT_TAG_$(product)))
CI_LAYOUT := $(addprefix check-floorplan-,$(CI_PARTITIONS)) $(addprefix check-placed-,$(CI_PARTITIONS)) \
  $(foreach product,$(PRODUCTS),equiv-placed-$(BANK_$(product))) check-floorplan-bad check-floorplan-spares-bad check-placed-bad check-sdc-kept-bad
CI_EARLY := $(addprefix ci-early-,$(PRODUCT_LEVELS))
CI_TARGETS = $(CI_MUTANTS) ci-write $(CI_LAYOUT) $(CI_COVERAGE) $(CI_BENCH) $(CI_XCHECK) $(CI_EARLY) \
  signoff-schedule-bad peak-memory-bad check-lane-budgets check-lane-budgets-bad

.PHONY: ci $(CI_BENCH) $(CI_MUTANTS) $(CI_COVERAGE) $(CI_XCHECK) $(CI_EARLY)
ci: tools-present
	$(MAKE) --no-print-directory -k -j $(CI_PARALLEL) --output-sync=target $(CI_TARGETS)

$(CI_BENCH): ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff/ci-bench-$*

# Coverage of the whole RTL by the top's bench, from the RTL freeze on
$(CI_COVERAGE): ci-coverage-%:
	signoff run signoff/$*.toml --only coverage -j $(CI_JOBS) --out $(BUILD)/signoff/ci-coverage-$*

$(CI_MUTANTS): ci-mutants-%:
	signoff run signoff/$*.toml --only mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci-mutants-$*

$(addprefix ci-bench-,$(CI_ECO_TOPS)) $(addprefix ci-coverage-,$(CI_ECO_TOPS)) $(addprefix ci-mutants-,$(CI_ECO_TOPS)): eco-src

ci-xcheck: ; $(MAKE) --no-print-directory sim-xcheck
ci-xcheck-l8: ; $(MAKE) --no-print-directory sim-xcheck-l8

# The partitions on their placed DEFs, the tops on their netlists
$(filter $(addprefix ci-early-,$(CI_PARTITIONS)),$(CI_EARLY)): ci-early-%: place-%
	signoff run signoff/$*.toml --early $(call placed_def,$*) -j $(CI_JOBS) --out $(BUILD)/signoff/ci-early-$*

$(filter-out $(addprefix ci-early-,$(CI_PARTITIONS)),$(CI_EARLY)): ci-early-%: synth-%
	signoff run signoff/$*.toml --early $(call synth_netlist,$*) -j $(CI_JOBS) --out $(BUILD)/signoff/ci-early-$*

# Whole sign-off, outside CI
# Both revisions of each product through their last layout stage: the base
# levels and, on the routed base bank, the late change with the top's GDS
# that holds it. The sign-off command then runs on every partition, then on
# every top, whose levels check reads the partitions' runs; then the own
# checks on each revision of each product. All run, and the target fails if
# any did. A run that records (SIGNOFF_ARGS=--record) rewrites
# runs/signoff.csv at its end, so such runs go one at a time; otherwise up
# to SIGNOFF_PARALLEL run side by side, as far as their peaks in
# runs/signoff_memory.csv fit in the memory available at the start less
# SIGNOFF_RESERVE. Four tops side by side once ran out of 47 GB, and the
# kernel killed one of them. The sub-makes have lines of their own, since
# make -n runs such lines. The scheduler's line is marked to run under
# make -n too, where it prints its plan and starts nothing.
SIGNOFF_FINAL := $(if $(PNR_STAGES_finish),yes)
SIGNOFF_LAYOUT := $(if $(SIGNOFF_FINAL),route views eco-src \
  $(foreach product,$(PRODUCTS),eco-layout$(PRODUCT_TAG_$(product)) synth-$(ECO_BANK_$(product))),place views)
SIGNOFF_STAGE := $(if $(SIGNOFF_FINAL),6_final,3_place)
SIGNOFF_PARTITIONS := $(foreach level,$(PRODUCT_LEVELS),$(if $(filter txs_top,$(call level_module,$(level))),,\
  $(level) $(if $(SIGNOFF_FINAL),$(filter $(level)_eco,$(foreach product,$(PRODUCTS),$(ECO_BANK_$(product)))))))
SIGNOFF_TOPS := $(foreach product,$(PRODUCTS),$(TOP_$(product)) $(if $(SIGNOFF_FINAL),$(ECO_TOP_$(product))))
SIGNOFF_CHECKS := $(foreach product,$(PRODUCTS),signoff-checks$(PRODUCT_TAG_$(product)) \
  $(if $(SIGNOFF_FINAL),signoff-checks-eco$(PRODUCT_TAG_$(product)) mask-diff$(PRODUCT_TAG_$(product)))) \
  $(if $(SIGNOFF_FINAL),mask-diff-bad)
SIGNOFF_FAILED = $(BUILD)/signoff/failed
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=
SIGNOFF_PARALLEL ?= $(if $(filter --record,$(SIGNOFF_ARGS)),1,3)
SIGNOFF_RESERVE ?= 0.10
SIGNOFF_MEMORY := runs/signoff_memory.csv
SIGNOFF_RUN_COMMAND = '$(MAKE) --no-print-directory signoff-run-{}'
signoff_schedule = python3 -B flow/signoff_schedule.py --table $(SIGNOFF_MEMORY) --parallel $(SIGNOFF_PARALLEL) \
  --reserve $(SIGNOFF_RESERVE) --stage $(SIGNOFF_PARTITIONS) --stage $(SIGNOFF_TOPS) --command $(SIGNOFF_RUN_COMMAND)
make_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff signoff-schedule
signoff: $(SIGNOFF_LAYOUT)
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED)
	+$(signoff_schedule) $(if $(make_dry_run),--dry-run) || echo signoff-schedule >> $(SIGNOFF_FAILED)
	$(foreach check,$(SIGNOFF_CHECKS),$(MAKE) --no-print-directory -k $(check) CHECK_STAGE=$(SIGNOFF_STAGE) || \
	  echo $(check) >> $(SIGNOFF_FAILED)$(newline))@if [ -e $(SIGNOFF_FAILED) ]; then echo "sign-off failed: $$(cat $(SIGNOFF_FAILED))"; exit 1; fi

# The plan of make signoff on this machine now, without running it
signoff-schedule:
	@$(signoff_schedule) --dry-run

# One configuration, into its own folder and log, with the peak memory of
# its processes in NAME.memory; its summary is shown when it ends, so that
# runs side by side don't mix their lines
signoff-run-%:
	@mkdir -p $(BUILD)/signoff
	@python3 -B flow/peak_memory.py --out $(BUILD)/signoff/$*.memory -- \
	  signoff run signoff/$*.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$* > $(BUILD)/signoff/$*.log 2>&1 || \
	  echo $* >> $(SIGNOFF_FAILED); \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF) |^ +(fail|error) ' $(BUILD)/signoff/$*.log || \
	  { echo "$*: no verdict in $(BUILD)/signoff/$*.log"; echo $* >> $(SIGNOFF_FAILED); }; \
	memory=$$(head -n 1 $(BUILD)/signoff/$*.memory 2> /dev/null) && [ -n "$$memory" ] && echo "$*: memory $$memory" || \
	  { echo "$*: no memory record"; echo $* >> $(SIGNOFF_FAILED); }

# The measured peaks of the last make signoff into runs/signoff_memory.csv,
# with SIGNOFF_MEMORY_RUN naming that run. A run killed, or beside an OOM
# kill, is refused, since it may have ended below its real peak.
.PHONY: signoff-memory-table
signoff-memory-table:
	@test -n "$(SIGNOFF_MEMORY_RUN)" || { echo "SIGNOFF_MEMORY_RUN must name the run that measured the peaks"; exit 1; }
	python3 -B flow/signoff_schedule.py --table $(SIGNOFF_MEMORY) --record $(SIGNOFF_MEMORY_RUN) \
	  $(foreach name,$(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS),$(BUILD)/signoff/$(name).memory)

# The scheduler on a made-up table at 40 GB: a table with a bad figure must
# be refused, the plan must match the one in the case, the log check must
# fail a log of runs beyond the budget, and a run of stand-in commands, one
# of them failing, must keep to the budget and fail
SCHEDULE_CASE := tests/cases/signoff_schedule
SCHEDULE_BAD := $(BUILD)/checks/signoff_schedule_bad
SCHEDULE_STAGES := --stage txs_bank txs_bank_eco txs_filter txs_bank_l8 txs_bank_l8_eco --stage txs_top txs_top_eco txs_top_l8 txs_top_l8_eco
schedule_case = python3 -B flow/signoff_schedule.py --table $(SCHEDULE_CASE)/$(1) --available-gb 40 --reserve 0.1 --parallel 5 $(SCHEDULE_STAGES)

.PHONY: signoff-schedule-bad
signoff-schedule-bad:
	@rm -rf $(SCHEDULE_BAD) && mkdir -p $(SCHEDULE_BAD)
	@$(call schedule_case,bad_table.csv) --dry-run > $(SCHEDULE_BAD)/bad_table.log 2>&1; status=$$?; cat $(SCHEDULE_BAD)/bad_table.log; \
	if [ $$status -eq 2 ] && grep -q "bad_table.csv:4: peak '24 GB'" $(SCHEDULE_BAD)/bad_table.log; then \
	  echo "the scheduler refused the bad table, as it should"; \
	else echo "the scheduler ended with $$status on the bad table"; exit 1; fi
	@$(call schedule_case,table.csv) --dry-run > $(SCHEDULE_BAD)/plan.txt; \
	grep -v '^#' $(SCHEDULE_CASE)/expected_plan.txt | diff - $(SCHEDULE_BAD)/plan.txt && cat $(SCHEDULE_BAD)/plan.txt
	@python3 -B $(SCHEDULE_CASE)/check_runs.py $(SCHEDULE_CASE)/table.csv $(SCHEDULE_CASE)/overlap.log 36 5 \
	  "$(wordlist 2,6,$(SCHEDULE_STAGES))" "$(wordlist 8,11,$(SCHEDULE_STAGES))"; status=$$?; \
	if [ $$status -eq 1 ]; then echo "the log check failed the log of overlapping runs, as it should"; \
	else echo "the log check ended with $$status on the log of overlapping runs"; exit 1; fi
	@$(call schedule_case,table.csv) --command 'sh $(SCHEDULE_CASE)/fake_run.sh {} $(SCHEDULE_BAD)/runs.log' \
	  | tee $(SCHEDULE_BAD)/schedule.log; status=$$?; \
	python3 -B $(SCHEDULE_CASE)/check_runs.py $(SCHEDULE_CASE)/table.csv $(SCHEDULE_BAD)/runs.log 36 5 \
	  "$(wordlist 2,6,$(SCHEDULE_STAGES))" "$(wordlist 8,11,$(SCHEDULE_STAGES))" --starts $(SCHEDULE_BAD)/schedule.log || exit 1; \
	if [ $$status -eq 1 ]; then echo "the scheduler ran every stand-in and failed for txs_bank_eco, as it should"; \
	else echo "the scheduler ended with $$status where a run failed"; exit 1; fi

# The peak sampler must count a process that its command leaves behind,
# and report a command killed as the kernel kills for memory
.PHONY: peak-memory-bad
PEAK_MEMORY_BAD := $(BUILD)/checks/peak_memory_bad
peak-memory-bad:
	@mkdir -p $(PEAK_MEMORY_BAD)
	@python3 -B flow/peak_memory.py --interval 0.2 --out $(PEAK_MEMORY_BAD)/left.memory -- sh -c \
	  '(python3 -c "b = bytearray(300 << 20); import time; time.sleep(4)" &); python3 -c "b = bytearray(200 << 20); import time; time.sleep(3)"'; \
	head -n 1 $(PEAK_MEMORY_BAD)/left.memory; \
	if awk '$$1 == "peak_gb" && $$2 >= 0.45 { found = 1 } END { exit !found }' $(PEAK_MEMORY_BAD)/left.memory; then \
	  echo "the sampler counted the process left behind, as it should"; \
	else echo "the sampler missed the process left behind"; exit 1; fi
	@python3 -B flow/peak_memory.py --out $(PEAK_MEMORY_BAD)/killed.memory -- sh -c 'kill -KILL $$$$'; status=$$?; \
	head -n 1 $(PEAK_MEMORY_BAD)/killed.memory; \
	if [ $$status -eq 137 ] && grep -qx 'exit 137' $(PEAK_MEMORY_BAD)/killed.memory; then \
	  echo "the sampler failed the killed command, as it should"; \
	else echo "the sampler ended with $$status on the killed command"; exit 1; fi
