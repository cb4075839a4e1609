# rob: top of the packed-group reorder buffer, with eight hardened slot slices

kind = "block"
kit = "asap7"
cells = 9600

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "lsf_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "commit_*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "flush_*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_retired_groups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_completion_to_commit_cycles"
max = 6

[[goal]]
figure = "bench_fault_to_redirect_cycles"
max = 5

# power at the bench's workload, at least 8% under that of release 1.0 (211.9 mW)
[[goal]]
figure = "power_mw"
max = 195.0
