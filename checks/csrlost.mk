# REGISTER PORT ACROSS A CLK RESET
# Event-driven gate-level simulation (Icarus, the kit's cell models) of the top's final netlist in the cases of the
# interface in which an access is lost to a reset of the clk domain. It stands in for sign-off's gate simulation
# of test reset_clk on the final netlist, whose simulator takes csr_req a cfg_clk cycle late there (runs/top_eco.rst).
CSRLOST_BUILD := build/csrlost
CSRLOST_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
CSRLOST_TILE_NETLIST ?= build/ctc_tile/results/asap7/ctc_tile/base/6_final.v

csr_lost = $(PYTHON) checks/csrlost/csr_lost.py --netlist $(1) --block $(CSRLOST_TILE_NETLIST) \
  --model checks/scan/sram_models.v --work $(2)

.PHONY: check-csr-lost check-csr-lost-fails

check-csr-lost:
	@mkdir -p $(CSRLOST_BUILD)
	@set -o pipefail; $(call csr_lost,$(CSRLOST_TOP_NETLIST),$(CSRLOST_BUILD)/final) | tee $(CSRLOST_BUILD)/final.log

# Bad input: the same netlist with the D pin of request_lost_reg tied low, so that no access is ever marked lost.
check-csr-lost-fails:
	@mkdir -p $(CSRLOST_BUILD)/bad
	@awk '/ request_lost_reg \(/ { inside = 1 } inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); changed = 1 } \
	  inside && /;/ { inside = 0 } { print } END { exit !changed }' $(CSRLOST_TOP_NETLIST) > $(CSRLOST_BUILD)/bad/ctc_top.v \
	  || { echo "check-csr-lost-fails: no request_lost_reg D pin in $(CSRLOST_TOP_NETLIST)"; exit 1; }
	@if $(call csr_lost,$(CSRLOST_BUILD)/bad/ctc_top.v,$(CSRLOST_BUILD)/bad/run) > $(CSRLOST_BUILD)/bad/run.log 2>&1; then \
	  cat $(CSRLOST_BUILD)/bad/run.log; echo "check-csr-lost-fails: the check passed with request_lost tied low"; exit 1; fi
	@grep -q '^FAIL write_lost:' $(CSRLOST_BUILD)/bad/run.log \
	  || { cat $(CSRLOST_BUILD)/bad/run.log; echo "check-csr-lost-fails: the check failed, but not on write_lost"; exit 1; }
	@grep '^FAIL' $(CSRLOST_BUILD)/bad/run.log
	@echo "check-csr-lost-fails: request_lost tied low was caught"
