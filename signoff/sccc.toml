include = "signoff/sccc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/sccc_synth.v"
odb = "build/flow/results/ihp-sg13g2/sccc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sccc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sccc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sccc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Budgets that the specification sets beyond the locked ones
# out_ready comes from a register in the output formatter, like the samples
[[timing.port]]
name = ["out_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 3.9]

# Scan ports in functional mode keep the budgets of the sample input and decoded output
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.4]

# Scan shift at 40 ns: the tester's budget on the chain ports
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["out_valid", "out_data*", "out_last"]
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]
