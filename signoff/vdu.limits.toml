# vdu: the specification's limits for the vector decode unit (ASAP7, one flat level)

kind = "block"
kit = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000 standard cells

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7; M8 and M9 carry power only

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                    # 800 MHz
uncertainty_ns = [0.008, 0.038]     # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.038]

# West: dispatch link and CSR read-back (the scalar core abuts)
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# North: flush and retire from the reorder buffer, across the core
[[timing.port]]
name = "rob_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# East: micro-ops, credit return and configuration read of the lane sequencer
[[timing.port]]
name = "uop_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# South: configuration read of the vector load-store unit
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Reset, clock and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained throughput, from the testbench's workload run
[[goal]]
figure = "bench_insn_per_cycle"
min = 2.0

[[goal]]
figure = "bench_uops_per_cycle"
min = 4.0

# Outline frozen at RTL freeze from the 46% starting utilization and the
# 1.4:1 aspect: die 141.210 x 196.020 um (specification, section 8.1)
[[goal]]
figure = "die_area_um2"
min = 27679.0
max = 27681.0

[[goal]]
figure = "die_width_um"
min = 141.20
max = 141.22

[[goal]]
figure = "die_height_um"
min = 196.01
max = 196.03
