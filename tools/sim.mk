# Testbench runs in Verilator and in the four-state simulator poppy

SIM_MK     := $(lastword $(MAKEFILE_LIST))
SIM_ROOT   ?= $(abspath $(dir $(SIM_MK))..)
SIM_BUILD  ?= $(SIM_ROOT)/build/tb
SIM_PERIOD ?= 1
SIM_SEED   ?= 1
SIM_XINIT  ?= 2
SIM_RUNS   ?= workload vectors misses timing decode powerup reset handshake commits window
SIM_LANES  ?= $(call level_lanes,txs_bank)
SIM_DEFINES = -DTXS_DECODER_LANES=$(SIM_LANES)
# SIM_ZERO_START=1 starts the four-state runs with every register at zero
SIM_ZERO_START ?=
SIM_4S_START = $(if $(SIM_ZERO_START),--x-initial 0)
SIM_4S_THREADS ?= 1

# The package first; the clock-gate model is the project's own, which sign-off replaces by the kit's
SIM_RTL    := $(sort $(wildcard $(SIM_ROOT)/rtl/*.sv))
SIM_MODELS := $(sort $(wildcard $(SIM_ROOT)/tb/models/fakeram*.sv)) \
              $(SIM_ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
SIM_BENCH  := $(SIM_ROOT)/tb/txs_ref_pkg.sv $(SIM_ROOT)/tb/txs_tb.sv
SIM_XBENCH := $(SIM_ROOT)/tb/txs_xcheck_tb.sv

# A run passes when it exits 0, prints no BENCH FAIL and its own last line
# is BENCH PASS (Verilator's closing lines start with a dash)
define sim_verdict
  last=$$(grep -v '^- ' $(1) | grep -v '^ *$$' | tail -n 1); \
  if [ $$rc -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) && [ "$$last" = "BENCH PASS" ]; then \
    verdict=pass; \
  else \
    verdict=FAIL; status=1; \
  fi
endef

# Verilator

SIM_VL_DIR := $(SIM_BUILD)/verilator
SIM_VL_BIN := $(SIM_VL_DIR)/txs_tb

# The lane count is part of the build, so a change of it rebuilds
$(SIM_VL_DIR)/lanes.txt: FORCE
	@mkdir -p $(SIM_VL_DIR) && echo '$(SIM_DEFINES)' > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# The bench's coroutines come to about 25 MB of C++. In one file at the
# default -Os that took over 9 minutes to compile, so the build splits it
# and compiles at -O1, as sign-off's own build of the bench does.
$(SIM_VL_BIN): $(SIM_BENCH) $(SIM_RTL) $(wildcard $(SIM_ROOT)/rtl/*.svh) $(SIM_MODELS) $(SIM_VL_DIR)/lanes.txt
	mkdir -p $(SIM_VL_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module txs_tb -I$(SIM_ROOT)/rtl $(SIM_DEFINES) \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --Mdir $(SIM_VL_DIR) -o txs_tb $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS)

.PHONY: sim-verilator-build sim-verilator sim-fourstate sim-xcheck sim-all sim-lanes

sim-verilator-build: $(SIM_VL_BIN)

sim-verilator: $(SIM_VL_BIN)
	@cd $(SIM_ROOT) && status=0; total_start=$$(date +%s%N); \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_BUILD)/$$run.verilator.log; \
	  start=$$(date +%s%N); \
	  $(SIM_VL_BIN) +verilator+rand+reset+$(SIM_XINIT) +verilator+seed+$(SIM_SEED) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; rc=$$?; \
	  secs=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  $(call sim_verdict,$$log); \
	  printf '%-10s %-4s %6.2f s  %s\n' $$run $$verdict $$secs $$log; \
	done; \
	printf 'all runs   %6.2f s\n' $$(awk "BEGIN { print ($$(date +%s%N) - $$total_start) / 1e9 }"); \
	exit $$status

# Four-state runs, from unknown registers and memories

SIM_4S_DIR := $(SIM_BUILD)/fourstate

sim-fourstate:
	@mkdir -p $(SIM_4S_DIR); cd $(SIM_ROOT) && status=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_4S_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  poppy sim --threads $(SIM_4S_THREADS) --top txs_tb --seed $(SIM_SEED) --cache $(SIM_4S_DIR)/cache -I $(SIM_ROOT)/rtl $(SIM_DEFINES) $(SIM_4S_START) \
	    $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; rc=$$?; \
	  secs=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  $(call sim_verdict,$$log); \
	  printf '%-10s %-4s %7.2f s  %s\n' $$run $$verdict $$secs $$log; \
	done; \
	exit $$status

# After reset no control output may be unknown

sim-xcheck:
	@mkdir -p $(SIM_4S_DIR); cd $(SIM_ROOT) && status=0; \
	log=$(SIM_4S_DIR)/xcheck.log; \
	poppy sim --threads $(SIM_4S_THREADS) --top txs_xcheck_tb --seed $(SIM_SEED) --cache $(SIM_4S_DIR)/cache -I $(SIM_ROOT)/rtl $(SIM_DEFINES) \
	  $(SIM_XBENCH) $(SIM_RTL) $(SIM_MODELS) +period_ns=$(SIM_PERIOD) > $$log 2>&1; rc=$$?; \
	$(call sim_verdict,$$log); \
	printf '%-10s %-4s %s\n' xcheck $$verdict $$log; \
	exit $$status

sim-all: sim-verilator sim-xcheck sim-fourstate

# Every run at each lane count, each count in a folder of its own
sim-lanes:
	@mkdir -p $(SIM_BUILD); status=0; for lanes in $(DECODER_LANE_COUNTS); do \
	  echo "DECODER_LANES = $$lanes"; \
	  $(MAKE) --no-print-directory sim-verilator SIM_LANES=$$lanes SIM_BUILD=$(SIM_BUILD)/lanes-$$lanes > $(SIM_BUILD)/lanes-$$lanes.log 2>&1 || status=1; \
	  grep -E '^[a-z_]+ +(pass|FAIL) |^all runs' $(SIM_BUILD)/lanes-$$lanes.log || { echo "no verdicts in $(SIM_BUILD)/lanes-$$lanes.log"; status=1; }; \
	done; exit $$status

# Registered write against the direct write (tb/write_miter_tb.sv), in four
# states, one run per seed. WRITE_MITER_ARGS adds plusargs: +late_change on
# the patched copy, +ports_only to compare the ports alone.
WRITE_MITER_DIR    = $(SIM_BUILD)/write_miter
WRITE_MITER_SEEDS  ?= 1 2 3 4
WRITE_MITER_CYCLES ?= 1000000
WRITE_MITER_ARGS   ?=

.PHONY: write-miter
write-miter:
	@mkdir -p $(WRITE_MITER_DIR); cd $(SIM_ROOT) && status=0; \
	for seed in $(WRITE_MITER_SEEDS); do \
	  log=$(WRITE_MITER_DIR)/seed$$seed.log; \
	  start=$$(date +%s%N); \
	  poppy sim --threads 1 --top write_miter_tb --seed $$seed --cache $(WRITE_MITER_DIR)/cache -I $(SIM_ROOT)/rtl \
	    $(SIM_RTL) $(SIM_MODELS) $(SIM_ROOT)/tb/write_cases.sv $(SIM_ROOT)/tb/write_miter_tb.sv +seed=$$seed +cycles=$(WRITE_MITER_CYCLES) $(WRITE_MITER_ARGS) > $$log 2>&1; rc=$$?; \
	  secs=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  $(call sim_verdict,$$log); \
	  printf 'write miter seed %-3s %-4s %6.2f s  %s\n' $$seed $$verdict $$secs $$log; \
	done; \
	exit $$status

# Cases of the registered write that the bench's own runs reach at eight
# lanes, counted by tb/write_cases_bench.sv bound into every bank, and their
# sum over the runs
WRITE_CASES_DIR = $(SIM_BUILD)/write_cases

.PHONY: write-cases-bench
write-cases-bench:
	@mkdir -p $(WRITE_CASES_DIR); cd $(SIM_ROOT) && status=0; \
	for run in $(SIM_RUNS); do \
	  log=$(WRITE_CASES_DIR)/$$run.log; \
	  poppy sim --threads 1 --top txs_tb --seed $(SIM_SEED) --cache $(WRITE_CASES_DIR)/cache -I $(SIM_ROOT)/rtl -DTXS_DECODER_LANES=8 \
	    $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) $(SIM_ROOT)/tb/write_cases.sv $(SIM_ROOT)/tb/write_cases_bench.sv \
	    +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^write cases' $$log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-10s %-4s %s\n' $$run $$verdict $$log; \
	done; \
	awk '/^write cases/ { on = 1; next } on && $$1 == "case" { next } \
	  on && NF > 2 && $$(NF-1) ~ /^[0-9]+$$/ { name = $$1; for (i = 2; i <= NF - 2; i++) name = name " " $$i; \
	    if (!(name in luma)) order[++n] = name; luma[name] += $$(NF-1); chroma[name] += $$NF; next } { on = 0 } \
	  END { printf "%-48s %8s %8s\n", "all runs", "luma", "chroma"; \
	    for (i = 1; i <= n; i++) printf "%-48s %8d %8d\n", order[i], luma[order[i]], chroma[order[i]] }' \
	  $(foreach run,$(SIM_RUNS),$(WRITE_CASES_DIR)/$(run).log); \
	exit $$status

# Stale way against an invalid way (tb/stale_rank_tb.sv): one bank of the RTL
# in STALE_RANK_RTL at SIM_LANES, in four states
STALE_RANK_RTL ?= $(SIM_ROOT)/rtl
STALE_RANK_LOG ?= $(SIM_BUILD)/stale_rank/lanes$(SIM_LANES).log

.PHONY: stale-rank-run
stale-rank-run:
	@mkdir -p $(dir $(STALE_RANK_LOG)); status=0; start=$$(date +%s%N); \
	poppy sim --threads 1 --top stale_rank_tb --seed $(SIM_SEED) --cache $(dir $(STALE_RANK_LOG))cache -I $(STALE_RANK_RTL) $(SIM_DEFINES) \
	  $(sort $(wildcard $(STALE_RANK_RTL)/*.sv)) $(SIM_MODELS) $(SIM_ROOT)/tb/stale_rank_tb.sv > $(STALE_RANK_LOG) 2>&1; rc=$$?; \
	secs=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	$(call sim_verdict,$(STALE_RANK_LOG)); \
	printf 'stale rank, %s lanes  %-4s %5.2f s  %s\n' $(SIM_LANES) $$verdict $$secs $(STALE_RANK_LOG); \
	exit $$status
