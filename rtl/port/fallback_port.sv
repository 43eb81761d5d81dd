// Port partition

module fallback_port
  import fallback_pkg::*;
(
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk_a,
  input  logic         port_clk_b,
  input  logic         port_rst_n,
  input  logic         scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // Client receive and transmit
  input  logic         rx_valid,
  input  logic [3:0]   rx_client,
  input  logic [1:0]   rx_header,
  input  logic [63:0]  rx_data,
  input  logic         tx_slot_valid,
  input  logic [3:0]   tx_slot_client,
  output logic         tx_valid,
  output logic [3:0]   tx_client,
  output logic [1:0]   tx_header,
  output logic [63:0]  tx_data,

  // Switch
  input  logic         switch_ready,
  input  logic [15:0]  time_gray,
  output logic         cell_wr_valid,
  output logic [575:0] cell_wr_data,
  input  logic         cell_wr_ready,
  input  logic         deq_slot,
  output logic         deq_valid,
  output logic [3:0]   deq_client,
  input  logic         cell_rd_valid,
  input  logic         cell_rd_empty,
  input  logic [575:0] cell_rd_data,

  // Register bus
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic         reg_error,
  output logic [31:0]  reg_rdata
);

  logic                  core_reset;
  logic                  port_reset_core;
  logic                  path_reset;
  logic                  port_clk;
  logic                  core_reset_port;
  logic                  port_reset_port;
  logic                  switch_ready_port;
  logic                  port_reset;
  logic                  port_reset_copy;
  logic [15:0]           time_now;

  logic                  rate_select;
  logic [CLIENTS-1:0]    rx_enable;
  logic [CLIENTS-1:0]    tx_enable;
  logic [CLIENTS-1:0]    rx_enable_port;
  logic [CLIENTS-1:0]    tx_enable_port;
  logic [CLIENTS*8-1:0]  client_queue;
  logic [CLIENTS*16-1:0] client_delay;
  logic [CLIENTS*8-1:0]  client_lead;
  logic [CLIENTS*16-1:0] client_poll;

  logic                  rx_block_valid;
  logic [3:0]            rx_block_client;
  logic                  rx_cell_valid;
  logic [3:0]            rx_cell_client;
  logic                  rx_drop;

  logic [CLIENTS-1:0]    request_toggle;
  logic [CLIENTS-1:0]    priority_level;
  logic                  slot_available;
  logic [SLOT_BITS-1:0]  free_slot;
  logic                  reserve;
  logic [SLOT_BITS-1:0]  write_slot;
  logic                  word_write;
  logic [2:0]            word_index;
  logic [63:0]           word_data;
  logic                  header_write;
  logic [3:0]            header_client;
  logic                  header_empty;
  logic [15:0]           header_timestamp;
  logic [7:0]            header_control;
  logic [7:0]            header_idle;
  logic [15:0]           header_term;
  logic                  commit;
  logic [SLOT_BITS-1:0]  commit_slot;

  logic                  arrival_valid;
  logic [SLOT_BITS-1:0]  arrival_slot;
  logic [3:0]            arrival_client;
  logic                  arrival_empty;
  logic [15:0]           arrival_timestamp;
  logic [16*EGRESS_SLOTS-1:0] slot_timestamp;
  logic [8*EGRESS_SLOTS-1:0]  slot_control;
  logic [8*EGRESS_SLOTS-1:0]  slot_idle;
  logic [16*EGRESS_SLOTS-1:0] slot_term;
  logic                  read_enable;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [2:0]            read_index;
  logic [63:0]           read_data;
  logic [EGRESS_SLOTS-1:0] release_slots;

  logic [3:0]            slot_event_client;
  logic                  tx_block_event;
  logic                  idle_inserted_event;
  logic                  idle_deleted_event;
  logic                  underrun_event;
  logic                  cell_event;
  logic [3:0]            cell_event_client;
  logic                  crc_error_event;
  logic [3:0]            crc_error_client;
  logic                  counter_request;
  logic [6:0]            counter_select;
  logic                  counter_acknowledge;
  logic [31:0]           counter_data;

  // Scan chains are stitched in layout, so the scan inputs stay open here
  assign scan_out = 4'd0;

  // Core clock resets
  reset_sync u_core_reset (
    .clk           (core_clk),
    .reset_n_async (core_rst_n),
    .reset         (core_reset)
  );

  reset_sync u_port_reset_core (
    .clk           (core_clk),
    .reset_n_async (port_rst_n),
    .reset         (port_reset_core)
  );

  assign path_reset = core_reset | port_reset_core;

  // Port clock
  port_clock_mux u_clock_mux (
    .clk_a      (port_clk_a),
    .clk_b      (port_clk_b),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .select     (rate_select),
    .port_clk   (port_clk)
  );

  // Port clock resets. The port domain stays in reset until the switch is
  // ready.
  reset_sync u_core_reset_port (
    .clk           (port_clk),
    .reset_n_async (core_rst_n),
    .reset         (core_reset_port)
  );

  reset_sync u_port_reset_port (
    .clk           (port_clk),
    .reset_n_async (port_rst_n),
    .reset         (port_reset_port)
  );

  sync_2ff u_ready_sync (
    .clk      (port_clk),
    .reset    (core_reset_port),
    .data_in  (switch_ready),
    .data_out (switch_ready_port)
  );

  assign port_reset = core_reset_port | port_reset_port | ~switch_ready_port;

  // Copy the port reset into a flop before it crosses to the core side
  always_ff @(posedge port_clk) begin
    port_reset_copy <= port_reset;
  end

  // Client enables change while the port runs, so they are synchronized.
  // The other client settings change only while the enable is clear.
  sync_2ff #(
    .WIDTH (2 * CLIENTS)
  ) u_enable_sync (
    .clk      (port_clk),
    .reset    (port_reset),
    .data_in  ({tx_enable, rx_enable}),
    .data_out ({tx_enable_port, rx_enable_port})
  );

  time_receiver u_time_receiver (
    .clk       (port_clk),
    .reset     (port_reset),
    .time_gray (time_gray),
    .time_now  (time_now)
  );

  // Ingress
  ingress_path u_ingress_path (
    .port_clk        (port_clk),
    .port_reset      (port_reset),
    .core_clk        (core_clk),
    .path_reset      (path_reset),
    .rx_valid        (rx_valid),
    .rx_client       (rx_client),
    .rx_header       (rx_header),
    .rx_data         (rx_data),
    .time_now        (time_now),
    .rx_enable       (rx_enable_port),
    .client_queue    (client_queue),
    .cell_wr_valid   (cell_wr_valid),
    .cell_wr_data    (cell_wr_data),
    .cell_wr_ready   (cell_wr_ready),
    .rx_block_valid  (rx_block_valid),
    .rx_block_client (rx_block_client),
    .rx_cell_valid   (rx_cell_valid),
    .rx_cell_client  (rx_cell_client),
    .rx_drop         (rx_drop)
  );

  // Egress
  dequeue_requester u_dequeue_requester (
    .core_clk         (core_clk),
    .path_reset       (path_reset),
    .request_toggle   (request_toggle),
    .priority_level   (priority_level),
    .deq_slot         (deq_slot),
    .deq_valid        (deq_valid),
    .deq_client       (deq_client),
    .cell_rd_valid    (cell_rd_valid),
    .cell_rd_empty    (cell_rd_empty),
    .cell_rd_data     (cell_rd_data),
    .slot_available   (slot_available),
    .free_slot        (free_slot),
    .reserve          (reserve),
    .write_slot       (write_slot),
    .word_write       (word_write),
    .word_index       (word_index),
    .word_data        (word_data),
    .header_write     (header_write),
    .header_client    (header_client),
    .header_empty     (header_empty),
    .header_timestamp (header_timestamp),
    .header_control   (header_control),
    .header_idle      (header_idle),
    .header_term      (header_term),
    .commit           (commit),
    .commit_slot      (commit_slot)
  );

  egress_fifo u_egress_fifo (
    .core_clk          (core_clk),
    .path_reset        (path_reset),
    .slot_available    (slot_available),
    .free_slot         (free_slot),
    .reserve           (reserve),
    .write_slot        (write_slot),
    .word_write        (word_write),
    .word_index        (word_index),
    .word_data         (word_data),
    .header_write      (header_write),
    .header_client     (header_client),
    .header_empty      (header_empty),
    .header_timestamp  (header_timestamp),
    .header_control    (header_control),
    .header_idle       (header_idle),
    .header_term       (header_term),
    .commit            (commit),
    .commit_slot       (commit_slot),
    .port_clk          (port_clk),
    .port_reset        (port_reset),
    .arrival_valid     (arrival_valid),
    .arrival_slot      (arrival_slot),
    .arrival_client    (arrival_client),
    .arrival_empty     (arrival_empty),
    .arrival_timestamp (arrival_timestamp),
    .slot_timestamp    (slot_timestamp),
    .slot_control      (slot_control),
    .slot_idle         (slot_idle),
    .slot_term         (slot_term),
    .read_enable       (read_enable),
    .read_slot         (read_slot),
    .read_index        (read_index),
    .read_data         (read_data),
    .release_slots     (release_slots)
  );

  playout u_playout (
    .port_clk            (port_clk),
    .port_reset          (port_reset),
    .time_now            (time_now),
    .tx_enable           (tx_enable_port),
    .client_delay        (client_delay),
    .client_lead         (client_lead),
    .client_poll         (client_poll),
    .tx_slot_valid       (tx_slot_valid),
    .tx_slot_client      (tx_slot_client),
    .tx_valid            (tx_valid),
    .tx_client           (tx_client),
    .tx_header           (tx_header),
    .tx_data             (tx_data),
    .request_toggle      (request_toggle),
    .priority_level      (priority_level),
    .arrival_valid       (arrival_valid),
    .arrival_slot        (arrival_slot),
    .arrival_client      (arrival_client),
    .arrival_empty       (arrival_empty),
    .arrival_timestamp   (arrival_timestamp),
    .slot_timestamp      (slot_timestamp),
    .slot_control        (slot_control),
    .slot_idle           (slot_idle),
    .slot_term           (slot_term),
    .read_enable         (read_enable),
    .read_slot           (read_slot),
    .read_index          (read_index),
    .read_data           (read_data),
    .release_slots       (release_slots),
    .slot_event_client   (slot_event_client),
    .tx_block_event      (tx_block_event),
    .idle_inserted_event (idle_inserted_event),
    .idle_deleted_event  (idle_deleted_event),
    .underrun_event      (underrun_event),
    .cell_event          (cell_event),
    .cell_event_client   (cell_event_client),
    .crc_error_event     (crc_error_event),
    .crc_error_client    (crc_error_client)
  );

  // Counters and registers
  client_counters u_client_counters (
    .port_clk            (port_clk),
    .port_reset          (port_reset),
    .rx_block_valid      (rx_block_valid),
    .rx_block_client     (rx_block_client),
    .rx_cell_valid       (rx_cell_valid),
    .rx_cell_client      (rx_cell_client),
    .rx_drop             (rx_drop),
    .slot_event_client   (slot_event_client),
    .tx_block_event      (tx_block_event),
    .idle_inserted_event (idle_inserted_event),
    .idle_deleted_event  (idle_deleted_event),
    .underrun_event      (underrun_event),
    .cell_event          (cell_event),
    .cell_event_client   (cell_event_client),
    .crc_error_event     (crc_error_event),
    .crc_error_client    (crc_error_client),
    .read_request        (counter_request),
    .read_select         (counter_select),
    .read_acknowledge    (counter_acknowledge),
    .read_data           (counter_data)
  );

  port_registers u_port_registers (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .port_reset_copy     (port_reset_copy),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_error           (reg_error),
    .reg_rdata           (reg_rdata),
    .rate_select         (rate_select),
    .rx_enable           (rx_enable),
    .tx_enable           (tx_enable),
    .client_queue        (client_queue),
    .client_delay        (client_delay),
    .client_lead         (client_lead),
    .client_poll         (client_poll),
    .counter_request     (counter_request),
    .counter_select      (counter_select),
    .counter_acknowledge (counter_acknowledge),
    .counter_data        (counter_data)
  );

endmodule
