# ============================================================================
# flow.mk  Layout flow of the slice and the top, stage by stage
# ============================================================================

include tools/tools.mk

BUILD     ?= build
KIT_DIR   := $(BUILD)/kit
FLOW_DIR  := flow
PLATFORM  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PYTHON    ?= python3

# RTL of each level, as its design file lists it
design_file = $(if $(filter dtc_top,$(1)),design.json,designs/$(1).json)
design_rtl  = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(call design_file,$(1)) 2>/dev/null)

DTC_SLICE_RTL ?= $(call design_rtl,dtc_slice)
DTC_TOP_RTL   ?= $(call design_rtl,dtc_top)
DTC_TOP_BOXES ?= dtc_slice

# Views of the slice that the top reads: an abstract and one Liberty view per corner
VIEW_STAGE   ?= 7_place
VIEW_CORNERS := ss ff tt
SLICE_VIEWS  := $(BUILD)/dtc_slice/views/dtc_slice.lef \
                $(foreach corner,$(VIEW_CORNERS),$(BUILD)/dtc_slice/views/dtc_slice_$(corner).lib)

.PHONY: kit slice-synth slice-floorplan slice-pdn slice-scan slice-gpl slice-stitch slice-place \
        top-synth top-floorplan top-pdn top-scan top-gpl top-stitch top-place \
        slice-check top-check slice-early top-early slice-equiv check-withdrawn check-withdrawn-bad \
        check-floorplan-bad slice-picture top-picture slice-views flow-ci

# ----------------------------------------------------------------------------
# Kit copy
# ----------------------------------------------------------------------------
kit: $(KIT_DIR)/config.mk

$(KIT_DIR)/config.mk: $(FLOW_DIR)/kit_setup.py
	$(PYTHON) $(FLOW_DIR)/kit_setup.py --platform $(PLATFORM) --out $(KIT_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/dtc_slice/1_synth.v: $(DTC_SLICE_RTL) constraints/dtc_slice_func.sdc tools/synth.tcl $(FLOW_DIR)/kit.tcl | kit
	@mkdir -p $(@D)/logs
	@test -n "$(DTC_SLICE_RTL)" || (echo "dtc_slice: no RTL files; $(call design_file,dtc_slice) lists them"; false)
	SYNTH_TOP=dtc_slice SYNTH_RTL="$(DTC_SLICE_RTL)" SYNTH_SDC=constraints/dtc_slice_func.sdc \
	SYNTH_OUT=$(@D) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	@grep -E 'FLOW-040' $(@D)/logs/1_synth.log || true

$(BUILD)/dtc_top/1_synth.v: $(DTC_TOP_RTL) constraints/dtc_top_func.sdc tools/synth.tcl $(FLOW_DIR)/kit.tcl \
                            $(SLICE_VIEWS) | kit
	@mkdir -p $(@D)/logs
	@test -n "$(DTC_TOP_RTL)" || (echo "dtc_top: no RTL files; $(call design_file,dtc_top) lists them"; false)
	SYNTH_TOP=dtc_top SYNTH_RTL="$(DTC_TOP_RTL)" SYNTH_SDC=constraints/dtc_top_func.sdc \
	SYNTH_BLACKBOXES="$(DTC_TOP_BOXES)" SYNTH_BLOCK_LIBS="$(BUILD)/dtc_slice/views/dtc_slice_ss.lib" \
	SYNTH_OUT=$(@D) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	@grep -E 'FLOW-040' $(@D)/logs/1_synth.log || true

# ----------------------------------------------------------------------------
# Layout stages: each reads the checkpoint before it
# ----------------------------------------------------------------------------
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(3) $(FLOW_DIR)/$(2).tcl $(FLOW_DIR)/common.tcl $(wildcard $(FLOW_DIR)/$(1)/*.tcl)
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) OUT_DIR=$(BUILD)/$(1) \
	$(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/$(2).log; false)
	$(PNR_LOG_CHECK) $(BUILD)/$(1)/logs/$(2).log
endef

define level_rules
$(eval $(call stage_rule,$(1),2_floorplan,1_synth.v))
$(eval $(call stage_rule,$(1),3_pdn,2_floorplan.odb))
$(eval $(call stage_rule,$(1),4_scan_swap,3_pdn.odb))
$(eval $(call stage_rule,$(1),5_global_place,4_scan_swap.odb))
$(eval $(call stage_rule,$(1),6_scan_stitch,5_global_place.odb))
$(eval $(call stage_rule,$(1),7_place,6_scan_stitch.odb))
endef
$(eval $(call level_rules,dtc_slice))
$(eval $(call level_rules,dtc_top))

slice-synth:     $(BUILD)/dtc_slice/1_synth.v
slice-floorplan: $(BUILD)/dtc_slice/2_floorplan.odb
slice-pdn:       $(BUILD)/dtc_slice/3_pdn.odb
slice-scan:      $(BUILD)/dtc_slice/4_scan_swap.odb
slice-gpl:       $(BUILD)/dtc_slice/5_global_place.odb
slice-stitch:    $(BUILD)/dtc_slice/6_scan_stitch.odb
slice-place:     $(BUILD)/dtc_slice/7_place.odb

top-synth:       $(BUILD)/dtc_top/1_synth.v
top-floorplan:   $(BUILD)/dtc_top/2_floorplan.odb
top-pdn:         $(BUILD)/dtc_top/3_pdn.odb
top-scan:        $(BUILD)/dtc_top/4_scan_swap.odb
top-gpl:         $(BUILD)/dtc_top/5_global_place.odb
top-stitch:      $(BUILD)/dtc_top/6_scan_stitch.odb
top-place:       $(BUILD)/dtc_top/7_place.odb

# ----------------------------------------------------------------------------
# The withdrawn 256x128 macro: absent from the kit copy and from every
# netlist and database of the flow, and found in the bad case
# ----------------------------------------------------------------------------
WITHDRAWN_CASE := tests/cases/withdrawn_shape

check-withdrawn: kit
	FIND_PATHS="$(KIT_DIR) $$(ls -d $(BUILD)/dtc_slice $(BUILD)/dtc_top 2>/dev/null)" \
	    $(PNR_RUN) $(FLOW_DIR)/find_withdrawn_shape.tcl > $(BUILD)/find_withdrawn_shape.log 2>&1 \
	    || (grep -A40 '^find_withdrawn_shape' $(BUILD)/find_withdrawn_shape.log; false)
	@grep '^find_withdrawn_shape' $(BUILD)/find_withdrawn_shape.log
	@for db in $$(ls $(BUILD)/dtc_slice/*.odb $(BUILD)/dtc_top/*.odb 2>/dev/null); do \
	    FIND_DB=$$db $(PNR_RUN) $(FLOW_DIR)/find_withdrawn_shape.tcl > $(BUILD)/find_withdrawn_shape.log 2>&1; \
	    code=$$?; grep -A40 '^find_withdrawn_shape' $(BUILD)/find_withdrawn_shape.log | sed "s#^#$$db: #"; \
	    [ $$code -eq 0 ] || exit 1; done

check-withdrawn-bad:
	@mkdir -p $(BUILD)/tests/withdrawn_shape
	STOCK_PLATFORM=$(PLATFORM) CASE_DIR=$(WITHDRAWN_CASE) BAD_DB=$(BUILD)/tests/withdrawn_shape/bad.odb \
	    $(PNR_RUN) $(WITHDRAWN_CASE)/make_bad_db.tcl > $(BUILD)/tests/withdrawn_shape/make_bad_db.log 2>&1
	@for args in FIND_PATHS=$(WITHDRAWN_CASE)/bad_netlist.v FIND_DB=$(BUILD)/tests/withdrawn_shape/bad.odb; do \
	    echo "$$args"; \
	    env $$args $(PNR_RUN) $(FLOW_DIR)/find_withdrawn_shape.tcl > $(BUILD)/tests/withdrawn_shape/find.log 2>&1; \
	    code=$$?; grep -A40 '^find_withdrawn_shape' $(BUILD)/tests/withdrawn_shape/find.log; \
	    if [ $$code -ne 1 ]; then echo "check-withdrawn-bad: the finder gave $$code, not 1"; exit 1; fi; \
	done
	@echo "check-withdrawn-bad: the finder failed on each bad input, as it must"

# ----------------------------------------------------------------------------
# Floorplan and scan targets of a placed level, and the check's bad case
# ----------------------------------------------------------------------------
FLOORPLAN_CASE := tests/cases/floorplan_check

slice-check: $(BUILD)/dtc_slice/7_place.odb
	LEVEL=dtc_slice FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) CHECK_DB=$< \
	    $(PNR_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(BUILD)/dtc_slice/reports/check_floorplan.log 2>&1; \
	    code=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/dtc_slice/reports/check_floorplan.log; exit $$code

top-check: $(BUILD)/dtc_top/7_place.odb
	LEVEL=dtc_top FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) CHECK_DB=$< \
	    $(PNR_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(BUILD)/dtc_top/reports/check_floorplan.log 2>&1; \
	    code=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/dtc_top/reports/check_floorplan.log; exit $$code

check-floorplan-bad: $(BUILD)/dtc_slice/7_place.odb
	@mkdir -p $(BUILD)/tests/floorplan_check
	GOOD_DB=$< BAD_DB=$(BUILD)/tests/floorplan_check/bad.odb \
	    $(PNR_RUN) $(FLOORPLAN_CASE)/break_floorplan.tcl > $(BUILD)/tests/floorplan_check/break.log 2>&1
	@LEVEL=dtc_slice FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) CHECK_DB=$(BUILD)/tests/floorplan_check/bad.odb \
	    $(PNR_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(BUILD)/tests/floorplan_check/check.log 2>&1; \
	    code=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/tests/floorplan_check/check.log; \
	    if [ $$code -ne 1 ]; then echo "check-floorplan-bad: the check gave $$code, not 1"; exit 1; fi; \
	    for item in 'column A' 'pins fp' 'halos' 'keep-out C' 'scan flops' 'scan chains'; do \
	        grep -q "^FAIL  $$item" $(BUILD)/tests/floorplan_check/check.log \
	            || { echo "check-floorplan-bad: '$$item' was not caught"; exit 1; }; done
	@echo "check-floorplan-bad: the check failed on every planted fault, as it must"

# ----------------------------------------------------------------------------
# Equivalence of the last netlist of the flow with the RTL
# ----------------------------------------------------------------------------
slice-equiv: $(BUILD)/dtc_slice/7_place.odb
	KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) $(EQUIV_RUN) dtc_slice $(BUILD)/dtc_slice/7_place.v \
	    $(BUILD)/dtc_slice/stages $(BUILD)/dtc_slice/equiv $(DTC_SLICE_RTL)

# ----------------------------------------------------------------------------
# Early sign-off of the constraints and taps, and layout pictures
# ----------------------------------------------------------------------------
slice-early: $(BUILD)/dtc_slice/7_place.odb
	signoff run signoff/dtc_slice.toml --early $(BUILD)/dtc_slice/7_place.def --out $(BUILD)/signoff/early_slice

top-early: $(BUILD)/dtc_top/1_synth.v
	signoff run signoff/dtc_top.toml --early $< --out $(BUILD)/signoff/early_top

%.png: %.def
	KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) BLOCK_LEFS="$(wildcard $(BUILD)/dtc_slice/views/*.lef)" \
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(@:.png=.picture.log) 2>&1

slice-picture: $(BUILD)/dtc_slice/7_place.png
top-picture:   $(BUILD)/dtc_top/7_place.png

# ----------------------------------------------------------------------------
# Views of the slice for the top: abstract and one Liberty view per corner
# ----------------------------------------------------------------------------
slice-views: $(SLICE_VIEWS)

$(SLICE_VIEWS) &: $(BUILD)/dtc_slice/$(VIEW_STAGE).odb $(FLOW_DIR)/views.tcl
	@for corner in $(VIEW_CORNERS); do \
	    LEVEL=dtc_slice FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) OUT_DIR=$(BUILD)/dtc_slice \
	    VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" \
	    $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(BUILD)/dtc_slice/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/dtc_slice/logs/views_$$corner.log; exit 1; }; \
	    $(PNR_LOG_CHECK) $(BUILD)/dtc_slice/logs/views_$$corner.log || exit 1; done

# ----------------------------------------------------------------------------
# The flow's part of continuous integration
# ----------------------------------------------------------------------------
# Run one after the other: every step takes all eight threads
.NOTPARALLEL: flow-ci
flow-ci: slice-place slice-check check-floorplan-bad slice-equiv slice-early top-early \
         check-withdrawn check-withdrawn-bad
