# ============================================================================
# Makefile
# Build, layout and sign-off targets of PCMRX
# ============================================================================

BUILD ?= build
NAME  := pcmrx

export BUILD NAME

.PHONY: all ci model-test antenna-report-test early equiv-placed signoff signoff-sources doc-images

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
# Sign-off
# ----------------------------------------------------------------------------
signoff-sources:
	signoff run signoff/$(NAME).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(NAME).sources

signoff:
	signoff run signoff/$(NAME).toml

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------
# Reduced copies of the layout pictures, made with ImageMagick's convert
DOC_IMAGES := placed congestion routed route_congestion

doc-images: $(BUILD)/pnr/images/placed.png $(BUILD)/pnr/images/routed.png
	mkdir -p doc/images
	for image in $(DOC_IMAGES); do \
	    /usr/bin/convert $(BUILD)/pnr/images/$$image.png -resize 800x -colors 64 doc/images/$$image.png; \
	done
