# ============================================================================
# dtc_slice_func.sdc  Slice constraints in functional mode
# ============================================================================
# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period 1250
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode: the scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The slice's own timing views are written without the outside driver,
# which would otherwise count into every arc of the view
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered boundary: 40% of the period on each side
set budget_in  [expr {0.4 * $period}]
set budget_out [expr {0.4 * $period}]

# ----------------------------------------------------------------------------
# Router requests (rq_*), reset and scan inputs
# ----------------------------------------------------------------------------
set requests [get_ports {rq_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $budget_in $requests
set_input_delay {*}$outside -min 0          $requests

# ----------------------------------------------------------------------------
# Responses to the router (rs_*) and scan outputs
# ----------------------------------------------------------------------------
set responses [get_ports {rs_* scan_out*}]
set_output_delay {*}$outside -max $budget_out $responses
set_output_delay {*}$outside -min 0           $responses
