# modes, port budgets, macros and scan of the lane, common to the base and the ECO revision

[[mode]]
name = "func"
sdc = ["constraints/lzc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_lane_shift.sdc"]

# lane port budgets: the top keeps 0.50 ns between its spine registers and the lane pins
[[timing.port]]
name = "*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into four chains after the first global placement"
