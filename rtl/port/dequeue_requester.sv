// Dequeue requester

module dequeue_requester
  import fallback_pkg::*;
(
  input  logic               core_clk,
  input  logic               path_reset,
  input  logic [CLIENTS-1:0] request_toggle,
  input  logic               deq_slot,
  output logic               deq_valid,
  output logic [3:0]         deq_client,
  input  logic               cell_rd_valid,
  input  logic               cell_rd_empty,
  input  logic [575:0]       cell_rd_data,
  input  logic               slot_available,
  input  logic [2:0]         free_slot,
  output logic               reserve,
  output logic [2:0]         write_slot,
  output logic               word_write,
  output logic [2:0]         word_index,
  output logic [63:0]        word_data,
  output logic               header_write,
  output logic [3:0]         header_client,
  output logic               header_empty,
  output logic [15:0]        header_timestamp,
  output logic [7:0]         header_control,
  output logic [15:0]        header_term,
  output logic               commit,
  output logic [2:0]         commit_slot
);

  localparam int CLIENT_BITS = $clog2(CLIENTS);

  logic [CLIENTS-1:0]     request_synchronized;
  logic [CLIENTS-1:0]     request_seen;
  logic [CLIENTS-1:0]     request_new;
  logic [1:0]             pending [CLIENTS];
  logic [CLIENTS-1:0]     served_after;
  logic                   choice_valid;
  logic [CLIENTS-1:0]     choice;
  logic [CLIENT_BITS-1:0] choice_client;
  logic [2*CLIENTS-1:0]   next_choice_both;
  logic [CLIENTS-1:0]     next_choice;
  logic                   outstanding_valid;
  logic [2:0]             outstanding_slot;
  logic [CLIENT_BITS-1:0] outstanding_client;
  logic                   answer;
  logic                   writing;
  logic [CLIENT_BITS-1:0] write_client;
  logic                   write_empty;
  logic [CLIENTS-1:0]     candidate;
  logic [63:0]            header;
  logic [511:0]           payload;
  logic                   first_word;

  // Count the requests of each client
  sync_2ff #(
    .WIDTH (CLIENTS)
  ) u_request_sync (
    .clk      (core_clk),
    .reset    (path_reset),
    .data_in  (request_toggle),
    .data_out (request_synchronized)
  );

  assign request_new = request_synchronized ^ request_seen;

  // Choose the next client with a request after the one served last. A
  // request counts from the cycle its toggle is seen.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      candidate[client] = pending[client] != 2'd0 || request_new[client];
    end
  end

  // Take the lowest candidate of the doubled vector, whose lower half holds
  // the clients after the one served last
  always_comb begin
    logic below;
    below = 1'b0;
    for (int index = 0; index < 2 * CLIENTS; index++) begin
      next_choice_both[index] = (index < CLIENTS ? candidate[index % CLIENTS] & served_after[index % CLIENTS] : candidate[index % CLIENTS]) & ~below;
      below = below | next_choice_both[index];
    end
  end

  assign next_choice = next_choice_both[CLIENTS-1:0] | next_choice_both[2*CLIENTS-1:CLIENTS];

  always_comb begin
    choice_client = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      if (choice[client]) begin
        choice_client = choice_client | CLIENT_BITS'(client);
      end
    end
  end

  // Request in the cycle after the slot, only with an egress slot to spare.
  // The choice register is one cycle behind an issue, which the eight-cycle
  // calendar covers.
  assign reserve = deq_slot & choice_valid;

  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      request_seen <= '0;
      for (int client = 0; client < CLIENTS; client++) begin
        pending[client] <= 2'd0;
      end
      served_after <= '0;
      choice_valid <= 1'b0;
      choice <= '0;
      deq_valid <= 1'b0;
      deq_client <= '0;
      outstanding_valid <= 1'b0;
      outstanding_slot <= '0;
      outstanding_client <= '0;
    end else begin
      request_seen <= request_synchronized;
      for (int client = 0; client < CLIENTS; client++) begin
        pending[client] <= pending[client]
          + 2'(request_new[client])
          - 2'(reserve && choice[client]);
      end
      choice_valid <= (|next_choice) & slot_available;
      choice <= next_choice;
      deq_valid <= reserve;
      if (reserve) begin
        for (int client = 0; client < CLIENTS; client++) begin
          served_after[client] <= |(choice & ((CLIENTS'(1) << client) - CLIENTS'(1)));
        end
        deq_client <= 4'(choice_client);
        outstanding_slot <= free_slot;
        outstanding_client <= choice_client;
      end
      if (reserve) begin
        outstanding_valid <= 1'b1;
      end else if (answer) begin
        outstanding_valid <= 1'b0;
      end
    end
  end

  // Take the answer into the partition input register
  assign answer = cell_rd_valid & outstanding_valid;

  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      writing <= 1'b0;
      word_index <= 3'd0;
      write_slot <= '0;
      write_client <= '0;
      write_empty <= 1'b0;
      commit <= 1'b0;
      commit_slot <= '0;
    end else begin
      if (answer) begin
        writing <= 1'b1;
        word_index <= 3'd0;
        write_slot <= outstanding_slot;
        write_client <= outstanding_client;
        write_empty <= cell_rd_empty;
      end else if (writing) begin
        word_index <= word_index + 3'd1;
        if (word_index == 3'd7) begin
          writing <= 1'b0;
        end
      end
      commit <= header_write;
      commit_slot <= write_slot;
    end
  end

  // Shift the payload out one word a cycle
  always_ff @(posedge core_clk) begin
    if (answer) begin
      header <= cell_rd_data[575:HEADER_LSB];
      payload <= cell_rd_data[HEADER_LSB-1:0];
    end else begin
      payload <= {64'd0, payload[511:64]};
    end
  end

  // Write the words and, with the first, the slot entry
  assign word_write = writing & ~write_empty;
  assign word_data = payload[63:0];
  assign header_write = writing & (word_index == 3'd0);
  assign header_client = 4'(write_client);
  assign header_empty = write_empty;
  assign header_timestamp = header[TIMESTAMP_LSB +: 16];
  assign header_control = header[CONTROL_LSB +: 8];

  // Pass the header's share of the CRC, already added to the CRC field, with
  // the entry. The CRC is linear, so the playout only has to shift its CRC
  // over the words past the header and compare it with this term.
  assign header_term = crc16_header(16'h0000, header[63:CONTROL_LSB]) ^ header[CRC_LSB +: 16];

  // Bound request to first egress word. A path reset inside the window ends
  // the request as well.
  assign first_word = (word_write && word_index == 3'd0) || (header_write && header_empty) || path_reset;

  property request_to_first_word;
    @(posedge core_clk)
      $past(deq_valid, 10) |-> first_word
        || $past(first_word, 1)
        || $past(first_word, 2)
        || $past(first_word, 3)
        || $past(first_word, 4)
        || $past(first_word, 5)
        || $past(first_word, 6)
        || $past(first_word, 7)
        || $past(first_word, 8)
        || $past(first_word, 9);
  endproperty

  assert property (request_to_first_word);

endmodule
