include = ["signoff/scamper_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/scamper_top.json"
patience = 4

# A trial layout can be judged with -D layout=FOLDER
[vars]
virus_head = "0"
layout = "build/scamper_top"

[files]
synth = "build/scamper_top/synth.v"
odb = "${layout}/final.odb"
gds = "build/scamper_top/final.gds"

# Run-time copy of the kit's view without its placeholder internal power
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/flow/lib/fakeregfile_128x64.lib", typical = "build/flow/lib/fakeregfile_128x64.lib", fast = "build/flow/lib/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The hardened partition, by its views
[[macro]]
name = "reorder_part"
lef = "build/part_views/reorder_part.lef"
gds = "build/reorder_part/final.gds"
lib = { slow = "build/part_views/reorder_part_slow.lib", typical = "build/part_views/reorder_part_typical.lib", fast = "build/part_views/reorder_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/scamper_top.func.sdc", "constraints/scamper_top.io.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scamper_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/scamper_top.bist.sdc", "constraints/scamper_top.io.sdc"]

# Clock-domain crossings between clk and apb_pclk, and the core reset pin
# (chapter Control and clock crossings, Crossings). Every synchronizer is a
# sync_2ff with its reset tied high. The BIST done bit comes from the output
# register test_bist_done, with which synthesis merged bist_done_q.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.core_sync_n", "u_reset_control.u_core_sync.stage1"]
modes = ["func", "bist"]
reason = "asynchronous core reset pin into the core reset synchronizer u_core_sync of reset_control, which clears asynchronously and releases on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.apb_running", "u_control.request_toggle", "u_control.bist_toggle", "u_control.g_clear_sync[*].u_sync.data_in"]
modes = ["func", "bist"]
reason = "apb_pclk to clk: the APB reset state and the request, BIST and error-clear toggles, each through its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_running", "u_control.reload_needed", "u_control.ack_toggle", "u_control.drained_q", "u_control.bist_started", "test_bist_done", "u_control.g_seq_error_sync[*].u_sync.data_in"]
modes = ["func", "bist"]
reason = "clk to apb_pclk: core reset state, reload request, acknowledge toggle, drain, BIST state and the sticky sequence errors, each through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_control.shadow_xmin", "u_control.shadow_xmax", "u_control.shadow_ymin", "u_control.shadow_ymax", "u_control.shadow_tile_shift"]
to = ["cfg_scissor_xmin", "cfg_scissor_xmax", "cfg_scissor_ymin", "cfg_scissor_ymax", "cfg_tile_shift"]
modes = ["func", "bist"]
reason = "APB shadow registers, held while a request is open, copied into the core cfg_ registers only when the request toggle synchronized by u_request_sync shows a new request"

[[crossing]]
scheme = "qualified"
from = ["u_control.fail_map"]
to = ["u_control.fail_capture"]
modes = ["func", "bist"]
reason = "BIST fail map, held once BIST is done, captured into the APB register fail_capture only when BIST_DONE synchronized by u_bist_done_sync rises"

# Scan chains are stitched in the layout
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0, "u_part*/test_scan_in*" = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; each partition's scan inputs then come from the top's chain segment in front of it, not from the test_scan_in port as in the RTL, and the partition reads them only in shift"

# Power in the power-virus window of the workload run
# Power and IR in the power-virus window with u_part<virus_head> as head.
# The whole run takes head 0, and each other head is run alone with
# -D virus_head=N --only power,ir.
[power]
workload = "test=workload"
from_ns = "virus_part${virus_head}_start_ns"
to_ns = "virus_part${virus_head}_end_ns"
