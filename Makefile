# ============================================================================
# Makefile
# Build, layout and sign-off targets of PCMRX
# ============================================================================

BUILD ?= build
NAME  := pcmrx

export BUILD NAME

# ----------------------------------------------------------------------------
# Release 1.2: change C4 as a metal-only ECO
# ----------------------------------------------------------------------------
# rtl/, tb/, model/, tests/ and the layout scripts stay those of release 1.1,
# so that make rebuilds its database. The change lives in eco/: the diffs of
# the RTL and the tests, applied to a copy of the project in $(ECO_DIR)/src,
# and the gate-level patch, applied to release 1.1's final database.
ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_DIFFS     := $(sort $(wildcard eco/*.diff))
ECO_PATCH     ?= eco/c4_gates.patch
ECO_NETLIST   := $(ECO_DIR)/build/synth/$(NAME).v
START_DEF_SHA := eeeedf968946f1b254cc5fe45c4335bcbb35280c4f01fb3675a9714502890c4c

.PHONY: all ci model-test antenna-report-test early equiv-placed signoff signoff-base signoff-sources signoff-sources-eco eco-model-test doc-images doc-images-eco doc-pads \
        eco-synth eco-place eco-start eco-layout eco-equiv eco-handoff eco-checks-final FORCE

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

# Constraints and placement of the placed design, every mode and corner
early: $(BUILD)/pnr/4_place.def
	signoff run signoff/$(NAME).toml --early $(BUILD)/pnr/4_place.def --out $(BUILD)/signoff/$(NAME).early

# The placed netlist, scan included, against the RTL
equiv-placed: $(BUILD)/pnr/4_place.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/pnr/4_place.v

# ----------------------------------------------------------------------------
# Copy of the project with the change
# ----------------------------------------------------------------------------
# The copy is made again when the diffs or the files they apply to change.
# Its own make files synthesize and place it in $(ECO_DIR)/build, in an
# environment cleared of this checkout's settings. Its design description for
# sign-off names the copy's files from this root, where sign-off runs; the
# copy's bench finds its vectors beside its own files.
ECO_PARTS  := Makefile design.json rtl tb model tests tools flow constraints scripts signoff
ECO_COPIED := $(shell find $(ECO_PARTS) -type f 2>/dev/null)
ECO_ENV    := env -u BUILD -u NAME -u PNR_NETLIST -u PNR_SDC -u PLATFORM_DIR -u MAKEFLAGS -u MAKELEVEL

$(ECO_DIR)/src.key: FORCE
	@mkdir -p $(ECO_DIR)
	@cat $(ECO_DIFFS) $(ECO_COPIED) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_DIR)/src.key
	@test -n "$(ECO_DIFFS)" || { echo "eco: no diffs in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -c $(ECO_PARTS) | tar -x -C $(ECO_SRC)
	for diff in $(ECO_DIFFS); do patch -p1 -s -d $(ECO_SRC) < $$diff || exit 1; done
	touch $@
	@echo "eco: $(ECO_SRC) holds the project with $(notdir $(ECO_DIFFS)) applied"

$(ECO_DIR)/design.json: $(ECO_SRC)/design.json
	python3 -c 'import json, sys; \
	    src = sys.argv[1]; design = json.load(open(src + "/design.json")); bench = design["bench"]; \
	    design["files"] = [src + "/" + f for f in design["files"]]; \
	    design["inc"] = [src + "/" + f for f in design["inc"]]; \
	    bench["files"] = [src + "/" + f for f in bench["files"]]; \
	    bench["inc"] = [src + "/" + f for f in bench["inc"]]; \
	    bench["data"] = [src + "/" + f for f in bench["data"]]; \
	    design["spec"] = "doc/spec.rst"; design["model"] = src + "/" + design["model"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

$(ECO_NETLIST): $(ECO_SRC)/design.json
	$(ECO_ENV) $(MAKE) -C $(ECO_SRC) --no-print-directory BUILD=$(abspath $(ECO_DIR)/build) synth

eco-synth: $(ECO_NETLIST)

# The copy's model unit tests, with the residual hold
eco-model-test: $(ECO_SRC)/design.json
	$(ECO_ENV) $(MAKE) -C $(ECO_SRC) --no-print-directory BUILD=$(abspath $(ECO_DIR)/build) model-test

# The changed RTL through placement, the all-layer flow's first stages
eco-place: $(ECO_NETLIST)
	$(ECO_ENV) $(MAKE) -C $(ECO_SRC) --no-print-directory BUILD=$(abspath $(ECO_DIR)/build) place

# ----------------------------------------------------------------------------
# Release 1.2 layout
# ----------------------------------------------------------------------------
# Release 1.1's final DEF, rebuilt from this checkout, must be the one that
# sign-off run S6 signed off before the patch goes on it.
$(ECO_DIR)/start.ok: $(BUILD)/pnr/8_finish.odb $(BUILD)/pnr/final_views.odb
	@mkdir -p $(ECO_DIR)
	@sum=$$(sha256sum $(BUILD)/pnr/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(START_DEF_SHA)" ]; then \
	    echo "eco: FAIL, $(BUILD)/pnr/final.def has SHA-256 $$sum, not release 1.1's $(START_DEF_SHA)"; exit 1; \
	fi
	@echo "eco: $(BUILD)/pnr/final.def is release 1.1's final DEF (SHA-256 $(START_DEF_SHA))"
	@touch $@

eco-start: $(ECO_DIR)/start.ok

ECO_LAYOUT_VARS := LAYOUT=eco PNR_DIR=$(ECO_DIR)/pnr FINAL_DIR=$(ECO_DIR)/final PNR_NETLIST=$(ECO_NETLIST) \
                   ECO_START=$(BUILD)/pnr/final ECO_PATCH=$(ECO_PATCH) HANDOFF_DIR=$(ECO_DIR)/handoff \
                   HANDOFF_LOGS=$(ECO_DIR)/handoff_logs HANDOFF_SIGNOFF=$(ECO_DIR)/signoff/handoff \
                   SIGNOFF_CONFIG=signoff/$(NAME)_eco.toml
ECO_CHECK_VARS  := CHECK_NETLIST=$(ECO_DIR)/pnr/final.v CHECK_DEF=$(ECO_DIR)/pnr/final.def \
                   CHECK_DIR=$(ECO_DIR)/checks FINAL_NETLIST=$(ECO_DIR)/pnr/final.v FINAL_DEF=$(ECO_DIR)/pnr/final.def \
                   GATES_DIR=$(ECO_DIR)/gates GATES_NETLIST=$(ECO_DIR)/pnr/final.v \
                   GATES_PARASITICS=$(ECO_DIR)/signoff/parasitics SIGNOFF_CONFIG=signoff/$(NAME)_eco.toml

eco-layout: $(ECO_DIR)/start.ok $(ECO_NETLIST) $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory layout $(ECO_LAYOUT_VARS)

eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_LAYOUT_VARS)

# The patched final netlist against the copy's RTL
eco-equiv: eco-layout
	$(ECO_ENV) $(MAKE) -C $(ECO_SRC) --no-print-directory BUILD=$(abspath $(ECO_DIR)/build) \
	    EQUIV_NETLIST=$(abspath $(ECO_DIR)/pnr/final.v) EQUIV_DIR=$(abspath $(ECO_DIR)/equiv) equiv

eco-checks-final: eco-layout
	$(MAKE) --no-print-directory checks-final $(ECO_CHECK_VARS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-sources:
	signoff run signoff/$(NAME).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(NAME).sources

# The same on the copy with the change
signoff-sources-eco: $(ECO_DIR)/design.json
	signoff run signoff/$(NAME)_eco.toml --only lock,design,bench,coverage,mutants -D build=$(BUILD) \
	    --out $(BUILD)/signoff/$(NAME)_eco.sources

# The whole run: synthesis, layout and GDS are rebuilt as their inputs
# require, the command runs with --record, and the own checks follow on the
# final netlist and layout (scan shift through every chain, outputs after
# reset, utilization, decaps and spare reach). Every step runs, and the
# target fails if any did.
SIGNOFF_OWN_CHECKS := check-scan check-reset-netlist check-physical

# Release 1.2: release 1.1's layout rebuilt and checked, the patch, and the
# ECO's sign-off configuration on the result
signoff: eco-layout
	@status=0; \
	signoff run signoff/$(NAME)_eco.toml --record || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Release 1.1, the frozen design, which run S6 signed off at commit deab49a
signoff-base: layout
	@status=0; \
	signoff run signoff/$(NAME).toml --record || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures and tables for the documents
# ----------------------------------------------------------------------------
# Reduced copies of the layout pictures, made with ImageMagick's convert
DOC_IMAGES := placed congestion routed route_congestion

doc-images: $(BUILD)/pnr/images/placed.png $(BUILD)/pnr/images/routed.png
	mkdir -p doc/images
	for image in $(DOC_IMAGES); do \
	    /usr/bin/convert $(BUILD)/pnr/images/$$image.png -resize 800x -colors 64 doc/images/$$image.png; \
	done

# Release 1.2: the routed die and the patch's region
$(ECO_DIR)/pnr/images/region.png: $(ECO_DIR)/pnr/final.def eco/region_image.tcl $(ECO_PATCH)
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_DIR)/pnr/final.def IMAGE_LAYOUT=$@ ECO_PATCH=$(ECO_PATCH) \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 eco/region_image.tcl > $(ECO_DIR)/pnr/images_region.log 2>&1
	@test -s $@ || { echo "eco: no $@, see $(ECO_DIR)/pnr/images_region.log"; exit 1; }

doc-images-eco: $(ECO_DIR)/pnr/images/region.png
	mkdir -p doc/images
	/usr/bin/convert $(ECO_DIR)/pnr/images/routed.png -resize 800x -colors 64 doc/images/routed.png
	/usr/bin/convert $(ECO_DIR)/pnr/images/region.png -resize 1600x -colors 64 doc/images/eco_1_2_region.png

# Pad tables of the integration notes, read from the final DEF
doc-pads:
	@test -s $(BUILD)/pnr/final.def || { echo "doc-pads: no $(BUILD)/pnr/final.def, run make layout first"; exit 1; }
	python3 doc/pad_tables.py $(BUILD)/pnr/final.def doc/integration_pads.inc
