// Client counters

module client_counters
  import fallback_pkg::*;
(
  input  logic        port_clk,
  input  logic        port_reset,

  // Events
  input  logic        rx_block_valid,
  input  logic [3:0]  rx_block_client,
  input  logic        rx_cell_valid,
  input  logic [3:0]  rx_cell_client,
  input  logic        rx_drop,
  input  logic [3:0]  slot_event_client,
  input  logic        tx_block_event,
  input  logic        idle_inserted_event,
  input  logic        idle_deleted_event,
  input  logic        underrun_event,
  input  logic        cell_event,
  input  logic [3:0]  cell_event_client,
  input  logic        crc_error_event,
  input  logic [3:0]  crc_error_client,

  // Read handshake with the core side
  input  logic        read_request,
  input  logic [6:0]  read_select,
  output logic        read_acknowledge,
  output logic [31:0] read_data
);

  localparam int CLIENT_BITS = $clog2(CLIENTS);
  localparam int COUNTERS = 8;
  localparam int RX_BLOCKS = 0;
  localparam int RX_CELLS = 1;
  localparam int TX_BLOCKS = 2;
  localparam int TX_CELLS = 3;
  localparam int IDLE_INSERTED = 4;
  localparam int IDLE_DELETED = 5;
  localparam int UNDERRUNS = 6;
  localparam int CRC_ERRORS = 7;

  // Client c's counter k is number 8c + k, and the port's drop counter is
  // the last one
  localparam int TOTAL = CLIENTS * COUNTERS + 1;
  localparam int DROPPED = TOTAL - 1;
  localparam int NUMBER_BITS = $clog2(TOTAL);

  logic [TOTAL-1:0]       increment;
  logic [15:0]            lower [TOTAL];
  logic [15:0]            upper [TOTAL];
  logic [TOTAL-1:0]       carry;
  logic                   request_synchronized;
  logic                   read_busy;
  logic                   read_sum;
  logic [3:0]             select_block;
  logic [2:0]             select_counter;
  logic [NUMBER_BITS-1:0] select_number;
  logic [15:0]            selected_lower;
  logic [15:0]            selected_upper;
  logic                   selected_carry;

  // Decode the events into one register per counter, so that the
  // incrementers start from a flop
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      increment <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        increment[COUNTERS*client + RX_BLOCKS] <= rx_block_valid && rx_block_client == 4'(client);
        increment[COUNTERS*client + RX_CELLS] <= rx_cell_valid && rx_cell_client == 4'(client);
        increment[COUNTERS*client + TX_BLOCKS] <= tx_block_event && slot_event_client == 4'(client);
        increment[COUNTERS*client + TX_CELLS] <= cell_event && cell_event_client == 4'(client);
        increment[COUNTERS*client + IDLE_INSERTED] <= idle_inserted_event && slot_event_client == 4'(client);
        increment[COUNTERS*client + IDLE_DELETED] <= idle_deleted_event && slot_event_client == 4'(client);
        increment[COUNTERS*client + UNDERRUNS] <= underrun_event && slot_event_client == 4'(client);
        increment[COUNTERS*client + CRC_ERRORS] <= crc_error_event && crc_error_client == 4'(client);
      end
      increment[DROPPED] <= rx_drop;
    end
  end

  // Count in two halves. The carry into the upper half waits one cycle in a
  // register, to keep the increment short, and a read adds it back.
  for (genvar number = 0; number < TOTAL; number++) begin : g_counter
    always_ff @(posedge port_clk) begin
      if (port_reset) begin
        lower[number] <= '0;
        upper[number] <= '0;
        carry[number] <= 1'b0;
      end else begin
        if (increment[number]) begin
          lower[number] <= lower[number] + 16'd1;
        end
        if (carry[number]) begin
          upper[number] <= upper[number] + 16'd1;
        end
        carry[number] <= increment[number] && lower[number] == 16'hFFFF;
      end
    end
  end

  // Answer a read. The selection is stable from before the request toggle
  // until the acknowledge, so it is taken here without a synchronizer.
  sync_2ff u_request_sync (
    .clk      (port_clk),
    .reset    (port_reset),
    .data_in  (read_request),
    .data_out (request_synchronized)
  );

  assign select_number = (select_block == 4'd0)
    ? NUMBER_BITS'(DROPPED)
    : NUMBER_BITS'({select_block[CLIENT_BITS-1:0] - CLIENT_BITS'(1), select_counter});

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      read_busy <= 1'b0;
      read_sum <= 1'b0;
      select_block <= '0;
      select_counter <= '0;
      read_acknowledge <= 1'b0;
    end else begin
      read_sum <= read_busy;
      if (read_busy) begin
        read_busy <= 1'b0;
      end else if (request_synchronized != read_acknowledge && !read_sum) begin
        read_busy <= 1'b1;
        select_block <= read_select[6:3];
        select_counter <= read_select[2:0];
      end
      if (read_sum) begin
        read_acknowledge <= request_synchronized;
      end
    end
  end

  // Hold the read data without a reset, so that it stays stable for the core
  // side even when the port domain enters reset right after the acknowledge.
  // A number past the last counter is never selected, and reads zero so that
  // no entry that does not exist is read.
  always_ff @(posedge port_clk) begin
    if (read_busy && select_number < NUMBER_BITS'(TOTAL)) begin
      selected_lower <= lower[select_number];
      selected_upper <= upper[select_number];
      selected_carry <= carry[select_number];
    end else if (read_busy) begin
      selected_lower <= '0;
      selected_upper <= '0;
      selected_carry <= 1'b0;
    end
    if (read_sum) begin
      read_data <= {selected_upper + 16'(selected_carry), selected_lower};
    end
  end

endmodule
