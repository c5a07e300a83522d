# lzc_top, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# mode
# Functional mode holds both test controls low: clock gates follow their enables and the SRAMs are enabled.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# host side, west
set host_inputs [get_ports {host_wr_valid host_wr_data[*] host_wr_last host_wr_tag[*] host_rd_ready}]
set host_outputs [get_ports {host_wr_ready host_rd_valid host_rd_data[*] host_rd_last host_rd_tag[*] host_rd_class host_rd_error}]
set_input_delay {*}$outside -max 410 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 410 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# memory side, east
set memory_inputs [get_ports {mem_rd_valid mem_rd_data[*] mem_rd_last mem_rd_tag[*] mem_rd_class mem_rd_size[*] mem_wr_ready}]
set memory_outputs [get_ports {mem_wr_valid mem_wr_data[*] mem_wr_last mem_wr_tag[*] mem_wr_size[*] mem_rd_ready}]
set_input_delay {*}$outside -max 590 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 590 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# AHB-Lite, north
# hresetn is the fabric's synchronous bus reset, released on an hclk edge, so it is timed as an AHB input.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan, south
# Chains 0 to 32 shift on core_clk and chain 33 on hclk.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# In this mode each scan output shows the last flop of its chain, which nothing outside samples, and
# the paths cross the die from the lanes to the south edge. Their setup is timed in shift mode only;
# hold stays checked here.
set_false_path -setup -to [get_ports {scan_out[*]}]

# clock crossings
# core_clk and hclk are asynchronous, and every path between them ends in a two-flop synchronizer or in a
# holding register loaded by a synchronized toggle. Each keeps a delay bound of one core period so that the
# bits of a copy arrive together; hold has no meaning there.
set_max_delay -ignore_clock_latency 909 -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core reset
# core_rst_n may fall or rise at any time and only the reset synchronizer's first flop samples it, so it
# has no clocked budget and no path to an output. A bound of one core period keeps its wire short, and hold
# is not checked.
# The input delay of 0 gives the pin an arrival, without which the timer leaves the first flop unconstrained,
# and the bound below replaces its setup check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
