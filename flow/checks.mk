# ============================================================================
# checks.mk  Own checks of both levels and their bad cases
# ============================================================================

# Read after flow/flow.mk and flow/top.mk, whose kit, cell model and RTL
# variables the recipes use.

CHECK_SLICE   ?= $(BUILD)/dtc_slice
CHECK_TOP     ?= $(BUILD)/dtc_top
CHECKS_OUT    ?= $(BUILD)/checks
CASES_OUT     ?= $(BUILD)/tests

SLICE_ROUTED  := $(CHECK_SLICE)/11_finish
SLICE_CHAINS  := $(CHECK_SLICE)/reports/scan_chains.txt
TOP_ROUTED    := $(CHECK_TOP)/top_finish
TOP_PLACED    := $(CHECK_TOP)/top_place
TOP_CHAINS    := $(CHECK_TOP)/reports/top_scan_chains.txt

# The slice's hand-off netlist and abstract, which the top is built on
TOP_SLICE_NETLIST ?= $(BUILD)/dtc_slice/handoff/dtc_slice.v
TOP_SLICE_LEF     ?= $(BUILD)/dtc_slice/handoff/dtc_slice.lef

.PHONY: slice-reset-x top-reset-x slice-reset-x-netlist top-reset-x-netlist design-instances \
        top-outline top-vt top-layers top-scan-sim own-checks check-reset-x-bad check-instances-bad \
        check-outline-bad check-top-layers-bad check-top-scan-sim-bad own-checks-bad macro-map \
        check-macro-map-bad check-withdrawn withdrawn-shape check-withdrawn-bad check-top-stitch-bad \
        check-top-scan-order-bad top-equiv check-top-equiv-bad top-supply-pins check-supply-pins-bad \
        slice-supply-pins check-slice-supply-pins-bad survivor-proofs

# ----------------------------------------------------------------------------
# Reset from X: control outputs known from the release of reset on
# ----------------------------------------------------------------------------
RESET_X       := $(PYTHON) $(FLOW_DIR)/reset_x.py
RESET_CASE    := tests/cases/reset_x
SLICE_RESETS  := --clock clk=1.25 --reset rst_n=low
TOP_RESETS    := --clock clk=1.25 pclk=10 --reset rst_n=low presetn=low
NETLIST_CELLS  = --cells $(SIM_CELLS) --flavours $(KIT_FLAVOURS) --models $(SIM_MODELS)
RTL_MODELS    := --models model/fakeram7_128x64.sv model/ICGx1_ASAP7_75t_R.sv

# RESET_X_RUN TOP SOURCES OPTIONS FOLDER SIMULATOR: a failed build or a run
# with no verdict line gives 2, an unknown control output or any error 1
reset_x_run = $(RESET_X) --top $(1) --sources $(2) $(3) --out $(4) > /dev/null \
              && cd $(4) && { $(5) -f files.f --top reset_x_tb > sim.log 2>&1; code=$$?; \
                  grep -E '^(FAIL|ERROR|reset x)' sim.log | head -12; \
                  grep -q '^reset x:' sim.log || { echo "reset x: no verdict; see $(4)/sim.log"; code=2; }; exit $$code; }

slice-reset-x:
	@$(call reset_x_run,dtc_slice,$(DTC_SLICE_RTL),$(SLICE_RESETS) $(RTL_MODELS),$(CHECKS_OUT)/reset_x_slice,$(SIM_RTL))

top-reset-x:
	@$(call reset_x_run,dtc_top,$(DTC_TOP_RTL),$(TOP_RESETS) $(RTL_MODELS),$(CHECKS_OUT)/reset_x_top,$(SIM_RTL))

slice-reset-x-netlist: $(SLICE_ROUTED).odb
	@$(call reset_x_run,dtc_slice,$(SLICE_ROUTED).v,$(SLICE_RESETS) $(NETLIST_CELLS),$(CHECKS_OUT)/reset_x_slice_netlist,$(SIM_NETLIST))

top-reset-x-netlist: $(TOP_ROUTED).odb
	@$(call reset_x_run,dtc_top,$(TOP_ROUTED).v $(TOP_SLICE_NETLIST),$(TOP_RESETS) $(NETLIST_CELLS),$(CHECKS_OUT)/reset_x_top_netlist,$(SIM_NETLIST))

# Each level's RTL copy loses one control register's reset, and the routed
# slice netlist loses the reset of the flop behind rs_read_valid; each run
# must fail on exactly that output
check-reset-x-bad:
	@rm -rf $(CASES_OUT)/reset_x && mkdir -p $(CASES_OUT)/reset_x
	@for case in slice:rs_read_valid:slice_read_valid top:tl_rd_ready:top_rd_ready; do \
	    IFS=: read level port patch <<< "$$case"; \
	    copy=$(CASES_OUT)/reset_x/$${level}_rtl; mkdir -p $$copy; cp -r rtl $$copy/; \
	    patch -s -p1 -d $$copy < $(RESET_CASE)/$$patch.patch || exit 1; \
	    if [ $$level = slice ]; then \
	        files="$(addprefix $$copy/,$(DTC_SLICE_RTL))"; options="$(SLICE_RESETS)"; top=dtc_slice; \
	    else \
	        files="$(addprefix $$copy/,$(DTC_TOP_RTL))"; options="$(TOP_RESETS)"; top=dtc_top; fi; \
	    ( $(call reset_x_run,$$top,$$files,$$options $(RTL_MODELS),$(CASES_OUT)/reset_x/$$level,$(SIM_RTL)) ) \
	        > $(CASES_OUT)/reset_x/$$level.txt; code=$$?; \
	    grep "^FAIL  $$port " $(CASES_OUT)/reset_x/$$level.txt; \
	    if [ $$code -ne 1 ]; then echo "check-reset-x-bad: the $$level RTL gave $$code, not 1"; exit 1; fi; \
	    grep -q "^FAIL  $$port " $(CASES_OUT)/reset_x/$$level.txt \
	        || { echo "check-reset-x-bad: $$port of the $$level RTL was not caught"; exit 1; }; \
	done
	@$(PYTHON) $(RESET_CASE)/unreset_flop.py $(SLICE_ROUTED).v rs_read_valid $(CASES_OUT)/reset_x/unreset.v
	@( $(call reset_x_run,dtc_slice,$(CASES_OUT)/reset_x/unreset.v,$(SLICE_RESETS) $(NETLIST_CELLS),$(CASES_OUT)/reset_x/netlist,$(SIM_NETLIST)) ) \
	    > $(CASES_OUT)/reset_x/netlist.txt; code=$$?; \
	    grep "^FAIL  rs_read_valid " $(CASES_OUT)/reset_x/netlist.txt; \
	    if [ $$code -ne 1 ] || ! grep -q "^FAIL  rs_read_valid " $(CASES_OUT)/reset_x/netlist.txt; then \
	        echo "check-reset-x-bad: the netlist gave $$code without rs_read_valid unknown"; exit 1; fi
	@echo "check-reset-x-bad: each run failed on the output whose reset was taken, as it must"

# ----------------------------------------------------------------------------
# Placed instances of the whole design against the plan
# ----------------------------------------------------------------------------
# Cells are every placed standard cell, buffers, inverters, clock and hold
# buffers, tie cells and clock gates included; taps, fillers, decaps, macros
# and the slices themselves are counted apart. The plan per level is the
# measured count of the specification's budgets (flow/README.rst, own checks)
SLICE_PLAN    := 53388
TOP_PLAN      := 66727
DESIGN_CELLS  := $(shell echo $$(( $(TOP_PLAN) + 8 * $(SLICE_PLAN) )))
CELLS_BELOW   := 5
CELLS_ABOVE   := 5
COUNT_LEFS     = $(GDS_LEFS) $(TOP_SLICE_LEF)
TOP_COUNT_DEF ?= $(TOP_ROUTED).def
COUNT_CASE    := tests/cases/instance_count

count_run = $(LAYOUT_CHECK) instances --top-def $(1) --slice-def $(2) --lef $(3) --slice-plan $(SLICE_PLAN) \
                --top-plan $(TOP_PLAN) --target $(4) --below $(CELLS_BELOW) --above $(CELLS_ABOVE)

design-instances: $(SLICE_ROUTED).odb $(TOP_COUNT_DEF)
	$(call count_run,$(TOP_COUNT_DEF),$(SLICE_ROUTED).def,$(COUNT_LEFS),$(DESIGN_CELLS))

# The small pair misses the design's figure, and meets its own count of 26,
# which shows that taps, fillers and blocks are left out
check-instances-bad: kit
	@$(call count_run,$(COUNT_CASE)/small_top.def,$(COUNT_CASE)/small_slice.def,$(GDS_LEFS) $(COUNT_CASE)/slice_block.lef,$(DESIGN_CELLS)); \
	    code=$$?; if [ $$code -ne 1 ]; then echo "check-instances-bad: the check gave $$code, not 1"; exit 1; fi
	@$(call count_run,$(COUNT_CASE)/small_top.def,$(COUNT_CASE)/small_slice.def,$(GDS_LEFS) $(COUNT_CASE)/slice_block.lef,26) \
	    | grep '^PASS  design cells' || { echo "check-instances-bad: the pair does not count 26 cells"; exit 1; }
	@echo "check-instances-bad: the count failed on the small pair, as it must"

# ----------------------------------------------------------------------------
# Top outline: 2:1 die and channels between the slices of a row
# ----------------------------------------------------------------------------
# The die is a whole number of rows high, so its height may miss half its
# width by at most one row (0.27 um)
OUTLINE_CASE  := tests/cases/top_outline
outline_run    = $(LAYOUT_CHECK) outline --def $(1) --block-lef $(2) --blocks 'u_slice_[0-7]' --count 8 \
                     --aspect 2 --aspect-tolerance 0.27 --channel 10

top-outline: $(TOP_PLACED).odb
	$(call outline_run,$(TOP_PLACED).def,$(TOP_SLICE_LEF))

check-outline-bad:
	@mkdir -p $(CASES_OUT)
	@$(call outline_run,$(OUTLINE_CASE)/wide_channel.def,$(OUTLINE_CASE)/slice_block.lef) > $(CASES_OUT)/outline.txt; \
	    code=$$?; cat $(CASES_OUT)/outline.txt; \
	    if [ $$code -ne 1 ]; then echo "check-outline-bad: the check gave $$code, not 1"; exit 1; fi; \
	    for item in 'die aspect' 'channels       row at y 0.000'; do \
	        grep -q "^FAIL  $$item" $(CASES_OUT)/outline.txt \
	            || { echo "check-outline-bad: '$$item' was not caught"; exit 1; }; done
	@echo "check-outline-bad: the check failed on the aspect and the wide channel, as it must"

# ----------------------------------------------------------------------------
# The top's own instances of the slice's checks
# ----------------------------------------------------------------------------
TOP_LAYERS_CASE := tests/cases/top_layers
TOP_SCAN_CASE   := tests/cases/top_scan_shift

# Both clocks shift, with scan_mode and both raw resets held high
top_scan_sim = $(PYTHON) $(FLOW_DIR)/scan_shift.py --netlist $(1) --chains $(TOP_CHAINS) \
                   --block-chains $(SLICE_CHAINS) --blocks $(TOP_SLICE_NETLIST) --clock clk pclk \
                   --hold scan_mode=1 rst_n=1 presetn=1 --cells $(SIM_CELLS) --models $(SIM_MODELS) \
                   --flavours $(KIT_FLAVOURS) --out $(2) \
               && cd $(2) && { $(SIM_NETLIST) -f files.f --top scan_shift_tb > sim.log 2>&1; code=$$?; \
                   grep -iE '^chain|error' sim.log | head -20; \
                   grep -q '^chain' sim.log || { echo "scan sim: no chain was reported"; code=2; }; exit $$code; }

top-vt: $(TOP_ROUTED).odb
	$(LAYOUT_CHECK) vt --netlist $(TOP_ROUTED).v --limit 35

top-layers: $(TOP_ROUTED).odb
	$(LAYOUT_CHECK) layers --def $(TOP_ROUTED).def --top-layer M7 --top-supply-layer M9

top-scan-sim: $(TOP_ROUTED).odb
	@$(call top_scan_sim,$(TOP_ROUTED).v,$(CHECKS_OUT)/top_scan_shift)

check-top-layers-bad:
	@mkdir -p $(CASES_OUT)
	@$(LAYOUT_CHECK) layers --def $(TOP_LAYERS_CASE)/m8_wire.def --top-layer M7 --top-supply-layer M9 \
	    > $(CASES_OUT)/top_layers.txt; code=$$?; cat $(CASES_OUT)/top_layers.txt; \
	    if [ $$code -ne 1 ] || ! grep -q '^FAIL  signal layers' $(CASES_OUT)/top_layers.txt \
	        || ! grep -q '^PASS  supply layers' $(CASES_OUT)/top_layers.txt; then \
	        echo "check-top-layers-bad: the M8 signal was not caught alone"; exit 1; fi
	@echo "check-top-layers-bad: the check failed on the M8 signal and passed the M8 and M9 supply, as it must"

# Tying one slice's scan input low cuts chain 0 where it enters that slice
check-top-scan-sim-bad: $(TOP_ROUTED).odb
	@mkdir -p $(CASES_OUT)/top_scan_shift
	$(PYTHON) $(TOP_SCAN_CASE)/cut_slice_link.py $(TOP_ROUTED).v u_slice_3 $(CASES_OUT)/top_scan_shift/cut.v
	@if ( $(call top_scan_sim,$(CASES_OUT)/top_scan_shift/cut.v,$(CASES_OUT)/top_scan_shift/sim) ); then \
	    echo "check-top-scan-sim-bad: the cut chain passed"; exit 1; fi
	@grep -q '^ERROR.*chain 0: .* bits wrong' $(CASES_OUT)/top_scan_shift/sim/sim.log \
	    || { echo "check-top-scan-sim-bad: the simulation failed, but not on chain 0"; exit 1; }
	@echo "check-top-scan-sim-bad: the simulation failed on the cut slice link, as it must"

# The stitching stops on an RTL slice link that the netlist lacks
TOP_STITCH_CASE := tests/cases/top_stitch
STITCH_BAD_DIR  := $(CASES_OUT)/top_stitch
STITCH_BAD_ENV   = LEVEL=dtc_top FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) OUT_DIR=$(STITCH_BAD_DIR) \
                   TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_NETLIST=$(TOP_NETLIST)

check-top-stitch-bad: $(CHECK_TOP)/top_gpl.odb
	@mkdir -p $(STITCH_BAD_DIR)
	cp $(CHECK_TOP)/top_gpl.odb $(STITCH_BAD_DIR)/top_gpl.odb
	$(STITCH_BAD_ENV) $(TOP_PNR_RUN) $(TOP_STITCH_CASE)/cut_link.tcl > $(STITCH_BAD_DIR)/cut.log 2>&1 \
	    || { tail -5 $(STITCH_BAD_DIR)/cut.log; exit 1; }
	@if $(STITCH_BAD_ENV) $(TOP_PNR_RUN) $(FLOW_DIR)/top_stitch.tcl > $(STITCH_BAD_DIR)/stitch.log 2>&1; then \
	    echo "check-top-stitch-bad: the stitching passed the open link"; exit 1; fi
	@grep -q 'scan: chain 0 has an open slice input' $(STITCH_BAD_DIR)/stitch.log \
	    || { echo "check-top-stitch-bad: the stitching failed, but not on the open link"; tail -3 $(STITCH_BAD_DIR)/stitch.log; exit 1; }
	@echo "check-top-stitch-bad: the stitching stopped on the open slice link, as it must"

# The ordering after the tree stops on a chain whose flops its clock's tree
# does not hold
TOP_ORDER_CASE := tests/cases/top_scan_order
ORDER_BAD_DIR  := $(CASES_OUT)/top_scan_order
ORDER_BAD_ENV   = LEVEL=dtc_top FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) OUT_DIR=$(ORDER_BAD_DIR) \
                  TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_NETLIST=$(TOP_NETLIST)

check-top-scan-order-bad: $(CHECK_TOP)/top_place.odb
	@mkdir -p $(ORDER_BAD_DIR)
	cp $(CHECK_TOP)/top_place.odb $(ORDER_BAD_DIR)/top_place.odb
	$(ORDER_BAD_ENV) $(TOP_PNR_RUN) $(TOP_ORDER_CASE)/cross_clock.tcl > $(ORDER_BAD_DIR)/cross.log 2>&1 \
	    || { tail -5 $(ORDER_BAD_DIR)/cross.log; exit 1; }
	@if $(ORDER_BAD_ENV) $(TOP_PNR_RUN) $(FLOW_DIR)/top_cts.tcl > $(ORDER_BAD_DIR)/cts.log 2>&1; then \
	    echo "check-top-scan-order-bad: the ordering passed a flop of the other clock"; exit 1; fi
	@grep -q 'scan order: the chains of clk hold' $(ORDER_BAD_DIR)/cts.log \
	    || { echo "check-top-scan-order-bad: the stage failed, but not on the clocks"; tail -3 $(ORDER_BAD_DIR)/cts.log; exit 1; }
	@echo "check-top-scan-order-bad: the ordering stopped on the flop moved to clk, as it must"

# ----------------------------------------------------------------------------
# Equivalence of the routed top with the RTL, the slices compared at their pins
# ----------------------------------------------------------------------------
# The egress reads its five-place buffers through three-bit place numbers,
# so the RTL holds an x past the end, which the netlist may give any value.
# Where the netlist had to agree whatever the x holds, the proof gave no
# answer in 16 minutes.
TOP_EQUIV_ENV = KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) EQUIV_CLOCKS="clk pclk" EQUIV_BOXES=dtc_slice \
                EQUIV_LIBS=$(TOP_SLICE_VIEWS)/dtc_slice_ss.lib EQUIV_RTL_X=any

top-equiv: $(TOP_ROUTED).odb
	$(TOP_EQUIV_ENV) $(EQUIV_RUN) dtc_top $(TOP_ROUTED).v $(CHECK_TOP)/top_synth/stages \
	    $(CHECKS_OUT)/top_equiv $(DTC_TOP_RTL)

# The slice link cut as for the scan simulation's bad case: the slice's
# scan input is compared at its pin, so the proof must find the difference
check-top-equiv-bad: $(TOP_ROUTED).odb
	@mkdir -p $(CASES_OUT)/top_equiv
	$(PYTHON) $(TOP_SCAN_CASE)/cut_slice_link.py $(TOP_ROUTED).v u_slice_3 $(CASES_OUT)/top_equiv/cut.v
	@$(TOP_EQUIV_ENV) $(EQUIV_RUN) dtc_top $(CASES_OUT)/top_equiv/cut.v $(CHECK_TOP)/top_synth/stages \
	    $(CASES_OUT)/top_equiv/run $(DTC_TOP_RTL) > $(CASES_OUT)/top_equiv/run.log 2>&1; code=$$?; \
	    cat $(CASES_OUT)/top_equiv/run.log; \
	    if [ $$code -ne 1 ]; then echo "check-top-equiv-bad: the proof gave $$code, not 1"; exit 1; fi; \
	    grep -qF 'differs at u_slice_3.scan_in[0]' $(CASES_OUT)/top_equiv/run.log \
	        || { echo "check-top-equiv-bad: the proof failed, but not on the cut link"; exit 1; }
	@echo "check-top-equiv-bad: the proof failed on the cut slice link, as it must"

# ----------------------------------------------------------------------------
# Supply pins of the top's abstract: every M9 strap a pin shape of its net
# ----------------------------------------------------------------------------
SUPPLY_PINS_CASE := tests/cases/supply_pins
supply_pins_run   = $(PYTHON) $(FLOW_DIR)/supply_pin_check.py --def $(1) --lef $(2) \
                        --tech $(firstword $(GDS_LEFS)) --layer M9

top-supply-pins: $(TOP_HANDOFF)
	$(call supply_pins_run,$(TOP_ROUTED).def,$(CHECK_TOP)/handoff/dtc_top.lef)

# Each abstract of the case must give its exit code and fail on its own item
check-supply-pins-bad: kit
	@mkdir -p $(CASES_OUT)/supply_pins
	@for case in good:0:'PASS  blocked' no_pins:1:'FAIL  pins VDD|FAIL  pins VSS' \
	    covered:1:'FAIL  obstruction' open:1:'FAIL  blocked' absent:2:'ERROR'; do \
	    IFS=: read name expected lines <<< "$$case"; echo "== $$name.lef"; \
	    $(call supply_pins_run,$(SUPPLY_PINS_CASE)/straps.def,$(SUPPLY_PINS_CASE)/$$name.lef) \
	        > $(CASES_OUT)/supply_pins/$$name.txt; code=$$?; cat $(CASES_OUT)/supply_pins/$$name.txt; \
	    if [ $$code -ne $$expected ]; then echo "check-supply-pins-bad: $$name gave $$code, not $$expected"; exit 1; fi; \
	    IFS='|' read -a items <<< "$$lines"; for item in "$${items[@]}"; do \
	        grep -q "^$$item" $(CASES_OUT)/supply_pins/$$name.txt \
	            || { echo "check-supply-pins-bad: $$name did not report '$$item'"; exit 1; }; done; done
	@echo "check-supply-pins-bad: each abstract failed on its own item and the good one passed, as they must"

# ----------------------------------------------------------------------------
# Supply pins of the slice's abstract: every M6 strap a pin shape, clear of
# the obstruction by its spacing, and every other M6 shape under it
# ----------------------------------------------------------------------------
SLICE_PINS_CASE := tests/cases/slice_supply_pins
slice_pins_run   = $(PYTHON) $(FLOW_DIR)/supply_pin_check.py --def $(1) --lef $(2) \
                       --tech $(firstword $(GDS_LEFS)) --layer M6 --shapes

slice-supply-pins: $(SLICE_HANDOFF)
	$(call slice_pins_run,$(SLICE_ROUTED).def,$(CHECK_SLICE)/handoff/dtc_slice.lef)

# Each abstract of the case, and the slice's own with one VDD pin covered
# again, must give its exit code and fail on its own items
check-slice-supply-pins-bad: $(SLICE_HANDOFF)
	@mkdir -p $(CASES_OUT)/slice_supply_pins
	@$(PYTHON) $(SLICE_PINS_CASE)/cover_pin.py $(CHECK_SLICE)/handoff/dtc_slice.lef \
	    $(CASES_OUT)/slice_supply_pins/covered_slice.lef
	@for case in good:$(SLICE_PINS_CASE)/strips.def:$(SLICE_PINS_CASE)/good.lef:0:'PASS  shapes' \
	    covered:$(SLICE_PINS_CASE)/strips.def:$(SLICE_PINS_CASE)/covered.lef:1:'FAIL  obstruction|FAIL  margin' \
	    freed:$(SLICE_PINS_CASE)/strips.def:$(SLICE_PINS_CASE)/freed.lef:1:'FAIL  shapes' \
	    tight:$(SLICE_PINS_CASE)/strips.def:$(SLICE_PINS_CASE)/tight.lef:1:'FAIL  margin' \
	    absent:$(SLICE_PINS_CASE)/strips.def:$(SLICE_PINS_CASE)/absent.lef:2:'ERROR' \
	    unread:$(SLICE_PINS_CASE)/unread.def:$(SLICE_PINS_CASE)/good.lef:2:'ERROR .*unread via VIA56X' \
	    covered_slice:$(SLICE_ROUTED).def:$(CASES_OUT)/slice_supply_pins/covered_slice.lef:1:'FAIL  obstruction|FAIL  margin'; do \
	    IFS=: read name def lef expected lines <<< "$$case"; echo "== $$name"; \
	    $(call slice_pins_run,$$def,$$lef) > $(CASES_OUT)/slice_supply_pins/$$name.txt; code=$$?; \
	    cat $(CASES_OUT)/slice_supply_pins/$$name.txt; \
	    if [ $$code -ne $$expected ]; then echo "check-slice-supply-pins-bad: $$name gave $$code, not $$expected"; exit 1; fi; \
	    IFS='|' read -a items <<< "$$lines"; for item in "$${items[@]}"; do \
	        grep -q "^$$item" $(CASES_OUT)/slice_supply_pins/$$name.txt \
	            || { echo "check-slice-supply-pins-bad: $$name did not report '$$item'"; exit 1; }; done; done
	@echo "check-slice-supply-pins-bad: each abstract failed on its own item and the good one passed, as they must"

# ----------------------------------------------------------------------------
# Macro map: every macro it names is in the routed slice, and no other
# ----------------------------------------------------------------------------
MACRO_MAP       := doc/macro_map.rst
MACRO_MAP_CASE  := tests/cases/macro_map
macro_map_run    = $(PYTHON) $(FLOW_DIR)/macro_map_check.py --map $(1) --netlist $(SLICE_ROUTED).v

macro-map: $(SLICE_ROUTED).odb
	$(call macro_map_run,$(MACRO_MAP))

check-macro-map-bad: $(SLICE_ROUTED).odb
	@mkdir -p $(CASES_OUT)
	@$(call macro_map_run,$(MACRO_MAP_CASE)/wrong_name.rst) > $(CASES_OUT)/macro_map.txt; \
	    code=$$?; cat $(CASES_OUT)/macro_map.txt; \
	    if [ $$code -ne 1 ]; then echo "check-macro-map-bad: the check gave $$code, not 1"; exit 1; fi; \
	    for item in 'u_lp_w2_h2.u_macro is in the map, not in the netlist' \
	        'u_lp_w2_h1.u_macro is in the netlist, not in the map'; do \
	        grep -q "^FAIL  $$item" $(CASES_OUT)/macro_map.txt \
	            || { echo "check-macro-map-bad: '$$item' was not caught"; exit 1; }; done
	@echo "check-macro-map-bad: the check failed on the wrong name, as it must"

# ----------------------------------------------------------------------------
# The withdrawn 256x128 macro: absent from the kit copy and every view
# ----------------------------------------------------------------------------
WITHDRAWN_CASE := tests/cases/withdrawn_shape
WITHDRAWN_OUT  := $(CHECKS_OUT)/withdrawn_shape
FIND_WITHDRAWN := $(PYTHON) $(FLOW_DIR)/find_withdrawn_shape.py
WITHDRAWN_KIT  ?= $(KIT_DIR)

# Views of the release that must be among those searched
WITHDRAWN_RELEASE := $(addprefix $(CHECK_SLICE)/,1_synth.v 11_finish.v 11_finish.odb 11_finish.def 12_gds.gds) \
                     $(addprefix $(CHECK_SLICE)/handoff/dtc_slice,.v .lef .gds _ss.spef _ff.spef _tt.spef _ss.lib _ff.lib _tt.lib) \
                     $(addprefix $(CHECK_TOP)/,top_synth/1_synth.v top_finish.v top_finish.odb top_finish.def \
                         top_final.gds) \
                     $(addprefix $(CHECK_TOP)/handoff/dtc_top,.v .lef .gds _ss.spef _ff.spef _tt.spef _ss.lib _ff.lib _tt.lib)

# FIND_WITHDRAWN_RUN FOLDER SEARCH: list the masters of each database, three
# one-thread sessions at a time, then search every file; a database whose
# session failed has no whole listing and fails the search
find_withdrawn_run = rm -rf $(1) && mkdir -p $(1)/databases $(1)/logs \
                     && $(FIND_WITHDRAWN) --databases $(2) > $(1)/databases.txt \
                     && awk '{ print $$0, NR }' $(1)/databases.txt | xargs -r -P 3 -L 1 sh -c \
                         'FIND_DB=$$0 FIND_LISTING=$(1)/databases/$$1.txt $(PNR_RUN) $(FLOW_DIR)/find_withdrawn_shape.tcl \
                              > $(1)/logs/$$1.log 2>&1' ; \
                     $(FIND_WITHDRAWN) $(2) --listings $(1)/databases --out $(1)/files.txt

.PHONY: check-withdrawn withdrawn-shape check-withdrawn-bad
check-withdrawn withdrawn-shape check-withdrawn-bad: THREADS = 1

# Whatever the build holds so far, for continuous integration
check-withdrawn:
	@$(call find_withdrawn_run,$(WITHDRAWN_OUT),--every $(WITHDRAWN_KIT) --views $(CHECK_SLICE) $(CHECK_TOP))

# The release: every view of both levels, each release view required
withdrawn-shape:
	@mkdir -p $(CHECKS_OUT)
	@( $(call find_withdrawn_run,$(WITHDRAWN_OUT),--every $(WITHDRAWN_KIT) --views $(CHECK_SLICE) $(CHECK_TOP) \
	    --require $(WITHDRAWN_RELEASE)) ) > $(WITHDRAWN_OUT).txt; code=$$?; cat $(WITHDRAWN_OUT).txt; \
	    echo "every file searched: $(WITHDRAWN_OUT)/files.txt"; exit $$code

# The planted views must each be found, and a search that can't run must fail
check-withdrawn-bad:
	@rm -rf $(CASES_OUT)/withdrawn_shape && mkdir -p $(CASES_OUT)/withdrawn_shape
	@STOCK_PLATFORM=$(PLATFORM) CASE_DIR=$(WITHDRAWN_CASE) BAD_DB=$(CASES_OUT)/withdrawn_shape/bad.odb \
	    BAD_DEF=$(CASES_OUT)/withdrawn_shape/bad.def $(PNR_RUN) $(WITHDRAWN_CASE)/make_bad_db.tcl \
	    > $(CASES_OUT)/withdrawn_shape/make_bad_db.log 2>&1 \
	    || { tail -5 $(CASES_OUT)/withdrawn_shape/make_bad_db.log; exit 1; }
	@$(PYTHON) $(WITHDRAWN_CASE)/make_bad_gds.py $(CASES_OUT)/withdrawn_shape/bad.gds
	@cp $(WITHDRAWN_CASE)/bad_netlist.v $(WITHDRAWN_CASE)/renamed.lef $(WITHDRAWN_CASE)/renamed.lib \
	    $(CASES_OUT)/withdrawn_shape/
	@( $(call find_withdrawn_run,$(CASES_OUT)/withdrawn_shape/find,--views $(CASES_OUT)/withdrawn_shape) ) \
	    > $(CASES_OUT)/withdrawn_shape/find.txt; code=$$?; cat $(CASES_OUT)/withdrawn_shape/find.txt; \
	    if [ $$code -ne 1 ]; then echo "check-withdrawn-bad: the search gave $$code, not 1"; exit 1; fi; \
	    for item in 'netlist .*/bad_netlist.v  (names fakeram_256x128' \
	                'database .*/bad.odb  (names fakeram_256x128; master fakeram_256x128 in library .*master of the withdrawn outline spare_block' \
	                'def .*/bad.def  (names fakeram_256x128' \
	                'gds .*/bad.gds  (.*cell spare_block has the withdrawn outline' \
	                'lef .*/renamed.lef  (macro spare_block has the withdrawn outline' \
	                'liberty .*/renamed.lib  (cell spare_block has the withdrawn area'; do \
	        grep -q "^$$item" $(CASES_OUT)/withdrawn_shape/find.txt \
	            || { echo "check-withdrawn-bad: not found: $$item"; exit 1; }; done
	@mkdir -p $(CASES_OUT)/withdrawn_shape/empty
	@for search in "--views $(CASES_OUT)/withdrawn_shape/empty" "--views $(CASES_OUT)/withdrawn_shape/absent.v" \
	    "--views $(CASES_OUT)/withdrawn_shape/bad.odb --listings $(CASES_OUT)/withdrawn_shape/empty"; do \
	    echo "search $$search"; $(FIND_WITHDRAWN) $$search | tail -2; code=$${PIPESTATUS[0]}; \
	    if [ $$code -ne 2 ]; then echo "check-withdrawn-bad: the search gave $$code, not 2"; exit 1; fi; done
	@echo "check-withdrawn-bad: every planted view was found and each search that could not run failed, as they must"

# ----------------------------------------------------------------------------
# Sustained workload at the top: the bench's workload test on the RTL and on
# the routed netlists of the top and its slices, each seed of the set judged
# ----------------------------------------------------------------------------
WORKLOAD       := $(PYTHON) $(FLOW_DIR)/workload.py
WORKLOAD_CASE  := tests/cases/workload
WORKLOAD_SEEDS := 1:40
WORKLOAD_GOALS := --reads 1000 --writes 1000 --hit-latency 9
WORKLOAD_ARGS  := +test=workload +seeds=$(WORKLOAD_SEEDS) +period_ns=1.25

WORKLOAD_TOP_NETLIST   ?= $(TOP_ROUTED).v
WORKLOAD_SLICE_NETLIST ?= $(TOP_SLICE_NETLIST)

# WORKLOAD_RUN NAME SIMULATOR FILE-OPTIONS: write the file list, build and run
# the bench over the seed set, then judge its log into CHECKS_OUT/workload_NAME.txt
workload_run = folder=$(CHECKS_OUT)/workload_$(1); rm -rf $$folder \
               && $(WORKLOAD) files --out $$folder $(3) \
               && { started=$$(date +%s.%N); \
                    $(2) -f $$folder/files.f --top dtc_tb $(WORKLOAD_ARGS) > $$folder/sim.log 2>&1; status=$$?; \
                    $(WORKLOAD) judge --log $$folder/sim.log --out $(CHECKS_OUT)/workload_$(1).txt --label $(1) \
                        --commit $$(git describe --always --dirty 2>/dev/null || echo unknown) --started $$started --exit $$status \
                        --seeds $(WORKLOAD_SEEDS) $(WORKLOAD_GOALS); }

.PHONY: workload-rtl workload-netlist check-workload-bad
# The simulator keeps a thread or so beyond its two, so the runs stay within three cores
workload-rtl workload-netlist: THREADS = 2

workload-rtl:
	@$(call workload_run,rtl,$(SIM_RTL),$(RTL_MODELS))

# The activity for power comes from a second netlist run of seed 1 alone,
# dumped from its window on into workload_netlist/activity.vcd (2.9 GB, about
# three minutes), because a dump over the whole set would be 40 times larger.
# WORKLOAD_ACTIVITY= leaves that run out.
WORKLOAD_ACTIVITY ?= --activity
ACTIVITY_ARGS     := +test=workload +seeds=1:1 +period_ns=1.25

workload-netlist:
	@$(call workload_run,netlist,$(SIM_NETLIST),--netlists $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_SLICE_NETLIST) \
	    $(NETLIST_CELLS))
	@if [ -n "$(WORKLOAD_ACTIVITY)" ]; then folder=$(CHECKS_OUT)/workload_netlist; \
	    $(WORKLOAD) files --out $$folder/activity_run --netlists $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_SLICE_NETLIST) \
	        $(NETLIST_CELLS) $(WORKLOAD_ACTIVITY) \
	    && $(SIM_NETLIST) -f $$folder/activity_run/files.f --top dtc_tb $(ACTIVITY_ARGS) +activity=$$folder/activity.vcd \
	        > $$folder/activity_run/sim.log 2>&1 && grep -qx 'BENCH PASS' $$folder/activity_run/sim.log \
	    || { echo "workload-netlist: the activity run failed; see $$folder/activity_run/sim.log"; exit 1; }; fi

# Each planted log must fail the judgement on its own fault, and the routed
# top with u_slice_3's clock held low must fail the whole run (40 s). The
# planted logs come from a run of seeds 1 to 3.
check-workload-bad:
	@mkdir -p $(CASES_OUT)/workload
	@for case in slow_hit:1:'FAIL  seed 2: worst hit 12 cycles, above 9' \
	    seed_miss:1:'FAIL  seed 2: writes 997 per 1000 cycles, below 1000' \
	    missing_seed:2:'UNREAD  no figures of seeds 3' no_slices:2:'UNREAD  figures of slices' \
	    failed_bench:1:'FAIL  the bench failed' \
	    absent:2:'no log'; do \
	    IFS=: read name expected line <<< "$$case"; echo "== $$name.log"; \
	    $(WORKLOAD) judge --log $(WORKLOAD_CASE)/$$name.log --out $(CASES_OUT)/workload/$$name.txt --label $$name \
	        --seeds 1:3 $(WORKLOAD_GOALS) > $(CASES_OUT)/workload/$$name.out; code=$$?; \
	    grep -E '^(FAIL|UNREAD|workload)' $(CASES_OUT)/workload/$$name.out; \
	    if [ $$code -ne $$expected ]; then echo "check-workload-bad: $$name gave $$code, not $$expected"; exit 1; fi; \
	    grep -q "$$line" $(CASES_OUT)/workload/$$name.out \
	        || { echo "check-workload-bad: $$name did not report '$$line'"; exit 1; }; done
	@$(PYTHON) $(WORKLOAD_CASE)/hold_slice_clock.py $(WORKLOAD_TOP_NETLIST) u_slice_3 $(CASES_OUT)/workload/held_clock.v
	@echo "== held_clock.v"; $(CHECKS_MAKE) workload-netlist CHECKS_OUT=$(CASES_OUT)/workload WORKLOAD_ACTIVITY= \
	    WORKLOAD_TOP_NETLIST=$(CASES_OUT)/workload/held_clock.v > $(CASES_OUT)/workload/held_clock.out 2>&1; \
	    code=$$?; grep -E '^(FAIL|workload)' $(CASES_OUT)/workload/held_clock.out; \
	    if [ $$code -eq 0 ] || ! grep -q '^FAIL  the bench failed' $(CASES_OUT)/workload/workload_netlist.txt; then \
	        echo "check-workload-bad: the netlist with a stopped slice clock was not failed by its bench"; exit 1; fi
	@echo "check-workload-bad: each planted log and the netlist with a stopped slice clock failed, as they must"

# ----------------------------------------------------------------------------
# Census of the routed top: hold buffers by class and repair, clock latency
# and trees of both levels, power
# ----------------------------------------------------------------------------
# The census reads the layouts as they stand and rebuilds none of them: the
# slice was closed at eight threads and the top at four, and a stage made at
# another count would not repeat the release.
CENSUS_TOP    ?= $(CHECK_TOP)
CENSUS_SLICE  ?= $(CHECK_SLICE)
CENSUS_OUT    ?= $(TOP_DIR)/reports/hold_census
CENSUS_REPORT ?= $(TOP_DIR)/reports/hold_census.txt
CENSUS_CASE   := tests/cases/hold_census

# Activity of the clock networks: the workload on the routed netlists
# (workload-netlist), the slice's taken from one instance
CENSUS_ACTIVITY       ?= $(CHECKS_OUT)/workload_netlist/activity.vcd
CENSUS_SCOPE          ?= dtc_tb/dut
CENSUS_SLICE_INSTANCE ?= u_slice_0

census_env = FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
             CENSUS_TOP=$(CENSUS_TOP) CENSUS_SLICE=$(CENSUS_SLICE) CENSUS_OUT=$(CENSUS_OUT) \
             CENSUS_REPORT=$(CENSUS_REPORT) CENSUS_RECORD=runs/signoff.csv \
             CENSUS_LIMITS=signoff/dtc_slice.limits.toml CENSUS_ACTIVITY=$(CENSUS_ACTIVITY) \
             CENSUS_SCOPE=$(CENSUS_SCOPE) CENSUS_SLICE_INSTANCE=$(CENSUS_SLICE_INSTANCE) \
             CENSUS_HOLD_LINE='$(PNR_HOLD_INSERTED)'

# CENSUS_RUN LEVEL PART LOG [VARIABLE=VALUE..]: one session of the census
census_run = env $(census_env) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) CENSUS_PART=$(2) $(4) \
                 $(TOP_PNR_RUN) $(FLOW_DIR)/hold_census.tcl > $(CENSUS_OUT)/$(3).log 2>&1 \
                 || { tail -5 $(CENSUS_OUT)/$(3).log; exit 1; }; \
             $(PNR_LOG_CHECK) $(CENSUS_OUT)/$(3).log || exit 1

.PHONY: hold-census check-hold-census-bad

# Each clock network reads the whole activity file on one thread, for about
# three minutes, so the two sessions run side by side
hold-census:
	@rm -rf $(CENSUS_OUT) $(CENSUS_REPORT); mkdir -p $(CENSUS_OUT)
	@for stage in top_cts top_grt top_drt top_recover top_eco; do \
	    $(call census_run,dtc_top,names,names_$$stage,CENSUS_STAGE=$$stage); done
	@$(call census_run,dtc_top,before_eco,before_eco)
	@$(call census_run,dtc_top,top,top)
	@for corner in ss ff; do \
	    $(call census_run,dtc_top,top_latency,top_$$corner,CENSUS_CORNER=$$corner); \
	    $(call census_run,dtc_slice,slice,slice_$$corner,CENSUS_CORNER=$$corner); done
	@$(call census_run,dtc_top,power,power)
	@( $(call census_run,dtc_slice,network,slice_network,CENSUS_CORNER=tt) ) & slice=$$!; \
	    ( $(call census_run,dtc_top,network,top_network,CENSUS_CORNER=tt) ); top=$$?; \
	    wait $$slice && [ $$top -eq 0 ]
	@env $(census_env) CENSUS_PART=report tclsh $(FLOW_DIR)/hold_census.tcl

# A top folder without databases, fragments of which the first stops half
# way, and a slice clock network without its activity file or with the
# clock alone in it: each must fail on its own fault
check-hold-census-bad:
	@mkdir -p $(CASES_OUT)/hold_census
	@$(CHECKS_MAKE) hold-census CENSUS_TOP=$(CENSUS_CASE)/no_layout CENSUS_OUT=$(CASES_OUT)/hold_census/no_layout \
	    CENSUS_REPORT=$(CASES_OUT)/hold_census/no_layout.txt > $(CASES_OUT)/hold_census/no_layout.out 2>&1; \
	    code=$$?; tail -2 $(CASES_OUT)/hold_census/no_layout.out; \
	    if [ $$code -eq 0 ] || ! grep -q 'census: no database at $(CENSUS_CASE)/no_layout/top_cts.odb' \
	        $(CASES_OUT)/hold_census/no_layout/names_top_cts.log; then \
	        echo "check-hold-census-bad: the census did not fail on the missing database"; exit 1; fi
	@env $(census_env) CENSUS_OUT=$(CENSUS_CASE)/cut_fragment CENSUS_REPORT=$(CASES_OUT)/hold_census/cut_fragment.txt \
	    CENSUS_PART=report tclsh $(FLOW_DIR)/hold_census.tcl > $(CASES_OUT)/hold_census/cut_fragment.out 2>&1; \
	    code=$$?; cat $(CASES_OUT)/hold_census/cut_fragment.out; \
	    if [ $$code -eq 0 ] || ! grep -q 'fragment origin has no end line' $(CASES_OUT)/hold_census/cut_fragment.out; then \
	        echo "check-hold-census-bad: the report did not fail on the cut fragment"; exit 1; fi
	@for case in no_activity:'census: no workload activity at' \
	    clock_only:'census: activity of clock_only.vcd: 0.0% of the pins annotated, under 95%; 137 clock gates without workload activity on ENA'; do \
	    IFS=: read name message <<< "$$case"; echo "== $$name.vcd"; \
	    env $(census_env) CENSUS_OUT=$(CASES_OUT)/hold_census/$$name CENSUS_ACTIVITY=$(CENSUS_CASE)/$$name.vcd \
	        LEVEL=dtc_slice OUT_DIR=$(BUILD)/dtc_slice CENSUS_PART=network CENSUS_CORNER=tt \
	        $(TOP_PNR_RUN) $(FLOW_DIR)/hold_census.tcl > $(CASES_OUT)/hold_census/$$name.log 2>&1; code=$$?; \
	    grep -m1 'census: ' $(CASES_OUT)/hold_census/$$name.log; \
	    if [ $$code -eq 0 ] || ! grep -q "$$message" $(CASES_OUT)/hold_census/$$name.log; then \
	        echo "check-hold-census-bad: the slice's clock network did not fail on $$name.vcd"; exit 1; fi; done
	@echo "check-hold-census-bad: the missing database, the cut fragment and both activity files failed, as they must"

# ----------------------------------------------------------------------------
# Mutant survivors of the top that no port can show
# ----------------------------------------------------------------------------
# Each mutated copy is proved equal to its RTL at the unit's ports, and a bad
# copy of the same unit must give a counterexample
SURVIVOR_CASE := tests/cases/survivor_proofs

survivor-proofs:
	@bash $(SURVIVOR_CASE)/run.sh $(CASES_OUT)/survivor_proofs

# ----------------------------------------------------------------------------
# Every own check and every bad case, each run whatever the others gave
# ----------------------------------------------------------------------------
OWN_CHECKS := slice-check slice-check-finished slice-scan-sim slice-vt slice-utilization slice-layers slice-reset-x \
              slice-reset-x-netlist withdrawn-shape top-check top-check-finished top-reset-x top-reset-x-netlist \
              design-instances top-outline top-vt top-layers top-scan-sim top-equiv toplevel-flat-timing toplevel-dr09 \
              macro-map top-supply-pins slice-supply-pins workload-rtl workload-netlist survivor-proofs
OWN_BAD    := check-floorplan-bad check-slice-equiv-bad check-scan-sim-bad check-layout-checks-bad check-withdrawn-bad \
              check-reset-x-bad check-instances-bad check-outline-bad check-top-layers-bad \
              check-top-scan-sim-bad check-top-stitch-bad check-top-scan-order-bad check-top-equiv-bad \
              toplevel-flat-timing-bad check-macro-map-bad check-supply-pins-bad check-slice-supply-pins-bad \
              check-workload-bad check-hold-census-bad

CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

own-checks:
	@mkdir -p $(CHECKS_OUT)
	@failed=""; for check in $(OWN_CHECKS); do echo "== $$check"; \
	    $(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	    if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	    echo "own checks: all $(words $(OWN_CHECKS)) passed"

own-checks-bad:
	@mkdir -p $(CASES_OUT)
	@failed=""; for check in $(OWN_BAD); do echo "== $$check"; \
	    $(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	    if [ -n "$$failed" ]; then echo "bad cases not shown to fail:$$failed"; exit 1; fi; \
	    echo "own checks: all $(words $(OWN_BAD)) bad cases failed as they must"
