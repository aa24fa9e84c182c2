# =============================================================================
# checks.mk
# Scan shift, reset and physical checks of the project
# =============================================================================

PDK_ROOT      ?= /opt/pdk
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD      ?= openroad

export PDK_ROOT PLATFORM_DIR

CHECK_DIR     ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_FRAMES  ?= 3
CHECK_SUMMARY ?= $(BUILD)/synth/reports/summary.txt

# The routed netlist and layout once they exist, the placed ones until then
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/pnr/final.v) $(BUILD)/pnr/4_place.v)
CHECK_DEF     ?= $(firstword $(wildcard $(BUILD)/pnr/final.def) $(BUILD)/pnr/4_place.def)

CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# -----------------------------------------------------------------------------
# Kit models
# -----------------------------------------------------------------------------
CHECK_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Flip-flops of every kind in a netlist, by their cell names. The spare
# groups' flip-flops have tied inputs and stand outside the chains.
CHECK_FLOP_CELLS  := ^\s*sg13g2_s?e?df[a-z]*_[0-9]+\s
CHECK_SPARE_FLOPS := ^\s*sg13g2_[a-z0-9_]+\s+u_spare_

CHECK_SIM = poppy sim --cache $(CHECK_DIR)/cache --threads $(CHECK_THREADS)

.PHONY: checks check-scan check-reset check-reset-rtl check-reset-netlist check-physical check-inputs

# All three run, and the target fails if any of them failed.
checks:
	@status=0; \
	for target in check-scan check-reset check-physical; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

check-inputs:
	@mkdir -p $(CHECK_DIR)
	@for file in $(CHECK_MODELS); do \
	    test -r $$file || { echo "checks: FAIL, kit model $$file missing"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Scan shift on the netlist
# -----------------------------------------------------------------------------
# test_mode and scan_en high, clk at 40 ns. The layout of the same stage
# gives each chain's flop count and falling-edge groups. The bench finds each
# chain by a marker, compares random data at every scan_out, and shows from
# the pins that every chain starts and ends on a rising-edge flop.
check-scan: check-inputs
	@test -s "$(CHECK_NETLIST)" || { echo "check-scan: FAIL, no netlist $(CHECK_NETLIST)"; exit 1; }
	@test -s "$(CHECK_DEF)" || { echo "check-scan: FAIL, no layout $(CHECK_DEF)"; exit 1; }
	@CHECK_DEF=$(CHECK_DEF) CHECK_SCAN_ARGS=$(CHECK_DIR)/scan_chains.args \
	    $(OPENROAD) -exit -no_init -no_splash scripts/scan_table.tcl > $(CHECK_DIR)/scan_table.log 2>&1 \
	    && grep -q '^scan table: [0-9]* flops' $(CHECK_DIR)/scan_table.log \
	    || { grep -E '^Error|^\[ERROR|^scan table' $(CHECK_DIR)/scan_table.log | head -10; \
	         echo "check-scan: FAIL, no chain table from $(CHECK_DEF), see $(CHECK_DIR)/scan_table.log"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) tb/bondpad_70x70.sv $(CHECK_NETLIST) tb/scan_shift_tb.sv \
	    > $(CHECK_DIR)/scan.f
	@flops=$$(grep -E '$(CHECK_FLOP_CELLS)' $(CHECK_NETLIST) | grep -cvE '$(CHECK_SPARE_FLOPS)'); \
	spares=$$(awk '/^[ \t]*sg13g2_df[a-z0-9_]*[ \t]+u_spare_/ { inside = 1; clock = "" } \
	    inside && match($$0, /\.CLK\([^)]*\)/) { clock = substr($$0, RSTART, RLENGTH) } \
	    inside && /;/ { if (clock != "" && clock !~ /_tie_/) used++; inside = 0 } END { print used + 0 }' $(CHECK_NETLIST)); \
	echo "check-scan: $$spares spare flip-flops in use, on a clock and outside the chains"; \
	start=$$(date +%s); \
	$(CHECK_SIM) -f $(CHECK_DIR)/scan.f --top scan_shift_tb -nospecify +flops=$$flops \
	    $$(cat $(CHECK_DIR)/scan_chains.args) > $(CHECK_DIR)/scan.log 2>&1; \
	status=$$?; \
	result=$$(grep -E '^scan: PASS' $(CHECK_DIR)/scan.log | sed 's/^scan: PASS, //'); \
	if [ $$status -eq 0 ] && [ -n "$$result" ]; then \
	    echo "check-scan: PASS, $$result, $$(( $$(date +%s) - start )) s ($(CHECK_NETLIST))"; \
	else \
	    grep -iE 'error|^scan: ' $(CHECK_DIR)/scan.log | head -20; \
	    echo "check-scan: FAIL on $(CHECK_NETLIST), see $(CHECK_DIR)/scan.log"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Control outputs after reset, four-state
# -----------------------------------------------------------------------------
check-reset: check-reset-rtl check-reset-netlist

# $(1) name, $(2) design files, $(3) simulator options
define check_reset_run
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(2) tb/reset_outputs_tb.sv > $(CHECK_DIR)/reset_$(1).f
	@$(CHECK_SIM) -f $(CHECK_DIR)/reset_$(1).f --top reset_outputs_tb $(3) +frames=$(CHECK_FRAMES) \
	    > $(CHECK_DIR)/reset_$(1).log 2>&1; \
	status=$$?; \
	result=$$(grep -E '^reset: PASS' $(CHECK_DIR)/reset_$(1).log | sed 's/^reset: PASS, //'); \
	if [ $$status -eq 0 ] && [ -n "$$result" ]; then \
	    echo "check-reset: PASS $(1), $$result"; \
	else \
	    grep -iE 'error|^reset: ' $(CHECK_DIR)/reset_$(1).log | head -12; \
	    echo "check-reset: FAIL $(1), see $(CHECK_DIR)/reset_$(1).log"; exit 1; \
	fi
endef

check-reset-rtl: check-inputs
	@test -n "$(strip $(CHECK_RTL))" || { echo "check-reset: FAIL rtl, no RTL files (design.json key 'files')"; exit 1; }
	@for file in $(CHECK_RTL); do test -r $$file || { echo "check-reset: FAIL rtl, missing $$file"; exit 1; }; done
	$(call check_reset_run,rtl,$(CHECK_RTL),)

check-reset-netlist: check-inputs
	@test -s "$(CHECK_NETLIST)" || { echo "check-reset: FAIL netlist, no netlist $(CHECK_NETLIST)"; exit 1; }
	$(call check_reset_run,netlist,tb/bondpad_70x70.sv $(CHECK_NETLIST),-nospecify)

# -----------------------------------------------------------------------------
# Final netlist
# -----------------------------------------------------------------------------
# MBIST and its planted fault with the sign-off delays, scan shift in the
# layout's chain order and the reset outputs, all on the routed netlist. Each
# runs, and the target fails if any of them failed.
FINAL_NETLIST ?= $(BUILD)/pnr/final.v
FINAL_DEF     ?= $(BUILD)/pnr/final.def

.PHONY: checks-final

checks-final:
	@test -s $(FINAL_NETLIST) && test -s $(FINAL_DEF) \
	    || { echo "checks-final: FAIL, no $(FINAL_NETLIST) or $(FINAL_DEF)"; exit 1; }
	@status=0; failed=""; \
	for target in gates-mbist check-scan check-reset-netlist; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target \
	        GATES_NETLIST=$(FINAL_NETLIST) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_DEF=$(FINAL_DEF) \
	        || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "checks-final: PASS ($(FINAL_NETLIST))"; \
	else echo "checks-final: FAIL:$$failed"; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Utilization, decaps, spare cells and unloaded cells of the layout
# -----------------------------------------------------------------------------
check-physical:
	@mkdir -p $(CHECK_DIR)
	@test -s "$(CHECK_DEF)" || { echo "check-physical: FAIL, no layout $(CHECK_DEF)"; exit 1; }
	@test -s "$(CHECK_SUMMARY)" || { echo "check-physical: FAIL, no synthesis summary $(CHECK_SUMMARY)"; exit 1; }
	@CHECK_DEF=$(CHECK_DEF) CHECK_SUMMARY=$(CHECK_SUMMARY) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_physical.tcl > $(CHECK_DIR)/physical.log 2>&1; \
	status=$$?; \
	grep -E '^physical: ' $(CHECK_DIR)/physical.log | grep -v 'measures failed\|every measure met'; \
	if [ $$status -eq 0 ] && grep -q '^physical: every measure met' $(CHECK_DIR)/physical.log; then \
	    echo "check-physical: PASS ($(CHECK_DEF))"; \
	else \
	    grep -E '^Error|^\[ERROR' $(CHECK_DIR)/physical.log | head -5; \
	    echo "check-physical: FAIL on $(CHECK_DEF), see $(CHECK_DIR)/physical.log"; exit 1; \
	fi
