FLOW_HOME ?= /opt/orfs/flow
CHECK_SCRATCH := build/checks

# Results of each level, which a folder of other databases may replace
CHECK_TILE_RESULTS ?= build/ctc_tile/results/asap7/ctc_tile/base
CHECK_TOP_RESULTS ?= build/ctc_top/results/asap7/ctc_top/base

# $(call floorplan_check,LEVEL,PLACED DATABASE,FLOORPLAN DATABASE,CONFIGURATION)
floorplan_check = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_FLOORPLAN_ODB=$(3) CHECK_CONFIG=$(4) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_splash -threads 1 checks/floorplan.tcl

.PHONY: check-floorplan-tile check-floorplan-top check-floorplan-fails check-floorplan-fails-tile check-floorplan-fails-top

check-floorplan-fails: check-floorplan-fails-tile check-floorplan-fails-top

check-floorplan-tile:
	$(call floorplan_check,ctc_tile,$(CHECK_TILE_RESULTS)/3_place.odb,$(CHECK_TILE_RESULTS)/2_floorplan.odb,flow/ctc_tile/config.mk)

check-floorplan-top:
	$(call floorplan_check,ctc_top,$(CHECK_TOP_RESULTS)/3_place.odb,$(CHECK_TOP_RESULTS)/2_floorplan.odb,flow/ctc_top/config.mk)

# BAD INPUTS
# checks/floorplan_bad/NAME.tcl turns one good database of a level (placed or floorplan) into build/checks/bad/NAME.odb,
# or NAME.mk stands in for the level's configuration. The check must then fail on the named check.
floorplan_results = $(if $(filter ctc_tile,$(1)),$(CHECK_TILE_RESULTS),$(CHECK_TOP_RESULTS))
floorplan_stage = $(call floorplan_results,$(1))/$(if $(filter floorplan,$(2)),2_floorplan,3_place).odb
# $(call floorplan_bad_input,NAME,LEVEL,CHANGED INPUT,STAGE)
floorplan_bad_input = $(if $(filter $(3),$(4)),$(CHECK_SCRATCH)/bad/$(1).odb,$(call floorplan_stage,$(2),$(4)))
floorplan_bad_config = $(if $(filter config,$(3)),checks/floorplan_bad/$(1).mk,flow/$(2)/config.mk)

# $(call floorplan_bad,NAME,LEVEL,CHANGED INPUT,EXPECTED FAILURE)
define floorplan_bad
.PHONY: check-floorplan-bad-$(1)
check-floorplan-fails-$(if $(filter ctc_tile,$(2)),tile,top): check-floorplan-bad-$(1)
check-floorplan-bad-$(1):
	@mkdir -p $(CHECK_SCRATCH)/bad
	@$(if $(filter config,$(3)),true,BAD_SOURCE=$$(call floorplan_stage,$(2),$(3)) BAD_OUTPUT=$(CHECK_SCRATCH)/bad/$(1).odb \
	  openroad -exit -no_splash -threads 1 checks/floorplan_bad/$(1).tcl > $(CHECK_SCRATCH)/bad/$(1).make.log 2>&1 \
	  || { cat $(CHECK_SCRATCH)/bad/$(1).make.log; exit 1; })
	@if $$(call floorplan_check,$(2),$$(call floorplan_bad_input,$(1),$(2),$(3),placed),$$(call floorplan_bad_input,$(1),$(2),$(3),floorplan),$$(call floorplan_bad_config,$(1),$(2),$(3))) \
	  > $(CHECK_SCRATCH)/bad/$(1).log 2>&1; then \
	  echo "$(1): the check passed"; exit 1; \
	fi
	@grep '^FAIL $(4):' $(CHECK_SCRATCH)/bad/$(1).log | sed 's/^/$(1): /' | grep . \
	  || { echo "$(1): no 'FAIL $(4)' in $(CHECK_SCRATCH)/bad/$(1).log"; exit 1; }
endef

$(eval $(call floorplan_bad,tile_utilization,ctc_tile,floorplan,utilization at floorplan))
$(eval $(call floorplan_bad,tile_tall,ctc_tile,placed,tile height))
$(eval $(call floorplan_bad,tile_pin_edge,ctc_tile,placed,tile pin edges))
$(eval $(call floorplan_bad,tile_pin_track,ctc_tile,placed,pins on tracks))
$(eval $(call floorplan_bad,tile_layer,ctc_tile,config,signal routing layers))
$(eval $(call floorplan_bad,tile_supply_pin,ctc_tile,placed,supply pins))
$(eval $(call floorplan_bad,tile_plain_flop,ctc_tile,placed,scan flops))
$(eval $(call floorplan_bad,tile_long_chain,ctc_tile,placed,scan chain length))
$(eval $(call floorplan_bad,top_flipped_tile,ctc_top,placed,macro orientations))
$(eval $(call floorplan_bad,top_wide_channel,ctc_top,placed,channel))
$(eval $(call floorplan_bad,top_halo,ctc_top,placed,macro halos))
$(eval $(call floorplan_bad,top_pin_edge,ctc_top,placed,top pin edges))
$(eval $(call floorplan_bad,top_mixed_clock,ctc_top,placed,scan clock domains))
$(eval $(call floorplan_bad,top_chain_end,ctc_top,placed,scan chain ends))
