# Damodar-IQA limits for the prefix-decision ECO, the same as the block's
kind = "block"
kit = "asap7"

# Planned size, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for the drop analysis
[power]
macro_mw = { fakeram7_2048x39 = 4.0, fakeram_256x128 = 5.0, fakeram_256x64 = 2.0 }

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.1221]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Sample port
[[timing.port]]
name = ["s_smp_*"]
modes = ["func"]
input_ns = [0.0, 1.42]
output_ns = [0.0, 1.42]

# Record port
[[timing.port]]
name = ["m_rec_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# AHB-Lite and interrupt
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# All sixteen SRAMs at NUM_CMUL = 3, fifteen at 2
[[goal]]
figure = "macro_area_um2"
min = 29450

# Both streams' symbols inside one symbol period
[[goal]]
figure = "bench_transform_cycles"
max = 37800

# Outline at RTL freeze: the 1.4:1 box of the L that 52% starting
# utilization gives on the frozen netlist (109,540.6 um2), within 1%
[[goal]]
figure = "die_area_um2"
min = 108450
max = 110640
