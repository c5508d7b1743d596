# Roseroot-TXS build: synthesis, equivalence, layout and sign-off

LEVELS := txs_bank txs_filter txs_top
BUILD := build
BUILD_STORE := /var/cache/roseroot-build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: all help FORCE $(addprefix signoff-early-,$(LEVELS))

# Build folder
# Results live outside the work tree, where later sessions and CI find them.
$(shell [ -e $(BUILD) ] || { mkdir -p $(BUILD_STORE) && ln -s $(BUILD_STORE) $(BUILD); })

# Stamps by content
# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the
# contents or names of FILES or the WORDS change, so whatever depends on
# STAMP is redone then and not when a file is merely touched.
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# RTL of a level, as its design description lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Tool steps
# Each include adds its entry targets to ALL_TARGETS and its lines to HELP_LINES.
ALL_TARGETS :=
HELP_LINES :=
include $(sort $(wildcard tools/*.mk))

# Everything from committed files
all: $(ALL_TARGETS) $(if $(wildcard tools/pnr.mk),place views)

# Constraints and taps before routing
# The placed DEF when the layout has written one, else the synthesized netlist.
placed_def = $(BUILD)/$(1)/pnr/results/asap7/$(1)/base/3_place.def
early_input = $(firstword $(wildcard $(call placed_def,$(1))) $(BUILD)/$(1)/synth/$(1).v)

$(addprefix signoff-early-,$(LEVELS)): signoff-early-%: synth-%
	signoff run signoff/$*.toml --early $(call early_input,$*) --out $(BUILD)/signoff/$*.early

FORCE:

help:
	@echo 'Targets:'
	@echo '  all                    every result from the committed files'
	@printf '  %-22s %s\n' $(HELP_LINES)
	@echo '  signoff-early-LEVEL    sign-off of constraints on the placed DEF, or on the netlist before layout'
	@echo 'Levels: $(LEVELS). Results go to $(BUILD)/LEVEL/ and $(BUILD)/signoff/.'
