// Dequeue requester

module dequeue_requester
  import fallback_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  path_reset,
  input  logic [CLIENTS-1:0]    request_toggle,
  input  logic [CLIENTS-1:0]    priority_level,
  input  logic                  deq_slot,
  output logic                  deq_valid,
  output logic [3:0]            deq_client,
  input  logic                  cell_rd_valid,
  input  logic                  cell_rd_empty,
  input  logic [575:0]          cell_rd_data,
  input  logic                  slot_available,
  input  logic [SLOT_BITS-1:0]  free_slot,
  output logic                  reserve,
  output logic [SLOT_BITS-1:0]  write_slot,
  output logic                  word_write,
  output logic [2:0]            word_index,
  output logic [63:0]           word_data,
  output logic                  header_write,
  output logic [3:0]            header_client,
  output logic                  header_empty,
  output logic [15:0]           header_timestamp,
  output logic [7:0]            header_control,
  output logic [7:0]            header_idle,
  output logic [15:0]           header_term,
  output logic                  commit,
  output logic [SLOT_BITS-1:0]  commit_slot
);

  localparam int CLIENT_BITS = $clog2(CLIENTS);
  localparam int PASS_LIMIT = 8;

  // Header fields taken into each CRC bit, from a CRC of zero
  function automatic logic [16*48-1:0] header_masks();
    logic [15:0] image;
    header_masks = '0;
    for (int source = 0; source < 48; source++) begin
      image = crc16_header(16'h0000, 48'(1) << source);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        header_masks[48*bit_index + source] = image[bit_index];
      end
    end
  endfunction

  localparam logic [16*48-1:0] HEADER_MASKS = header_masks();

  // Keep the lowest set bit, each bit looking at all bits below it
  function automatic logic [2*CLIENTS-1:0] lowest_request(input logic [2*CLIENTS-1:0] mask);
    for (int index = 0; index < 2 * CLIENTS; index++) begin
      lowest_request[index] = mask[index] & ~|(mask & (((2*CLIENTS)'(1) << index) - (2*CLIENTS)'(1)));
    end
  endfunction

  logic [CLIENTS-1:0]     request_synchronized;
  logic [CLIENTS-1:0]     request_seen;
  logic [CLIENTS-1:0]     request_new;
  logic [CLIENTS-1:0]     priority_synchronized;
  logic [CLIENTS-1:0]     urgent;
  logic [CLIENTS-1:0]     waiting;
  logic [3:0]             passed [CLIENTS];
  logic [CLIENTS-1:0]     due;
  logic                   due_first;
  logic                   choice_below;
  logic [1:0]             pending [CLIENTS];
  logic [CLIENTS-1:0]     urgent_after;
  logic [CLIENTS-1:0]     common_after;
  logic                   choice_valid;
  logic                   choice_urgent;
  logic [CLIENTS-1:0]     choice;
  logic [CLIENT_BITS-1:0] choice_client;
  logic [2*CLIENTS-1:0]   urgent_both;
  logic [2*CLIENTS-1:0]   candidate_both;
  logic [CLIENTS-1:0]     next_choice;
  logic                   slot_captured;
  logic [1:0]             tracked_valid;
  logic [SLOT_BITS-1:0]   tracked_slot [2];
  logic [CLIENT_BITS-1:0] tracked_client [2];
  logic [1:0]             tracked_next_valid;
  logic [SLOT_BITS-1:0]   tracked_next_slot [2];
  logic [CLIENT_BITS-1:0] tracked_next_client [2];
  logic                   answer_valid;
  logic                   answer_empty;
  logic                   answer;
  logic                   shifting;
  logic                   writing;
  logic [2:0]             write_index;
  logic [SLOT_BITS-1:0]   later_slot;
  logic                   later_empty;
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

  // Priority levels of the clients. Each bit is a level that changes far
  // more slowly than a request, and a stale bit only reorders requests.
  sync_2ff #(
    .WIDTH (CLIENTS)
  ) u_priority_sync (
    .clk      (core_clk),
    .reset    (path_reset),
    .data_in  (priority_level),
    .data_out (priority_synchronized)
  );

  // Choose the next client with a request after the one of its level served
  // last, among the clients with priority first. Each level keeps its own
  // turn, because a shared turn moved back by every fast request serves the
  // slow clients in number order. A request counts from the cycle its
  // toggle is seen.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      candidate[client] = pending[client] != 2'd0 || request_new[client];
    end
  end

  assign urgent = candidate & priority_synchronized;
  assign waiting = candidate & ~priority_synchronized;

  // Serve a request below the level ahead of the priority level once
  // PASS_LIMIT priority requests have been served while it waited, but not
  // twice in a row while a priority request waits. Without the bound such a
  // request waits for every priority request that comes meanwhile. Polls
  // count too, and with a limit of four the polls of four slow clients took
  // half the calendar slots from a full-rate client.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      due[client] = waiting[client] && passed[client] == 4'(PASS_LIMIT);
    end
  end

  assign due_first = |due && (choice_below || !(|urgent));

  // Take the lowest request of the doubled vector, whose lower half holds
  // the clients after the one served last
  assign urgent_both = lowest_request({urgent, urgent & urgent_after});
  assign candidate_both = due_first
    ? lowest_request({due, due & common_after})
    : lowest_request({candidate & ~urgent, candidate & ~urgent & common_after});
  assign next_choice = |urgent && !due_first
    ? urgent_both[CLIENTS-1:0] | urgent_both[2*CLIENTS-1:CLIENTS]
    : candidate_both[CLIENTS-1:0] | candidate_both[2*CLIENTS-1:CLIENTS];

  always_comb begin
    choice_client = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      if (choice[client]) begin
        choice_client = choice_client | CLIENT_BITS'(client);
      end
    end
  end

  // Take the calendar slot into a flop before any logic
  always_ff @(posedge core_clk) begin
    slot_captured <= deq_slot;
  end

  // Request in the second cycle after the slot, only with an egress slot to
  // spare. The choice register is one cycle behind an issue, which the
  // eight-cycle calendar covers.
  assign reserve = slot_captured & choice_valid;

  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      request_seen <= '0;
      for (int client = 0; client < CLIENTS; client++) begin
        pending[client] <= 2'd0;
      end
      urgent_after <= '0;
      common_after <= '0;
      for (int client = 0; client < CLIENTS; client++) begin
        passed[client] <= '0;
      end
      choice_below <= 1'b0;
      choice_valid <= 1'b0;
      choice_urgent <= 1'b0;
      choice <= '0;
      deq_valid <= 1'b0;
      deq_client <= '0;
    end else begin
      request_seen <= request_synchronized;
      for (int client = 0; client < CLIENTS; client++) begin
        pending[client] <= pending[client]
          + 2'(request_new[client])
          - 2'(reserve && choice[client]);
      end
      choice_valid <= (|next_choice) & slot_available;
      choice_urgent <= |urgent && !due_first;
      for (int client = 0; client < CLIENTS; client++) begin
        if (!waiting[client] || (reserve && choice[client])) begin
          passed[client] <= '0;
        end else if (reserve && choice_urgent && passed[client] != 4'(PASS_LIMIT)) begin
          passed[client] <= passed[client] + 4'd1;
        end
      end
      if (reserve) begin
        choice_below <= !choice_urgent;
      end
      choice <= next_choice;
      deq_valid <= reserve;
      if (reserve) begin
        for (int client = 0; client < CLIENTS; client++) begin
          if (choice_urgent) begin
            urgent_after[client] <= |(choice & ((CLIENTS'(1) << client) - CLIENTS'(1)));
          end else begin
            common_after[client] <= |(choice & ((CLIENTS'(1) << client) - CLIENTS'(1)));
          end
        end
        deq_client <= 4'(choice_client);
      end
    end
  end

  // Track the requests in flight, oldest first. With two repeaters on the
  // read path an answer is captured in the cycle after the next request was
  // issued, so two can be in flight.
  always_comb begin
    tracked_next_valid = tracked_valid;
    tracked_next_slot = tracked_slot;
    tracked_next_client = tracked_client;
    if (answer) begin
      tracked_next_valid = {1'b0, tracked_valid[1]};
      tracked_next_slot[0] = tracked_slot[1];
      tracked_next_client[0] = tracked_client[1];
    end
    if (reserve && tracked_next_valid[0]) begin
      tracked_next_valid[1] = 1'b1;
      tracked_next_slot[1] = free_slot;
      tracked_next_client[1] = choice_client;
    end else if (reserve) begin
      tracked_next_valid[0] = 1'b1;
      tracked_next_slot[0] = free_slot;
      tracked_next_client[0] = choice_client;
    end
  end

  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      tracked_valid <= '0;
    end else begin
      tracked_valid <= tracked_next_valid;
    end
    tracked_slot <= tracked_next_slot;
    tracked_client <= tracked_next_client;
  end

  // Capture the answer in the partition input registers
  always_ff @(posedge core_clk) begin
    answer_valid <= cell_rd_valid;
    answer_empty <= cell_rd_empty;
  end

  assign answer = answer_valid & tracked_valid[0];

  // Write the first word in the cycle of the answer and the other seven in
  // the cycles after it. The index wraps to zero with the last word.
  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      writing <= 1'b0;
      write_index <= 3'd0;
      later_slot <= '0;
      later_empty <= 1'b0;
      commit <= 1'b0;
      commit_slot <= '0;
    end else begin
      if (answer) begin
        writing <= 1'b1;
        write_index <= 3'd1;
        later_slot <= tracked_slot[0];
        later_empty <= answer_empty;
      end else if (writing) begin
        write_index <= write_index + 3'd1;
        if (write_index == 3'd7) begin
          writing <= 1'b0;
        end
      end
      commit <= header_write;
      commit_slot <= write_slot;
    end
  end

  // Load the cell while a request is in flight and no cell is shifting out.
  // The load does not depend on cell_rd_valid, so the bus lands in these
  // registers straight from the pins.
  assign shifting = answer | (writing & (write_index != 3'd7));

  always_ff @(posedge core_clk) begin
    if (shifting) begin
      payload <= {64'd0, payload[511:64]};
    end else if (tracked_valid[0]) begin
      header <= cell_rd_data[575:HEADER_LSB];
      payload <= cell_rd_data[HEADER_LSB-1:0];
    end
  end

  // Write the words and, with the first, the slot entry
  assign word_index = write_index;
  assign write_slot = answer ? tracked_slot[0] : later_slot;
  assign word_write = answer ? ~answer_empty : writing & ~later_empty;
  assign word_data = payload[63:0];
  assign header_write = answer;
  assign header_client = 4'(tracked_client[0]);
  assign header_empty = answer_empty;
  assign header_timestamp = header[TIMESTAMP_LSB +: 16];
  assign header_control = header[CONTROL_LSB +: 8];

  // Mark the words that are the idle block
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      header_idle[word] = header[CONTROL_LSB + word] && payload[64*word +: 64] == IDLE_BLOCK;
    end
  end

  // Pass the header's share of the CRC, already added to the CRC field, with
  // the entry. The CRC is linear, so the playout only has to shift its CRC
  // over the words past the header and compare it with this term.
  // Each bit is one XOR tree, because the bit-serial form maps to a chain.
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      header_term[bit_index] = ^(header[63:CONTROL_LSB] & HEADER_MASKS[48*bit_index +: 48]) ^ header[CRC_LSB + bit_index];
    end
  end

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
