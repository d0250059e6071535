include = ["signoff/iqa_prefix_eco.limits.toml", "signoff/iqa_prefix_eco.frozen.toml"]
name = "iqa_prefix_eco"

# The patched copy that make prefix-eco-src writes
design = "build/prefix_eco/src/design.json"

# 140,000 placed cells, as for release 1.0
patience = 8

[vars]
work = "build/iqa"
copy = "build/prefix_eco/src"
cases = "+cases=build/prefix_eco/src/tests/cases"

[files]
synth = "$work/results/asap7/iqa/prefix_eco/1_2_yosys.v"
odb = "$work/results/asap7/iqa/prefix_eco/6_final.odb"
gds = "$work/results/asap7/iqa/prefix_eco/6_final.gds"

# Release 1.0's final database. The edit removes the old cones' cells and
# adds the new ones, and the timing ECO resizes in place. make
# prefix-eco-frozen lists the start cells that the ECO removes or moves, and
# the registers that it adds to the clock tree, from the ECO's database.
[frozen]
start = "$work/results/asap7/iqa/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own targets, from the patch's size before the physical run
# (runs/r22_prefix_eco.rst): the edit adds 10,180 cells (240 of them scan
# flops) and removes 5,183, and run 21 took up 5.2 nets for each added
# cell. The timing repair may add a quarter again in buffers, resizes in
# place, and moves a resized cell only where it no longer fits.
[[goal]]
figure = "cells_added"
max = 13000

[[goal]]
figure = "cells_removed"
max = 5300

[[goal]]
figure = "cells_resized"
max = 3000

[[goal]]
figure = "cells_moved"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 55000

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement, and the ECO's new flops are stitched into the chains on the routed database"

# Sample FIFO overflow, with the core clock stopped while samples arrive
[[extra_bench]]
top = "iqa_fifo_tb"
files = ["$copy/tb/fifo/iqa_fifo_tb.sv", "$copy/tb/iqa_tb_ahb.sv"]

# Directed runs of the main bench on the copy's cases: core resets after
# interrupt events, fabric resets on a bus with this slave alone, sample
# backlogs, detection at the specified SNR, an RB sum past 2^34, a miss with
# reacquisition, a core reset while both streams are locked, and the skew
# run with the stimulus starting early, which the design's list has given
# up to the run at a frequency offset past 90 degrees. make
# prefix-eco-check-detection runs every detection case.
[[extra_bench]]
top = "iqa_tb"
files = ["$copy/tb/iqa_tb.sv", "$copy/tb/iqa_tb_ahb.sv"]
plusargs = [
  "+test=reset_events +case=events $cases",
  "+test=fabric_single +case=resets +single_slave $cases",
  "+test=backlog +case=resets $cases",
  "+test=detect +case=detect_snr $cases",
  "+test=rb_full +case=rb_full $cases",
  "+test=detect +case=detect_miss $cases",
  "+test=detect +case=detect_reset $cases",
  "+test=skew +case=skew_early $cases",
]

# Release 1.1's hand-off views
[[rebuilt]]
committed = "views/1.1/iqa.lef"
built = "$work/views_prefix_eco/iqa.lef"

[[rebuilt]]
committed = "views/1.1/iqa_*.lib"
built = "$work/views_prefix_eco/iqa_*.lib"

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
