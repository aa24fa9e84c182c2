# =============================================================================
# sim.mk
# Testbench runs in the simulator
# =============================================================================

PDK_ROOT ?= /opt/pdk

export PDK_ROOT

BENCH_TOP    ?= pcmrx_tb
BENCH_JOBS   ?= 4
BENCH_PERIOD ?= 8.333
BENCH_STATES ?= 4
BENCH_PORTS  := workload limits bits6 rst_n rst_core rst_tdm host_idle alarms ring enable_midframe mbist

# The SRAM pin probes look past the chip's ports, so sign-off's main bench
# runs without them and its extra bench with them. BENCH_PROBES=0 builds the
# main bench; the default runs every run with the probes.
BENCH_PROBES ?= 1
ifeq ($(BENCH_PROBES),1)
BENCH_DIR    ?= $(BUILD)/bench
BENCH_RUNS   ?= $(BENCH_PORTS) mbist_fault
BENCH_FILES  := tb/pcmrx_tb_pkg.sv tb/macro_probe.sv tb/read_gate_probe.sv tb/ring_host.sv tb/tdm_highway.sv \
                tb/pcmrx_tb.sv tb/probe_binds.sv
BENCH_ARGS   := +probes
else
BENCH_DIR    ?= $(BUILD)/bench_ports
BENCH_RUNS   ?= $(BENCH_PORTS)
BENCH_FILES  := tb/pcmrx_tb_pkg.sv tb/ring_host.sv tb/tdm_highway.sv tb/pcmrx_tb.sv
BENCH_ARGS   :=
endif

BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/pcmrx_pkg.sv $(filter-out rtl/pcmrx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# -----------------------------------------------------------------------------
# Kit models
# -----------------------------------------------------------------------------
BENCH_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_PADS   := $(BENCH_DIR)/pads.v
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(BENCH_PADS)

# The kit's Verilog pad models declare pad as inout, which the two-state
# build refuses on an input port, so the pad models come from Liberty.
$(BENCH_PADS): $(BENCH_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
	mkdir -p $(BENCH_DIR)
	yosys -q -p "read_liberty $<; write_verilog -noattr $@"

$(BENCH_DIR)/files.f: $(BENCH_PADS) tools/sim.mk
	printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------
# Two states, through the Verilator-compatible build with the options that
# sign-off's bench check passes to Verilator
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench

$(BENCH_PROGRAM): $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_FILES)
	rm -rf $(BENCH_DIR)/obj
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench -j $(BENCH_JOBS) \
	    -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -E '%Error|error:' $(BENCH_DIR)/build.log | head -20; exit 1; }

ifeq ($(BENCH_STATES),2)
BENCH_NEEDS   := $(BENCH_PROGRAM)
BENCH_COMMAND  = $(BENCH_PROGRAM)
else
BENCH_NEEDS   := $(BENCH_DIR)/files.f
BENCH_COMMAND  = poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --cache $(BENCH_DIR)/cache --threads 1
endif

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# A run passes when the last line that the bench prints is BENCH PASS and no
# BENCH FAIL came before, as sign-off judges it. Each run leaves its log and a
# result line.
.PHONY: bench bench-run bench-runs bench-summary bench-clean

bench: $(BENCH_NEEDS)
	rm -f $(BENCH_DIR)/run.*.result
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(BENCH_JOBS) bench-runs
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-summary

bench-run: $(BENCH_NEEDS)
	@test -n "$(TEST)" || { echo "bench-run: name the run, e.g. TEST=workload"; exit 1; }
	rm -f $(BENCH_DIR)/run.$(TEST).result
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(BENCH_DIR)/run.$(TEST).result BENCH_RUNS=$(TEST)
	@tail -5 $(BENCH_DIR)/run.$(TEST).log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-summary BENCH_RUNS=$(TEST)

bench-runs: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).result)

$(BENCH_DIR)/run.%.result:
	@start=$$(date +%s.%N); \
	$(BENCH_COMMAND) +test=$* $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/run.$*.log 2>&1; \
	code=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -vE '^(- |FIGURE |[[:space:]]*$$)' $(BENCH_DIR)/run.$*.log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/run.$*.log && [ $$code -eq 0 ]; then \
	    verdict=PASS; else verdict=FAIL; fi; \
	printf '%-16s %-5s %7.1f\n' $* $$verdict $$seconds > $@; \
	echo "bench: $* $$verdict ($$seconds s)"

bench-summary:
	@printf '%-16s %-5s %7s\n' run result seconds
	@cat $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).result)
	@grep -h '^FIGURE' $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).log) || true
	@! grep -q FAIL $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run.$(run).result)

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/cache $(BENCH_DIR)/run.*
