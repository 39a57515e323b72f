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

# Early views of the placed slice: an abstract and one Liberty view per corner
VIEW_STAGE   ?= 7_place
VIEW_CORNERS := ss ff tt
VIEW_MODES   := func shift
SLICE_VIEWS  := $(BUILD)/dtc_slice/views/dtc_slice.lef \
                $(foreach corner,$(VIEW_CORNERS),$(BUILD)/dtc_slice/views/dtc_slice_$(corner).lib)

# Hand-off views of the routed slice, which the top reads as they are
HANDOFF_DIR   := $(BUILD)/dtc_slice/handoff
HANDOFF_VIEWS := dtc_slice.gds dtc_slice.lef dtc_slice.v dtc_slice_pg.v dtc_slice_model.sdc \
                 $(foreach mode,$(VIEW_MODES),dtc_slice_$(mode).sdc) \
                 $(foreach corner,$(VIEW_CORNERS),dtc_slice_$(corner).spef dtc_slice_$(corner).lib)
SLICE_HANDOFF := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) MANIFEST.txt)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A checkout brings new file dates while build/ keeps the old results, so a
# stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds the sha256 of its inputs and of
# the settings given as text, and is rewritten only when that changes.
FORCE:

# The new stamp is written to a file of the shell's own, so that make calls
# that run side by side (make signoff) never compare or move each other's
define write_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $$new; \
	    if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(@F): inputs changed"; fi
endef

stamp = $(BUILD)/$(1)/stamps/$(2)

# Inputs of every layout stage besides its own script and checkpoint; the
# tool's command line goes in as text
LAYOUT_INPUTS = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/scan_cells.tcl \
                tools/pnr_log_check.sh $(KIT_DIR)/config.mk
level_inputs  = $(sort $(wildcard $(FLOW_DIR)/$(1)/*.tcl) $(wildcard constraints/$(1)_*.sdc))

.PHONY: kit slice-synth slice-floorplan slice-pdn slice-scan slice-gpl slice-stitch slice-place \
        slice-cts slice-grt slice-route slice-finish slice-gds slice-handoff slice-final-picture \
        top-synth hash-count \
        slice-check slice-check-finished top-check top-check-finished slice-early top-early slice-equiv \
        check-slice-equiv-bad check-floorplan-bad slice-picture slice-views flow-ci

# ----------------------------------------------------------------------------
# Kit copy
# ----------------------------------------------------------------------------
kit: $(KIT_DIR)/config.mk

# The kit's stamp stands beside it, since the set-up renews the whole folder
$(BUILD)/stamps/kit: $(FLOW_DIR)/kit_setup.py FORCE
	$(call write_stamp,$(PLATFORM))

$(KIT_DIR)/config.mk: $(BUILD)/stamps/kit
	$(PYTHON) $(FLOW_DIR)/kit_setup.py --platform $(PLATFORM) --out $(KIT_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(call stamp,dtc_slice,1_synth): $(DTC_SLICE_RTL) constraints/dtc_slice_func.sdc tools/synth.tcl \
                                 $(FLOW_DIR)/kit.tcl $(KIT_DIR)/config.mk FORCE
	$(call write_stamp,$(DTC_SLICE_RTL) $(SYNTH_RUN))

$(BUILD)/dtc_slice/1_synth.v: $(call stamp,dtc_slice,1_synth)
	@mkdir -p $(@D)/logs
	@test -n "$(DTC_SLICE_RTL)" || (echo "dtc_slice: no RTL files; $(call design_file,dtc_slice) lists them"; false)
	SYNTH_TOP=dtc_slice SYNTH_RTL="$(DTC_SLICE_RTL)" SYNTH_SDC=constraints/dtc_slice_func.sdc \
	SYNTH_OUT=$(@D) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	@grep -E 'FLOW-040' $(@D)/logs/1_synth.log || true

$(call stamp,dtc_top,1_synth): $(DTC_TOP_RTL) $(wildcard constraints/dtc_top_*.sdc) tools/synth.tcl \
                               $(FLOW_DIR)/kit.tcl $(KIT_DIR)/config.mk $(SLICE_VIEWS) FORCE
	$(call write_stamp,$(DTC_TOP_RTL) $(DTC_TOP_BOXES) $(SYNTH_RUN))

$(BUILD)/dtc_top/1_synth.v: $(call stamp,dtc_top,1_synth)
	@mkdir -p $(@D)/logs
	@test -n "$(DTC_TOP_RTL)" || (echo "dtc_top: no RTL files; $(call design_file,dtc_top) lists them"; false)
	SYNTH_TOP=dtc_top SYNTH_RTL="$(DTC_TOP_RTL)" SYNTH_SDC=constraints/dtc_top_func.sdc \
	SYNTH_BLACKBOXES="$(DTC_TOP_BOXES)" SYNTH_BLOCK_LIBS="$(BUILD)/dtc_slice/views/dtc_slice_ss.lib" \
	SYNTH_OUT=$(@D) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	@grep -E 'FLOW-040' $(@D)/logs/1_synth.log || true

# The hash alone, for its count of XOR2 equivalents (design-review case DR-10)
HASH_DIR := $(BUILD)/dtc_hash

$(call stamp,dtc_hash,1_synth): rtl/dtc_pkg.sv rtl/dtc_hash.sv constraints/dtc_hash_count.sdc tools/synth.tcl \
                                $(FLOW_DIR)/kit.tcl $(KIT_DIR)/config.mk FORCE
	$(call write_stamp,$(SYNTH_RUN))

$(HASH_DIR)/1_synth.v: $(call stamp,dtc_hash,1_synth)
	@mkdir -p $(@D)/logs
	SYNTH_TOP=dtc_hash SYNTH_RTL="rtl/dtc_pkg.sv rtl/dtc_hash.sv" SYNTH_SDC=constraints/dtc_hash_count.sdc \
	SYNTH_OUT=$(@D) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)

hash-count: $(HASH_DIR)/1_synth.v $(FLOW_DIR)/hash_count.py
	$(PYTHON) $(FLOW_DIR)/hash_count.py --cells $(HASH_DIR)/reports/synth_cells.txt --out $(HASH_DIR)/hash_count.txt

# ----------------------------------------------------------------------------
# Layout stages: each reads the checkpoint before it
# ----------------------------------------------------------------------------
define stage_rule
$(call stamp,$(1),$(2)): $(BUILD)/$(1)/$(3) $(FLOW_DIR)/$(2).tcl $(LAYOUT_INPUTS) $(call level_inputs,$(1)) FORCE
	$$(call write_stamp,$(PNR_RUN))

$(BUILD)/$(1)/$(2).odb: $(call stamp,$(1),$(2))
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
$(eval $(call stage_rule,$(1),8_cts,7_place.odb))
$(eval $(call stage_rule,$(1),9_global_route,8_cts.odb))
$(eval $(call stage_rule,$(1),10_detail_route,9_global_route.odb))
$(eval $(call stage_rule,$(1),11_finish,10_detail_route.odb))
endef
$(eval $(call level_rules,dtc_slice))

slice-synth:     $(BUILD)/dtc_slice/1_synth.v
slice-floorplan: $(BUILD)/dtc_slice/2_floorplan.odb
slice-pdn:       $(BUILD)/dtc_slice/3_pdn.odb
slice-scan:      $(BUILD)/dtc_slice/4_scan_swap.odb
slice-gpl:       $(BUILD)/dtc_slice/5_global_place.odb
slice-stitch:    $(BUILD)/dtc_slice/6_scan_stitch.odb
slice-place:     $(BUILD)/dtc_slice/7_place.odb
slice-cts:       $(BUILD)/dtc_slice/8_cts.odb
slice-grt:       $(BUILD)/dtc_slice/9_global_route.odb
slice-route:     $(BUILD)/dtc_slice/10_detail_route.odb
slice-finish:    $(BUILD)/dtc_slice/11_finish.odb
slice-gds:       $(BUILD)/dtc_slice/12_gds.gds

top-synth:       $(BUILD)/dtc_top/1_synth.v

# ----------------------------------------------------------------------------
# GDS: the routed DEF streamed with the cells' layouts
# ----------------------------------------------------------------------------
# The kit has no layout of fakeram7_128x64: it stays an empty cell, placed
# by name, and is judged as a black box by its LEF
KIT_FLAVOURS  ?= R L
GDS_LEFS       = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,$(KIT_FLAVOURS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(KIT_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS      = $(foreach flavour,$(KIT_FLAVOURS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_EMPTY     ?= fakeram7_*

$(BUILD)/%.def: $(BUILD)/%.odb ;

$(call stamp,dtc_slice,12_gds): $(BUILD)/dtc_slice/11_finish.def $(FLOW_DIR)/gds_merge.py $(KIT_DIR)/config.mk FORCE
	$(call write_stamp,$(KIT_FLAVOURS) $(GDS_EMPTY))

$(BUILD)/dtc_slice/12_gds.gds: $(call stamp,dtc_slice,12_gds)
	$(PYTHON) $(FLOW_DIR)/gds_merge.py --def $(BUILD)/dtc_slice/11_finish.def \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty '$(GDS_EMPTY)' --out $@ > $(BUILD)/dtc_slice/logs/12_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/dtc_slice/logs/12_gds.log; exit 1; }
	@# A lost via or cell is only a warning of the reader, so every warning
	@# fails the stream but the one on the DEF's units, which are converted
	@if grep -i 'warning' $(BUILD)/dtc_slice/logs/12_gds.log | grep -v -q 'DEF UNITS does not match reader DBU'; then \
	    grep -i 'warning' $(BUILD)/dtc_slice/logs/12_gds.log | sort | uniq -c | sort -rn | head; \
	    rm -f $@; echo "12_gds: the stream gave warnings"; exit 1; fi
	@tail -1 $(BUILD)/dtc_slice/logs/12_gds.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets of a placed level, and the check's bad case
# ----------------------------------------------------------------------------
FLOORPLAN_CASE := tests/cases/floorplan_check

# The slice is held at two stages, each to its own planned utilization: the
# placed slice in CI, and the finished slice, which has the clock tree and
# hold buffers, among the own checks of make signoff
slice_check = LEVEL=dtc_slice FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) CHECK_DB=$(1) CHECK_STAGE=$(2) \
                  $(PNR_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(3) 2>&1; \
              code=$$?; grep -E '^(PASS|FAIL|OPEN|check_floorplan)' $(3); exit $$code

slice-check: $(BUILD)/dtc_slice/7_place.odb
	@mkdir -p $(BUILD)/dtc_slice/reports
	$(call slice_check,$<,placed,$(BUILD)/dtc_slice/reports/check_floorplan_placed.log)

slice-check-finished: $(BUILD)/dtc_slice/11_finish.odb
	@mkdir -p $(BUILD)/dtc_slice/reports
	$(call slice_check,$<,finished,$(BUILD)/dtc_slice/reports/check_floorplan_finished.log)

# The top's settings read its build folder and slice views, and it runs at
# the top's own thread count. The finished top is held to the scan targets
# too, since its chains are ordered again after the clock tree.
top_check = LEVEL=dtc_top FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) CHECK_DB=$(1) OUT_DIR=$(BUILD)/dtc_top \
                TOP_SLICE_VIEWS=$(BUILD)/dtc_slice/handoff $(TOP_PNR_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(2) 2>&1; \
            code=$$?; grep -E '^(PASS|FAIL|OPEN|check_floorplan)' $(2); exit $$code

top-check: $(BUILD)/dtc_top/top_place.odb
	$(call top_check,$<,$(BUILD)/dtc_top/reports/check_floorplan.log)

top-check-finished: $(BUILD)/dtc_top/top_finish.odb
	$(call top_check,$<,$(BUILD)/dtc_top/reports/check_floorplan_finished.log)

check-floorplan-bad: $(BUILD)/dtc_slice/7_place.odb
	@mkdir -p $(BUILD)/tests/floorplan_check
	GOOD_DB=$< BAD_DB=$(BUILD)/tests/floorplan_check/bad.odb \
	    $(PNR_RUN) $(FLOORPLAN_CASE)/break_floorplan.tcl > $(BUILD)/tests/floorplan_check/break.log 2>&1
	@LEVEL=dtc_slice FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) CHECK_DB=$(BUILD)/tests/floorplan_check/bad.odb \
	    CHECK_STAGE=placed $(PNR_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(BUILD)/tests/floorplan_check/check.log 2>&1; \
	    code=$$?; grep -E '^(PASS|FAIL|OPEN|check_floorplan)' $(BUILD)/tests/floorplan_check/check.log; \
	    if [ $$code -ne 1 ]; then echo "check-floorplan-bad: the check gave $$code, not 1"; exit 1; fi; \
	    for item in 'utilization' 'column A' 'pins fp' 'halos' 'keep-out C' 'scan flops' 'scan chains'; do \
	        grep -q "^FAIL  $$item" $(BUILD)/tests/floorplan_check/check.log \
	            || { echo "check-floorplan-bad: '$$item' was not caught"; exit 1; }; done
	@echo "check-floorplan-bad: the check failed on every planted fault, as it must"

# ----------------------------------------------------------------------------
# Equivalence of the last netlist of the flow with the RTL
# ----------------------------------------------------------------------------
# SLICE_EQUIV NETLIST FOLDER: the slice's proof against its RTL
slice_equiv = KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) $(EQUIV_RUN) dtc_slice $(1) \
                  $(BUILD)/dtc_slice/stages $(2) $(DTC_SLICE_RTL)

slice-equiv: $(BUILD)/dtc_slice/7_place.odb
	$(call slice_equiv,$(BUILD)/dtc_slice/7_place.v,$(BUILD)/dtc_slice/equiv)

# The AND2 on the D pin of the flop behind rs_read_valid, which holds it low
# in reset, becomes an OR2. Only exit 1 with a difference named at
# rs_read_valid counts: an error, a crash or a time-out gives another code or
# no such line. The proof names the first output it finds unequal and no
# other, so a second difference would go unseen here.
EQUIV_CASE    := tests/cases/slice_equiv
EQUIV_BAD_DIR := $(BUILD)/tests/slice_equiv
EQUIV_BAD_LOG := $(EQUIV_BAD_DIR)/run/$(EQUIV_LOG)

check-slice-equiv-bad: $(BUILD)/dtc_slice/7_place.odb
	@rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR)
	$(PYTHON) $(EQUIV_CASE)/and_to_or.py $(BUILD)/dtc_slice/7_place.v rs_read_valid $(EQUIV_BAD_DIR)/and_to_or.v
	@$(call slice_equiv,$(EQUIV_BAD_DIR)/and_to_or.v,$(EQUIV_BAD_DIR)/run) > $(EQUIV_BAD_DIR)/run.log 2>&1; \
	    code=$$?; cat $(EQUIV_BAD_DIR)/run.log; \
	    if [ $$code -ne 1 ]; then echo "check-slice-equiv-bad: the proof gave $$code, not 1"; exit 1; fi; \
	    grep -qF '$(EQUIV_NOT_EQUAL)' $(EQUIV_BAD_LOG) \
	        || { echo "check-slice-equiv-bad: the proof gave 1 without its verdict of a difference"; exit 1; }; \
	    grep -qF '$(call equiv_differs_at,rs_read_valid)' $(EQUIV_BAD_LOG) \
	        || { echo "check-slice-equiv-bad: the proof failed, but not at rs_read_valid"; exit 1; }
	@echo "check-slice-equiv-bad: the proof failed at rs_read_valid, as it must"

# ----------------------------------------------------------------------------
# Early sign-off of the constraints and taps, and layout pictures
# ----------------------------------------------------------------------------
slice-early: $(BUILD)/dtc_slice/7_place.odb
	signoff run signoff/dtc_slice.toml --early $(BUILD)/dtc_slice/7_place.def --out $(BUILD)/signoff/early_slice

top-early: $(BUILD)/dtc_top/1_synth.v
	signoff run signoff/dtc_top.toml --early $< --out $(BUILD)/signoff/early_top

define draw_picture
	KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) BLOCK_LEFS="$(wildcard $(BUILD)/dtc_slice/views/*.lef)" \
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(@:.png=.picture.log) 2>&1
endef

%.png: %.def
	$(draw_picture)

$(BUILD)/dtc_slice/final.png: $(BUILD)/dtc_slice/11_finish.def $(FLOW_DIR)/picture.tcl
	$(draw_picture)

slice-picture:       $(BUILD)/dtc_slice/7_place.png
slice-final-picture: $(BUILD)/dtc_slice/final.png

# ----------------------------------------------------------------------------
# Early views of the placed slice: abstract and one Liberty view per corner
# ----------------------------------------------------------------------------
slice-views: $(SLICE_VIEWS)

# VIEWS_RUN STAGE FOLDER LOGNAME SETTINGS..: one session for each setting
define views_run
	@mkdir -p $(2) $(BUILD)/dtc_slice/logs
	@for view in $(4); do \
	    log=$(BUILD)/dtc_slice/logs/$(3)_$${view#*=}.log; \
	    env LEVEL=dtc_slice FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) OUT_DIR=$(BUILD)/dtc_slice VIEW_STAGE=$(1) \
	        VIEW_DIR=$(2) VIEW_CORNERS="$(VIEW_CORNERS)" $$view $(PNR_RUN) $(FLOW_DIR)/views.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    $(PNR_LOG_CHECK) $$log || exit 1; done
endef

VIEW_SCRIPTS := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_common.tcl

$(call stamp,dtc_slice,views): $(BUILD)/dtc_slice/$(VIEW_STAGE).odb $(VIEW_SCRIPTS) $(LAYOUT_INPUTS) \
                               $(call level_inputs,dtc_slice) FORCE
	$(call write_stamp,$(VIEW_STAGE) $(VIEW_CORNERS) $(PNR_RUN))

$(SLICE_VIEWS) &: $(call stamp,dtc_slice,views)
	$(call views_run,$(VIEW_STAGE),$(BUILD)/dtc_slice/views,views,$(addprefix VIEW_CORNER=,$(VIEW_CORNERS)))

# ----------------------------------------------------------------------------
# Hand-off of the routed slice: GDS, abstract, Liberty and SPEF per corner,
# netlists, constraints per mode, and the manifest
# ----------------------------------------------------------------------------
# Sessions in order: the layout's (wires, netlists, abstract), one a mode,
# then one a corner, each Liberty view read from the netlist and its wires
slice-handoff: $(SLICE_HANDOFF)

$(call stamp,dtc_slice,handoff): $(BUILD)/dtc_slice/11_finish.odb $(BUILD)/dtc_slice/12_gds.gds \
                                 $(VIEW_SCRIPTS) $(FLOW_DIR)/view_manifest.py $(LAYOUT_INPUTS) \
                                 $(call level_inputs,dtc_slice) FORCE
	$(call write_stamp,$(VIEW_CORNERS) $(VIEW_MODES) $(PNR_RUN))

$(SLICE_HANDOFF) &: $(call stamp,dtc_slice,handoff)
	rm -rf $(HANDOFF_DIR)
	$(call views_run,11_finish,$(HANDOFF_DIR),handoff,VIEW_PART=layout $(addprefix VIEW_MODE=,$(VIEW_MODES)) \
	    $(addprefix VIEW_CORNER=,$(VIEW_CORNERS)))
	cp $(BUILD)/dtc_slice/12_gds.gds $(HANDOFF_DIR)/dtc_slice.gds
	$(PYTHON) $(FLOW_DIR)/view_manifest.py --dir $(HANDOFF_DIR) --level dtc_slice \
	    --views $(HANDOFF_VIEWS) --out $(HANDOFF_DIR)/MANIFEST.txt

# ----------------------------------------------------------------------------
# Checks of the finished slice that the sign-off command does not make, and
# each one's bad case
# ----------------------------------------------------------------------------
CHECK_DIR     := $(BUILD)/dtc_slice/checks
LAYOUT_CHECK  := $(PYTHON) $(FLOW_DIR)/layout_checks.py
SLICE_FINAL   := $(BUILD)/dtc_slice/11_finish
SIM_CELLS      = $(addprefix $(KIT_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
                     asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                     asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_MODELS    := model/fakeram7_128x64.sv
UTIL_TARGET   := 56
UTIL_TOLERANCE := 1.5
LAYOUT_CASES  := tests/cases/layout_checks
SCAN_CASE     := tests/cases/scan_shift

.PHONY: slice-scan-sim slice-vt slice-utilization slice-layers slice-own-checks \
        check-scan-sim-bad check-layout-checks-bad

# SCAN_SIM NETLIST CHAINS FOLDER: shift a pattern through every chain; a
# broken chain, a failed build or a run that reports no chain fails
scan_sim = $(PYTHON) $(FLOW_DIR)/scan_shift.py --netlist $(1) --chains $(2) --cells $(SIM_CELLS) \
               --models $(SIM_MODELS) --flavours $(KIT_FLAVOURS) --out $(3) \
           && cd $(3) && { $(SIM_NETLIST) -f files.f --top scan_shift_tb > sim.log 2>&1; code=$$?; \
               grep -iE '^chain|error' sim.log | head -20; \
               grep -q '^chain' sim.log || { echo "scan sim: no chain was reported"; code=2; }; exit $$code; }

slice-scan-sim: $(SLICE_FINAL).odb
	$(call scan_sim,$(SLICE_FINAL).v,$(BUILD)/dtc_slice/reports/scan_chains.txt,$(CHECK_DIR)/scan_shift)

slice-vt: $(SLICE_FINAL).odb
	$(LAYOUT_CHECK) vt --netlist $(SLICE_FINAL).v --limit 35

slice-utilization: $(SLICE_FINAL).odb
	$(LAYOUT_CHECK) utilization --def $(SLICE_FINAL).def --lef $(GDS_LEFS) \
	    --target $(UTIL_TARGET) --tolerance $(UTIL_TOLERANCE) --pending-key dtc_slice_utilization_finished

slice-layers: $(SLICE_FINAL).odb
	$(LAYOUT_CHECK) layers --def $(SLICE_FINAL).def --top-layer M6 --top-supply-layer M6

# Each runs on although an earlier one failed, and the target fails at the end
slice-own-checks:
	@failed=""; for check in slice-scan-sim slice-vt slice-utilization slice-layers; do \
	    $(MAKE) -f $(FLOW_DIR)/flow.mk --no-print-directory $$check || failed="$$failed $$check"; done; \
	    if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# A chain cut in the routed netlist must fail the simulation
check-scan-sim-bad: $(SLICE_FINAL).odb
	@mkdir -p $(BUILD)/tests/scan_shift
	$(PYTHON) $(SCAN_CASE)/break_chain.py $(SLICE_FINAL).v $(BUILD)/tests/scan_shift/broken.v
	@if ( $(call scan_sim,$(BUILD)/tests/scan_shift/broken.v,$(BUILD)/dtc_slice/reports/scan_chains.txt,$(BUILD)/tests/scan_shift/sim) ); then \
	    echo "check-scan-sim-bad: the broken chain passed"; exit 1; fi
	@grep -q 'bits wrong' $(BUILD)/tests/scan_shift/sim/sim.log \
	    || { echo "check-scan-sim-bad: the simulation failed, but not on a chain"; exit 1; }
	@echo "check-scan-sim-bad: the simulation failed on the broken chain, as it must"

# Each layout check must fail on its bad input
check-layout-checks-bad: kit
	@for args in "vt --netlist $(LAYOUT_CASES)/slvt_heavy.v --limit 35" \
	    "utilization --def $(LAYOUT_CASES)/crowded.def --lef $(GDS_LEFS) --target $(UTIL_TARGET) --tolerance $(UTIL_TOLERANCE)" \
	    "layers --def $(LAYOUT_CASES)/m7_wire.def --top-layer M6 --top-supply-layer M6"; do \
	    $(LAYOUT_CHECK) $$args; code=$$?; \
	    if [ $$code -ne 1 ]; then echo "check-layout-checks-bad: '$${args%% *}' gave $$code, not 1"; exit 1; fi; done
	@echo "check-layout-checks-bad: every check failed on its bad input, as it must"

# ----------------------------------------------------------------------------
# The flow's part of continuous integration
# ----------------------------------------------------------------------------
# The flow stops at the placed slice (7_place), the first stage with legal
# cells and stitched chains, and every check of it reads that stage.
# check-withdrawn comes last, since it searches every database written
# before it. One step at a time, so that the flow keeps to its eight threads
# beside the sign-off runs of make ci.
.NOTPARALLEL: flow-ci
flow-ci: slice-place slice-equiv slice-early top-early check-floorplan-bad check-withdrawn-bad \
         check-layout-checks-bad slice-check check-withdrawn

# ----------------------------------------------------------------------------
# The slice's Liberty views against flat timing of its netlist and wires, pin
# by pin at SS and FF; a pin at which a view is optimistic fails
# ----------------------------------------------------------------------------
COMPARE_DIR     := $(BUILD)/dtc_slice/view_compare
COMPARE_CORNERS := ss ff
COMPARE_CASE    := tests/cases/view_compare

.PHONY: slice-view-compare check-view-compare-bad

# COMPARE_RUN FOLDER SETTINGS..: both kinds at each corner, then the table
compare_run = mkdir -p $(1) && for corner in $(COMPARE_CORNERS); do for kind in model flat; do \
                  env FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) VIEW_DIR=$(HANDOFF_DIR) COMPARE_DIR=$(1) \
                  COMPARE_KIND=$$kind COMPARE_CORNER=$$corner $(2) $(PNR_RUN) $(FLOW_DIR)/view_compare.tcl \
                      > $(1)/$$kind.$$corner.log 2>&1 || { tail -5 $(1)/$$kind.$$corner.log; exit 2; }; \
                  grep '^view compare' $(1)/$$kind.$$corner.log; done; done; \
              $(PYTHON) $(FLOW_DIR)/view_compare.py --dir $(1) --corners $(COMPARE_CORNERS) --out $(1)/summary.txt

slice-view-compare: $(SLICE_HANDOFF)
	@$(call compare_run,$(COMPARE_DIR))
