# Top constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks, 200 MHz on both clock ports
set period 5000
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_cfg -period $period [get_ports clk_cfg]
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

# Shift mode holds scan enable and test mode high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester budget
# The tester drives every input up to 1,000 ps after a shift edge and strobes every output 1,000 ps
# before the next one. Each port takes the clock of the registers behind it.
set tester 1000
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Scan chains and streams, clk_core
set core_inputs [get_ports {scan_in[*] isp_valid isp_data[*] isp_last npu_ready}]
set core_outputs [get_ports {scan_out[*] isp_ready npu_valid npu_data[*] npu_last}]
set_input_delay {*}$core_outside -max $tester $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register chain and AXI4-Lite, clk_cfg
set cfg_inputs [get_ports {scan_cfg_in axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*]
  axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set cfg_outputs [get_ports {scan_cfg_out axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
  axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay {*}$cfg_outside -max $tester $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $tester $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
