# ============================================================================
# dtc_hash_count.sdc  Clock of the hash when synthesized alone
# ============================================================================
# Used only for the count of the hash's gates (design-review case DR-10)
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay  500 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 560 -clock clk [all_outputs]
