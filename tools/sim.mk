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

$(BENCH_DIR)/files.f: $(BENCH_PADS) tools/sim.mk design.json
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

# =============================================================================
# Final netlist with sign-off delays
# =============================================================================
GATES_DIR     ?= $(BUILD)/gates
GATES_NETLIST ?= $(BUILD)/pnr/final.v
GATES_CORNER  ?= slow_1p08V_125C
GATES_PARASITICS ?= $(BUILD)/signoff/parasitics
GATES_SPEF    ?= $(GATES_PARASITICS)/parasitics/$(GATES_CORNER).spef
GATES_SDF     ?= $(GATES_DIR)/final_slow.sdf
GATES_SDF_RUN := $(GATES_DIR)/final_slow_func.sdf
GATES_THREADS ?= 4
GATES_FAULT_MACRO ?= 11
GATES_MACROS  := 14

# March C- with two backgrounds: five write and five read passes over 512
# words each, and twice that in mbist_fault, which starts MBIST again
# without the fault
GATES_BIST_ACCESSES_mbist       := 5120
GATES_BIST_ACCESSES_mbist_fault := 10240
GATES_FILES   := $(filter-out $(BENCH_PADS),$(BENCH_MODELS)) $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 tb/bondpad_70x70.sv $(GATES_NETLIST) $(BENCH_FILES) tb/bist_port_monitor.sv \
                 tb/reset_release_monitor.sv
STA           ?= sta

export PLATFORM_DIR

.PHONY: gates-run gates-mbist gates-clean

# -----------------------------------------------------------------------------
# Parasitics and SDF
# -----------------------------------------------------------------------------
# The parasitics are the sign-off extraction's, from its own run folder.
$(GATES_SPEF):
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(GATES_PARASITICS) -D build=$(BUILD) -j $(GATES_THREADS) \
	    > $(GATES_DIR).parasitics.log 2>&1 || { tail -5 $(GATES_DIR).parasitics.log; exit 1; }
	@test -s $@ || { echo "gates: sign-off wrote no $@, see $(GATES_DIR).parasitics.log"; exit 1; }

# Drivers that the extraction leaves out: input ports, pad pins on the bond
# pad nets and the open outputs of spare cells
GATES_UNANNOTATED := ^ *([a-z_]+(\[[0-9]+\])?|.*u_pad_[a-z_]+/pad|u_spare_[a-z]+_[0-9]+_[a-z0-9]+_[0-9]+_[0-9]+/[A-Z]+) *$$

# OpenSTA writes the SDF, because it is the sign-off timer: laypnr's
# write_sdf gave clock buffers up to 0.16 ns less on the same parasitics.
$(GATES_SDF): $(GATES_NETLIST) $(GATES_SPEF) flow/write_sdf.tcl flow/settings.tcl
	@mkdir -p $(GATES_DIR)
	@SDF_NETLIST=$(GATES_NETLIST) SDF_SPEF=$(GATES_SPEF) SDF_OUTPUT=$@.new \
	    $(STA) -no_init -exit -threads $(GATES_THREADS) flow/write_sdf.tcl > $(GATES_DIR)/sdf.log 2>&1 \
	    || { tail -5 $(GATES_DIR)/sdf.log; echo "gates: SDF FAILED, see $(GATES_DIR)/sdf.log"; exit 1; }
	@awk '/partially unannotated/ { listing = 0; next } /unannotated drivers/ { listing = 1; next } listing' \
	    $(GATES_DIR)/sdf.log > $(GATES_DIR)/sdf.unannotated.txt
	@sed -n 's/^sdf: driver without loads \(.*\)$$/\1/p' $(GATES_DIR)/sdf.log > $(GATES_DIR)/sdf.no_loads.txt
	@grep -vE '$(GATES_UNANNOTATED)' $(GATES_DIR)/sdf.unannotated.txt | awk 'NR == FNR { open[$$1] = 1; next } \
	    !($$1 in open)' $(GATES_DIR)/sdf.no_loads.txt - > $(GATES_DIR)/sdf.unexpected.txt; \
	if [ -s $(GATES_DIR)/sdf.unexpected.txt ] || ! grep -q 'unannotated drivers' $(GATES_DIR)/sdf.log; then \
	    head -5 $(GATES_DIR)/sdf.unexpected.txt; \
	    echo "gates: SDF FAILED, drivers without parasitics, see $(GATES_DIR)/sdf.unexpected.txt"; exit 1; \
	fi
	@echo "gates: $$(wc -l < $(GATES_DIR)/sdf.unannotated.txt) drivers without parasitics, all ports, pads, spare cells" \
	    "or drivers without loads ($$(wc -l < $(GATES_DIR)/sdf.no_loads.txt))"
	@test -s $@.new && mv $@.new $@
	@echo "gates: $@ from $(GATES_SPEF)"

# The runs keep scan_en at 0, where SCD is unused. The cell models check
# SCD setup and hold whatever SCE holds, and chains link flip-flops of
# different clocks, so those checks would fire on every edge of a chain
# neighbour in another domain. The SDF of the runs leaves them out.
GATES_SCD_CHECKS := ^ *\((SETUP|HOLD) \((posedge|negedge) SCD\)

$(GATES_SDF_RUN): $(GATES_SDF)
	@grep -vE '$(GATES_SCD_CHECKS)' $< > $@.new || { echo "gates: SDF filter FAILED"; exit 1; }
	@echo "gates: $$(grep -cE '$(GATES_SCD_CHECKS)' $<) SCD checks left out of $@"
	@mv $@.new $@

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# The SDF is annotated at the chip instance of the bench, with the macros
# timed at their pins. Timing checks report only, into tchk.TEST.txt, and a
# violation after the release of rst_n fails the run unless it lies on the
# first stage of a synchronizer, which samples an unrelated clock by design,
# or on the second stage of a reset synchronizer, whose reset is released
# at any phase of its clock.
GATES_SYNC_STAGES := \.stage1_q\$$|reset_sync\.stage2_q\$$

# The clock tree puts the macro clocks 2 to 3.5 ns after the bench's clk
# edge, and the macro pins later still, so the probes' pin checks, which
# sample at the falling edge of clk, would judge a mix of two cycles. +timed
# leaves them out. Only mbist_fault gets +probes, for its planted fault.
GATES_PROBE_RUNS := mbist_fault
GATES_ARGS        = +timed $(if $(filter $(TEST),$(GATES_PROBE_RUNS)),+probes)

$(GATES_DIR)/files.f: tools/sim.mk $(GATES_NETLIST)
	@mkdir -p $(GATES_DIR)
	printf '%s\n' +define+FUNCTIONAL $(GATES_FILES) > $@

gates-run: $(GATES_DIR)/files.f $(GATES_SDF_RUN)
	@test -n "$(TEST)" || { echo "gates-run: name the run, e.g. TEST=mbist"; exit 1; }
	@echo "gates: $(TEST) on $(GATES_NETLIST) with $(GATES_SDF_RUN)"
	@rm -f $(GATES_DIR)/run.$(TEST).result
	@start=$$(date +%s.%N); \
	poppy sim -f $(GATES_DIR)/files.f --top $(BENCH_TOP) --cache $(GATES_DIR)/cache --threads $(GATES_THREADS) \
	    -sdf max:$(BENCH_TOP).dut=$(GATES_SDF_RUN) -tchk_report $(GATES_DIR)/tchk.$(TEST).txt \
	    +test=$(TEST) +period_ns=$(BENCH_PERIOD) +fault_macro=$(GATES_FAULT_MACRO) $(GATES_ARGS) \
	    > $(GATES_DIR)/run.$(TEST).log 2>&1; \
	code=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.0f\", $$(date +%s.%N) - $$start }"); \
	python3 tools/gates_verdict.py --test $(TEST) --log $(GATES_DIR)/run.$(TEST).log \
	    --tchk $(GATES_DIR)/tchk.$(TEST).txt --macros $(GATES_MACROS) --accesses $(or $(GATES_BIST_ACCESSES_$(TEST)),0) \
	    --sync '$(GATES_SYNC_STAGES)' --exit $$code --seconds $$seconds \
	    | tee $(GATES_DIR)/run.$(TEST).result; \
	grep -q '^gates: PASS' $(GATES_DIR)/run.$(TEST).result

gates-mbist:
	@status=0; \
	for run in mbist mbist_fault; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gates-run TEST=$$run || status=1; \
	done; \
	exit $$status

gates-clean:
	rm -rf $(GATES_DIR)
