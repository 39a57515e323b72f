# ============================================================================
# make_bad_db.tcl  Database and DEF with the withdrawn macro
# ============================================================================
# Reads the macro's view from the stock platform, which the kit copy lacks

set stock $::env(STOCK_PLATFORM)
read_lef $stock/lef/asap7_tech_1x_201209.lef
read_lef $stock/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $stock/lef/fakeram_256x128.lef
read_lef $::env(CASE_DIR)/renamed.lef
read_verilog $::env(CASE_DIR)/bad_netlist.v
link_design bad_netlist
initialize_floorplan -die_area {0 0 60 100} -core_area {2.16 2.16 57.84 97.84} -site asap7sc7p5t
write_db $::env(BAD_DB)
write_def $::env(BAD_DEF)
