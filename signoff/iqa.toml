include = "signoff/iqa.limits.toml"
design = "design.json"

# 140,000 placed cells: give every tool four times its usual time
patience = 4

# The flow folder; another run is judged with -D work=build/NAME
[vars]
work = "build/iqa"

[files]
synth = "$work/results/asap7/iqa/base/1_2_yosys.v"
odb = "$work/results/asap7/iqa/base/6_final.odb"
gds = "$work/results/asap7/iqa/base/6_final.gds"

# The stack script's copy of ASAP7, cut to M7; technology LEF first
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/iqa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqa_shift.sdc"]

# Scan flops replace the plain flops after the floorplan and are chained
# after global placement, so only the layout has them
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Sample FIFO overflow, with the core clock stopped while samples arrive
[[extra_bench]]
top = "iqa_fifo_tb"
files = ["tb/fifo/iqa_fifo_tb.sv", "tb/iqa_tb_ahb.sv"]
