# Decoder lanes against the count that the outline was sized for
# The build passes DECODER_LANES; a flow run by hand takes the RTL's own.
LANES_HEADER := $(FLOW_COMMON)/../../rtl/txs_lanes.svh
DECODER_LANES ?= $(shell sed -n 's/^`define TXS_DECODER_LANES \([0-9][0-9]*\)$$/\1/p' $(LANES_HEADER))

ifeq ($(strip $(DECODER_LANES)),)
$(error $(LANES_HEADER) gives no decoder lane count)
endif
ifneq ($(DECODER_LANES),$(OUTLINE_LANES))
$(error the outline of $(DESIGN_NAME) is sized for banks of $(OUTLINE_LANES) decoder lanes, not $(DECODER_LANES); size it anew before a layout at that count)
endif
