# CLOCKS
create_clock -name rxclk -period 50.0 [get_ports rxclk]
create_clock -name core -period 50.0 [get_ports core_clk]
create_clock -name sclk -period 50.0 [get_ports sclk]

# txclk still leaves through its pad in shift, so it stays a clock and is never timed as data.
create_generated_clock -name txclk -source [get_ports rxclk] -divide_by 1 -invert [get_ports txclk]

set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan shift holds scan_en and test_mode high, so every register takes its scan data pin,
# the clock gates pass the clock and rst_n reaches the registers without its synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# BOARD
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load -pin_load 8.0 [all_outputs]

# CHAIN 0, RXCLK
set_input_delay -clock rxclk -max 20.0 [get_ports {scan_in[0] rxd[*] rxk[*]}]
set_input_delay -clock rxclk -min 5.0 [get_ports {scan_in[0] rxd[*] rxk[*]}]
set_output_delay -clock rxclk -max 10.0 [get_ports {scan_out[0] txd[*] txk[*]}]
set_output_delay -clock rxclk -min 0.0 [get_ports {scan_out[0] txd[*] txk[*]}]

# CHAINS 1 AND 2, CORE
set_input_delay -clock core -max 20.0 [get_ports {scan_in[1] scan_in[2]}]
set_input_delay -clock core -min 5.0 [get_ports {scan_in[1] scan_in[2]}]
set_output_delay -clock core -max 10.0 [get_ports {scan_out[1] scan_out[2]}]
set_output_delay -clock core -min 0.0 [get_ports {scan_out[1] scan_out[2]}]

# CHAIN 3, SCLK
set_input_delay -clock sclk -max 20.0 [get_ports {scan_in[3] mosi cs_n}]
set_input_delay -clock sclk -min 5.0 [get_ports {scan_in[3] mosi cs_n}]
set_output_delay -clock sclk -max 10.0 [get_ports {scan_out[3] miso}]
set_output_delay -clock sclk -min 0.0 [get_ports {scan_out[3] miso}]

# RESET
# With test_mode high, rst_n drives every register reset directly and stays asynchronous to the
# test clocks. Its paths are bounded to the test period and have no hold relation.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The chains never mix clocks, but the functional crossings stay in the netlist and are timed
# through the D pins. Each is bounded as in functional mode, at the 50 ns test period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks rxclk] \
  -to [get_cells {u_core.u_fifo.u_wr_gray_sync.stage_q* u_core.u_aligned_sync.stage_q*}]
set_false_path -hold -from [get_clocks rxclk] \
  -to [get_cells {u_core.u_fifo.u_wr_gray_sync.stage_q* u_core.u_aligned_sync.stage_q*}]

# FIFO words, bounded like the pointer that releases them.
set_max_delay 50.0 -ignore_clock_latency -from [get_cells u_core.u_fifo.storage_q*] -to [get_clocks core]
set_false_path -hold -from [get_cells u_core.u_fifo.storage_q*] -to [get_clocks core]

# core_ready into the receive domain through its synchronizer.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core] -to [get_cells u_core.u_ready_sync.stage_q*]
set_false_path -hold -from [get_clocks core] -to [get_cells u_core.u_ready_sync.stage_q*]

# The SPI request toggle into the core through its synchronizer.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks sclk] \
  -to [get_cells u_core.u_spi_bridge.u_request_sync.stage_q*]
set_false_path -hold -from [get_clocks sclk] -to [get_cells u_core.u_spi_bridge.u_request_sync.stage_q*]

# SPI request registers, held from the toggle's flip until the next command.
set_max_delay 50.0 -ignore_clock_latency \
  -from [get_cells {u_core.u_spi_slave.req_kind* u_core.u_spi_slave.req_addr* u_core.u_spi_slave.req_data*}] \
  -to [get_clocks core]
set_false_path -hold \
  -from [get_cells {u_core.u_spi_slave.req_kind* u_core.u_spi_slave.req_addr* u_core.u_spi_slave.req_data*}] \
  -to [get_clocks core]

# SPI response registers, static while the MISO shifter loads them.
set_max_delay 50.0 -ignore_clock_latency -from [get_cells u_core.u_spi_bridge.rsp_*] -to [get_clocks sclk]
set_false_path -hold -from [get_cells u_core.u_spi_bridge.rsp_*] -to [get_clocks sclk]

# The core-running flag into the SPI domain through its synchronizer.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core] -to [get_cells u_core.u_running_sync.stage_q*]
set_false_path -hold -from [get_clocks core] -to [get_cells u_core.u_running_sync.stage_q*]
