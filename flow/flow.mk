# ORFS runs of the tile (ctc_tile) and the top (ctc_top), each in build/LEVEL. A stage reruns when the content of
# its inputs changes: its hash file is rewritten only then, and the stage's stamp depends on that file and on the
# stamp of the stage before it.

FLOW_HOME ?= /opt/orfs/flow
# Threads of each level's runs, pinned, since a run repeats exactly only at a fixed count. The top's 12 leave three
# cores for the tile's sign-off beside it (make signoff).
FLOW_CORES_ctc_tile := 8
FLOW_CORES_ctc_top := 12
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
FLOW_TOOLS = $(shell openroad -version 2>/dev/null | tail -1; yosys -V)

# ORFS with a level's configuration: $(call flow_orfs,LEVEL,GOAL AND SETTINGS)
flow_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(FLOW_CORES_$(1)) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)

# An ORFS variable as the level's configuration sets it: $(call flow_value,LEVEL,VARIABLE)
flow_value = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) print-$(2) | sed -n 's/^$(2): //p')

# Input hash of a stage: $(call flow_hash,LEVEL,STAGE,PREVIOUS STAGE,INPUT FILES)
define flow_hash
build/$(1)/stamps/$(2).hash: FORCE $(if $(3),build/$(1)/stamps/$(3).hash)
	@mkdir -p $$(@D)
	@set -o pipefail; { echo '$$(FLOW_CORES_$(1)) $$(FLOW_DONT_USE) $$(FLOW_TOOLS)'; \
	  cat $(4) $(if $(3),build/$(1)/stamps/$(3).hash) /dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# TILE
TILE_STAMPS := build/ctc_tile/stamps
TILE_RESULTS := build/ctc_tile/results/asap7/ctc_tile/base

TILE_NETLIST_INPUTS = $(call flow_value,ctc_tile,VERILOG_FILES) flow/scripts/synth.tcl flow/ctc_tile/config.mk
TILE_SYNTH_INPUTS = constraints/ctc_tile_func.sdc flow/scripts/rc.tcl
TILE_FLOORPLAN_INPUTS = flow/ctc_tile/floorplan.tcl flow/ctc_tile/pdn.tcl flow/ctc_tile/pins.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/pin_util.tcl
TILE_PLACE_INPUTS = flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl flow/scripts/report_placed.tcl
TILE_CTS_INPUTS = flow/scripts/post_cts.tcl
TILE_ABSTRACT_INPUTS = flow/scripts/abstract.tcl

$(eval $(call flow_hash,ctc_tile,netlist,,$$(TILE_NETLIST_INPUTS)))
$(eval $(call flow_hash,ctc_tile,synth,netlist,$$(TILE_SYNTH_INPUTS)))
$(eval $(call flow_hash,ctc_tile,floorplan,synth,$$(TILE_FLOORPLAN_INPUTS)))
$(eval $(call flow_hash,ctc_tile,place,floorplan,$$(TILE_PLACE_INPUTS)))
$(eval $(call flow_hash,ctc_tile,cts,place,$$(TILE_CTS_INPUTS)))
$(eval $(call flow_hash,ctc_tile,route,cts,))
$(eval $(call flow_hash,ctc_tile,final,route,))
$(eval $(call flow_hash,ctc_tile,abstract,final,$$(TILE_ABSTRACT_INPUTS)))

$(TILE_STAMPS)/netlist.done: $(TILE_STAMPS)/netlist.hash
	$(call flow_orfs,ctc_tile,do-yosys-canonicalize)
	$(call flow_orfs,ctc_tile,do-yosys)
	@touch $@

# The netlist and its constraints in a database. ORFS reads the constraints from the copy that synthesis left,
# so a changed SDC is copied there first.
$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.hash $(TILE_STAMPS)/netlist.done
	cp constraints/ctc_tile_func.sdc build/ctc_tile/results/asap7/ctc_tile/base/1_2_yosys.sdc
	$(call flow_orfs,ctc_tile,do-1_synth)
	@touch $@

$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/floorplan.hash $(TILE_STAMPS)/synth.done
	$(call flow_orfs,ctc_tile,do-floorplan)
	@touch $@

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/place.hash $(TILE_STAMPS)/floorplan.done
	$(call flow_orfs,ctc_tile,do-place)
	$(call flow_orfs,ctc_tile,run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed)
	@touch $@

$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/cts.hash $(TILE_STAMPS)/place.done
	$(call flow_orfs,ctc_tile,do-cts)
	@touch $@

$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/route.hash $(TILE_STAMPS)/cts.done
	$(call flow_orfs,ctc_tile,do-route)
	@touch $@

$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/final.hash $(TILE_STAMPS)/route.done
	$(call flow_orfs,ctc_tile,do-finish)
	$(call flow_orfs,ctc_tile,do-gds)
	@touch $@

# One session for each corner's view
TILE_ABSTRACT = $(call flow_orfs,ctc_tile,run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
  RUN_LOG_NAME_STEM=7_abstract_$(1) CORNERS=$(1))

$(TILE_STAMPS)/abstract.done: $(TILE_STAMPS)/abstract.hash $(TILE_STAMPS)/final.done
	$(call TILE_ABSTRACT,slow)
	$(call TILE_ABSTRACT,typical)
	$(call TILE_ABSTRACT,fast)
	@touch $@

.PHONY: tile-netlist tile-synth tile-floorplan tile-place tile-cts tile-route tile tile-abstract
tile-netlist: $(TILE_STAMPS)/netlist.done
tile-synth: $(TILE_STAMPS)/synth.done
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-place: $(TILE_STAMPS)/place.done
tile-cts: $(TILE_STAMPS)/cts.done
tile-route: $(TILE_STAMPS)/route.done
tile: $(TILE_STAMPS)/final.done
tile-abstract: $(TILE_STAMPS)/abstract.done

# TOP
# From the floorplan on, the top reads the tile's abstract, so its stages follow the tile's abstract stage.
TOP_STAMPS := build/ctc_top/stamps

TOP_NETLIST_INPUTS = $(call flow_value,ctc_top,VERILOG_FILES) flow/scripts/synth.tcl \
  flow/ctc_top/synth_blackboxes.tcl flow/ctc_top/config.mk
TOP_FLOORPLAN_INPUTS = $(TILE_STAMPS)/abstract.hash constraints/ctc_top_func.sdc flow/ctc_top/rc.tcl \
  flow/scripts/rc.tcl flow/ctc_top/layout.tcl flow/ctc_top/floorplan.tcl flow/ctc_top/macros.tcl flow/ctc_top/pdn.tcl \
  flow/ctc_top/pins.tcl flow/ctc_top/port_control.tcl flow/scripts/scan_swap.tcl flow/scripts/pin_util.tcl
TOP_PLACE_INPUTS = flow/ctc_top/post_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl \
  flow/scripts/report_placed.tcl
TOP_CTS_INPUTS = flow/ctc_top/cts_pre.tcl flow/ctc_top/cts_post.tcl flow/ctc_top/clock_trunk.tcl flow/scripts/post_cts.tcl
TOP_ECO_INPUTS = flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/ctc_top/eco_settings.tcl
TOP_VT_INPUTS = flow/scripts/eco_vt.tcl flow/ctc_top/eco_vt_settings.tcl

$(eval $(call flow_hash,ctc_top,netlist,,$$(TOP_NETLIST_INPUTS)))
$(eval $(call flow_hash,ctc_top,floorplan,netlist,$$(TOP_FLOORPLAN_INPUTS)))
# Its inputs name the tile's abstract hash, which make must have written first (make -j)
$(TOP_STAMPS)/floorplan.hash: $(TILE_STAMPS)/abstract.hash
$(eval $(call flow_hash,ctc_top,place,floorplan,$$(TOP_PLACE_INPUTS)))
$(eval $(call flow_hash,ctc_top,cts,place,$$(TOP_CTS_INPUTS)))
$(eval $(call flow_hash,ctc_top,grt,cts,))
$(eval $(call flow_hash,ctc_top,route,grt,))
$(eval $(call flow_hash,ctc_top,final,route,))
$(eval $(call flow_hash,ctc_top,eco,final,$$(TOP_ECO_INPUTS)))
$(eval $(call flow_hash,ctc_top,eco2,eco,))
$(eval $(call flow_hash,ctc_top,eco3,eco2,))
$(eval $(call flow_hash,ctc_top,eco4,eco3,))
$(eval $(call flow_hash,ctc_top,eco5,eco4,))
$(eval $(call flow_hash,ctc_top,eco_vt,eco5,$$(TOP_VT_INPUTS)))

$(TOP_STAMPS)/netlist.done: $(TOP_STAMPS)/netlist.hash
	$(call flow_orfs,ctc_top,do-yosys-canonicalize)
	$(call flow_orfs,ctc_top,do-yosys)
	@touch $@

# The netlist is read into a database only here, where the tile's views exist, with its constraints copied
# afresh as for the tile.
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/netlist.done $(TILE_STAMPS)/abstract.done
	cp constraints/ctc_top_func.sdc build/ctc_top/results/asap7/ctc_top/base/1_2_yosys.sdc
	$(call flow_orfs,ctc_top,do-1_synth)
	$(call flow_orfs,ctc_top,do-floorplan)
	@touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/floorplan.done
	$(call flow_orfs,ctc_top,do-place)
	$(call flow_orfs,ctc_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed)
	@touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/place.done
	$(call flow_orfs,ctc_top,do-cts)
	@touch $@

# Global route and its repairs (over an hour) are a stage of their own, so that a stopped detailed route restarts
# from 5_1_grt.odb
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash $(TOP_STAMPS)/cts.done
	$(call flow_orfs,ctc_top,do-5_1_grt)
	@touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/grt.done
	$(call flow_orfs,ctc_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@touch $@

# The tile's layout is merged into the top's GDS. The SRAMs have none and stay empty cells.
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash $(TOP_STAMPS)/route.done
	$(call flow_orfs,ctc_top,do-finish)
	$(call flow_orfs,ctc_top,do-gds ADDITIONAL_GDS=$(CURDIR)/$(TILE_RESULTS)/6_final.gds)
	@touch $@

# The ECO mends the routed top in rounds, each in a flow variant of its own: round 1 in eco from the base variant's
# final database and parasitics, round N in ecoN from round N-1's. ORFS's final report (which extracts the round's
# layout) runs in each, and the GDS in the last. A closing Vt swap (flow/scripts/eco_vt.tcl, flow variant eco_vt)
# follows the last round; its 6_final.* is the top's layout (TOP_FINAL).
TOP_RESULTS := build/ctc_top/results/asap7/ctc_top
TOP_REPORTS := build/ctc_top/reports/asap7/ctc_top
TOP_FINAL := $(TOP_RESULTS)/eco_vt
# $(call top_eco_run,VARIANT,ROUND,INPUT VARIANT,DATABASE,LOG STEM,MORE SETTINGS)
top_eco_run = $(call flow_orfs,ctc_top,run FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/$(TOP_REPORTS)/$(1)/eco.tcl \
    RUN_LOG_NAME_STEM=$(5) ECO_IN=$(4) ECO_IN_SDC=../$(3)/6_final.sdc ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/$(3)/6_final.spef \
    ECO_FIRST_ROUND=$(2) ECO_LAST_ROUND=$(2) ECO_SETTINGS=$(CURDIR)/flow/ctc_top/eco_settings.tcl \
    ECO_EXTRACT_TCL=$(CURDIR)/flow/scripts/eco_extract.tcl \
    ECO_SUMMARY=$(CURDIR)/$(TOP_REPORTS)/$(1)/eco_summary.txt ECO_MARKER_REPORTS='$(call top_eco_marker_reports,$(2))' $(6))
# The marker reports of the routes before round N: the base layout's, then each earlier round's
top_eco_variant = $(if $(filter 1,$(1)),eco,eco$(1))
top_eco_marker_reports = $(CURDIR)/$(TOP_REPORTS)/base/5_route_drc.rpt \
  $(foreach k,$(wordlist 2,$(1),x 1 2 3 4),$(CURDIR)/$(TOP_REPORTS)/$(call top_eco_variant,$(k))/eco_round$(k)_drc.rpt)
# $(call top_eco,VARIANT,ROUND,INPUT VARIANT): a round's session; if its route left markers (it then writes
# 6_0_eco_roundN_violations.odb and fails), a repair session of its own routes their nets again and ends the round.
# The repair session keeps the first route's marker report as REPORT.first, which later rounds read
# (ECO_MARKER_REPORTS), so one left by an earlier run of the round is removed first.
top_eco_markers = $(TOP_RESULTS)/$(1)/6_0_eco_round$(2)_violations.odb
top_eco = mkdir -p $(TOP_REPORTS)/$(1) && cp flow/scripts/eco.tcl $(TOP_REPORTS)/$(1)/eco.tcl && \
  rm -f $(call top_eco_markers,$(1),$(2)) $(TOP_REPORTS)/$(1)/eco_round$(2)_drc.rpt.first && \
  { $(call top_eco_run,$(1),$(2),$(3),../$(3)/6_final.odb,6_0_eco) || \
    { test -f $(call top_eco_markers,$(1),$(2)) && \
      $(call top_eco_run,$(1),$(2),$(3),6_0_eco_round$(2)_violations.odb,6_0_eco_repair,ECO_REPAIR_ROUND=$(2)); }; } && \
  $(call flow_orfs,ctc_top,FLOW_VARIANT=$(1) do-6_final.sdc do-6_report)

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/final.done
	$(call top_eco,eco,1,base)
	@touch $@

$(TOP_STAMPS)/eco2.done: $(TOP_STAMPS)/eco2.hash $(TOP_STAMPS)/eco.done
	$(call top_eco,eco2,2,eco)
	@touch $@

$(TOP_STAMPS)/eco3.done: $(TOP_STAMPS)/eco3.hash $(TOP_STAMPS)/eco2.done
	$(call top_eco,eco3,3,eco2)
	@touch $@

$(TOP_STAMPS)/eco4.done: $(TOP_STAMPS)/eco4.hash $(TOP_STAMPS)/eco3.done
	$(call top_eco,eco4,4,eco3)
	@touch $@

$(TOP_STAMPS)/eco5.done: $(TOP_STAMPS)/eco5.hash $(TOP_STAMPS)/eco4.done
	$(call top_eco,eco5,5,eco4)
	$(call flow_orfs,ctc_top,FLOW_VARIANT=eco5 do-gds ADDITIONAL_GDS=$(CURDIR)/$(TILE_RESULTS)/6_final.gds)
	@touch $@

# The closing Vt swap changes masters only, so it needs no route: its session writes 6_1_fill.odb, and ORFS's final
# report (which extracts the layout again) and the GDS follow.
$(TOP_STAMPS)/eco_vt.done: $(TOP_STAMPS)/eco_vt.hash $(TOP_STAMPS)/eco5.done
	mkdir -p $(TOP_REPORTS)/eco_vt
	$(call flow_orfs,ctc_top,run FLOW_VARIANT=eco_vt RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_vt ECO_IN=../eco5/6_final.odb ECO_IN_SDC=../eco5/6_final.sdc \
	  ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/eco5/6_final.spef ECO_VT_SETTINGS=$(CURDIR)/flow/ctc_top/eco_vt_settings.tcl \
	  ECO_SUMMARY=$(CURDIR)/$(TOP_REPORTS)/eco_vt/eco_vt_summary.txt)
	$(call flow_orfs,ctc_top,FLOW_VARIANT=eco_vt do-6_final.sdc do-6_report)
	$(call flow_orfs,ctc_top,FLOW_VARIANT=eco_vt do-gds ADDITIONAL_GDS=$(CURDIR)/$(TILE_RESULTS)/6_final.gds)
	@touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top
top-synth: $(TOP_STAMPS)/netlist.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done
top: $(TOP_STAMPS)/eco_vt.done

# SECOND PATH
# Flow variant base2 of the top (flow/ctc_top/base2.mk) starts from the same synthesised netlist and closes at their
# causes what the first path leaves to its ECO rounds: the grid's missing rail stacks, M6 at the tiles' edges, clock
# slew and the clock gates' branches, and slew at the repairs.
TOP2_RESULTS := $(TOP_RESULTS)/base2
top2_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ctc_top/base2.mk \
  FLOW_VARIANT=base2 WORK_HOME=$(CURDIR)/build/ctc_top NUM_CORES=$(FLOW_CORES_ctc_top) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(1)

TOP2_FLOORPLAN_INPUTS = $(TOP_FLOORPLAN_INPUTS) flow/ctc_top/base2.mk flow/ctc_top/pdn_post.tcl flow/scripts/rail_stacks.tcl
TOP2_CTS_INPUTS = $(TOP_CTS_INPUTS) flow/ctc_top/cts_balance.tcl

$(eval $(call flow_hash,ctc_top,base2_floorplan,netlist,$$(TOP2_FLOORPLAN_INPUTS)))
$(TOP_STAMPS)/base2_floorplan.hash: $(TILE_STAMPS)/abstract.hash
$(eval $(call flow_hash,ctc_top,base2_place,base2_floorplan,$$(TOP_PLACE_INPUTS)))
$(eval $(call flow_hash,ctc_top,base2_cts,base2_place,$$(TOP2_CTS_INPUTS)))
$(eval $(call flow_hash,ctc_top,base2_grt,base2_cts,))
$(eval $(call flow_hash,ctc_top,base2_route,base2_grt,))
$(eval $(call flow_hash,ctc_top,base2_final,base2_route,))

$(TOP_STAMPS)/base2_floorplan.done: $(TOP_STAMPS)/base2_floorplan.hash $(TOP_STAMPS)/netlist.done $(TILE_STAMPS)/abstract.done
	mkdir -p $(TOP2_RESULTS)
	cp $(TOP_RESULTS)/base/1_2_yosys.v $(TOP2_RESULTS)/1_2_yosys.v
	cp constraints/ctc_top_func.sdc $(TOP2_RESULTS)/1_2_yosys.sdc
	$(call top2_orfs,do-1_synth)
	$(call top2_orfs,do-floorplan)
	@touch $@

$(TOP_STAMPS)/base2_place.done: $(TOP_STAMPS)/base2_place.hash $(TOP_STAMPS)/base2_floorplan.done
	$(call top2_orfs,do-place)
	$(call top2_orfs,run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed)
	@touch $@

$(TOP_STAMPS)/base2_cts.done: $(TOP_STAMPS)/base2_cts.hash $(TOP_STAMPS)/base2_place.done
	$(call top2_orfs,do-cts)
	@touch $@

$(TOP_STAMPS)/base2_grt.done: $(TOP_STAMPS)/base2_grt.hash $(TOP_STAMPS)/base2_cts.done
	$(call top2_orfs,do-5_1_grt)
	@touch $@

$(TOP_STAMPS)/base2_route.done: $(TOP_STAMPS)/base2_route.hash $(TOP_STAMPS)/base2_grt.done
	$(call top2_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@touch $@

$(TOP_STAMPS)/base2_final.done: $(TOP_STAMPS)/base2_final.hash $(TOP_STAMPS)/base2_route.done
	$(call top2_orfs,do-finish)
	$(call top2_orfs,do-gds ADDITIONAL_GDS=$(CURDIR)/$(TILE_RESULTS)/6_final.gds)
	@touch $@

# One closing ECO round (flow/scripts/eco_close.tcl, flow variant base2_eco) on the routed database, with its final
# report, which extracts the layout again, and its GDS
TOP2_ECO_RESULTS := $(TOP_RESULTS)/base2_eco
$(eval $(call flow_hash,ctc_top,base2_eco,base2_final,flow/scripts/eco_close.tcl))

$(TOP_STAMPS)/base2_eco.done: $(TOP_STAMPS)/base2_eco.hash $(TOP_STAMPS)/base2_final.done
	mkdir -p $(TOP_REPORTS)/base2_eco
	$(call top2_orfs,run FLOW_VARIANT=base2_eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_close.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_IN=../base2/6_final.odb ECO_IN_SDC=../base2/6_final.sdc \
	  ECO_SPEF=$(CURDIR)/$(TOP2_RESULTS)/6_final.spef ECO_SUMMARY=$(CURDIR)/$(TOP_REPORTS)/base2_eco/eco_summary.txt)
	$(call top2_orfs,FLOW_VARIANT=base2_eco do-6_final.sdc do-6_report)
	$(call top2_orfs,FLOW_VARIANT=base2_eco do-gds ADDITIONAL_GDS=$(CURDIR)/$(TILE_RESULTS)/6_final.gds)
	@touch $@

.PHONY: top2-floorplan top2-place top2-cts top2-grt top2-route top2-final top2-eco
top2-floorplan: $(TOP_STAMPS)/base2_floorplan.done
top2-place: $(TOP_STAMPS)/base2_place.done
top2-cts: $(TOP_STAMPS)/base2_cts.done
top2-grt: $(TOP_STAMPS)/base2_grt.done
top2-route: $(TOP_STAMPS)/base2_route.done
top2-final: $(TOP_STAMPS)/base2_final.done
top2-eco: $(TOP_STAMPS)/base2_eco.done

# CHECKS
# A placed level's constraints in every mode, and its placement, macros and supplies: $(call flow_check,LEVEL,MODE,SDC)
flow_check = $(call flow_orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl CHECK_STAGE=3_place \
  RUN_LOG_NAME_STEM=check_$(2) CHECK_MODE=$(2) CHECK_SDC=$(CURDIR)/constraints/$(1)_$(3).sdc)

# CI runs the tile, the main partition, through placement.
.PHONY: ci-tile top-check
ci-tile: tile-place
	$(call flow_check,ctc_tile,flow,func)
	$(call flow_check,ctc_tile,func,func)
	$(call flow_check,ctc_tile,shift,shift)

top-check: top-place
	$(call flow_check,ctc_top,flow,func)
	$(call flow_check,ctc_top,func,func)
	$(call flow_check,ctc_top,shift,shift)

# BUMPS
# Sign-off's supply feed points follow the top's M9 straps. The file is committed, and this remakes it.
.PHONY: bumps
bumps: $(TOP_STAMPS)/floorplan.done
	BUMPS_DB=build/ctc_top/results/asap7/ctc_top/base/2_floorplan.odb BUMPS_OUT=signoff/ctc_top.bumps.toml \
	  openroad -no_init -exit -threads 1 flow/scripts/bumps.tcl
