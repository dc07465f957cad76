# ironwood_lpm_fast functional mode, the 1.2 GHz speed grade (ps, fF)

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
# Functional operation runs with scan_en low, which also keeps the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so their delays carry 10% either way.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the registers' mean clock arrival
# They keep the base grade's absolute values, because the parser's and the action stage's own
# paths and the wires between the blocks take as long at 833 ps as at 941 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request stream, west edge
set request_inputs [get_ports {req_valid req_type[*] req_data[*]}]
set_input_delay {*}$outside -max 376 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 423 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Result stream, east edge
set_input_delay {*}$outside -max 470 [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 423 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan ports, west edge
# They carry no function here, but scan_out follows the last register of each chain, so both
# sides get the request stream's budgets.
set_input_delay {*}$outside -max 376 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 423 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous reset
# rst_n feeds only the first stage of the reset synchroniser. It gets a zero input delay on clk so
# that its path has a start, a bound of half a functional period to keep that register near the
# pin, and no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 416 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
