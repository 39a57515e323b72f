# ============================================================================
# top.mk  Layout of the top level, stage by stage, with the slices as blocks
# ============================================================================

BUILD    ?= build
KIT_DIR  ?= $(BUILD)/kit
FLOW_DIR ?= flow

TOP_DIR         ?= $(BUILD)/dtc_top
TOP_SLICE_VIEWS ?= $(BUILD)/dtc_slice/views
TOP_RTL         ?= $(DTC_TOP_RTL)
TOP_SYNTH_DIR   := $(TOP_DIR)/top_synth
TOP_NETLIST     := $(TOP_SYNTH_DIR)/1_synth.v
TOP_SDC         := $(wildcard constraints/dtc_top_*.sdc)
TOP_SCRIPTS     := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/scan_cells.tcl \
                   $(FLOW_DIR)/dtc_top/settings.tcl $(FLOW_DIR)/top_common.tcl $(FLOW_DIR)/top_settings.tcl

TOP_ENV = LEVEL=dtc_top FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) OUT_DIR=$(TOP_DIR) \
          TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_NETLIST=$(TOP_NETLIST)

.PHONY: toplevel toplevel-synth toplevel-floorplan toplevel-pdn toplevel-swap toplevel-gpl \
        toplevel-stitch toplevel-place toplevel-route toplevel-crossings toplevel-dr09 \
        toplevel-early toplevel-picture

# ----------------------------------------------------------------------------
# Synthesis against the slice's slow-corner view
# ----------------------------------------------------------------------------
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FLOW_DIR)/kit.tcl $(TOP_SLICE_VIEWS)/dtc_slice_ss.lib | kit
	@mkdir -p $(@D)
	@test -n "$(TOP_RTL)" || (echo "dtc_top: no RTL files; design.json lists them"; false)
	SYNTH_TOP=dtc_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/dtc_top_func.sdc \
	SYNTH_BLACKBOXES=dtc_slice SYNTH_BLOCK_LIBS="$(TOP_SLICE_VIEWS)/dtc_slice_ss.lib" \
	SYNTH_OUT=$(@D) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E 'FLOW-040' $(@D)/synth.log || true

# ----------------------------------------------------------------------------
# Layout stages: each reads the checkpoint before it and writes its own
# ----------------------------------------------------------------------------
define top_stage
$(TOP_DIR)/$(1).odb: $(2) $(FLOW_DIR)/$(1).tcl $(TOP_SCRIPTS) $(TOP_SLICE_VIEWS)/dtc_slice.lef
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(PNR_RUN) $(FLOW_DIR)/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	    || (tail -20 $(TOP_DIR)/logs/$(1).log; false)
	$(PNR_LOG_CHECK) $(TOP_DIR)/logs/$(1).log
endef

$(eval $(call top_stage,top_floorplan,$(TOP_NETLIST) $(TOP_SDC)))
$(eval $(call top_stage,top_pdn,$(TOP_DIR)/top_floorplan.odb))
$(eval $(call top_stage,top_swap,$(TOP_DIR)/top_pdn.odb))
$(eval $(call top_stage,top_gpl,$(TOP_DIR)/top_swap.odb))
$(eval $(call top_stage,top_stitch,$(TOP_DIR)/top_gpl.odb))
$(eval $(call top_stage,top_place,$(TOP_DIR)/top_stitch.odb))

toplevel-synth:     $(TOP_NETLIST)
toplevel-floorplan: $(TOP_DIR)/top_floorplan.odb
toplevel-pdn:       $(TOP_DIR)/top_pdn.odb
toplevel-swap:      $(TOP_DIR)/top_swap.odb
toplevel-gpl:       $(TOP_DIR)/top_gpl.odb
toplevel-stitch:    $(TOP_DIR)/top_stitch.odb
toplevel-place:     $(TOP_DIR)/top_place.odb
toplevel:           toplevel-place

# ----------------------------------------------------------------------------
# Spine routing: global route with the overflow in the spine, which fails on
# any overflow there, and the nets that cross each column boundary
# ----------------------------------------------------------------------------
$(TOP_DIR)/reports/top_route_check.txt: $(TOP_DIR)/top_place.odb $(FLOW_DIR)/top_route_check.tcl $(TOP_SCRIPTS)
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(PNR_RUN) $(FLOW_DIR)/top_route_check.tcl > $(TOP_DIR)/logs/top_route_check.log 2>&1; \
	    code=$$?; cat $@ 2>/dev/null; \
	    if [ $$code -ne 0 ]; then tail -3 $(TOP_DIR)/logs/top_route_check.log; touch -d @0 $@ 2>/dev/null; exit 1; fi

$(TOP_DIR)/reports/top_crossings.txt: $(TOP_DIR)/top_place.odb $(FLOW_DIR)/top_crossings.tcl
	@mkdir -p $(TOP_DIR)/logs $(@D)
	FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) SLICE_LEF=$(TOP_SLICE_VIEWS)/dtc_slice.lef \
	CROSSINGS_DEF=$(TOP_DIR)/top_place.def CROSSINGS_REPORT=$@ \
	    $(PNR_RUN) $(FLOW_DIR)/top_crossings.tcl > $(TOP_DIR)/logs/top_crossings.log 2>&1 \
	    || (tail -5 $(TOP_DIR)/logs/top_crossings.log; false)
	@cat $@

toplevel-route:     $(TOP_DIR)/reports/top_route_check.txt
toplevel-crossings: $(TOP_DIR)/reports/top_crossings.txt
toplevel-dr09:      toplevel-crossings toplevel-route

# ----------------------------------------------------------------------------
# Early sign-off of the placed top, and its picture
# ----------------------------------------------------------------------------
toplevel-early: $(TOP_DIR)/top_place.odb
	signoff run signoff/dtc_top.toml --early $(TOP_DIR)/top_place.def --out $(BUILD)/signoff/early_top_placed

$(TOP_DIR)/top_place.png: $(TOP_DIR)/top_place.odb $(FLOW_DIR)/picture.tcl
	KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) BLOCK_LEFS="$(TOP_SLICE_VIEWS)/dtc_slice.lef" \
	PICTURE_DEF=$(TOP_DIR)/top_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(TOP_DIR)/logs/top_place.picture.log 2>&1

toplevel-picture: $(TOP_DIR)/top_place.png
