# CLOCKS
create_clock -name rxclk -period 18.8235 [get_ports rxclk]
create_clock -name core -period 8.3333 [get_ports core_clk]
create_clock -name sclk -period 50.0 [get_ports sclk]

# txclk is rxclk inverted by one kit cell behind the receive tree and leaves through its own pad.
# The downstream device samples the east bus with it, so transmit budgets count from this port.
create_generated_clock -name txclk -source [get_ports rxclk] -divide_by 1 -invert [get_ports txclk]

set_clock_uncertainty -setup 0.5647 [get_clocks {rxclk txclk}]
set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -setup 1.5 [get_clocks sclk]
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
# Functional mode holds the scan controls low, which closes the scan_out gates and the reset bypass.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs are held low in functional use. Each one feeds a scan data pin, whose setup
# and hold checks stay active whatever scan_en is.
set_case_analysis 0 [get_ports {scan_in[*]}]

# BOARD
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load -pin_load 8.0 [all_outputs]

# RECEIVE BUS
set_input_delay -clock rxclk -max 15.8235 [get_ports {rxd[*] rxk[*]}]
set_input_delay -clock rxclk -min 1.5 [get_ports {rxd[*] rxk[*]}]

# TRANSMIT BUS
set_output_delay -clock txclk -max 3.0 [get_ports {txd[*] txk[*]}]
set_output_delay -clock txclk -min -1.5 [get_ports {txd[*] txk[*]}]

# SPI
set_input_delay -clock sclk -max 20.0 [get_ports {mosi cs_n}]
set_input_delay -clock sclk -min 5.0 [get_ports {mosi cs_n}]

# miso is launched on the falling edge and checked at the next rising edge, which leaves 15 ns to the host.
set_output_delay -clock sclk -max 10.0 [get_ports miso]
set_output_delay -clock sclk -min 0.0 [get_ports miso]

# RESET
# rst_n is asynchronous to every clock and reaches only the three reset synchronizers here.
# Its paths are bounded to the core period, and it has no hold relation to any clock.
set_max_delay 8.3333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TERM WRITES
# The bridge loads its address and data registers on the edge that leaves IDLE, raises term_write
# one edge later in DECODE, and the term's gated clock captures on the edge after that. No request
# is taken outside IDLE, so both registers are stable for two core periods before every capture.
# The formal proof make term-write-proof holds the bridge to this.
set term_sources [get_cells {u_core.u_spi_bridge.address_q* u_core.u_spi_bridge.term_data*}]
set term_registers [get_cells {u_core.u_matcher.g_term*.offset_q* u_core.u_matcher.g_term*.enable_q*
  u_core.u_matcher.g_term*.and_next_q* u_core.u_matcher.g_term*.mask_q* u_core.u_matcher.g_term*.value_q*}]
set_multicycle_path -setup 2 -from $term_sources -to $term_registers
set_multicycle_path -hold 1 -from $term_sources -to $term_registers

# RXCLK TO CORE
# The Gray write pointer and the ALIGNED flag enter the core only through synchronizers. Bits of
# the pointer must reach their first stages within one core period of each other.
set_max_delay 8.3333 -ignore_clock_latency -from [get_clocks rxclk] \
  -to [get_cells {u_core.u_fifo.u_wr_gray_sync.stage_q* u_core.u_aligned_sync.stage_q*}]
set_false_path -hold -from [get_clocks rxclk] \
  -to [get_cells {u_core.u_fifo.u_wr_gray_sync.stage_q* u_core.u_aligned_sync.stage_q*}]

# A FIFO word changes on the same rxclk edge as its pointer and is read only after the pointer has
# passed both synchronizer stages. One core period keeps the word ahead of the pointer.
set_max_delay 8.3333 -ignore_clock_latency -from [get_cells u_core.u_fifo.storage_q*] -to [get_clocks core]
set_false_path -hold -from [get_cells u_core.u_fifo.storage_q*] -to [get_clocks core]

# CORE TO RXCLK
# core_ready enters the receive domain only through its synchronizer.
set_max_delay 8.3333 -ignore_clock_latency -from [get_clocks core] -to [get_cells u_core.u_ready_sync.stage_q*]
set_false_path -hold -from [get_clocks core] -to [get_cells u_core.u_ready_sync.stage_q*]

# SCLK TO CORE
# The request toggle enters the core only through its synchronizer.
set_max_delay 8.3333 -ignore_clock_latency -from [get_clocks sclk] \
  -to [get_cells u_core.u_spi_bridge.u_request_sync.stage_q*]
set_false_path -hold -from [get_clocks sclk] -to [get_cells u_core.u_spi_bridge.u_request_sync.stage_q*]

# The request registers load on the edge that flips the toggle and hold until the next command, at
# least 16 sclk cycles later. The bridge takes them once the toggle has passed both synchronizer stages.
set_max_delay 8.3333 -ignore_clock_latency \
  -from [get_cells {u_core.u_spi_slave.req_kind* u_core.u_spi_slave.req_addr* u_core.u_spi_slave.req_data*}] \
  -to [get_clocks core]
set_false_path -hold \
  -from [get_cells {u_core.u_spi_slave.req_kind* u_core.u_spi_slave.req_addr* u_core.u_spi_slave.req_data*}] \
  -to [get_clocks core]

# CORE TO SCLK
# The response registers are static from the core's response until the next request, and the
# MISO shifter loads them only after the 8-cycle dummy byte.
set_max_delay 8.3333 -ignore_clock_latency -from [get_cells u_core.u_spi_bridge.rsp_*] -to [get_clocks sclk]
set_false_path -hold -from [get_cells u_core.u_spi_bridge.rsp_*] -to [get_clocks sclk]

# The core-running flag enters the SPI domain only through its synchronizer.
set_max_delay 8.3333 -ignore_clock_latency -from [get_clocks core] -to [get_cells u_core.u_running_sync.stage_q*]
set_false_path -hold -from [get_clocks core] -to [get_cells u_core.u_running_sync.stage_q*]
