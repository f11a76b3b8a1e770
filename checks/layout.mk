FLOW_HOME ?= /opt/orfs/flow
LAYOUT_OUTPUT := build/layout_figures
LAYOUT_BAD := $(LAYOUT_OUTPUT)/bad
LAYOUT_CORNERS := slow typical fast
LAYOUT_TIMEOUT := 1800

# Final databases of each level. A placed one may stand in, with LAYOUT_TOP_SPEF=placement for estimated parasitics.
LAYOUT_TILE_RESULTS ?= build/ctc_tile/results/asap7/ctc_tile/base
LAYOUT_TOP_RESULTS ?= $(TOP_FINAL)
LAYOUT_TOP_PLACED ?= build/ctc_top/results/asap7/ctc_top/base/3_place.odb
LAYOUT_TILE_ODB ?= $(LAYOUT_TILE_RESULTS)/6_final.odb
LAYOUT_TILE_SPEF ?= $(LAYOUT_TILE_RESULTS)/6_final.spef
LAYOUT_TOP_ODB ?= $(LAYOUT_TOP_RESULTS)/6_final.odb
LAYOUT_TOP_SPEF ?= $(LAYOUT_TOP_RESULTS)/6_final.spef

# $(call layout_figures,LEVEL,DATABASE)
layout_figures = LAYOUT_LEVEL=$(1) LAYOUT_ODB=$(2) LAYOUT_CONFIG=flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
  timeout $(LAYOUT_TIMEOUT) openroad -no_init -no_splash -exit -threads 4 checks/layout_figures.tcl

# $(call clock_tree,LEVEL,CORNER,DATABASE,SPEF,TILE VIEWS)
clock_tree = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_ODB=$(3) CLOCK_SPEF=$(4) CLOCK_TILE_VIEWS=$(5) \
  CLOCK_SDC=constraints/$(1)_func.sdc CLOCK_CONFIG=flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
  timeout $(LAYOUT_TIMEOUT) openroad -no_init -no_splash -exit -threads 4 checks/clock_tree.tcl

# $(call layout_report,NAME,COMMAND): the whole log in NAME.log, the report in NAME.txt
layout_report = mkdir -p $(LAYOUT_OUTPUT); $(2) > $(LAYOUT_OUTPUT)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS |FAIL |  |[0-9]+ passed)' $(LAYOUT_OUTPUT)/$(1).log | tee $(LAYOUT_OUTPUT)/$(1).txt; \
  if [ $$status -ne 0 ] || ! grep -qE '^[0-9]+ passed, 0 failed$$' $(LAYOUT_OUTPUT)/$(1).log; then \
    echo "$(1): failed with exit $$status, see $(LAYOUT_OUTPUT)/$(1).log"; exit 1; \
  fi

.PHONY: layout-figures-tile layout-figures-top clock-tree-tile clock-tree-top check-layout-fails

layout-figures-tile:
	@$(call layout_report,layout_figures_tile,$(call layout_figures,ctc_tile,$(LAYOUT_TILE_ODB)))

layout-figures-top:
	@$(call layout_report,layout_figures_top,$(call layout_figures,ctc_top,$(LAYOUT_TOP_ODB)))

# One session for each corner
LAYOUT_TILE_CLOCKS := $(addprefix clock-tree-tile-,$(LAYOUT_CORNERS))
LAYOUT_TOP_CLOCKS := $(addprefix clock-tree-top-,$(LAYOUT_CORNERS))
.PHONY: $(LAYOUT_TILE_CLOCKS) $(LAYOUT_TOP_CLOCKS)

clock-tree-tile: $(LAYOUT_TILE_CLOCKS)
clock-tree-top: $(LAYOUT_TOP_CLOCKS)

$(LAYOUT_TILE_CLOCKS): clock-tree-tile-%:
	@$(call layout_report,clock_tree_tile_$*,$(call clock_tree,ctc_tile,$*,$(LAYOUT_TILE_ODB),$(LAYOUT_TILE_SPEF),$(LAYOUT_TILE_RESULTS)))

$(LAYOUT_TOP_CLOCKS): clock-tree-top-%:
	@$(call layout_report,clock_tree_top_$*,$(call clock_tree,ctc_top,$*,$(LAYOUT_TOP_ODB),$(LAYOUT_TOP_SPEF),$(LAYOUT_TILE_RESULTS)))

# BAD INPUTS
# Each script must fail on one changed input with the named failure. A database or view is changed by a script that
# reads BAD_SOURCE and writes BAD_OUTPUT.
# $(call layout_bad_input,SCRIPT,SOURCE,OUTPUT)
layout_bad_input = BAD_SOURCE=$(2) BAD_OUTPUT=$(3) openroad -no_init -no_splash -exit -threads 1 $(1)

# $(call layout_bad,NAME,PREPARATION,COMMAND,EXPECTED FAILURE)
define layout_bad
.PHONY: check-layout-bad-$(1)
check-layout-fails: check-layout-bad-$(1)
check-layout-bad-$(1):
	@mkdir -p $(LAYOUT_BAD)
	@$(2) > $(LAYOUT_BAD)/$(1).make.log 2>&1 || { cat $(LAYOUT_BAD)/$(1).make.log; exit 1; }
	@if $(3) > $(LAYOUT_BAD)/$(1).log 2>&1; then echo "$(1): the script passed"; exit 1; fi
	@grep '^FAIL $(4):' $(LAYOUT_BAD)/$(1).log | sed 's/^/$(1): /' | grep . \
	  || { echo "$(1): no 'FAIL $(4)' in $(LAYOUT_BAD)/$(1).log"; exit 1; }
endef

$(eval $(call layout_bad,tile_slvt,\
  $(call layout_bad_input,checks/layout_bad/tile_slvt.tcl,$(LAYOUT_TILE_ODB),$(LAYOUT_BAD)/tile_slvt.odb),\
  $(call layout_figures,ctc_tile,$(LAYOUT_BAD)/tile_slvt.odb),SLVT share))
$(eval $(call layout_bad,tile_missing_database,rm -f $(LAYOUT_BAD)/missing.odb,\
  $(call layout_figures,ctc_tile,$(LAYOUT_BAD)/missing.odb),database))
$(eval $(call layout_bad,top_wide_channel,\
  $(call layout_bad_input,checks/floorplan_bad/top_wide_channel.tcl,$(LAYOUT_TOP_ODB),$(LAYOUT_BAD)/top_wide_channel.odb),\
  $(call layout_figures,ctc_top,$(LAYOUT_BAD)/top_wide_channel.odb),channel between the rows))
$(eval $(call layout_bad,tile_missing_spef,rm -f $(LAYOUT_BAD)/missing.spef,\
  $(call clock_tree,ctc_tile,slow,$(LAYOUT_TILE_ODB),$(LAYOUT_BAD)/missing.spef,$(LAYOUT_TILE_RESULTS)),parasitics))
$(eval $(call layout_bad,tile_half_spef,\
  $(call layout_bad_input,checks/layout_bad/spef_half.tcl,$(LAYOUT_TILE_SPEF),$(LAYOUT_BAD)/tile_half.spef),\
  $(call clock_tree,ctc_tile,slow,$(LAYOUT_TILE_ODB),$(LAYOUT_BAD)/tile_half.spef,$(LAYOUT_TILE_RESULTS)),annotation))
$(eval $(call layout_bad,top_view_no_insertion,\
  $(call layout_bad_input,checks/layout_bad/view_no_insertion.tcl,$(LAYOUT_TILE_RESULTS)/ctc_tile_slow.lib,$(LAYOUT_BAD)/views/ctc_tile_slow.lib),\
  $(call clock_tree,ctc_top,slow,$(LAYOUT_TOP_ODB),$(LAYOUT_TOP_SPEF),$(LAYOUT_BAD)/views),tile view))

# CLOCK GATES
# Every clock sink of the top's final database must hang under the same clock gate, or the clock pin, as in its
# placed database, before the tree was built. The tree of top-cts-6 breaks this and stands as the bad input.
HEADS_BUILD := build/clock_heads
HEADS_TOP_BEFORE ?= $(LAYOUT_TOP_PLACED)
HEADS_TOP_AFTER ?= $(LAYOUT_TOP_RESULTS)/6_final.odb

clock_heads = mkdir -p $(HEADS_BUILD) && HEADS_DB=$(1) HEADS_OUT=$(2) openroad -no_init -no_splash -exit -threads 1 \
  checks/clock_heads.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }

.PHONY: check-clock-gates-top
check-clock-gates-top:
	@$(call clock_heads,$(HEADS_TOP_BEFORE),$(HEADS_BUILD)/top_before.txt)
	@$(call clock_heads,$(HEADS_TOP_AFTER),$(HEADS_BUILD)/top_after.txt)
	@if diff $(HEADS_BUILD)/top_before.txt $(HEADS_BUILD)/top_after.txt > $(HEADS_BUILD)/top.diff; then \
	  echo "PASS clock gates: every clock sink of $(HEADS_TOP_AFTER) keeps its branch head"; \
	else \
	  echo "FAIL clock gates: $$(grep -c '^>' $(HEADS_BUILD)/top.diff) sinks changed their branch head, first:"; \
	  grep '^>' $(HEADS_BUILD)/top.diff | head -5; exit 1; \
	fi
