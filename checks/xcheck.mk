XCHECK_BUILD := build/xcheck
XCHECK_BAD := $(XCHECK_BUILD)/bad

.PHONY: check-xcheck check-xcheck-fails

check-xcheck:
	FLOW_HOME=$(FLOW_HOME) checks/xcheck/run.sh $(XCHECK_BUILD)/rtl

# BAD INPUT
# The head register behind res_valid loses its reset, so res_valid must be seen unknown after
# reset. The patched file exists only under the build folder.
check-xcheck-fails:
	@mkdir -p $(XCHECK_BAD)
	@sed "/^ *head_valid <= 1'b0;/d" rtl/ctc_result_path.sv > $(XCHECK_BAD)/ctc_result_path.sv
	@test "$$(diff rtl/ctc_result_path.sv $(XCHECK_BAD)/ctc_result_path.sv | grep -c '^<')" = 1 \
	  || { echo "xcheck-fails: no single reset of head_valid in rtl/ctc_result_path.sv"; exit 1; }
	@if FLOW_HOME=$(FLOW_HOME) checks/xcheck/run.sh $(XCHECK_BAD)/run \
	  rtl/ctc_result_path.sv=$(XCHECK_BAD)/ctc_result_path.sv > $(XCHECK_BAD)/run.log 2>&1; then \
	  cat $(XCHECK_BAD)/run.log; echo "xcheck-fails: the check passed on res_valid without reset"; exit 1; \
	fi
	@grep '^FAIL res_valid unknown' $(XCHECK_BAD)/run.log \
	  || { cat $(XCHECK_BAD)/run.log; echo "xcheck-fails: the check failed, but not on res_valid"; exit 1; }
	@echo "xcheck-fails: res_valid without reset was caught"

# NETLIST MODE
# The top is synthesized as the flow synthesizes it, with its configuration and flow/scripts/synth.tcl, into a
# work area of its own. XCHECK_NETLIST names a netlist of the top to check instead, such as the one that
# make top-synth writes.
XCHECK_NETLIST_BUILD := build/xcheck_netlist
XCHECK_NETLIST ?=
XCHECK_SYNTH_NETLIST = $(XCHECK_NETLIST_BUILD)/$(1)/results/asap7/ctc_top/base/1_2_yosys.v
XCHECK_TOP_NETLIST = $(or $(XCHECK_NETLIST),$(call XCHECK_SYNTH_NETLIST,top))

# $(call xcheck_synth,WORK AREA,MORE SETTINGS)
define xcheck_synth
@mkdir -p $(XCHECK_NETLIST_BUILD)/$(1)
@rm -f $(XCHECK_NETLIST_BUILD)/$(1)/results/asap7/ctc_top/base/1_*
@echo "xcheck-netlist: synthesizing ctc_top in $(XCHECK_NETLIST_BUILD)/$(1)"
@MAKEFLAGS= $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ctc_top/config.mk \
  WORK_HOME=$(CURDIR)/$(XCHECK_NETLIST_BUILD)/$(1) NUM_CORES=3 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2) \
  do-yosys-canonicalize do-yosys > $(XCHECK_NETLIST_BUILD)/$(1)/synth.log 2>&1 \
  || { tail -n 20 $(XCHECK_NETLIST_BUILD)/$(1)/synth.log; echo "FAIL xcheck: synthesis of ctc_top failed, see $(XCHECK_NETLIST_BUILD)/$(1)/synth.log"; exit 1; }
endef

.PHONY: check-xcheck-netlist check-xcheck-netlist-fails-flag

check-xcheck-netlist:
	$(if $(XCHECK_NETLIST),,$(call xcheck_synth,top))
	FLOW_HOME=$(FLOW_HOME) checks/xcheck/run.sh --netlist $(XCHECK_TOP_NETLIST) $(XCHECK_NETLIST_BUILD)/run

# BAD INPUT
# The flag towards cfg_clk loses its reset in the netlist that check-xcheck-netlist checked: its flop takes its
# own output, so it toggles from its power-up value and stays unknown.
XCHECK_FLAG_BAD := $(XCHECK_NETLIST_BUILD)/flag

check-xcheck-netlist-fails-flag:
	@mkdir -p $(XCHECK_FLAG_BAD)
	@test -f $(XCHECK_TOP_NETLIST) || { echo "FAIL xcheck: missing $(XCHECK_TOP_NETLIST), run make check-xcheck-netlist first"; exit 1; }
	@awk '/^ *DFFHQNx[0-9]_ASAP7_75t_L +reset_flag_reg +\(/ { inside = 1 } \
	  inside && /\.QN\(/ { output = $$0; sub(/.*\.QN\(/, "", output); sub(/\).*/, "", output) } \
	  inside && /;/ { inside = 0 } END { if (output == "") exit 1; print output }' $(XCHECK_TOP_NETLIST) \
	  > $(XCHECK_FLAG_BAD)/output.txt || { echo "xcheck-netlist-fails-flag: no reset_flag_reg in $(XCHECK_TOP_NETLIST)"; exit 1; }
	@awk -v output="$$(cat $(XCHECK_FLAG_BAD)/output.txt)" '/^ *DFFHQNx[0-9]_ASAP7_75t_L +reset_flag_reg +\(/ { inside = 1 } \
	  inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" output ")"); changed = 1 } inside && /;/ { inside = 0 } { print } \
	  END { exit !changed }' $(XCHECK_TOP_NETLIST) > $(XCHECK_FLAG_BAD)/ctc_top.v \
	  || { echo "xcheck-netlist-fails-flag: no D pin on reset_flag_reg in $(XCHECK_TOP_NETLIST)"; exit 1; }
	@if FLOW_HOME=$(FLOW_HOME) checks/xcheck/run.sh --netlist $(XCHECK_FLAG_BAD)/ctc_top.v $(XCHECK_FLAG_BAD)/run \
	  > $(XCHECK_FLAG_BAD)/run.log 2>&1; then \
	  cat $(XCHECK_FLAG_BAD)/run.log; echo "xcheck-netlist-fails-flag: the check passed with the flag's reset removed"; exit 1; \
	fi
	@grep -E '^FAIL (ld_ready|csr_ack) unknown' $(XCHECK_FLAG_BAD)/run.log
	@grep -q '^FAIL ld_ready unknown' $(XCHECK_FLAG_BAD)/run.log && grep -q '^FAIL csr_ack unknown' $(XCHECK_FLAG_BAD)/run.log \
	  || { cat $(XCHECK_FLAG_BAD)/run.log; echo "xcheck-netlist-fails-flag: the check failed, but not on ld_ready and csr_ack"; exit 1; }
	@echo "xcheck-netlist-fails-flag: the flag without reset was caught"

# GENERIC NETLIST MODE
# The top is synthesized by yosys to its own cells, with no kit mapping, so that the four-state run sees
# the unknowns that the RTL's gates would pass and not the masking of one mapping's cells.
XCHECK_GENERIC_BUILD := build/xcheck_generic
XCHECK_GENERIC_BEFORE := $(XCHECK_GENERIC_BUILD)/before
XCHECK_BEFORE := f498812

.PHONY: check-xcheck-generic check-xcheck-generic-fails

check-xcheck-generic:
	FLOW_HOME=$(FLOW_HOME) checks/xcheck/run.sh --generic $(XCHECK_GENERIC_BUILD)/top

# BAD INPUT
# The generic netlist of the RTL of f498812 must show ld_ready and csr_ack unknown after reset, since its reset
# stretch state has no reset and only the RTL's case default resolved it.
check-xcheck-generic-fails:
	@rm -rf $(XCHECK_GENERIC_BEFORE)
	@mkdir -p $(XCHECK_GENERIC_BEFORE)
	@set -o pipefail; git -C $(CURDIR) archive $(XCHECK_BEFORE) rtl | tar -x -C $(XCHECK_GENERIC_BEFORE)
	@if FLOW_HOME=$(FLOW_HOME) checks/xcheck/run.sh --generic --rtl $(XCHECK_GENERIC_BEFORE)/rtl $(XCHECK_GENERIC_BEFORE)/run \
	  > $(XCHECK_GENERIC_BEFORE)/run.log 2>&1; then \
	  cat $(XCHECK_GENERIC_BEFORE)/run.log; echo "xcheck-generic-fails: the check passed on the generic netlist of $(XCHECK_BEFORE)"; exit 1; \
	fi
	@grep -E '^FAIL (ld_ready|csr_ack) unknown' $(XCHECK_GENERIC_BEFORE)/run.log
	@grep -q '^FAIL ld_ready unknown' $(XCHECK_GENERIC_BEFORE)/run.log \
	  && grep -q '^FAIL csr_ack unknown' $(XCHECK_GENERIC_BEFORE)/run.log \
	  || { cat $(XCHECK_GENERIC_BEFORE)/run.log; echo "xcheck-generic-fails: the check failed, but not on ld_ready and csr_ack"; exit 1; }
	@echo "xcheck-generic-fails: the unknown reset stretch of $(XCHECK_BEFORE) was caught"
