FLOW_HOME ?= /opt/orfs/flow
POWERUP_BUILD := build/powerup
POWERUP_BEFORE := $(POWERUP_BUILD)/before
POWERUP_FAULTY := f498812
powerup_run = FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON) checks/powerup/run.sh

.PHONY: check-power-up check-power-up-fails

# POWER-UP RUNS
# The bench's two power-up runs from random flop values over many seeds, since a fault of the reset stretch shows
# only from some starts.
check-power-up:
	$(powerup_run) $(POWERUP_BUILD)/rtl rtl

# BAD INPUT
# The RTL of commit f498812, whose clk domain can leave reset on its power-up contents. Both runs must fail on
# ld_ready, and no run may fail for want of a verdict.
check-power-up-fails:
	@rm -rf $(POWERUP_BEFORE)
	@mkdir -p $(POWERUP_BEFORE)
	@git archive $(POWERUP_FAULTY) rtl designs | tar -x -C $(POWERUP_BEFORE) \
	  || { echo "check-power-up-fails: cannot extract the RTL of $(POWERUP_FAULTY)"; exit 1; }
	@if $(powerup_run) $(POWERUP_BEFORE)/run $(POWERUP_BEFORE)/rtl $(POWERUP_BEFORE)/designs/ctc_top.json \
	  > $(POWERUP_BEFORE)/run.log 2>&1; then \
	  cat $(POWERUP_BEFORE)/run.log; echo "check-power-up-fails: the check passed on the RTL of $(POWERUP_FAULTY)"; exit 1; \
	fi
	@grep -q '^built in' $(POWERUP_BEFORE)/run.log \
	  || { cat $(POWERUP_BEFORE)/run.log; echo "check-power-up-fails: the bench was not built"; exit 1; }
	@! grep -E '^FAIL .*: (timed out|simulator error|exit status|no verdict|no result)' $(POWERUP_BEFORE)/run.log \
	  || { echo "check-power-up-fails: runs stopped without a verdict"; exit 1; }
	@for test in power_up_running power_up_cfg_idle; do \
	  grep -q "^FAIL $$test seed .*: ld_ready high at power-up" $(POWERUP_BEFORE)/run.log \
	    || { cat $(POWERUP_BEFORE)/run.log; echo "check-power-up-fails: no $$test run failed on ld_ready"; exit 1; }; \
	done
	@grep -E '^FAIL|^    |seeds passed' $(POWERUP_BEFORE)/run.log
	@echo "check-power-up-fails: the RTL of $(POWERUP_FAULTY) was caught"
