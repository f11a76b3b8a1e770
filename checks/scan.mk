FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SCAN_BUILD := build/scan

# Final netlists of each level, which other netlists may replace
SCAN_TILE_NETLIST ?= build/ctc_tile/results/asap7/ctc_tile/base/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
SCAN_MAX_FLOPS ?= 500
SCAN_SYNC_FIRST ?= *.meta_reg
SCAN_JOBS ?= 4
SCAN_TIMEOUT ?= 900

scan_check = $(PYTHON) checks/scan/scan_check.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
  --model checks/scan/sram_models.v --max-flops $(SCAN_MAX_FLOPS) --sync-first '$(SCAN_SYNC_FIRST)' \
  --jobs $(SCAN_JOBS) --timeout $(SCAN_TIMEOUT)

.PHONY: check-scan-tile check-scan-top check-scan-fails check-scan-fails-chain check-scan-fails-gate scan-netlist

check-scan-tile:
	@mkdir -p $(SCAN_BUILD)
	@set -o pipefail; $(scan_check) --design ctc_tile --netlist $(SCAN_TILE_NETLIST) --work $(SCAN_BUILD)/ctc_tile \
	  | tee $(SCAN_BUILD)/ctc_tile.log

check-scan-top:
	@mkdir -p $(SCAN_BUILD)
	@set -o pipefail; $(scan_check) --design ctc_top --netlist $(SCAN_TOP_NETLIST) --block ctc_tile=$(SCAN_TILE_NETLIST) \
	  --work $(SCAN_BUILD)/ctc_top | tee $(SCAN_BUILD)/ctc_top.log

# NETLIST FROM A DATABASE
# Before a level has its final netlist, one can be written from any of its databases and checked in its place.
SCAN_ODB ?= build/ctc_top/results/asap7/ctc_top/base/3_place.odb
SCAN_ODB_NETLIST ?= $(SCAN_BUILD)/ctc_top_placed.v

scan-netlist:
	@mkdir -p $(dir $(SCAN_ODB_NETLIST))
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_ODB_NETLIST) openroad -exit -no_init -no_splash -threads 4 \
	  checks/scan/write_netlist.tcl > $(SCAN_ODB_NETLIST).log 2>&1 || { cat $(SCAN_ODB_NETLIST).log; exit 1; }

# BAD INPUTS
# checks/scan/break_netlist.py changes one thing in a copy of the tile netlist. The check must then exit with 1
# and print the expected failure.
# $(call scan_bad,NAME,CHANGE,EXPECTED FAILURE LINE)
define scan_bad
@mkdir -p $(SCAN_BUILD)/bad
@$(PYTHON) checks/scan/break_netlist.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
  --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_BUILD)/bad/$(1).v $(2)
@$(scan_check) --design ctc_tile --netlist $(SCAN_BUILD)/bad/$(1).v --work $(SCAN_BUILD)/bad/$(1) \
  > $(SCAN_BUILD)/bad/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 1 ]; then echo "$(1): the check exited with $$status, see $(SCAN_BUILD)/bad/$(1).log"; exit 1; fi
@grep -E '$(3)' $(SCAN_BUILD)/bad/$(1).log | sed 's/^/$(1): /' | grep . \
  || { echo "$(1): no line matching '$(3)' in $(SCAN_BUILD)/bad/$(1).log"; exit 1; }
endef

check-scan-fails: check-scan-fails-chain check-scan-fails-gate

check-scan-fails-chain:
	$(call scan_bad,broken_chain,--break-chain 3,^FAIL chain 3: .*broken after)

check-scan-fails-gate:
	$(call scan_bad,closed_gate,--close-gate u_clock_gate.u_icg,^FAIL chain [0-9]+: .*shift mismatch)
