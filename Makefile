# ============================================================================
# Makefile
# Build, layout and sign-off targets of PCMRX
# ============================================================================

BUILD ?= build
NAME  := pcmrx

export BUILD NAME

.PHONY: all ci model-test antenna-report-test deck-test early equiv-placed signoff signoff-sources clock-report clock-breakdown hold-report port-paths doc-images doc-pads FORCE

all: place

include tools/synth.mk
-include tools/pnr.mk
include tools/sim.mk
-include tools/checks.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# The ECO's antenna report reader on good and broken reports
antenna-report-test:
	tclsh scripts/check_antenna_report.tcl

# The own TopMetal2 deck on layouts that break rule TM2.bR and on some that
# keep it
DECK_TEST_DIR ?= $(BUILD)/deck_test

deck-test:
	klayout -b -r scripts/deck_test.py -rd work=$(DECK_TEST_DIR) -rd deck=decks/topmetal2.drc

# Constraints and placement of the placed design, every mode and corner
early: $(BUILD)/pnr/4_place.def
	signoff run signoff/$(NAME).toml --early $(BUILD)/pnr/4_place.def --out $(BUILD)/signoff/$(NAME).early

# The placed netlist, scan included, against the RTL
equiv-placed: $(BUILD)/pnr/4_place.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/pnr/4_place.v

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sources' checks in two runs side by side, each in its own folder. A run
# starts another testbench compile only while it holds fewer cores than its
# -j, and counts a compile as four, so coverage and mutants (four compiles)
# need 13 to build at once. SOURCES_CORES sets a run's cores, by default the
# machine's.
SOURCES_CORES ?=

.PHONY: signoff-sources-bench signoff-sources-mutants

signoff-sources:
	@$(MAKE) --no-print-directory --keep-going -j 2 signoff-sources-bench signoff-sources-mutants

signoff-sources-bench:
	signoff run signoff/$(NAME).toml --only lock,design,bench $(SOURCES_CORES:%=-j %) --out $(BUILD)/signoff/$(NAME).sources.bench

signoff-sources-mutants:
	signoff run signoff/$(NAME).toml --only coverage,mutants $(SOURCES_CORES:%=-j %) --out $(BUILD)/signoff/$(NAME).sources.mutants

# The whole run: synthesis, layout and GDS are rebuilt as their inputs
# require, the command runs with --record, and the own checks follow on the
# final netlist and layout (scan shift through every chain, outputs after
# reset, utilization, decaps and spare reach). Every step runs, and the
# target fails if any did.
SIGNOFF_OWN_CHECKS := check-scan check-reset-netlist check-physical

signoff: layout
	@status=0; \
	signoff run signoff/$(NAME).toml --record || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------
# Arrivals at the registers of clk, free and behind clock gates, in every
# mode and corner of the final layout, one session each
CLOCK_MODES   := func shift mbist
CLOCK_CORNERS := slow typ fast
CLOCK_DIR     ?= $(BUILD)/checks/clocks

# Register spread at the slow corner, derates included and the SRAMs'
# designed lead left out: clk's registers in func, and in shift those of
# every domain, which the test clock multiplexers put on clk (specification
# 6.4)
CLOCK_SPREAD_LIMIT  := 1.0
CLOCK_SPREAD_SCENES := func:slow shift:slow

clock-report: $(BUILD)/pnr/final.def
	@mkdir -p $(CLOCK_DIR)
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do echo $$mode $$corner; done; done | \
	    xargs -P 3 -n 2 sh -c 'ARRIVAL_DEF=$(BUILD)/pnr/final.def ARRIVAL_SPEF=$(BUILD)/pnr/final.$$1.spef \
	        ARRIVAL_MODE=$$0 ARRIVAL_CORNER=$$1 $(OPENROAD) -exit -no_init -no_splash scripts/clock_arrivals.tcl \
	        > $(CLOCK_DIR)/$$0_$$1.log 2>&1 || { echo "clock-report: $$0 $$1 FAILED, see $(CLOCK_DIR)/$$0_$$1.log"; exit 1; }'
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    grep '^clocks: ' $(CLOCK_DIR)/$${mode}_$${corner}.log || exit 1; done; done | tee $(CLOCK_DIR)/clocks.txt
	@test $$(grep -c ' all ' $(CLOCK_DIR)/clocks.txt) -eq 9 || { echo "clock-report: FAIL, a mode or corner gave no figure"; exit 1; }
	@awk -v limit=$(CLOCK_SPREAD_LIMIT) -v scenes="$(CLOCK_SPREAD_SCENES)" 'BEGIN { count = split(scenes, wanted, " ") } \
	    $$4 == "all" { for (i = 1; i <= count; i++) if (wanted[i] == $$2 ":" $$3) { \
	        found[wanted[i]] = 1; spread = $$(NF - 1); \
	        if (spread + 0 > limit + 0) { printf "clock-report: FAIL, spread in %s at the %s corner %s ns, over %s ns\n", $$2, $$3, spread, limit; bad = 1 } \
	        else printf "clock-report: spread in %s at the %s corner %s ns, within %s ns\n", $$2, $$3, spread, limit } } \
	    END { for (i = 1; i <= count; i++) if (!(wanted[i] in found)) { print "clock-report: FAIL, no figure for " wanted[i]; bad = 1 } \
	          exit bad }' $(CLOCK_DIR)/clocks.txt

# ----------------------------------------------------------------------------
# Hold cells by path class
# ----------------------------------------------------------------------------
# The worst hold path through each hold cell in every mode and corner of the
# final layout, one session each; each cell goes to the scene of least slack
HOLD_DIR ?= $(BUILD)/checks/hold

hold-report: $(BUILD)/pnr/final.def
	@mkdir -p $(HOLD_DIR)
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do echo $$mode $$corner; done; done | \
	    xargs -P 3 -n 2 sh -c 'HOLD_DEF=$(BUILD)/pnr/final.def HOLD_SPEF=$(BUILD)/pnr/final.$$1.spef \
	        HOLD_MODE=$$0 HOLD_CORNER=$$1 HOLD_TABLE=$(HOLD_DIR)/$$0_$$1.tsv \
	        $(OPENROAD) -exit -no_init -no_splash scripts/hold_cells.tcl > $(HOLD_DIR)/$$0_$$1.log 2>&1 \
	        || { echo "hold-report: $$0 $$1 FAILED, see $(HOLD_DIR)/$$0_$$1.log"; exit 1; }'
	@python3 scripts/hold_table.py $(HOLD_DIR)/hold_cells.txt \
	    $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(HOLD_DIR)/$(mode)_$(corner).tsv))

# ----------------------------------------------------------------------------
# Output port paths
# ----------------------------------------------------------------------------
# Arrival, required time and slack of the tdm_tx paths, setup and hold, in
# every mode and corner that times them, from the final layout. PORT_SDC_DIR
# times the same layout under another copy of the constraints. Fails on a
# missing figure or a negative slack.
PORT_DIR     ?= $(BUILD)/checks/ports
PORT_SDC_DIR ?= constraints
PORT_NAMES   ?= tdm_tx*
PORT_COUNT   ?= 4
PORT_MODES   := func mbist

port-paths: $(BUILD)/pnr/final.def
	@mkdir -p $(PORT_DIR)
	@for mode in $(PORT_MODES); do for corner in $(CLOCK_CORNERS); do echo $$mode $$corner; done; done | \
	    xargs -P 3 -n 2 sh -c 'PORT_DEF=$(BUILD)/pnr/final.def PORT_SPEF=$(BUILD)/pnr/final.$$1.spef \
	        PORT_MODE=$$0 PORT_CORNER=$$1 PORT_SDC_DIR=$(PORT_SDC_DIR) PORT_NAMES="$(PORT_NAMES)" \
	        $(OPENROAD) -exit -no_init -no_splash scripts/port_paths.tcl > $(PORT_DIR)/$$0_$$1.log 2>&1 \
	        || { echo "port-paths: $$0 $$1 FAILED, see $(PORT_DIR)/$$0_$$1.log"; exit 1; }'
	@for mode in $(PORT_MODES); do for corner in $(CLOCK_CORNERS); do \
	    grep '^port: ' $(PORT_DIR)/$${mode}_$${corner}.log; done; done | tee $(PORT_DIR)/ports.txt
	@expected=$$(( $(words $(PORT_MODES)) * $(words $(CLOCK_CORNERS)) * $(PORT_COUNT) * 2 )); \
	    found=$$(grep -c '^port: ' $(PORT_DIR)/ports.txt); \
	    test $$found -eq $$expected || { echo "port-paths: FAIL, $$found figures where $$expected were due"; exit 1; }
	@awk '$$6 != "arrival" || $$8 != "required" || $$10 != "slack" { print "port-paths: FAIL, unread line: " $$0; bad = 1; next } \
	    $$11 + 0 < 0 { printf "port-paths: FAIL, %s %s %s %s slack %s ns\n", $$2, $$3, $$4, $$5, $$11; bad = 1 } \
	    END { if (!bad) print "port-paths: every slack met"; exit bad }' $(PORT_DIR)/ports.txt

# ----------------------------------------------------------------------------
# Pictures and tables for the documents
# ----------------------------------------------------------------------------
# The clock nets over the floorplan, with the trunk's cells and the gates
# marked
$(BUILD)/pnr/images/clock_tree.png: $(BUILD)/pnr/final.def scripts/clock_tree_image.tcl
	@mkdir -p $(dir $@)
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/pnr/final.def IMAGE_LAYOUT=$@ \
	    $(OPENROAD) -exit -no_init -no_splash scripts/clock_tree_image.tcl > $(BUILD)/pnr/images_clock_tree.log 2>&1 \
	    || { tail -5 $(BUILD)/pnr/images_clock_tree.log; echo "clock picture FAILED"; exit 1; }
	@test -s $@ || { echo "clock picture: none written"; exit 1; }

# Reduced copies of the layout pictures, made with ImageMagick's convert
DOC_IMAGES := placed congestion routed route_congestion clock_tree

doc-images: $(BUILD)/pnr/images/placed.png $(BUILD)/pnr/images/routed.png $(BUILD)/pnr/images/clock_tree.png
	mkdir -p doc/images
	for image in $(DOC_IMAGES); do \
	    /usr/bin/convert $(BUILD)/pnr/images/$$image.png -resize 800x -colors 64 doc/images/$$image.png; \
	done

# Pad tables of the integration notes, read from the final DEF
doc-pads:
	@test -s $(BUILD)/pnr/final.def || { echo "doc-pads: no $(BUILD)/pnr/final.def, run make layout first"; exit 1; }
	python3 doc/pad_tables.py $(BUILD)/pnr/final.def doc/integration_pads.inc

# ----------------------------------------------------------------------------
# Clock arrivals by group, region and depth
# ----------------------------------------------------------------------------
BREAKDOWN_DIR ?= $(BUILD)/checks/clocks

clock-breakdown: $(BUILD)/pnr/final.def
	@mkdir -p $(BREAKDOWN_DIR)
	@BREAKDOWN_DEF=$(BUILD)/pnr/final.def BREAKDOWN_SPEF=$(BUILD)/pnr/final.slow.spef BREAKDOWN_MODE=func \
	    BREAKDOWN_CORNER=slow BREAKDOWN_TABLE=$(BREAKDOWN_DIR)/func_slow.registers \
	    $(OPENROAD) -exit -no_init -no_splash scripts/clock_breakdown.tcl > $(BREAKDOWN_DIR)/breakdown.log 2>&1 \
	    || { tail -5 $(BREAKDOWN_DIR)/breakdown.log; echo "clock-breakdown: FAILED"; exit 1; }
	@grep '^breakdown:' $(BREAKDOWN_DIR)/breakdown.log
