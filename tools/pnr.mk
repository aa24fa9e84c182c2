# ============================================================================
# pnr.mk
# Layout stages, GDS and hand-off views, run by laypnr
# ============================================================================

BUILD        ?= build
PNR_DIR      := $(BUILD)/pnr
FINAL_DIR    := $(BUILD)/final
HANDOFF_DIR  := $(BUILD)/handoff
PNR_THREADS  ?= 7
PNR_NETLIST  ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/pcmrx.v)
PNR_SDC      ?= constraints/pcmrx_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_DIR  ?= /opt/signoff
LAYPNR       ?= laypnr
OPENROAD     ?= openroad

export PLATFORM_DIR PNR_NETLIST PNR_SDC

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
PNR_COMMON          := flow/settings.tcl flow/wire_rc.tcl flow/wire_rc_route.tcl flow/run_stage.tcl
PNR_FLOORPLAN_STEPS := flow/floorplan.tcl flow/pads.tcl flow/macros.tcl
PNR_SCAN_STEPS      := flow/scan.tcl
PNR_PDN_STEPS       := flow/pdn.tcl
PNR_PLACE_STEPS     := flow/place.tcl
PNR_CTS_STEPS       := flow/cts.tcl
PNR_ROUTE_STEPS     := flow/route.tcl
PNR_ECO_STEPS       := flow/eco.tcl
PNR_FINISH_STEPS    := flow/finish.tcl

# The mode SDC sources its neighbours and the sign-off helper, so they count too.
PNR_SDC_FILES := $(PNR_SDC) $(filter-out $(PNR_SDC),$(wildcard $(dir $(PNR_SDC))*.sdc)) \
                 $(wildcard $(SIGNOFF_DIR)/sdc.tcl)

PNR_FLOORPLAN_INPUTS := $(PNR_NETLIST) $(PNR_SDC_FILES) $(PNR_COMMON) $(PNR_FLOORPLAN_STEPS)
PNR_SCAN_INPUTS      := $(PNR_DIR)/1_floorplan.key $(PNR_SDC_FILES) $(PNR_COMMON) $(PNR_SCAN_STEPS)
PNR_PDN_INPUTS       := $(PNR_DIR)/2_scan.key $(PNR_SDC_FILES) $(PNR_COMMON) $(PNR_PDN_STEPS) \
                        flow/supply_check.tcl
PNR_PLACE_INPUTS     := $(PNR_DIR)/3_pdn.key $(PNR_SDC_FILES) $(PNR_COMMON) $(PNR_PLACE_STEPS) \
                        flow/scan_chains.tcl flow/supply_check.tcl
PNR_CTS_INPUTS       := $(PNR_DIR)/4_place.key $(PNR_SDC_FILES) $(PNR_COMMON) $(PNR_CTS_STEPS) flow/macro_clock.tcl \
                        flow/gate_copies.tcl flow/scan_reorder.tcl \
                        tools/pnr_aim.tcl tools/pnr_tree.tcl \
                        flow/supply_check.tcl flow/loads.tcl
PNR_ROUTE_INPUTS     := $(PNR_DIR)/5_cts.key $(PNR_SDC_FILES) $(PNR_COMMON) $(PNR_ROUTE_STEPS) \
                        tools/pnr_tree.tcl flow/supply_check.tcl flow/loads.tcl
PNR_ECO_INPUTS       := $(PNR_DIR)/6_route.key $(PNR_SDC_FILES) $(PNR_COMMON) $(PNR_ECO_STEPS) \
                        flow/supply_check.tcl flow/extract.tcl flow/macro_clock.tcl flow/eco_timing.tcl \
                        flow/antenna.tcl flow/limits.tcl flow/loads.tcl tools/pnr.mk
PNR_FINISH_INPUTS    := $(PNR_DIR)/7_eco.key $(PNR_SDC_FILES) $(PNR_COMMON) $(PNR_FINISH_STEPS) \
                        flow/supply_check.tcl flow/loads.tcl

# Stages from the clock tree on time both corners in one session, and
# read timing as sign-off does
PNR_CORNERS := slow fast
PNR_HOOKS   := tools/pnr_aim.tcl tools/pnr_tree.tcl

# Worst setup and hold of the scene lines on standard input
PNR_WORST := awk '{ if (setup == "" || $$4 < setup) setup = $$4; if (hold == "" || $$7 < hold) hold = $$7 } END { if (setup != "") print setup, hold }'

# PNR_ANTENNA_REPAIR=0 holds back the router's antenna repair after global
# routing and its cure in every detailed route, so that a layout brings
# residual violations to the ECO's closure. The setting enters the route key.
PNR_ANTENNA_REPAIR ?= 1
PNR_ANTENNA_HOLD   := $(filter 0,$(PNR_ANTENNA_REPAIR))
PNR_HOOKS          += $(if $(PNR_ANTENNA_HOLD),tools/pnr_antenna_hold.tcl)
export PNR_ANTENNA_REPAIR

# Lines of the logs worth seeing, and warnings of SDC lines that match nothing
PNR_KEY_LINES := ^(floorplan|pads|macros|scan|supply|place|check|cts|clock|route|eco|finish):|^antenna: [0-9]|^worst slack|^tns|^Design area|^(Metal[1-5]|Total) +[0-9]|GRT-9011|DRT-0199|^limits: (total|over)
PNR_SDC_MISS  := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

.PHONY: floorplan place cts route eco finish layout handoff pnr-check pnr-clean FORCE

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/4_place.odb $(PNR_DIR)/images/placed.png
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_route.odb
eco: $(PNR_DIR)/7_eco.odb
finish: $(PNR_DIR)/8_finish.odb
layout: $(FINAL_DIR)/$(NAME).gds

$(PNR_DIR) $(PNR_DIR)/images:
	@mkdir -p $@

# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------
# A stage's key is the hash of its inputs' contents, with the key of the
# stage before it. The key file is rewritten only when the hash changes, so a
# stage reruns exactly when something it reads has changed.
# $(1), where given, is a command whose output joins the hash.
define pnr_key
	@test -f $(PNR_NETLIST) || { echo "pnr: no netlist $(PNR_NETLIST); run synthesis first"; exit 1; }
	@test -f $(PNR_SDC) || { echo "pnr: no constraints $(PNR_SDC)"; exit 1; }
	@{ $(LAYPNR) --version; echo "$(PLATFORM_DIR)"; $(1) cat $(filter-out FORCE,$^); } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PNR_DIR)/1_floorplan.key: $(PNR_FLOORPLAN_INPUTS) FORCE | $(PNR_DIR)
	$(pnr_key)
$(PNR_DIR)/2_scan.key: $(PNR_SCAN_INPUTS) FORCE | $(PNR_DIR)
	$(pnr_key)
$(PNR_DIR)/3_pdn.key: $(PNR_PDN_INPUTS) FORCE | $(PNR_DIR)
	$(pnr_key)
$(PNR_DIR)/4_place.key: $(PNR_PLACE_INPUTS) FORCE | $(PNR_DIR)
	$(pnr_key)
$(PNR_DIR)/5_cts.key: $(PNR_CTS_INPUTS) FORCE | $(PNR_DIR)
	$(pnr_key)
$(PNR_DIR)/6_route.key: $(PNR_ROUTE_INPUTS) FORCE | $(PNR_DIR)
	$(call pnr_key,$(if $(PNR_ANTENNA_HOLD),echo antenna repair held back; cat tools/pnr_antenna_hold.tcl;))
$(PNR_DIR)/7_eco.key: $(PNR_ECO_INPUTS) FORCE | $(PNR_DIR)
	$(pnr_key)
ifeq ($(LAYOUT),eco)
# Release 1.2: the gate-level patch on release 1.1's final database
# ($(ECO_START)) stands in for the stages from the floorplan to the finish.
# The netlist joins the key because it is the change's own synthesis, which
# sign-off compares with the layout.
PNR_ECO_PATCH_INPUTS := $(ECO_START).def $(ECO_PATCH) eco/apply_gates.tcl $(PNR_NETLIST) \
                        $(PNR_SDC_FILES) $(PNR_COMMON) flow/supply_check.tcl flow/loads.tcl
$(PNR_DIR)/8_finish.key: $(PNR_ECO_PATCH_INPUTS) FORCE | $(PNR_DIR)
	$(pnr_key)
else
$(PNR_DIR)/8_finish.key: $(PNR_FINISH_INPUTS) FORCE | $(PNR_DIR)
	$(pnr_key)
endif

# ----------------------------------------------------------------------------
# Stage runs
# ----------------------------------------------------------------------------
# $(1) stage whose DEF is extracted into $(1).spef
define pnr_extract
	@EXTRACT_DEF=$(PNR_DIR)/$(1).def EXTRACT_SPEF=$(PNR_DIR)/$(1).spef \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) flow/extract.tcl \
	    > $(PNR_DIR)/$(1).extract.log 2>&1 \
	    || { echo "pnr: extraction of $(1) FAILED, see $(PNR_DIR)/$(1).extract.log"; exit 1; }
endef

# $(1) stage, $(2) step scripts, $(3) database read, empty for the netlist,
# $(4) timing corners, empty for the slow corner alone, $(5) parasitics,
# $(6) further settings of the stage's environment
define pnr_stage
	@echo "pnr: stage $(1) with $(PNR_THREADS) threads"
	@start=$$(date +%s); \
	STAGE_INPUT="$(3)" STAGE_SCRIPTS="$(2)" STAGE_OUTPUT=$(PNR_DIR)/$(1) STAGE_CORNERS="$(4)" \
	STAGE_HOOKS="$(if $(4),$(PNR_HOOKS))" STAGE_SPEF="$(5)" $(6) \
	    $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) flow/run_stage.tcl \
	    > $(PNR_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '$(PNR_KEY_LINES)' $(PNR_DIR)/$(1).log || true; \
	if [ $$status -ne 0 ]; then \
	    rm -f $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def; \
	    grep -E '^(Error|\[ERROR)' $(PNR_DIR)/$(1).log | head -20; \
	    echo "pnr: stage $(1) FAILED, see $(PNR_DIR)/$(1).log"; exit 1; \
	fi; \
	if grep -E '$(PNR_SDC_MISS)' $(PNR_DIR)/$(1).log; then \
	    rm -f $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def; \
	    echo "pnr: stage $(1) FAILED: SDC lines above match nothing in the design"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds s" >> $(PNR_DIR)/timings.txt; \
	echo "pnr: stage $(1) done in $$seconds s"
endef

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.key
	$(call pnr_stage,1_floorplan,$(PNR_FLOORPLAN_STEPS),)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/2_scan.key | $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,2_scan,$(PNR_SCAN_STEPS),$(PNR_DIR)/1_floorplan.odb)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_pdn.key | $(PNR_DIR)/2_scan.odb
	$(call pnr_stage,3_pdn,$(PNR_PDN_STEPS),$(PNR_DIR)/2_scan.odb)

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_place.key | $(PNR_DIR)/3_pdn.odb
	$(call pnr_stage,4_place,$(PNR_PLACE_STEPS),$(PNR_DIR)/3_pdn.odb)

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/5_cts.key | $(PNR_DIR)/4_place.odb
	$(call pnr_stage,5_cts,$(PNR_CTS_STEPS),$(PNR_DIR)/4_place.odb,$(PNR_CORNERS))

$(PNR_DIR)/6_route.odb: $(PNR_DIR)/6_route.key | $(PNR_DIR)/5_cts.odb
	$(call pnr_stage,6_route,$(PNR_ROUTE_STEPS),$(PNR_DIR)/5_cts.odb,$(PNR_CORNERS))

# The ECO times the routed design on OpenROAD's extraction of its DEF, in
# three timing rounds: each catches what the rerouting of the one before
# moved. The rerouting can also cost more than a round gains, or lengthen a
# net past its slew or capacitance limit, so each round's routed result is
# timed and its limit violators counted (at the start of the next round, the
# last one's by a session of its own). The round of the three that times
# best (hold met first, then setup) goes through a fourth round that repairs
# the limits alone, and the better of the two is kept: fewest failed classes
# (setup, hold, limits) first, then hold met, then fewest limit violators,
# then the better setup (or hold, if missed).
PNR_ECO_PICK_TIMING = awk '{ \
	    if (best == "" || ($$3 >= 0) > (hold >= 0) || (($$3 >= 0) == (hold >= 0) && \
	        ((hold >= 0 && $$2 > setup) || (hold < 0 && $$3 > hold)))) { best = $$1; setup = $$2; hold = $$3 } } \
	    END { print best }'
PNR_ECO_PICK = awk '{ \
	    fails = ($$2 < 0) + ($$3 < 0) + ($$4 > 0); \
	    if (best == "" || fails < bfails || (fails == bfails && (($$3 >= 0) > (hold >= 0) || \
	        (($$3 >= 0) == (hold >= 0) && ($$4 < limits || ($$4 == limits && \
	        ((hold >= 0 && $$2 > setup) || (hold < 0 && $$3 > hold)))))))) { \
	        best = $$1; setup = $$2; hold = $$3; limits = $$4; bfails = fails } } \
	    END { print best }'

# $(1) round, $(2) its timed log, $(3) the line after which its timing stands
define pnr_eco_round_line
	    lines=$$(awk -v start='$(3)' '$$0 ~ start {on = 1} on && /^scene:/ {print}' $(2)); \
	    worst=$$(echo "$$lines" | $(PNR_WORST)); \
	    limits=$$(awk -v start='$(3)' '$$0 ~ start {on = 1} on && /^limits: total / {print $$3}' $(2)); \
	    test -n "$$worst" || { echo "pnr: ECO round $(1) has no scene timing"; exit 1; }; \
	    test -n "$$limits" || { echo "pnr: ECO round $(1) has no limit count"; exit 1; }; \
	    echo "$(1) $$worst $$limits"
endef

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/7_eco.key | $(PNR_DIR)/6_route.odb
	$(call pnr_extract,6_route)
	$(call pnr_stage,7_eco_1,$(PNR_ECO_STEPS),$(PNR_DIR)/6_route.odb,$(PNR_CORNERS),$(PNR_DIR)/6_route.spef)
	$(call pnr_extract,7_eco_1)
	$(call pnr_stage,7_eco_2,$(PNR_ECO_STEPS),$(PNR_DIR)/7_eco_1.odb,$(PNR_CORNERS),$(PNR_DIR)/7_eco_1.spef)
	$(call pnr_extract,7_eco_2)
	$(call pnr_stage,7_eco_3,$(PNR_ECO_STEPS),$(PNR_DIR)/7_eco_2.odb,$(PNR_CORNERS),$(PNR_DIR)/7_eco_2.spef)
	$(call pnr_extract,7_eco_3)
	$(call pnr_stage,7_eco_timing,flow/eco_timing.tcl,$(PNR_DIR)/7_eco_3.odb,$(PNR_CORNERS),$(PNR_DIR)/7_eco_3.spef)
	@{ \
	$(call pnr_eco_round_line,1,$(PNR_DIR)/7_eco_2.log,^eco: before the repair); \
	$(call pnr_eco_round_line,2,$(PNR_DIR)/7_eco_3.log,^eco: before the repair); \
	$(call pnr_eco_round_line,3,$(PNR_DIR)/7_eco_timing.log,.); \
	} > $(PNR_DIR)/7_eco_rounds.txt
	@choice=$$($(PNR_ECO_PICK_TIMING) $(PNR_DIR)/7_eco_rounds.txt); \
	echo "pnr: ECO round $$choice goes through the limits round"; \
	for suffix in odb def spef slow.spef typ.spef fast.spef; do \
	    cp $(PNR_DIR)/7_eco_$$choice.$$suffix $(PNR_DIR)/7_eco_best.$$suffix; \
	done
	$(call pnr_stage,7_eco_4,$(PNR_ECO_STEPS),$(PNR_DIR)/7_eco_best.odb,$(PNR_CORNERS),$(PNR_DIR)/7_eco_best.spef,ECO_SCOPE=limits)
	$(call pnr_extract,7_eco_4)
	$(call pnr_stage,7_eco_timing_4,flow/eco_timing.tcl,$(PNR_DIR)/7_eco_4.odb,$(PNR_CORNERS),$(PNR_DIR)/7_eco_4.spef)
	@{ \
	$(call pnr_eco_round_line,4,$(PNR_DIR)/7_eco_timing_4.log,.); \
	} >> $(PNR_DIR)/7_eco_rounds.txt
	@best=$$(head -3 $(PNR_DIR)/7_eco_rounds.txt | $(PNR_ECO_PICK_TIMING)); \
	choice=$$({ grep "^$$best " $(PNR_DIR)/7_eco_rounds.txt; tail -1 $(PNR_DIR)/7_eco_rounds.txt; } | $(PNR_ECO_PICK)); \
	while read round setup hold limits; do \
	    echo "pnr: ECO round $$round setup $$setup ns, hold $$hold ns, $$limits limit violators"; \
	done < $(PNR_DIR)/7_eco_rounds.txt; \
	echo "pnr: ECO round $$choice kept"; \
	for suffix in odb def log; do cp $(PNR_DIR)/7_eco_$$choice.$$suffix $(PNR_DIR)/7_eco.$$suffix; done

ifeq ($(LAYOUT),eco)
$(PNR_DIR)/8_finish.odb: $(PNR_DIR)/8_finish.key
	$(call pnr_stage,8_finish,eco/apply_gates.tcl,$(ECO_START).odb,,,ECO_PATCH=$(ECO_PATCH))
else
$(PNR_DIR)/8_finish.odb: $(PNR_DIR)/8_finish.key | $(PNR_DIR)/7_eco.odb
	$(call pnr_stage,8_finish,$(PNR_FINISH_STEPS),$(PNR_DIR)/7_eco.odb,$(PNR_CORNERS))
endif

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# laypnr draws no pictures: OpenROAD takes them from the DEF.
$(PNR_DIR)/images.key: $(PNR_DIR)/4_place.key flow/settings.tcl flow/images.tcl FORCE | $(PNR_DIR)
	$(pnr_key)

$(PNR_DIR)/images/placed.png: $(PNR_DIR)/images.key | $(PNR_DIR)/4_place.odb $(PNR_DIR)/images
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/4_place.def \
	    IMAGE_LAYOUT=$(PNR_DIR)/images/placed.png IMAGE_CONGESTION=$(PNR_DIR)/images/congestion.png \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) flow/images.tcl \
	    > $(PNR_DIR)/images.log 2>&1 || { echo "pnr: pictures FAILED, see $(PNR_DIR)/images.log"; exit 1; }
	@test -s $(PNR_DIR)/images/placed.png && test -s $(PNR_DIR)/images/congestion.png \
	    || { echo "pnr: pictures missing, see $(PNR_DIR)/images.log"; exit 1; }
	@echo "pnr: pictures in $(PNR_DIR)/images"

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN_DEF ?= $(PNR_DIR)/1_floorplan.def
CHECK_PLACED_DEF    ?= $(PNR_DIR)/4_place.def

# The check reads two layouts side by side, which only OpenROAD can do.
pnr-check: $(PNR_DIR)/4_place.odb
	@CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_PLACED_DEF=$(CHECK_PLACED_DEF) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/check_floorplan.log 2>&1; \
	status=$$?; \
	grep -E '^check: (FAIL|[0-9]+ checks)|^Error' $(PNR_DIR)/check_floorplan.log; \
	exit $$status

pnr-clean:
	rm -rf $(PNR_DIR)

# ----------------------------------------------------------------------------
# GDS: cells merged by KLayout, seal ring and fill
# ----------------------------------------------------------------------------
KLAYOUT        ?= klayout
KIT_KLAYOUT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS    := $(KIT_KLAYOUT)/tech/scripts
SRAM_MASTER    := RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                  $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
GDS_CELLS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds
KIT_ENV        := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

$(FINAL_DIR):
	@mkdir -p $@

# The kit's seal ring cell takes the die height as its width.
$(FINAL_DIR)/$(NAME).gds: $(PNR_DIR)/8_finish.odb flow/merge_gds.py flow/fill_gds.py | $(FINAL_DIR)
	@echo "gds: merging $(PNR_DIR)/final.def with the kit's cells"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd design_def=$(PNR_DIR)/final.def -rd lefs="$(GDS_LEFS)" \
	    -rd gds="$(GDS_CELLS)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd output=$(FINAL_DIR)/merged.gds \
	    > $(FINAL_DIR)/gds.log 2>&1 || { echo "gds: merge FAILED, see $(FINAL_DIR)/gds.log"; exit 1; }; \
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(PNR_DIR)/final.def); \
	$(KIT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	    -rd input=$(FINAL_DIR)/merged.gds -rd output=$(FINAL_DIR)/sealed.gds \
	    >> $(FINAL_DIR)/gds.log 2>&1 || { echo "gds: seal ring FAILED, see $(FINAL_DIR)/gds.log"; exit 1; }; \
	$(KIT_ENV) $(KLAYOUT) -n sg13g2 -zz -r flow/fill_gds.py -rd input=$(FINAL_DIR)/sealed.gds \
	    -rd output=$(FINAL_DIR)/$(NAME).gds >> $(FINAL_DIR)/gds.log 2>&1 \
	    || { echo "gds: fill FAILED, see $(FINAL_DIR)/gds.log"; rm -f $@; exit 1; }; \
	grep -E '^(merge|fill):' $(FINAL_DIR)/gds.log; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/timings.txt; \
	echo "gds: $@ written"

# ----------------------------------------------------------------------------
# Pictures of the routed die and of its global route congestion
# ----------------------------------------------------------------------------
$(PNR_DIR)/images/routed.png: $(PNR_DIR)/8_finish.odb flow/route_images.tcl | $(PNR_DIR)/images
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/final.def IMAGE_LAYOUT=$@ \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) flow/route_images.tcl \
	    > $(PNR_DIR)/images_routed.log 2>&1 || { echo "pnr: picture FAILED, see $(PNR_DIR)/images_routed.log"; exit 1; }
	@test -s $@ || { echo "pnr: $@ missing, see $(PNR_DIR)/images_routed.log"; exit 1; }

$(PNR_DIR)/images/route_congestion.png: $(PNR_DIR)/6_route.odb flow/route_images.tcl | $(PNR_DIR)/images
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/6_route.groute.def IMAGE_LAYOUT=$@ \
	    IMAGE_MARKERS=$(PNR_DIR)/6_route.congestion.rpt \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) flow/route_images.tcl \
	    > $(PNR_DIR)/images_congestion.log 2>&1 || { echo "pnr: picture FAILED, see $(PNR_DIR)/images_congestion.log"; exit 1; }
	@test -s $@ || { echo "pnr: $@ missing, see $(PNR_DIR)/images_congestion.log"; exit 1; }

# OpenROAD's database of the routed DEF with every view, for sign-off
$(PNR_DIR)/final_views.odb: $(PNR_DIR)/8_finish.odb flow/views_db.tcl flow/settings.tcl
	@VIEWS_DEF=$(PNR_DIR)/final.def VIEWS_DB=$@ \
	    $(OPENROAD) -exit -no_init -no_splash flow/views_db.tcl > $(PNR_DIR)/final_views.log 2>&1 \
	    || { echo "pnr: database of views FAILED, see $(PNR_DIR)/final_views.log"; rm -f $@; exit 1; }
	@echo "pnr: $@ written"

layout: $(PNR_DIR)/images/routed.png $(if $(filter eco,$(LAYOUT)),,$(PNR_DIR)/images/route_congestion.png) \
        $(PNR_DIR)/final_report.log $(PNR_DIR)/final_views.odb $(if $(filter eco,$(LAYOUT)),$(PNR_DIR)/eco_paths.log)

# ----------------------------------------------------------------------------
# Final timing on the extracted layout
# ----------------------------------------------------------------------------
$(PNR_DIR)/final_report.log: $(PNR_DIR)/8_finish.odb flow/report.tcl flow/macro_clock.tcl flow/extract.tcl \
                             tools/pnr_aim.tcl
	$(call pnr_extract,final)
	@STAGE_INPUT=$(PNR_DIR)/final.odb STAGE_SCRIPTS=flow/report.tcl STAGE_OUTPUT=$(PNR_DIR)/final_report \
	    STAGE_CORNERS="$(PNR_CORNERS)" STAGE_HOOKS="$(PNR_HOOKS)" STAGE_SPEF=$(PNR_DIR)/final.spef $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) flow/run_stage.tcl \
	    > $(PNR_DIR)/final_report.log 2>&1 \
	    || { echo "pnr: final report FAILED, see $(PNR_DIR)/final_report.log"; rm -f $@; exit 1; }
	@rm -f $(PNR_DIR)/final_report.odb $(PNR_DIR)/final_report.def
	@grep -E '$(PNR_KEY_LINES)' $@ | grep -vE '^clock: .*u_mem_' || true

# Slack through each spare cell of the patch, every mode and corner, on the
# final report's extraction
$(PNR_DIR)/eco_paths.log: $(PNR_DIR)/final_report.log eco/gate_paths.tcl $(ECO_PATCH)
	@STAGE_INPUT=$(PNR_DIR)/final.odb STAGE_SCRIPTS=eco/gate_paths.tcl STAGE_OUTPUT=$(PNR_DIR)/eco_paths \
	    STAGE_CORNERS="$(PNR_CORNERS)" STAGE_HOOKS="$(PNR_HOOKS)" STAGE_SPEF=$(PNR_DIR)/final.spef ECO_PATCH=$(ECO_PATCH) \
	    $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) flow/run_stage.tcl > $(PNR_DIR)/eco_paths.log.new 2>&1 \
	    || { tail -5 $(PNR_DIR)/eco_paths.log.new; echo "pnr: ECO path report FAILED"; exit 1; }
	@rm -f $(PNR_DIR)/eco_paths.odb $(PNR_DIR)/eco_paths.def
	@mv $(PNR_DIR)/eco_paths.log.new $@
	@awk '/^eco path:/ { s = $$6; h = $$9; n++; \
	        if (s == "none" || h == "none") { print "pnr: no timed path through " $$3 " in " $$4; bad++; next } \
	        if (ws == "" || s + 0 < ws + 0) ws = s; if (wh == "" || h + 0 < wh + 0) wh = h } \
	    END { if (n == 0) { print "pnr: no ECO path in the report"; exit 1 } if (bad) exit 1; \
	          printf "pnr: %d ECO cell scenes, worst setup %s ns, worst hold %s ns through the patch\n", n, ws, wh }' $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner is named as sign-off names it, after the kit's corner. Its
# SPEF is sign-off's, which scales the capacitance of one extraction by 1.12
# at the slow corner and by 0.88 at the fast one.
HANDOFF_CORNERS  := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_LOGS     := $(BUILD)/handoff_logs
HANDOFF_SIGNOFF  := $(BUILD)/signoff/handoff
HANDOFF_SPEF_DIR := $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_ODB      := $(PNR_DIR)/final.odb
HANDOFF_SDC      := constraints/$(NAME)_func.sdc
HANDOFF_MODES    := func shift mbist
HANDOFF_DESIGN   := $(NAME).lef $(NAME).v $(NAME)_physical.v $(NAME)_scan.chains
HANDOFF_ERRORS   := ^(Error|\[ERROR)
HANDOFF_THREADS  ?= 4
SIGNOFF_CONFIG   ?= signoff/$(NAME).toml

# Settings of every hand-off session
HANDOFF_ENV := PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) \
               HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SHIFT_SDC=constraints/$(NAME)_shift.sdc \
               STAGE_HOOKS="$(PNR_HOOKS)"

# $(1) log name, $(2) script. A session fails on its exit status, an error
# line or an SDC line that matches nothing.
define handoff_session
log=$(HANDOFF_LOGS)/$(1).log; \
$(HANDOFF_ENV) $(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS) $(2) > $$log 2>&1; \
status=$$?; \
if [ $$status -ne 0 ] || grep -qE '$(HANDOFF_ERRORS)' $$log; then \
    grep -E '$(HANDOFF_ERRORS)' $$log | head -10; \
    echo "handoff: $(1) FAILED, see $$log"; exit 1; \
fi; \
if grep -E '$(PNR_SDC_MISS)' $$log; then \
    echo "handoff: $(1) FAILED: SDC lines above match nothing in the design"; exit 1; \
fi
endef

# $(1) files in the hand-off folder that a step must have written
define handoff_written
for view in $(1); do \
    test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view was not written"; exit 1; }; \
done
endef

handoff: $(FINAL_DIR)/$(NAME).gds $(PNR_DIR)/8_finish.odb $(PNR_DIR)/final_views.odb
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)

	@echo "handoff: parasitics of sign-off into $(HANDOFF_SIGNOFF)"
	@signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(HANDOFF_THREADS) -D build=$(BUILD) --out $(HANDOFF_SIGNOFF) \
	    > $(HANDOFF_LOGS)/parasitics.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/parasitics.log; echo "handoff: sign-off extraction FAILED"; exit 1; }
	@grep -E '^PASS +parasitics' $(HANDOFF_LOGS)/parasitics.log \
	    || { tail -5 $(HANDOFF_LOGS)/parasitics.log; echo "handoff: sign-off's parasitics check did not pass"; exit 1; }
	@for pair in $(HANDOFF_CORNERS); do \
	    spef=$(HANDOFF_SPEF_DIR)/$${pair#*:}.spef; \
	    test -s $$spef || { echo "handoff: sign-off wrote no $$spef"; exit 1; }; \
	    cp $$spef $(HANDOFF_DIR)/$(NAME)_$${pair#*:}.spef; \
	done
	@duplicates=$$(cd $(HANDOFF_DIR) && sha256sum $(NAME)_*.spef | sort | uniq -D -w 64); \
	if [ -n "$$duplicates" ]; then \
	    echo "$$duplicates"; echo "handoff: two corners carry the same parasitics"; exit 1; \
	fi

	@for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair#*:}; \
	    export HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$$name.spef \
	           HANDOFF_LIBRARY=$(HANDOFF_DIR)/$(NAME)_$$name.lib; \
	    $(call handoff_session,$$name,flow/handoff.tcl); \
	    $(call handoff_written,$(NAME)_$$name.lib); \
	    echo "handoff: $$name $$(grep -E '^worst slack' $(HANDOFF_LOGS)/$$name.log | tr '\n' ' ')"; \
	done

	@echo "handoff: abstract, netlists and scan chains"
	@$(call handoff_session,design,flow/handoff_design.tcl)
	@$(call handoff_written,$(HANDOFF_DESIGN))
	@grep -E '^handoff: [0-9]+ scan flops' $(HANDOFF_LOGS)/design.log

	@cp $(FINAL_DIR)/$(NAME).gds $(HANDOFF_DIR)/$(NAME).gds
	@cp constraints/$(NAME)_common.sdc $(addprefix constraints/$(NAME)_,$(addsuffix .sdc,$(HANDOFF_MODES))) $(HANDOFF_DIR)/
	@$(call handoff_written,$(NAME).gds $(NAME)_common.sdc $(addprefix $(NAME)_,$(addsuffix .sdc,$(HANDOFF_MODES))))

	@for netlist in $(NAME).v $(NAME)_physical.v; do \
	    log=$(HANDOFF_LOGS)/check_$${netlist%.v}.log; \
	    PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NETLIST=$$netlist \
	        $(OPENROAD) -exit -no_init -no_splash flow/handoff_check.tcl > $$log 2>&1 \
	        || { grep -E '^(check: FAIL|Error)' $$log; echo "handoff: views disagree, see $$log"; exit 1; }; \
	    grep -E '^check: .* links' $$log | sed 's/^check:/handoff:/'; \
	done

	@cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '^$(NAME).sha256$$') > $(NAME).sha256
	@cd $(HANDOFF_DIR) && ls -l --time-style=+ | awk 'NR > 1 {printf "handoff: %12d  %s\n", $$5, $$NF}'
	@echo "handoff: views and checksums in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Detailed route against global route
# ----------------------------------------------------------------------------
# The worst 20 setup endpoints (slow corner) and hold endpoints (fast corner)
# of the routed layout on its extraction, before any ECO round, timed again
# on the database saved after global routing; scripts/route_loss.py splits
# each change into launch clock, capture clock and data path. It reads a
# finished build and builds nothing. LOSS_RC names other wire values for the
# global side's estimate, such as the platform's setRC.tcl that release 2.0
# was laid out with.
LOSS_DIR ?= $(BUILD)/checks/route_loss
LOSS_RC  ?=
LOSS_ENV := PLATFORM_DIR=$(PLATFORM_DIR) STAGE_CORNERS="$(PNR_CORNERS)" STAGE_HOOKS="$(PNR_HOOKS)" \
            STAGE_SCRIPTS=scripts/route_loss.tcl LOSS_ENDS=$(LOSS_DIR)/ends.txt \
            $(if $(LOSS_RC),PNR_RC_SCRIPT=$(LOSS_RC))

.PHONY: route-loss
route-loss:
	@test -s $(PNR_DIR)/6_route.odb || { echo "route-loss: no $(PNR_DIR)/6_route.odb"; exit 1; }
	@test -s $(PNR_DIR)/6_route.groute.odb || { echo "route-loss: no $(PNR_DIR)/6_route.groute.odb"; exit 1; }
	@test -s $(PNR_DIR)/6_route.slow.spef || { echo "route-loss: no extraction of $(PNR_DIR)/6_route"; exit 1; }
	@rm -rf $(LOSS_DIR) && mkdir -p $(LOSS_DIR)
	@$(LOSS_ENV) LOSS_SIDE=detail STAGE_INPUT=$(PNR_DIR)/6_route.odb STAGE_SPEF=$(PNR_DIR)/6_route.spef \
	    STAGE_OUTPUT=$(LOSS_DIR)/detail LOSS_REPORT=$(LOSS_DIR)/detail.rpt \
	    $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) flow/run_stage.tcl > $(LOSS_DIR)/detail.log 2>&1 \
	    || { tail -5 $(LOSS_DIR)/detail.log; echo "route-loss: detail side FAILED"; exit 1; }
	@$(LOSS_ENV) LOSS_SIDE=global STAGE_INPUT=$(PNR_DIR)/6_route.groute.odb \
	    STAGE_OUTPUT=$(LOSS_DIR)/global LOSS_REPORT=$(LOSS_DIR)/global.rpt \
	    $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) flow/run_stage.tcl > $(LOSS_DIR)/global.log 2>&1 \
	    || { tail -5 $(LOSS_DIR)/global.log; echo "route-loss: global side FAILED"; exit 1; }
	@rm -f $(LOSS_DIR)/detail.odb $(LOSS_DIR)/detail.def $(LOSS_DIR)/global.odb $(LOSS_DIR)/global.def
	@for side in global detail; do echo "route-loss: $$side"; grep '^scene:' $(LOSS_DIR)/$$side.log; done
	@python3 scripts/route_loss.py $(LOSS_DIR)/global.rpt $(LOSS_DIR)/detail.rpt \
	    $(LOSS_DIR)/detail.rpt.wires $(LOSS_DIR)/detail.rpt.clock_nets > $(LOSS_DIR)/loss.txt \
	    || { echo "route-loss: comparison FAILED"; exit 1; }
	@grep -E 'mean change|^clock wires|^  (global|detailed) ' $(LOSS_DIR)/loss.txt
