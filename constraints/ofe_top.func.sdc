# Top constraints, functional mode

source /opt/signoff/sdc.tcl

# Core and register clocks
# Both come from one source and rise together, so they are timed as synchronous clocks at 2:1.
set core_period 694
set cfg_period 1388
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 20 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry a 10% derate at every corner
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Scan shift is timed in its own mode, so both scan controls are held inactive here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ISP stream, clk_core
set core_outside [at_mean_arrival clk_core]
set isp_inputs [get_ports {isp_valid isp_data[*] isp_last}]
set_input_delay {*}$core_outside -max 310 $isp_inputs
set_input_delay {*}$core_outside -min 0 $isp_inputs
set_output_delay {*}$core_outside -max 310 [get_ports isp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports isp_ready]

# NPU stream, clk_core
set npu_outputs [get_ports {npu_valid npu_data[*] npu_last}]
set_output_delay {*}$core_outside -max 310 $npu_outputs
set_output_delay {*}$core_outside -min 0 $npu_outputs
set_input_delay {*}$core_outside -max 310 [get_ports npu_ready]
set_input_delay {*}$core_outside -min 0 [get_ports npu_ready]

# AXI4-Lite and interrupt, clk_cfg
set cfg_outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*] irq}]
set_input_delay {*}$cfg_outside -max 600 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 600 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan ports
# The chains carry data only in shift mode, where the tester times them. Here their first and last
# links get 200 ps outside the block, less than a stream, because scan_in feeds tile 0 with no
# register of the top between.
set scan_outside 200
set_input_delay {*}$core_outside -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$cfg_outside -max $scan_outside [get_ports scan_cfg_in]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_cfg_in]
set_output_delay {*}$cfg_outside -max $scan_outside [get_ports scan_cfg_out]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_cfg_out]

# Asynchronous resets
# Each reset goes straight into two-flop synchronisers on clk_core and clk_cfg, so its only bound is
# to reach them within one core period. The synchronisers make hold meaningless here.
set resets [get_ports {rst_core_n rst_cfg_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets
