# Tile constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock, 200 MHz on the core clock port
set period 5000
create_clock -name clk_core -period $period [get_ports clk_core]
set setup_uncertainty 20
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode holds scan enable and test mode high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set link_inputs [get_ports {rst_w_n cmd_w_i* ld_w_i* ul_e_i* halo_w_i* halo_e_i* scan_w_i* scan_e_i*}]
set link_outputs [get_ports {rst_e_n cmd_e_o* ld_e_o* ul_w_o* halo_e_o* halo_w_o* scan_e_o* scan_w_o*}]
set macro_inputs [get_ports {mem0_rd* mem1_rd*}]
set macro_controls [get_ports {mem0_addr* mem0_ce mem0_we mem1_addr* mem1_ce mem1_we}]
set macro_data [get_ports mem_wd*]
set macro_outputs [concat $macro_controls $macro_data]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 $link_outputs
set_load 20 $macro_controls
set_load 35 $macro_data

# Tile links and scan segments, clk_core
# Links are split between neighbours as in functional mode, at the shift period.
set channel 10
set adjacent_skew 25
set link_outside [expr {($period - $setup_uncertainty + $channel + $adjacent_skew) / 2.0}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $link_outside $link_inputs
set_output_delay {*}$outside -max $link_outside $link_outputs

# Scan segments cross the channel like any link, so link inputs keep the 70 ps hold margin below
# the neighbour's earliest change (25 ps after the clock).
set link_earliest 25
set_input_delay {*}$outside -min [expr {$link_earliest - 70}] $link_inputs
set_output_delay {*}$outside -min [expr {-$link_earliest}] $link_outputs

# State macros, clk_core
# The macros take the functional budgets. Their clock leads the tile registers by 60 to 100 ps.
set sram_clock_to_output 218
set sram_setup 50
set sram_hold 50
set sram_lead_least 60
set sram_lead_most 100
set_input_delay {*}$outside -max [expr {$sram_clock_to_output * 1.1 + 40}] $macro_inputs
set_input_delay {*}$outside -min [expr {$sram_clock_to_output * 0.9 - $sram_lead_most}] $macro_inputs
set_output_delay {*}$outside -max [expr {$sram_setup * 1.1 + $sram_lead_most + 30}] $macro_outputs
set_output_delay {*}$outside -min [expr {$sram_lead_least - $sram_hold * 1.1}] $macro_outputs

# Static inputs, clk_core
# tile_id is tied off at the top. It gets the budget of a link so that its paths stay bounded.
set_input_delay {*}$outside -max $link_outside [get_ports tile_id*]
set_input_delay {*}$outside -min 0 [get_ports tile_id*]
