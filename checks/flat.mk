FLOW_HOME ?= /opt/orfs/flow
FLAT_THREADS := 4
FLAT_TIMEOUT ?= 2400
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TILES := 8
FLAT_LOOP_BLOCKS := u_real_accumulate u_imag_accumulate
FLAT_MAXIMUM_REGISTER := exponent

# INPUTS
# Both levels' final results. FLAT_DEVELOPMENT=1 names the development mode, which times a netlist written from a
# copy of the top's placed database, with no top parasitics, and keeps its results apart in build/flat/dev.
FLAT_TOP_RESULTS ?= $(TOP_FINAL)
FLAT_TOP_PLACED ?= build/ctc_top/results/asap7/ctc_top/base/3_place.odb
FLAT_TILE_RESULTS ?= build/ctc_tile/results/asap7/ctc_tile/base
TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
TILE_SPEF ?= $(FLAT_TILE_RESULTS)/6_final.spef
TOP_FUNC_SDC ?= constraints/ctc_top_func.sdc
TOP_SHIFT_SDC ?= constraints/ctc_top_shift.sdc

ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_OUT := build/flat/dev
TOP_NETLIST ?= $(FLAT_OUT)/ctc_top_place.v
TOP_SPEF ?=
else
FLAT_OUT := build/flat
TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
endif

FLAT_SCRIPTS := checks/flat/load.tcl checks/flat/timing.tcl checks/flat/loop.tcl checks/flat/summary.tcl
FLAT_INPUTS = $(TOP_NETLIST) $(TILE_NETLIST) $(TILE_SPEF) $(TOP_SPEF) $(FLAT_SCRIPTS) /opt/signoff/sdc.tcl

# $(call flat_sta,SCRIPT,MODE,CORNER,SDC FILES,LOG,TILE PARASITICS,OTHER SETTINGS)
flat_sta = FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC='$(4)' FLAT_TILES=$(FLAT_TILES) \
  FLAT_DEVELOPMENT=$(if $(filter 1,$(FLAT_DEVELOPMENT)),1,0) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_SPEF) \
  FLAT_TILE_NETLIST=$(TILE_NETLIST) FLAT_TILE_SPEF=$(6) $(7) \
  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/flat/$(1).tcl > $(5) 2>&1

flat_sdc = $(if $(filter shift,$(1)),$(TOP_SHIFT_SDC),$(TOP_FUNC_SDC))

.PHONY: flat-timing loop-report check-flat-fails

# DEVELOPMENT NETLIST
# The top's results are rewritten while its flow runs, so the placed database is copied once and kept. Delete the
# copy to take a newer placement.
build/flat/dev/ctc_top_3_place.odb: | $(FLAT_TOP_PLACED)
	@mkdir -p $(@D)
	cp $(FLAT_TOP_PLACED) $@

build/flat/dev/ctc_top_place.v: build/flat/dev/ctc_top_3_place.odb checks/scan/write_netlist.tcl
	SCAN_ODB=$< SCAN_NETLIST=$@ timeout $(FLAT_TIMEOUT) openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) checks/scan/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { cat $(@D)/write_netlist.log; rm -f $@; exit 1; }

# TIMING
# One session for each mode and corner. Old results go first, so that a failed run leaves none behind.
define flat_session
$(FLAT_OUT)/$(1)_$(2).figures: $(FLAT_INPUTS) $(call flat_sdc,$(1))
	@mkdir -p $$(@D)
	@rm -f $$@ $(FLAT_OUT)/$(1)_$(2).rpt
	@$$(call flat_sta,timing,$(1),$(2),$(call flat_sdc,$(1)),$(FLAT_OUT)/$(1)_$(2).log,$(TILE_SPEF),\
	  FLAT_REPORT=$(FLAT_OUT)/$(1)_$(2).rpt FLAT_FIGURES=$$@) \
	  || { tail -n 30 $(FLAT_OUT)/$(1)_$(2).log; rm -f $$@; exit 1; }
	@grep '^PASS' $(FLAT_OUT)/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_FIGURE_FILES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).figures))

$(FLAT_OUT)/flat_timing.rst: $(FLAT_FIGURE_FILES) checks/flat/summary.tcl
	@rm -f $@
	tclsh checks/flat/summary.tcl $@ $(FLAT_FIGURE_FILES)

flat-timing: $(FLAT_OUT)/flat_timing.rst

# LOOP REPORT
$(FLAT_OUT)/loop_report.rst: $(FLAT_INPUTS) $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	@rm -f $@ $(FLAT_OUT)/loop_report.txt
	@$(call flat_sta,loop,func,slow,$(TOP_FUNC_SDC),$(FLAT_OUT)/loop_report.log,$(TILE_SPEF),\
	  FLAT_REPORT=$(FLAT_OUT)/loop_report.txt FLAT_TABLE=$@ FLAT_LOOP_BLOCKS='$(FLAT_LOOP_BLOCKS)' \
	  FLAT_MAXIMUM_REGISTER=$(FLAT_MAXIMUM_REGISTER)) \
	  || { tail -n 30 $(FLAT_OUT)/loop_report.log; rm -f $@; exit 1; }
	@grep '^PASS' $(FLAT_OUT)/loop_report.log

loop-report: $(FLAT_OUT)/loop_report.rst

# BAD INPUTS
# Each run must fail, and on the named check. The unannotated parasitics keep the tile's header, names, ports and
# first net only, since OpenSTA reads no SPEF without a net.
FLAT_BAD := $(FLAT_OUT)/bad

# $(call flat_bad,NAME,SCRIPT,SDC FILES,TILE PARASITICS,EXPECTED FAILURE)
define flat_bad
	@mkdir -p $(FLAT_BAD)
	@if $(call flat_sta,$(2),func,slow,$(3),$(FLAT_BAD)/$(1).log,$(4),\
	  FLAT_REPORT=$(FLAT_BAD)/$(1).rpt FLAT_FIGURES=$(FLAT_BAD)/$(1).figures FLAT_TABLE=$(FLAT_BAD)/$(1).rst \
	  FLAT_LOOP_BLOCKS='$(FLAT_LOOP_BLOCKS)' FLAT_MAXIMUM_REGISTER=$(FLAT_MAXIMUM_REGISTER)); then \
	  echo "$(1): the run passed"; exit 1; \
	fi
	@grep -F 'FAIL $(5)' $(FLAT_BAD)/$(1).log | sed 's/^/$(1): /' | grep . \
	  || { echo "$(1): no 'FAIL $(5)' in $(FLAT_BAD)/$(1).log"; tail -n 20 $(FLAT_BAD)/$(1).log; exit 1; }
endef

.PHONY: check-flat-bad-missing-spef check-flat-bad-unannotated-spef check-flat-bad-loop check-flat-bad-maximum \
  check-flat-bad-slack
check-flat-fails: check-flat-bad-missing-spef check-flat-bad-unannotated-spef check-flat-bad-loop check-flat-bad-maximum \
  check-flat-bad-slack

check-flat-bad-missing-spef: $(TOP_NETLIST)
	@rm -f $(FLAT_BAD)/missing.spef
	$(call flat_bad,missing-spef,timing,$(TOP_FUNC_SDC),$(FLAT_BAD)/missing.spef,tile parasitics:)

check-flat-bad-unannotated-spef: $(TOP_NETLIST) $(TILE_SPEF)
	@mkdir -p $(FLAT_BAD)
	awk '/^\*D_NET/ { nets++ } nets < 2' $(TILE_SPEF) > $(FLAT_BAD)/unannotated.spef
	$(call flat_bad,unannotated-spef,timing,$(TOP_FUNC_SDC),$(FLAT_BAD)/unannotated.spef,parasitics:)

check-flat-bad-loop: $(TOP_NETLIST) $(TILE_SPEF)
	$(call flat_bad,loop,loop,$(TOP_FUNC_SDC) checks/flat/bad/loop_false_path.sdc,$(TILE_SPEF),loop: no shift-and-add path in g_tile[5].u_tile)

check-flat-bad-maximum: $(TOP_NETLIST) $(TILE_SPEF)
	$(call flat_bad,maximum,loop,$(TOP_FUNC_SDC) checks/flat/bad/maximum_false_path.sdc,$(TILE_SPEF),loop: no running-maximum path in g_tile[2].u_tile)

check-flat-bad-slack: $(TOP_NETLIST) $(TILE_SPEF)
	$(call flat_bad,slack,loop,$(TOP_FUNC_SDC) checks/flat/bad/loop_uncertainty.sdc,$(TILE_SPEF),loop: setup missed on)
