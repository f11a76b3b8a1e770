FLOW_HOME ?= /opt/orfs/flow
ASSERTIONS_BUILD := build/assertions

.PHONY: check-assertions check-assertions-fails

# BOUND ASSERTIONS
# The bench's runs with tb/ctc_bind_assertions.sv bound into the RTL. Sign-off's bench never reads that file.
check-assertions:
	FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON) checks/assertions/run.sh $(ASSERTIONS_BUILD)/rtl rtl

# BAD INPUT
# Each patch in checks/assertions/mutants is applied to a copy of rtl/ under the build folder, and the runs
# must fail on the assertion that the patch names.
check-assertions-fails:
	FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON) checks/assertions/fails.sh $(ASSERTIONS_BUILD)/fails
