# modes, ports, macros, scan and crossings of the top, common to the base and the ECO revision

[[mode]]
name = "func"
sdc = ["constraints/lzc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_top_shift.sdc"]

# drivers and loads of every port, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# hresetn is the fabric's synchronous bus reset, released on an hclk edge, so it is an AHB input
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]

# scan ports in functional mode: held by the tester, outputs timed for hold only
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.0]

# shift mode keeps the functional budgets at the 10 ns shift clocks, and gives the scan ports 4 ns
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The lane's views come from the [vars] of each configuration, since the base top holds the base lane and
# the ECO top the ECO lane. The LEF is the top's own abstract of the lane, with its shapes along the edge.
[[macro]]
name = "lzc_lane"
lef = "$lane_abstract"
gds = "$lane/final.gds"
lib = { slow = "$lane/final/lzc_lane_slow.lib", typical = "$lane/final/lzc_lane_typical.lib", fast = "$lane/final/lzc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops and stitched into one chain on each clock after the first global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.compress_enable_q", "u_ahb_regs.ack_q", "u_ahb_regs.echo_q"]
reason = "hclk control bits into core_clk, each through its own two-flop synchronizer: compress_enable, the acknowledge of the counters' toggle handshake, and the register bank's echo of the core reset, which the counters wait for after their reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.request_q", "core_rst_n_central"]
reason = "core_clk bits into hclk, each through its own two-flop synchronizer: the snapshot request of the toggle handshake, and the core domain's reset state for STATUS and the counter copies"

[[crossing]]
scheme = "qualified"
from = ["u_counters.u_snapshot.q"]
to = ["u_ahb_regs.lines_written_q", "u_ahb_regs.lines_raw_q", "u_ahb_regs.lines_read_q", "u_ahb_regs.decode_errors_q", "u_ahb_regs.error_seen_q"]
reason = "the counters' snapshot is loaded only as the request toggles and is then held until the acknowledge returns, and after a core reset it stays held until the echo of that reset has fallen; the hclk side copies it, or compares its error count, only in a cycle in which the synchronized request differs from the acknowledge while the synchronized reset state and the echo are both 0, and neither reset moves the acknowledge, so every copy is of a snapshot held since its request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset may change at any time and is sampled on core_clk by the reset synchronizer, for its assertion as well as its release"

[[crossing]]
scheme = "other"
from = ["u_ahb_regs.*"]
to = ["scan_out[33]"]
modes = ["func"]
reason = "scan_out[33] shows the last flop of the hclk chain, which nothing outside samples in functional mode, while the functional constraints give every scan output a budget on core_clk"

# AHB-Lite slave without wait states or errors
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave completes every transfer in one cycle with an OKAY response, so HREADYOUT is tied high and HRESP low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are 32-bit words decoded from HADDR[11:2], HTRANS[1] alone tells an active transfer from IDLE and BUSY, and the control register's two bits and the status register's clear bit are the only written fields (HWDATA[1:0])"

[[allow]]
what = "unread_input"
names = ["host_wr_last"]
reason = "a raw line is always two beats, so the dispatcher counts beats and does not read host_wr_last (see the host write table of the interfaces document)"
