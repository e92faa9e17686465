# Tile constraints, functional mode

source /opt/signoff/sdc.tcl

# Core clock
set period 694
create_clock -name clk_core -period $period [get_ports clk_core]
set setup_uncertainty 20
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is timed in its own mode, so both scan controls are held inactive here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Tile links, clk_core
# A link runs from a register in one tile across the 4 um channel to a register in its neighbour.
# Each tile gets half of the period left after uncertainty, channel and adjacent-tile skew, so the
# delay outside a port is the neighbour's half plus the channel and the skew.
set channel 10
set adjacent_skew 25
set link_outside [expr {($period - $setup_uncertainty + $channel + $adjacent_skew) / 2.0}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $link_outside $link_inputs
set_output_delay {*}$outside -max $link_outside $link_outputs

# A neighbour's link register changes its output no earlier than 25 ps after the clock (an LVT scan
# flop at the fast corner). Link inputs are given 70 ps less than that, so that the tile meets hold
# with 70 ps to spare for adjacent skew, unshared derate, flat timing and edge-register spread.
set link_earliest 25
set_input_delay {*}$outside -min [expr {$link_earliest - 70}] $link_inputs
set_output_delay {*}$outside -min [expr {-$link_earliest}] $link_outputs

# State macros, clk_core
# The macros are clocked 60 to 100 ps ahead of the tile registers. Late read data counts the 218 ps
# clock-to-output with the 10% macro derate and 40 ps of top-level wire over the macro, and takes
# no credit for the early clock. Early read data counts 10% off the clock-to-output and the full
# 100 ps lead.
set sram_clock_to_output 218
set sram_setup 50
set sram_hold 50
set sram_lead_least 60
set sram_lead_most 100
set_input_delay {*}$outside -max [expr {$sram_clock_to_output * 1.1 + 40}] $macro_inputs
set_input_delay {*}$outside -min [expr {$sram_clock_to_output * 0.9 - $sram_lead_most}] $macro_inputs

# Writes must meet the derated setup of a macro clocked up to 100 ps early, after 30 ps of wire.
# The least lead of the macro clock covers the derated hold.
set_output_delay {*}$outside -max [expr {$sram_setup * 1.1 + $sram_lead_most + 30}] $macro_outputs
set_output_delay {*}$outside -min [expr {$sram_lead_least - $sram_hold * 1.1}] $macro_outputs

# Static inputs, clk_core
# tile_id is tied off at the top. It gets the budget of a link so that its paths stay bounded.
set_input_delay {*}$outside -max $link_outside [get_ports tile_id*]
set_input_delay {*}$outside -min 0 [get_ports tile_id*]
