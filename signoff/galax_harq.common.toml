# Crossings, allowances, scan ports and port budgets of every release's configuration and grade

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.u_sync.capture"]
modes = ["func"]
reason = "asynchronous core reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.u_sync.capture"]
modes = ["func"]
reason = "asynchronous ring reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_sns_n"]
to = ["u_rst_sns.u_sync.capture"]
modes = ["func"]
reason = "asynchronous sensor reset into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_link.acknowledge", "u_ring.u_core_link.request", "u_ring.u_sensor_link.acknowledge", "u_ring.u_sensor_link.request"]
reason = "four-phase request and acknowledge of the ring-to-core and ring-to-sensor handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_link.receive_ready", "u_ring.u_core_link.receive_up", "u_ring.u_core_link.send_up", "u_ring.u_sensor_link.receive_ready", "u_ring.u_sensor_link.receive_up", "u_ring.u_sensor_link.send_up"]
reason = "each side of a handshake tells the other that it is out of reset, so that both sides clear together"

[[crossing]]
scheme = "qualified"
from = ["u_ring.queue"]
to = ["u_ring.cmd_addr", "u_ring.cmd_wdata", "u_ring.cmd_write"]
reason = "the queue head is held while the core request is up"

[[crossing]]
scheme = "qualified"
from = ["u_ring.stage"]
to = ["u_codebook.g_codebook[*].points"]
reason = "the staged codebook is locked from the commit until it is done or refused"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_response", "u_sensor_ctrl.result"]
to = ["u_ring.read_data"]
reason = "read results are held until their acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring.sensor_select"]
to = ["u_ring.sns_req_sel"]
reason = "the sensor select is held while the sensor request is up"

[[allow]]
what = "unread_input"
names = ["in_hdr[6]", "in_hdr[7]"]
reason = "the redundancy version is not needed: the new-data flag and the stored state decide the combining"

[[allow]]
what = "unread_input"
names = ["in_hdr[25]"]
reason = "the lowest magnitude bit (1/8) cannot change the sum rounded to halves, so synthesis drops it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Scan ports take the budgets of their chain's clock: chains 0 to 15 on clk,
# 16 on clk_ring, 17 on clk_sns.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_in[17]", "scan_out[17]"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Shift keeps the functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "sns_alarm"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Loads and drivers
[[timing.port]]
name = ["in_ready", "scan_out*"]
load_ff = 4

[[timing.port]]
name = "out_*"
load_ff = 10

[[timing.port]]
name = ["ring_out*", "sns_alarm"]
load_ff = 6

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
