# HAND-OFF VIEWS
# Each level's views come from the layout that sign-off judges. A stage's hash (build/LEVEL/stamps/views_*.hash)
# covers the layout's files besides its scripts, and its stamp is kept in build/views/stamps, so that a deleted views
# folder is written again.
VIEWS := build/views
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_LEVELS := ctc_tile ctc_top
VIEWS_CORNERS := slow typical fast
VIEWS_SUPPLIES := VDD VSS

# Layout of each level and the flow stage that writes it: final in variant base, the variant itself in the ECO's
# (eco to eco_vt), VARIANT_final in another path
VIEWS_FINAL_ctc_tile := $(TILE_RESULTS)
VIEWS_FINAL_ctc_top := $(TOP_FINAL)
VIEWS_TOP_VARIANT := $(notdir $(TOP_FINAL))
VIEWS_STAGE_ctc_tile := final
VIEWS_STAGE_ctc_top := $(or $(if $(filter base,$(VIEWS_TOP_VARIANT)),final),$(filter eco%,$(VIEWS_TOP_VARIANT)),\
  $(VIEWS_TOP_VARIANT)_final)

# Inputs of each stage
VIEWS_copy_INPUTS_ctc_tile = $(addprefix $(TILE_RESULTS)/6_final.,gds spef) $(wildcard constraints/ctc_tile_*.sdc)
VIEWS_copy_INPUTS_ctc_top = $(addprefix $(TOP_FINAL)/6_final.,gds spef) $(wildcard constraints/ctc_top_*.sdc)
VIEWS_abstract_INPUTS_ctc_tile = flow/scripts/views.tcl $(TILE_RESULTS)/6_final.odb
VIEWS_abstract_INPUTS_ctc_top = flow/scripts/views.tcl $(TOP_FINAL)/6_final.odb
VIEWS_liberty_INPUTS_ctc_tile = flow/scripts/views.tcl $(addprefix $(TILE_RESULTS)/6_final.,odb spef) \
  constraints/ctc_tile_func.sdc
VIEWS_liberty_INPUTS_ctc_top = flow/scripts/views.tcl $(addprefix $(TOP_FINAL)/6_final.,odb spef) \
  constraints/ctc_top_func.sdc $(foreach corner,$(VIEWS_CORNERS),$(TILE_RESULTS)/ctc_tile_$(corner).lib)

$(foreach level,$(VIEWS_LEVELS),$(foreach stage,copy abstract liberty,\
  $(eval $(call flow_hash,$(level),views_$(stage),$(VIEWS_STAGE_$(level)),$$(VIEWS_$(stage)_INPUTS_$(level))))))

# $(call views_session,LEVEL,LOG STEM,SETTINGS): flow/scripts/views.tcl on the level's layout, on two threads
views_session = $(call flow_orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=$(2) \
  FLOW_VARIANT=$(notdir $(VIEWS_FINAL_$(1))) VIEWS_DIR=$(CURDIR)/$(VIEWS)/$(1) NUM_CORES=2 $(3))

# The layout's files are hashed, so a stage's hash waits for the flow stage that writes them.
#
# ORFS extracts with the platform's one RCX rule set (rcx_patterns.rules, a single process corner), so every corner's
# SPEF is a copy of the same 6_final.spef.
#
# The top's Liberty at each corner is an estimate: the SRAMs (fakeram_256x128, fakeram_256x64) have a typical model
# only, which the top's configuration loads at every corner beside the tile's view of that corner.
define views_level
$(foreach stage,copy abstract liberty,build/$(1)/stamps/views_$(stage).hash): build/$(1)/stamps/$(VIEWS_STAGE_$(1)).done

$(VIEWS_STAMPS)/$(1)_copy.done: build/$(1)/stamps/views_copy.hash
	@mkdir -p $(VIEWS)/$(1) $$(@D)
	cp $(VIEWS_FINAL_$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_FINAL_$(1))/6_final.spef $(VIEWS)/$(1)/$(1)_$(corner).spef &&) true
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(VIEWS)/$(1)/
	@touch $$@

# The netlist leaves out the cells that have no Liberty, so one corner's libraries are loaded.
$(VIEWS_STAMPS)/$(1)_abstract.done: build/$(1)/stamps/views_abstract.hash
	@mkdir -p $(VIEWS)/$(1) $$(@D)
	@rm -f $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v
	$$(call views_session,$(1),8_views_abstract,VIEWS_WRITE=abstract CORNERS=typical)
	@touch $$@

$(VIEWS_STAMPS)/$(1)_liberty.done: build/$(1)/stamps/views_liberty.hash
	@mkdir -p $(VIEWS)/$(1) $$(@D)
	@rm -f $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib)
	$(foreach corner,$(VIEWS_CORNERS),$$(call views_session,$(1),8_views_$(corner),VIEWS_WRITE=liberty CORNERS=$(corner)) &&) true
	@touch $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

.PHONY: views
views: $(foreach level,$(VIEWS_LEVELS),$(foreach stage,copy abstract liberty,$(VIEWS_STAMPS)/$(level)_$(stage).done))

# CHECK
# Each level's Liberty (OpenSTA) and LEF (OpenROAD) against the ports of its netlist, and the LEF's SIZE against the
# die of its layout (checks/views/check.sh).
# $(call views_check,LEVEL,VIEWS FOLDER,LOG STEM)
views_check = VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_SUPPLIES='$(VIEWS_SUPPLIES)' \
  checks/views/check.sh $(1) $(2) $(VIEWS_FINAL_$(1))/6_final.odb $(3)

.PHONY: check-views
check-views:
	@mkdir -p $(VIEWS)
	@rm -f $(VIEWS)/check.txt
	@status=0; \
	{ echo "Views in $(VIEWS)/LEVEL: Liberty pins (OpenSTA) and LEF pins (OpenROAD) against the ports of LEVEL.v,"; \
	  echo "bit by bit with their directions, with the supplies $(VIEWS_SUPPLIES); the LEF's SIZE against the die."; \
	  $(foreach level,$(VIEWS_LEVELS),echo "$(level): layout $(VIEWS_FINAL_$(level))"; \
	    $(call views_check,$(level),$(VIEWS)/$(level),$(VIEWS)/check/$(level)) || status=1;) \
	  echo "ctc_top Liberty: an estimate at every corner, since the SRAMs have a typical model only."; \
	  echo "SPEF: the platform has one RCX rule set, so each corner's file is the same extraction."; \
	} > $(VIEWS)/check.txt 2>&1 || status=1; \
	cat $(VIEWS)/check.txt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(VIEWS)/check.txt; then echo "check-views: failed"; exit 1; fi
	@echo "check-views: passed"

# BAD INPUTS
# A copy of the tile's views with one thing changed, in build/views/bad/NAME, must fail on the named check. GDS and
# SPEF are links, so nothing may change them in place.
VIEWS_BAD := $(VIEWS)/bad
VIEWS_BAD_COPIES := $(addprefix $(VIEWS)/ctc_tile/ctc_tile,.v .lef _func.sdc _shift.sdc $(VIEWS_CORNERS:%=_%.lib))
VIEWS_BAD_LINKS := $(addprefix $(CURDIR)/$(VIEWS)/ctc_tile/ctc_tile,.gds $(VIEWS_CORNERS:%=_%.spef))

# $(call views_bad,NAME,CHANGE,EXPECTED FAILURE)
define views_bad
.PHONY: check-views-bad-$(1)
check-views-fails: check-views-bad-$(1)
check-views-bad-$(1):
	@rm -rf $(VIEWS_BAD)/$(1)
	@mkdir -p $(VIEWS_BAD)/$(1)
	@cp $(VIEWS_BAD_COPIES) $(VIEWS_BAD)/$(1)/
	@ln -s $(VIEWS_BAD_LINKS) $(VIEWS_BAD)/$(1)/
	@$(2)
	@if $$(call views_check,ctc_tile,$(VIEWS_BAD)/$(1),$(VIEWS_BAD)/$(1)/check) > $(VIEWS_BAD)/$(1)/check.txt 2>&1; then \
	  cat $(VIEWS_BAD)/$(1)/check.txt; echo "$(1): the check passed"; exit 1; fi
	@grep -F 'FAIL $(3):' $(VIEWS_BAD)/$(1)/check.txt | sed 's/^/$(1): /' | grep . \
	  || { cat $(VIEWS_BAD)/$(1)/check.txt; echo "$(1): no 'FAIL $(3)' in $(VIEWS_BAD)/$(1)/check.txt"; exit 1; }
endef

# $(call views_damage,CHANGE,FILE IN VIEWS_BAD,VALUE)
views_damage = VIEWS_CHANGE=$(1) VIEWS_FILE=$(VIEWS_BAD)/$(2) VIEWS_VALUE='$(3)' tclsh checks/views/damage.tcl

.PHONY: check-views-fails
$(eval $(call views_bad,pin,$(call views_damage,remove_pin,pin/ctc_tile_slow.lib,b_last),ctc_tile Liberty slow))
$(eval $(call views_bad,bus_bit,$(call views_damage,remove_pin,bus_bit/ctc_tile_typical.lib,out_data[17]),ctc_tile Liberty typical))
$(eval $(call views_bad,size,$(call views_damage,size,size/ctc_tile.lef,80.136),ctc_tile LEF size))
$(eval $(call views_bad,missing,rm $(VIEWS_BAD)/missing/ctc_tile_fast.lib,ctc_tile Liberty fast))
$(eval $(call views_bad,truncated,truncate -s 150000 $(VIEWS_BAD)/truncated/ctc_tile_fast.lib,ctc_tile Liberty fast))
$(eval $(call views_bad,netlist,sed -i 's/^ input \[7:0\] scan_in;/ input signed [7:0] scan_in;/' $(VIEWS_BAD)/netlist/ctc_tile.v,ctc_tile netlist))
$(eval $(call views_bad,spef,rm $(VIEWS_BAD)/spef/ctc_tile_typical.spef,ctc_tile files))
