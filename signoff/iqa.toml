include = "signoff/iqa.limits.toml"
design = "design.json"

# 140,000 placed cells: give every tool eight times its usual time. The RTL
# comparison alone gave the same run at patience 8 and 32 (run 19)
patience = 8

# The flow folder; another run is judged with -D work=build/NAME
[vars]
work = "build/iqa"
# The flow variant whose final database is judged: "eco" after make eco,
# "base" for the routed database before it
variant = "eco"

[files]
synth = "$work/results/asap7/iqa/base/1_2_yosys.v"
# The routed database after its ECO stage (make eco)
odb = "$work/results/asap7/iqa/$variant/6_final.odb"
gds = "$work/results/asap7/iqa/$variant/6_final.gds"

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

# Directed runs of the main bench: core resets after interrupt events, fabric
# resets on a bus with this slave alone, sample backlogs, detection at the
# specified SNR and an RB sum past 2^34. The detection runs with the peak off
# the symbol end miss and would stop coverage and mutants, so make
# check-detection runs them, each a listed miss in tb/pending.
[[extra_bench]]
top = "iqa_tb"
files = ["tb/iqa_tb.sv", "tb/iqa_tb_ahb.sv"]
plusargs = [
  "+test=reset_events +case=events",
  "+test=fabric_single +case=resets +single_slave",
  "+test=backlog +case=resets",
  "+test=detect +case=detect_snr",
  "+test=rb_full +case=rb_full",
]

# Hand-off views committed under views/ must equal the ones that make views
# builds from the judged database
[[rebuilt]]
committed = "views/iqa.lef"
built = "$work/views/iqa.lef"

[[rebuilt]]
committed = "views/iqa_*.lib"
built = "$work/views/iqa_*.lib"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["s_smp_tuser[1]"]
reason = "the frame-start flag is carried through the sample FIFO and not used further, so synthesis drops it"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are taken alike, so only ahb_htrans[1] decides whether a transfer starts"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates take their test enable from scan_en, and no other logic changes in test mode"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_fabric_n"]
reason = "reset ports, synchronized by three flops in their own domain and by two in the domains that check for power-up"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_0.wr_gray", "u_fifo_0.rd_gray", "u_fifo_1.wr_gray", "u_fifo_1.rd_gray"]
reason = "sample FIFO pointers in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_0.wr_request", "u_fifo_0.rd_request", "u_fifo_0.wr_acknowledge", "u_fifo_1.wr_request", "u_fifo_1.rd_request", "u_fifo_1.wr_acknowledge"]
reason = "levels of the four-phase FIFO flush"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_bridge.request", "u_host.u_bridge.acknowledge", "u_host.u_bridge.load_wanted", "u_host.u_bridge.ready_level", "u_host.u_bridge.request_stale"]
reason = "levels of the bridge handshake between the register file and the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_loop_0.lock", "u_loop_0.track", "u_loop_1.lock", "u_loop_1.track", "u_fft.busy"]
reason = "status levels read over AHB-Lite"

[[crossing]]
scheme = "synchroniser"
from = ["u_loop_0.ecc_toggle", "u_loop_0.lock_toggle", "u_loop_0.skip_toggle", "u_loop_1.ecc_toggle", "u_loop_1.lock_toggle", "u_loop_1.skip_toggle", "u_rec.drop_toggle", "u_smp_rx.ovf_toggle", "u_acc.clear_toggle"]
reason = "event toggles, turned into interrupt status bits in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_0.memory", "u_fifo_1.memory"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_bridge.request_command", "u_host.u_bridge.request_configuration", "u_host.u_bridge.request_offset", "u_host.u_bridge.request_stream", "u_host.u_bridge.request_rb", "u_host.u_bridge.request_accumulator", "u_host.u_bridge.held_data"]
reason = "bridge words, held while their request or acknowledge level is up and taken only once that level has been synchronized"
