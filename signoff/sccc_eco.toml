include = ["signoff/sccc.limits.toml", "signoff/sccc.power.toml"]
design = "design.json"

[vars]
eco = "build/eco/results"
kit = "build/kit"

# The ECO's layout; the logic is the frozen block's synthesized netlist
[files]
synth = "build/flow/sccc_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Every corner extracted with the kit update's rules: 12% more capacitance on Metal1 to Metal5
[[corner]]
name = "slow_1p08V_125C"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$kit/IHP_rcx_patterns.rules"

[frozen]
start = "build/flow/results/ihp-sg13g2/sccc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update is taken by an ECO on the frozen routed block, whose ports, pin shapes, pin order and outline are fixed for the top level; the banned cells are replaced and timing repaired in place"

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

# Clock-domain crossings, all single bits
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctrl_enable", "u_controller.busy", "u_controller.event_toggle"]
reason = "CTRL.ENABLE into clk_core, the busy level and the three event toggles into clk_ahb, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ahb_hresetn"]
to = ["u_event_reset_sync.stage1", "u_event_reset_sync.stage2"]
reason = "the AHB reset enters clk_core through its own reset synchronizer, which clears only the event toggles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset pin is sampled by a two-flop synchronizer with no asynchronous clear, so the internal reset is asserted and released from a clk_core flop"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage2"]
reason = "the internal core reset, a clk_core flop; it reaches clk_ahb only as the STATUS.CORE_RESET level, through that domain's two-flop synchronizer"

# Inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata"]
reason = "AHB-Lite SEQ and NONSEQ are handled alike, and the registers hold only the low bits of a write"
