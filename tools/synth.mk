# =============================================================================
# synth.mk
# Synthesis and equivalence targets
# =============================================================================

PDK_ROOT      ?= /opt/pdk
SIGNOFF_DIR   ?= /opt/signoff
SYNTH_THREADS ?= 8

export PDK_ROOT

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_TOP     ?= pcmrx_chip
SYNTH_SDC     ?= constraints/$(NAME)_synth.sdc
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(NAME).v
SYNTH_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_SCRIPT  := tools/synth.tcl

# Rebuild only when the content of an input changes. The stamp's name is a
# hash of the sources, constraints, scripts and the tool's version.
SYNTH_INPUTS  := $(SYNTH_RTL) $(SYNTH_SDC) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/synth.mk $(SIGNOFF_DIR)/sdc.tcl
SYNTH_HASH    := $(shell { sha256sum $(SYNTH_INPUTS); echo $(SYNTH_TOP) $(SYNTH_SDC); gatesyn --version; } 2>&1 | sha256sum | cut -c1-16)
SYNTH_STAMP   := $(SYNTH_DIR)/.stamp.$(SYNTH_HASH)

ifeq ($(wildcard $(SYNTH_NETLIST)),)
$(shell rm -f $(SYNTH_DIR)/.stamp.*)
endif

.PHONY: synth
synth: $(SYNTH_STAMP)
	@cat $(SYNTH_DIR)/reports/summary.txt

$(SYNTH_NETLIST): $(SYNTH_STAMP)

$(SYNTH_STAMP):
	@test -n "$(strip $(SYNTH_RTL))" || { echo "synth: no RTL files (design.json key 'files', or SYNTH_RTL)"; exit 1; }
	@for file in $(SYNTH_RTL); do test -f $$file || { echo "synth: missing $$file"; exit 1; }; done
	rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(SYNTH_DIR)/.stamp.*
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_NAME=$(NAME) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@! grep 'SDC-002' $(SYNTH_DIR)/synth.log || { echo "synth: a constraint failed in synthesis"; exit 1; }
	@test -s $(SYNTH_NETLIST) || { echo "synth: no netlist written"; exit 1; }
	touch $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The netlist to prove defaults to the synthesized one; the layout passes its
# placed netlist. The prover refuses paths through links, so it runs in the
# real folder with its inputs one level below.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_WALL_S  ?= 3600

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@test -n "$(strip $(SYNTH_RTL))" || { echo "equiv: no RTL files"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) \
	    --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	    --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --remove-port scan_out --all-boxes --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/reference.v $(SYNTH_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	tclsh tools/equiv.tcl $(EQUIV_NETLIST) $(EQUIV_DIR) $(SYNTH_TOP) $(SYNTH_DIR)/stages $(EQUIV_WALL_S) $(SYNTH_THREADS)
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -15 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: FAIL (eqcheck exit $$status)"; exit 1; fi
	@echo "equiv: PASS $(EQUIV_NETLIST)"
