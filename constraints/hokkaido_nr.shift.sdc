# Hokkaido-NR scan shift mode (times in ps, loads in fF)

# clocks, both at the shift rate
# The functional engine period, in ps, bounds the resets and crossings below: CLK_PERIOD_PS, as in functional mode.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS is not set: the speed grade's engine period in ps"
}
set engine_period $::env(CLK_PERIOD_PS)
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros come with a typical view only, so they get twice the margin of the cells. The timer scales a
# setup or hold time by the check derate alone, so the macros' input checks grow by 10% at every corner too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# test mode
# Shift mode holds the scan enable high, which also opens every clock gate through its test enable. scan_en is
# static, as in functional mode, so it has no input delay.
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set port_budget [expr {0.3 * $shift_period}]

# engine ports
set clk_inputs [get_ports {feat_tdata[*] feat_tvalid feat_tlast gain_tready}]
set clk_outputs [get_ports {feat_tready gain_tdata[*] gain_tvalid gain_tlast}]
set_input_delay {*}$clk_outside -max $port_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# AHB-Lite
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set hclk_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max $port_budget $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $port_budget $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# scan ports
# Chain 0 holds the hclk flip-flops and chains 1 to 15 the clk ones, so each scan port is budgeted against the clock
# of its own chain.
set clk_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_outside -max $port_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $port_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max $port_budget [get_ports {scan_in[0]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$hclk_outside -max $port_budget [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[0]}]

# asynchronous resets
# rst_n and hresetn are asynchronous and reach only the clear pins of the reset synchronizers. They keep the bound of
# the functional mode, one engine period, from the pin to those flip-flops.
set_max_delay -ignore_clock_latency $engine_period -from [get_ports {rst_n hresetn}]
# The synchronizers release on a clock edge of their own, so the raw resets need no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clk and hclk crossings
# The two clocks stay asynchronous in shift. Functional paths between them keep the bound of the functional mode, one
# engine period, since no chain crosses from one clock to the other.
set_max_delay -ignore_clock_latency $engine_period -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from hclk to clk.
set_max_delay -ignore_clock_latency $engine_period -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the synchronizers take care of metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same for the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
