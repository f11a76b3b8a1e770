# CLOSURE REPORTS
# Hold buffers by class, and the clock pins' spread and slew, of one stage of a top flow variant:
# make closure-report-top CLOSURE_VARIANT=base CLOSURE_STAGE=4_cts (or 5_1_grt, 6_final)
CLOSURE_VARIANT ?= base
CLOSURE_STAGE ?= 4_cts
CLOSURE_OUTPUT := build/closure/$(CLOSURE_VARIANT)_$(CLOSURE_STAGE)

.PHONY: closure-report-top
closure-report-top:
	mkdir -p $(CLOSURE_OUTPUT)
	HOLD_DB=$(TOP_RESULTS)/$(CLOSURE_VARIANT)/$(CLOSURE_STAGE).odb openroad -no_init -exit -threads 1 \
	  checks/closure/hold_classes.tcl > $(CLOSURE_OUTPUT)/hold.log 2>&1
	grep -E '^(hold_buffers|class) ' $(CLOSURE_OUTPUT)/hold.log
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ctc_top/config.mk \
	  FLOW_VARIANT=$(CLOSURE_VARIANT) WORK_HOME=$(CURDIR)/build/ctc_top NUM_CORES=2 DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  run RUN_SCRIPT=$(CURDIR)/checks/closure/clock_sinks.tcl RUN_LOG_NAME_STEM=closure_$(CLOSURE_STAGE) \
	  CLOSURE_STAGE=$(CLOSURE_STAGE) CLOSURE_OUT=$(CURDIR)/$(CLOSURE_OUTPUT)/clock_sinks.txt > $(CLOSURE_OUTPUT)/clock.log 2>&1
	$(PYTHON) checks/closure/clock_sinks.py $(CLOSURE_OUTPUT)/clock_sinks.txt
