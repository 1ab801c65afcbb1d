# -----------------------------------------------------------------------------
# ingress_trace.mk    Workload run with the ingress stall probe
# -----------------------------------------------------------------------------

# Run from the repository root: make -f scripts/ingress_trace.mk
# The testbench is compiled as it is, with the probe bound into the block.

include tools/checks_tools.mk

PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
TRACE_BUILD ?= build/trace
TRACE_ARGS  ?= +test=workload +period_ns=0.943396

DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))
GATE_MODEL   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PROBE_FILES  := tb/probes/ingress_stall_probe.sv

.PHONY: trace-ingress
.DEFAULT_GOAL := trace-ingress

# Fails unless the bench passes and the probe prints its whole table
trace-ingress:
	@mkdir -p $(TRACE_BUILD)
	$(SIMULATE_4STATE) --top rance_rwe_tb $(MACRO_MODELS) $(GATE_MODEL) $(DESIGN_FILES) $(BENCH_FILES) \
	    $(PROBE_FILES) $(TRACE_ARGS) > $(TRACE_BUILD)/workload.log 2>&1 || \
	    { tail -20 $(TRACE_BUILD)/workload.log; echo "trace-ingress: FAIL, simulation"; exit 1; }
	@grep -E '^(FIGURE ingress|BENCH|PROBE)' $(TRACE_BUILD)/workload.log
	@grep -q '^BENCH PASS' $(TRACE_BUILD)/workload.log || { echo "trace-ingress: FAIL, no bench pass"; exit 1; }
	@test "$$(grep -c '^PROBE ' $(TRACE_BUILD)/workload.log)" -eq 22 || { echo "trace-ingress: FAIL, probe table incomplete"; exit 1; }
	@echo "trace-ingress: done, log in $(TRACE_BUILD)/workload.log"
