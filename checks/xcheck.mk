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
