# Port partition sign-off
include = "signoff/fallback_port.limits.toml"
design = "designs/fallback_port.json"

[files]
synth = "build/fallback_port/synth.v"
def = "build/fallback_port/final.def"
gds = "build/fallback_port/final.gds"

[[mode]]
name = "func50"
sdc = ["constraints/fallback_port.sdc"]

[[mode]]
name = "func25"
sdc = ["constraints/fallback_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fallback_port.sdc"]

# The top's memories, which the bench of the partition where it stands needs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# Client interface: 65% of the port period each way
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func50", "func25"]
input_pct = [0, 65]
output_pct = [0, 65]

# Core side: of each flop-to-flop path the top keeps 650 ps for its wires,
# repeaters and registers, and the partition the remaining 239 ps
[[timing.port]]
name = ["cell_wr_*", "cell_rd_*", "deq_*", "reg_*"]
modes = ["func50", "func25"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Scan ports outside shift: half the period of their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func50", "func25"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan shift: tester strobes at half the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads of every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset_port.stage1"]
reason = "The raw core reset enters a reset synchronizer on the core clock and one on the port clock."

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["u_port_reset_core.stage1", "u_port_reset_port.stage1"]
reason = "The raw port reset enters a reset synchronizer on the core clock and one on the port clock."

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_clock_mux.u_reset_b.stage1"]
reason = "The synchronized core reset enters the reset synchronizer of the leg B request chain on port_clk_b."

# Into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_path.u_fifo.commit_gray"]
to = ["u_ingress_path.u_fifo.u_commit_sync.stage1"]
reason = "Gray-coded commit pointer of the ingress FIFO, one bit changing per committed cell."

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.release_toggle"]
to = ["u_egress_fifo.u_release_sync.stage1"]
reason = "One release toggle per egress slot, changed once per reservation."

[[crossing]]
scheme = "synchroniser"
from = ["u_playout.g_client[*].toggle_state"]
to = ["u_dequeue_requester.u_request_sync.stage1"]
reason = "One request toggle per client, changed at most every other port cycle."

[[crossing]]
scheme = "synchroniser"
from = ["u_playout.g_client[*].priority_state"]
to = ["u_dequeue_requester.u_priority_sync.stage1"]
reason = "One priority level per client, set while its egress share is above two, it has a cell in play and its last request was not answered empty, and changed at most once a port cycle."

[[crossing]]
scheme = "synchroniser"
from = ["port_reset_copy"]
to = ["u_port_registers.u_port_reset_sync.stage1"]
reason = "Registered copy of the port domain's reset, a level that PORT_STATUS and pending counter reads follow."

[[crossing]]
scheme = "synchroniser"
from = ["u_client_counters.read_acknowledge"]
to = ["u_port_registers.u_acknowledge_sync.stage1"]
reason = "Acknowledge toggle of the counter read handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.g_leg[*].toggle"]
to = ["u_clock_mux.g_leg[*].u_toggle_sync.stage1"]
reason = "Each leg clock divided by two, sampled by the stopped-clock detector on core_clk."

# Into the leg and port clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.select_held"]
to = ["u_clock_mux.g_leg[*].u_request_sync.stage1"]
reason = "The held copy of PORT_CONTROL.rate_select, which changes at most once in 64 core cycles, into the request chain of each leg of the glitch-free clock mux."

[[crossing]]
scheme = "synchroniser"
from = ["switch_ready"]
to = ["u_ready_sync.stage1"]
reason = "Level from a core_clk register of the top, high once the free lists have refilled."

# Port-clock synchronizers cleared by the port reset, which includes the
# synchronized switch_ready
[[crossing]]
scheme = "synchroniser"
from = ["time_gray"]
to = ["u_time_receiver.u_time_sync.stage1"]
gated_by = ["u_ready_sync.stage2"]
reason = "Gray-coded time base from a top register, one bit changing every 8 core cycles. The chain is cleared by the port reset, which holds the port domain until the synchronized switch_ready is high."

[[crossing]]
scheme = "synchroniser"
from = ["u_port_registers.rx_enable", "u_port_registers.tx_enable"]
to = ["u_enable_sync.stage1"]
gated_by = ["u_ready_sync.stage2"]
reason = "Client enables, one flop chain per bit. The chain is cleared by the port reset, which holds the port domain until the synchronized switch_ready is high."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_path.u_fifo.release_gray"]
to = ["u_ingress_path.u_fifo.u_release_sync.stage1"]
gated_by = ["u_ready_sync.stage2"]
reason = "Gray-coded release pointer of the ingress FIFO. The chain is cleared by the port reset, which holds the port domain until the synchronized switch_ready is high."

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.arrival_toggle"]
to = ["u_egress_fifo.u_arrival_sync.stage1"]
gated_by = ["u_ready_sync.stage2"]
reason = "One arrival toggle per egress slot. The chain is cleared by the port reset, which holds the port domain until the synchronized switch_ready is high."

[[crossing]]
scheme = "synchroniser"
from = ["u_port_registers.counter_request"]
to = ["u_client_counters.u_request_sync.stage1"]
gated_by = ["u_ready_sync.stage2"]
reason = "Request toggle of the counter read handshake. The chain is cleared by the port reset, which holds the port domain until the synchronized switch_ready is high."

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_ingress_path.u_fifo.header_array"]
to = ["u_ingress_path.u_cell_writer.buffer_header"]
reason = "A header entry is written with its commit and read on core_clk only for cells that the synchronized commit pointer shows."

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.entry_client", "u_egress_fifo.entry_empty", "u_egress_fifo.entry_order", "u_egress_fifo.entry_timestamp", "u_egress_fifo.entry_control", "u_egress_fifo.entry_term", "u_egress_fifo.entry_idle"]
reason = "A slot entry is written a core cycle before its arrival toggle and read on the port clock only while the synchronized toggle shows the slot arrived and until its release."

[[crossing]]
scheme = "qualified"
from = ["u_port_registers.counter_select"]
to = ["u_client_counters.select_block", "u_client_counters.select_counter"]
reason = "The counter selection is set before the request toggle and held until the acknowledge, and is taken when the synchronized request differs from the acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_client_counters.read_data"]
to = ["u_port_registers.reg_rdata"]
reason = "The counter value is written with the acknowledge toggle and held until the next read, and is taken once the synchronized acknowledge matches the request."

# Client settings
[[crossing]]
scheme = "static"
from = ["u_port_registers.client_queue"]
to = ["u_ingress_path.u_segmenter.queue_destination"]
reason = "The destination queue in CLIENT_CONFIG is changed only while the client's rx_enable is clear (Interface specification, Register map), and is taken with the last block of a cell that was received while rx_enable was set. rx_enable itself crosses through u_enable_sync."

[[crossing]]
scheme = "static"
from = ["u_port_registers.client_delay", "u_port_registers.client_lead", "u_port_registers.client_poll"]
reason = "CLIENT_DELAY and CLIENT_RATE are changed only while the client's tx_enable is clear and its TX_BLOCKS has stopped (Interface specification, Register map), so the playout never acts on them while they change."

# Leg clears of the port clock mux
[[crossing]]
scheme = "other"
from = ["u_clock_mux.toggle_clear"]
to = ["u_clock_mux.g_leg[*].toggle"]
reason = "Asynchronous clear of each leg's divide-by-two, held through the core reset. Its release may meet a leg edge, which only shifts the phase of a toggle that u_toggle_sync alone reads."

[[crossing]]
scheme = "other"
from = ["u_clock_mux.g_leg[*].stopped"]
to = ["u_clock_mux.g_leg[*].enable"]
reason = "Asynchronous clear of a leg enable. It is set only after 32 core cycles without an edge of that leg. It is released four edges after the leg restarts, and the negative-edge enable then has half a leg period to settle before the clock gate opens."
