# ============================================================================
# dtc_top_shift.sdc  Top-level constraints in scan shift
# ============================================================================
# Times in ps, loads in fF

set clk_period  10000
set pclk_period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# Scan shift: every scan flop takes its scan input. The resets pass the
# same synchronizers as in func.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Transaction layer (tl_*) on clk
# ----------------------------------------------------------------------------
set tl_data [get_ports tl_wr_data*]
set_input_delay {*}$core_side -max 4000 $tl_data
set_input_delay {*}$core_side -min 0   $tl_data

set tl_requests [get_ports {tl_rd_valid tl_rd_addr* tl_rd_tag* tl_wr_valid tl_wr_addr* tl_wr_tag* tl_wr_unique}]
set_input_delay {*}$core_side -max 4000 $tl_requests
set_input_delay {*}$core_side -min 0   $tl_requests

set tl_ready [get_ports {tl_rd_ready tl_wr_ready}]
set_output_delay {*}$core_side -max 4000 $tl_ready
set_output_delay {*}$core_side -min 0   $tl_ready

# ----------------------------------------------------------------------------
# Scheduler (sch_*) and table walks (walk_*) on clk
# ----------------------------------------------------------------------------
set scheduler_in [get_ports {sch_rd_ready sch_wr_ready sch_rc_ready sch_cmp_valid sch_cmp_match walk_req_ready walk_rsp_valid walk_rsp_id* walk_rsp_data*}]
set_input_delay {*}$core_side -max 4000 $scheduler_in
set_input_delay {*}$core_side -min 0   $scheduler_in

set scheduler_out [get_ports {sch_rd_valid sch_rd_ptr* sch_rd_tag* sch_rd_unmapped
                              sch_wr_valid sch_wr_ptr* sch_wr_tag* sch_wr_dup sch_cmp_ready
                              sch_rc_valid sch_rc_inc_* sch_rc_dec_*
                              walk_req_valid walk_req_addr* walk_req_write walk_req_word*
                              walk_req_wdata* walk_req_id* walk_rsp_ready}]
set_output_delay {*}$core_side -max 4000 $scheduler_out
set_output_delay {*}$core_side -min 0   $scheduler_out

# ----------------------------------------------------------------------------
# Scan: chains 0 to 3 on clk, chain 4 on pclk
# ----------------------------------------------------------------------------
set scan_core_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_side -max 4000 $scan_core_in
set_input_delay {*}$core_side -min 0 $scan_core_in

set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_side -max 4000 $scan_core_out
set_output_delay {*}$core_side -min 0 $scan_core_out

set scan_apb_in [get_ports {scan_in[4]}]
set_input_delay {*}$apb_side -max 4000 $scan_apb_in
set_input_delay {*}$apb_side -min 0    $scan_apb_in

set scan_apb_out [get_ports {scan_out[4]}]
set_output_delay {*}$apb_side -max 4000 $scan_apb_out
set_output_delay {*}$apb_side -min 0    $scan_apb_out

# ----------------------------------------------------------------------------
# APB (apb_*) on pclk
# ----------------------------------------------------------------------------
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_side -max 4000 $apb_in
set_input_delay {*}$apb_side -min 0    $apb_in

set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -max 4000 $apb_out
set_output_delay {*}$apb_side -min 0    $apb_out

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The APB bridge's request and acknowledge and the core-reset status pass
# two-stage synchronizers, and the bridge holds its data until the far side
# has taken it. The bound keeps each crossing within one clk period; hold
# does not apply between the asynchronous clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asserted asynchronously and released through their
# synchronizers, so they take a bound of one clk period and no hold check
set raw_resets [get_ports {rst_n presetn}]
set_max_delay $clk_period -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets
