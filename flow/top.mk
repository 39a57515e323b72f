# ============================================================================
# top.mk  Layout of the top level, stage by stage, with the slices as blocks
# ============================================================================

BUILD    ?= build
KIT_DIR  ?= $(BUILD)/kit
FLOW_DIR ?= flow
PYTHON   ?= python3

TOP_DIR         ?= $(BUILD)/dtc_top
TOP_RTL         ?= $(DTC_TOP_RTL)
TOP_SYNTH_DIR   := $(TOP_DIR)/top_synth
TOP_NETLIST     := $(TOP_SYNTH_DIR)/1_synth.v
TOP_SDC         := $(wildcard constraints/dtc_top_*.sdc)
TOP_SCRIPTS     := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/scan_cells.tcl \
                   $(FLOW_DIR)/dtc_top/settings.tcl $(FLOW_DIR)/top_common.tcl $(FLOW_DIR)/top_settings.tcl \
                   tools/pnr_log_check.sh $(KIT_DIR)/config.mk

# The top reads the slice's hand-off abstract, GDS and Liberty views as
# they go to chip integration, and no copy of its own
TOP_SLICE_VIEWS   ?= $(BUILD)/dtc_slice/handoff
TOP_SLICE_CORNERS := ss ff tt
TOP_SLICE_LIBS    := $(foreach corner,$(TOP_SLICE_CORNERS),$(TOP_SLICE_VIEWS)/dtc_slice_$(corner).lib)

TOP_ENV = LEVEL=dtc_top FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) OUT_DIR=$(TOP_DIR) \
          TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_NETLIST=$(TOP_NETLIST)

top_stamp = $(TOP_DIR)/stamps/$(1)

.PHONY: toplevel toplevel-synth toplevel-floorplan toplevel-pdn toplevel-swap toplevel-gpl \
        toplevel-stitch toplevel-place toplevel-route toplevel-crossings toplevel-dr09 \
        toplevel-early toplevel-picture toplevel-slice toplevel-cts toplevel-grt toplevel-drt \
        toplevel-recover toplevel-eco toplevel-finish toplevel-gds toplevel-handoff toplevel-final-picture \
        toplevel-flat-timing toplevel-flat-timing-bad toplevel-signoff-layout toplevel-signoff \
        toplevel-sources toplevel-hold-report

# ----------------------------------------------------------------------------
# Slice views: the slice's hand-off
# ----------------------------------------------------------------------------
toplevel-slice: slice-handoff

# ----------------------------------------------------------------------------
# Synthesis against the slice's slow-corner view
# ----------------------------------------------------------------------------
$(call top_stamp,top_synth): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FLOW_DIR)/kit.tcl $(KIT_DIR)/config.mk \
                             $(TOP_SLICE_VIEWS)/dtc_slice_ss.lib FORCE
	$(call write_stamp,$(TOP_RTL) $(TOP_SYNTH_RUN))

$(TOP_NETLIST): $(call top_stamp,top_synth)
	@mkdir -p $(@D)
	@test -n "$(TOP_RTL)" || (echo "dtc_top: no RTL files; design.json lists them"; false)
	SYNTH_TOP=dtc_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/dtc_top_func.sdc \
	SYNTH_BLACKBOXES=dtc_slice SYNTH_BLOCK_LIBS="$(TOP_SLICE_VIEWS)/dtc_slice_ss.lib" \
	SYNTH_OUT=$(@D) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
	$(TOP_SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E 'FLOW-040' $(@D)/synth.log || true

# ----------------------------------------------------------------------------
# Layout stages: each reads the checkpoint before it and writes its own
# ----------------------------------------------------------------------------
# TOP_STAGE NAME INPUTS: the stage reruns when the content of its inputs,
# its script or the shared scripts changes
define top_stage
$(call top_stamp,$(1)): $(2) $(FLOW_DIR)/$(1).tcl $(TOP_SCRIPTS) $(TOP_SLICE_VIEWS)/dtc_slice.lef \
                        $(TOP_SLICE_LIBS) FORCE
	$$(call write_stamp,$(TOP_PNR_RUN))

$(TOP_DIR)/$(1).odb: $(call top_stamp,$(1))
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(TOP_PNR_RUN) $(FLOW_DIR)/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	    || (tail -20 $(TOP_DIR)/logs/$(1).log; false)
	$(PNR_LOG_CHECK) $(TOP_DIR)/logs/$(1).log
	$$(STAGE_AFTER)
endef

STAGE_AFTER = @true

$(eval $(call top_stage,top_floorplan,$(TOP_NETLIST) $(TOP_SDC)))
$(eval $(call top_stage,top_pdn,$(TOP_DIR)/top_floorplan.odb))
$(eval $(call top_stage,top_swap,$(TOP_DIR)/top_pdn.odb))
$(eval $(call top_stage,top_gpl,$(TOP_DIR)/top_swap.odb))
$(eval $(call top_stage,top_stitch,$(TOP_DIR)/top_gpl.odb))
$(eval $(call top_stage,top_place,$(TOP_DIR)/top_stitch.odb))

# The placed top is spread round the spine's gcells that the route check's
# kind of global route leaves over capacity, one fresh session a round, until
# a round finds none or the rounds run out; the check then judges the result
TOP_SPREAD_LOG = $(TOP_DIR)/logs/top_place_spread_$$round.log
$(call top_stamp,top_place): $(FLOW_DIR)/top_place_spread.tcl

$(TOP_DIR)/top_place.odb: private STAGE_AFTER = @for round in 1 2 3 4 5 6 7 8; do \
	    SPREAD_ROUND=$$round $(TOP_ENV) $(TOP_PNR_RUN) $(FLOW_DIR)/top_place_spread.tcl > $(TOP_SPREAD_LOG) 2>&1 \
	        || { tail -20 $(TOP_SPREAD_LOG); exit 1; }; \
	    $(PNR_LOG_CHECK) $(TOP_SPREAD_LOG) || exit 1; \
	    grep '^place spread: round' $(TOP_SPREAD_LOG); \
	    if grep -q -e 'routes with no overflow' -e 'still overflows' $(TOP_SPREAD_LOG); then break; fi; \
	    if ! grep -q 'saved a new placement' $(TOP_SPREAD_LOG); then echo "place spread: round $$round ended unread"; exit 1; fi; \
	done
$(eval $(call top_stage,top_cts,$(TOP_DIR)/top_place.odb $(FLOW_DIR)/top_scan_order.tcl))
$(eval $(call top_stage,top_grt,$(TOP_DIR)/top_cts.odb))
$(eval $(call top_stage,top_drt,$(TOP_DIR)/top_grt.odb))
$(eval $(call top_stage,top_recover,$(TOP_DIR)/top_drt.odb))
$(eval $(call top_stage,top_eco,$(TOP_DIR)/top_recover.odb $(TOP_DIR)/top_recover.spef))

# Sign-off's kind of extraction of the recovered top, in OpenROAD
$(call top_stamp,top_rcx): $(TOP_DIR)/top_recover.odb $(FLOW_DIR)/top_rcx.tcl $(FLOW_DIR)/kit.tcl \
                          $(TOP_SLICE_VIEWS)/dtc_slice.lef FORCE
	$(call write_stamp,openroad)

$(TOP_DIR)/top_recover.spef: $(call top_stamp,top_rcx)
	$(TOP_ENV) openroad -no_init -no_splash -exit $(FLOW_DIR)/top_rcx.tcl > $(TOP_DIR)/logs/top_rcx.log 2>&1 \
	    || (tail -20 $(TOP_DIR)/logs/top_rcx.log; false)
	@grep -q '^rcx: ' $(TOP_DIR)/logs/top_rcx.log || { echo "top_rcx: no extraction"; exit 1; }
$(eval $(call top_stage,top_finish,$(TOP_DIR)/top_eco.odb))

toplevel-synth:     $(TOP_NETLIST)
toplevel-floorplan: $(TOP_DIR)/top_floorplan.odb
toplevel-pdn:       $(TOP_DIR)/top_pdn.odb
toplevel-swap:      $(TOP_DIR)/top_swap.odb
toplevel-gpl:       $(TOP_DIR)/top_gpl.odb
toplevel-stitch:    $(TOP_DIR)/top_stitch.odb
toplevel-place:     $(TOP_DIR)/top_place.odb
toplevel-cts:       $(TOP_DIR)/top_cts.odb
toplevel-grt:       $(TOP_DIR)/top_grt.odb
toplevel-drt:       $(TOP_DIR)/top_drt.odb
toplevel-recover:   $(TOP_DIR)/top_recover.odb
toplevel-eco:       $(TOP_DIR)/top_eco.odb
toplevel-finish:    $(TOP_DIR)/top_finish.odb
toplevel:           toplevel-handoff

# ----------------------------------------------------------------------------
# GDS: the finished top with the cells' and the slices' layouts
# ----------------------------------------------------------------------------
TOP_GDS := $(TOP_DIR)/top_final.gds

$(call top_stamp,top_gds): $(TOP_DIR)/top_finish.def $(TOP_SLICE_VIEWS)/dtc_slice.gds $(TOP_SLICE_VIEWS)/dtc_slice.lef \
                           $(FLOW_DIR)/top_gds_merge.py $(KIT_DIR)/config.mk FORCE
	$(call write_stamp,$(KIT_FLAVOURS) $(GDS_EMPTY))

$(TOP_GDS): $(call top_stamp,top_gds)
	$(PYTHON) $(FLOW_DIR)/top_gds_merge.py --def $(TOP_DIR)/top_finish.def \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) $(TOP_SLICE_VIEWS)/dtc_slice.lef \
	    --gds $(GDS_CELLS) --block-gds $(TOP_SLICE_VIEWS)/dtc_slice.gds \
	    --allow-empty '$(GDS_EMPTY)' --out $@ > $(TOP_DIR)/logs/top_gds.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/top_gds.log; exit 1; }
	@# A lost via or cell is only a warning of the reader, so every warning
	@# fails the stream but the one on the DEF's units, which are converted
	@if grep -i 'warning' $(TOP_DIR)/logs/top_gds.log | grep -v -q 'DEF UNITS does not match reader DBU'; then \
	    grep -i 'warning' $(TOP_DIR)/logs/top_gds.log | sort | uniq -c | sort -rn | head; \
	    rm -f $@; echo "top_gds: the stream gave warnings"; exit 1; fi
	@tail -1 $(TOP_DIR)/logs/top_gds.log

toplevel-gds: $(TOP_GDS)

# ----------------------------------------------------------------------------
# Supply feed points for the IR check, on the finished top's M9 straps
# ----------------------------------------------------------------------------
# The sign-off configuration includes the file, which is committed so that
# it reads without a build; a new layout rewrites it.
TOP_SOURCES := signoff/dtc_top_sources.toml

toplevel-sources: $(TOP_DIR)/top_finish.odb
	$(PYTHON) $(FLOW_DIR)/power_sources.py --def $(TOP_DIR)/top_finish.def \
	    --settings $(FLOW_DIR)/top_settings.tcl --out $(TOP_SOURCES)

# ----------------------------------------------------------------------------
# Hand-off views of the routed top: GDS, abstract, Liberty and SPEF per
# corner, netlists, constraints per mode, and the manifest
# ----------------------------------------------------------------------------
TOP_HANDOFF_DIR     := $(TOP_DIR)/handoff
TOP_HANDOFF_CORNERS := ss ff tt
TOP_HANDOFF_MODES   := func shift
TOP_HANDOFF_VIEWS   := dtc_top.gds dtc_top.lef dtc_top.v dtc_top_pg.v dtc_top_model.sdc \
                       $(foreach mode,$(TOP_HANDOFF_MODES),dtc_top_$(mode).sdc) \
                       $(foreach corner,$(TOP_HANDOFF_CORNERS),dtc_top_$(corner).spef dtc_top_$(corner).lib)
TOP_HANDOFF := $(addprefix $(TOP_HANDOFF_DIR)/,$(TOP_HANDOFF_VIEWS) MANIFEST.txt)

$(call top_stamp,handoff): $(TOP_DIR)/top_finish.odb $(TOP_GDS) $(FLOW_DIR)/top_views.tcl $(FLOW_DIR)/view_common.tcl \
                           $(FLOW_DIR)/view_manifest.py $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_SLICE_VIEWS)/dtc_slice.lef \
                           $(TOP_SLICE_LIBS) FORCE
	$(call write_stamp,$(TOP_HANDOFF_CORNERS) $(TOP_HANDOFF_MODES) $(TOP_PNR_RUN))

# Sessions in order, as for the slice: the layout's, the views' own
# constraints, one a mode, then one a corner
$(TOP_HANDOFF) &: $(call top_stamp,handoff)
	rm -rf $(TOP_HANDOFF_DIR)
	@mkdir -p $(TOP_HANDOFF_DIR) $(TOP_DIR)/logs
	@for view in VIEW_PART=layout VIEW_MODE=model $(addprefix VIEW_MODE=,$(TOP_HANDOFF_MODES)) \
	    $(addprefix VIEW_CORNER=,$(TOP_HANDOFF_CORNERS)); do \
	    log=$(TOP_DIR)/logs/top_views_$${view#*=}.log; \
	    env $(TOP_ENV) VIEW_DIR=$(TOP_HANDOFF_DIR) VIEW_CORNERS="$(TOP_HANDOFF_CORNERS)" $$view \
	        $(TOP_PNR_RUN) $(FLOW_DIR)/top_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    $(PNR_LOG_CHECK) $$log || exit 1; done
	cp $(TOP_GDS) $(TOP_HANDOFF_DIR)/dtc_top.gds
	$(PYTHON) $(FLOW_DIR)/view_manifest.py --dir $(TOP_HANDOFF_DIR) --level dtc_top \
	    --views $(TOP_HANDOFF_VIEWS) --out $(TOP_HANDOFF_DIR)/MANIFEST.txt

toplevel-handoff: $(TOP_HANDOFF)

# ----------------------------------------------------------------------------
# Flat timing through the slices' own netlists and parasitics, both modes,
# slow and fast corners; the bad case must fail
# ----------------------------------------------------------------------------
FLAT_DIR  := $(TOP_DIR)/flat_timing
FLAT_CASE := tests/cases/flat_timing

# FLAT_RUN SLICE_SPEF FOLDER VIEWS: both modes, each view (netlist: the
# slices' netlists and wires; liberty: their Liberty views, as the top's own
# timing has them) in a session of its own; code ends as 1 if any failed,
# 2 if any gave no result
flat_run = code=0; for mode in func shift; do for view in $(3); do \
               $(TOP_ENV) FLAT_MODE=$$mode FLAT_VIEW=$$view FLAT_TOP_NETLIST=$(TOP_HANDOFF_DIR)/dtc_top.v \
               FLAT_TOP_SPEF=$(TOP_HANDOFF_DIR)/dtc_top_ss.spef FLAT_SLICE_NETLIST=$(TOP_SLICE_VIEWS)/dtc_slice.v \
               FLAT_SLICE_SPEF=$(1) FLAT_SDC_DIR=$(TOP_HANDOFF_DIR) FLAT_DIR=$(2) \
               $(TOP_PNR_RUN) $(FLOW_DIR)/top_flat_timing.tcl > $(2)/$$mode.$$view.log 2>&1; \
               result=$$?; sed -n "s/^flat timing/flat timing ($$view)/p" $(2)/$$mode.$$view.log; \
               grep -q "^flat timing: $$mode " $(2)/$$mode.$$view.log \
                   || { echo "flat timing: $$mode $$view gave no result; see $(2)/$$mode.$$view.log"; result=2; }; \
               [ $$result -gt $$code ] && code=$$result; done; done

# The boundary comparison gives how much worse flat timing reads hold at the
# top's endpoints than the top's own view, the figure that the routed ECO's
# hold margin may not exceed
toplevel-flat-timing: $(TOP_HANDOFF)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_run,$(TOP_SLICE_VIEWS)/dtc_slice_ss.spef,$(FLAT_DIR),netlist liberty); \
	    $(PYTHON) $(FLOW_DIR)/boundary_compare.py --dir $(FLAT_DIR) --out $(FLAT_DIR)/boundary.txt \
	        > $(FLAT_DIR)/boundary.log 2>&1 || code=2; tail -1 $(FLAT_DIR)/boundary.log; exit $$code

toplevel-flat-timing-bad: $(TOP_HANDOFF)
	@mkdir -p $(BUILD)/tests/flat_timing
	@$(call flat_run,$(FLAT_CASE)/cut_slice.spef,$(BUILD)/tests/flat_timing,netlist); \
	    if [ $$code -ne 1 ]; then echo "toplevel-flat-timing-bad: the script gave $$code, not 1"; exit 1; fi; \
	    grep -q 'not annotated' $(BUILD)/tests/flat_timing/func.netlist.log \
	        || { echo "toplevel-flat-timing-bad: it failed, but not on the missing parasitics"; exit 1; }; \
	    echo "toplevel-flat-timing-bad: the script failed on the cut parasitics, as it must"

# ----------------------------------------------------------------------------
# Hold buffers by path class at one stage, on placement estimates unless
# HOLD_SPEF names a SPEF a corner (CORNER in the name)
# ----------------------------------------------------------------------------
HOLD_STAGE  ?= top_cts
HOLD_SPEF   ?=
HOLD_REPORT ?= $(TOP_DIR)/reports/$(HOLD_STAGE).hold.txt

toplevel-hold-report: $(TOP_DIR)/$(HOLD_STAGE).odb
	$(TOP_ENV) HOLD_STAGE=$(HOLD_STAGE) HOLD_SPEF=$(HOLD_SPEF) HOLD_REPORT=$(HOLD_REPORT) \
	    $(TOP_PNR_RUN) $(FLOW_DIR)/top_hold_report.tcl > $(TOP_DIR)/logs/$(HOLD_STAGE).hold.log 2>&1 \
	    || (tail -5 $(TOP_DIR)/logs/$(HOLD_STAGE).hold.log; false)
	@sed -n '3,9p' $(HOLD_REPORT)

# ----------------------------------------------------------------------------
# The router's extraction of the finished top against sign-off's, outside CI
# ----------------------------------------------------------------------------
# COMPARE_SIGNOFF is the folder of a sign-off run of the same top that holds
# its slack check: signoff run signoff/dtc_top.toml --only slack --out DIR
COMPARE_SIGNOFF ?= $(BUILD)/signoff/top_slack
COMPARE_DIR     := $(TOP_DIR)/extraction_compare

.PHONY: toplevel-extraction-compare
toplevel-extraction-compare: $(TOP_DIR)/top_finish.odb
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON) $(FLOW_DIR)/extraction_compare.py pick --timing $(COMPARE_SIGNOFF)/timing/func \
	    --count 400 --out $(COMPARE_DIR)/signoff_ends.txt
	$(TOP_ENV) COMPARE_DIR=$(COMPARE_DIR) COMPARE_ENDS=$(COMPARE_DIR)/signoff_ends.txt \
	    $(TOP_PNR_RUN) $(FLOW_DIR)/extraction_compare.tcl > $(TOP_DIR)/logs/extraction_compare.log 2>&1 \
	    || (tail -5 $(TOP_DIR)/logs/extraction_compare.log; false)
	$(PYTHON) $(FLOW_DIR)/extraction_compare.py --router $(COMPARE_DIR)/router.spef \
	    --signoff $(COMPARE_SIGNOFF)/parasitics/SS.spef --ends $(COMPARE_DIR)/ends.txt \
	    | tee $(COMPARE_DIR)/compare.txt

# ----------------------------------------------------------------------------
# Spine routing: global route with the overflow in the spine, which fails on
# any overflow there, and the nets that cross each column boundary
# ----------------------------------------------------------------------------
$(TOP_DIR)/reports/top_route_check.txt: $(TOP_DIR)/top_place.odb $(FLOW_DIR)/top_route_check.tcl $(TOP_SCRIPTS)
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(TOP_PNR_RUN) $(FLOW_DIR)/top_route_check.tcl > $(TOP_DIR)/logs/top_route_check.log 2>&1; \
	    code=$$?; cat $@ 2>/dev/null; \
	    if [ $$code -ne 0 ]; then tail -3 $(TOP_DIR)/logs/top_route_check.log; touch -d @0 $@ 2>/dev/null; exit 1; fi

$(TOP_DIR)/reports/top_crossings.txt: $(TOP_DIR)/top_place.odb $(FLOW_DIR)/top_crossings.tcl
	@mkdir -p $(TOP_DIR)/logs $(@D)
	FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) SLICE_LEF=$(TOP_SLICE_VIEWS)/dtc_slice.lef \
	CROSSINGS_DEF=$(TOP_DIR)/top_place.def CROSSINGS_REPORT=$@ \
	    $(TOP_PNR_RUN) $(FLOW_DIR)/top_crossings.tcl > $(TOP_DIR)/logs/top_crossings.log 2>&1 \
	    || (tail -5 $(TOP_DIR)/logs/top_crossings.log; false)
	@cat $@

toplevel-route:     $(TOP_DIR)/reports/top_route_check.txt
toplevel-crossings: $(TOP_DIR)/reports/top_crossings.txt
toplevel-dr09:      toplevel-crossings toplevel-route

# ----------------------------------------------------------------------------
# Sign-off of the top: the layout's items first, then the whole run
# ----------------------------------------------------------------------------
toplevel-early: $(TOP_DIR)/top_place.odb
	signoff run signoff/dtc_top.toml --early $(TOP_DIR)/top_place.def --out $(BUILD)/signoff/early_top_placed

toplevel-signoff-layout: $(TOP_GDS)
	signoff run signoff/dtc_top.toml --only slack,electrical,placement,routing,grid --out $(BUILD)/signoff/top_layout

toplevel-signoff: $(TOP_HANDOFF)
	signoff run signoff/dtc_top.toml --out $(BUILD)/signoff/dtc_top_full

# ----------------------------------------------------------------------------
# Pictures of the placed and the routed top
# ----------------------------------------------------------------------------
TOP_PICTURE_WIDTH ?= 1000
top_picture = KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) BLOCK_LEFS="$(TOP_SLICE_VIEWS)/dtc_slice.lef" \
              PICTURE_DEF=$(1) PICTURE_PNG=$@ PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
                  openroad -no_init -no_splash -exit $(FLOW_DIR)/top_picture.tcl > $(2) 2>&1

$(TOP_DIR)/top_place.png: $(TOP_DIR)/top_place.odb $(FLOW_DIR)/top_picture.tcl
	$(call top_picture,$(TOP_DIR)/top_place.def,$(TOP_DIR)/logs/top_place.picture.log)

$(TOP_DIR)/final.png: $(TOP_DIR)/top_finish.odb $(FLOW_DIR)/top_picture.tcl
	$(call top_picture,$(TOP_DIR)/top_finish.def,$(TOP_DIR)/logs/final.picture.log)

toplevel-picture:       $(TOP_DIR)/top_place.png
toplevel-final-picture: $(TOP_DIR)/final.png
