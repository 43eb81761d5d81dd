// Egress playout

module playout
  import fallback_pkg::*;
(
  input  logic                  port_clk,
  input  logic                  port_reset,
  input  logic [15:0]           time_now,
  input  logic [CLIENTS-1:0]    tx_enable,
  input  logic [CLIENTS*16-1:0] client_delay,
  input  logic [CLIENTS*8-1:0]  client_lead,
  input  logic [CLIENTS*16-1:0] client_poll,

  // Client transmit
  input  logic                  tx_slot_valid,
  input  logic [3:0]            tx_slot_client,
  output logic                  tx_valid,
  output logic [3:0]            tx_client,
  output logic [1:0]            tx_header,
  output logic [63:0]           tx_data,

  // Requests to the dequeue requester
  output logic [CLIENTS-1:0]    request_toggle,
  output logic [CLIENTS-1:0]    priority_level,

  // Egress buffer, port side
  input  logic                  arrival_valid,
  input  logic [SLOT_BITS-1:0]  arrival_slot,
  input  logic [3:0]            arrival_client,
  input  logic                  arrival_empty,
  input  logic [15:0]           arrival_timestamp,
  input  logic [EGRESS_SLOTS*16-1:0] slot_timestamp,
  input  logic [EGRESS_SLOTS*8-1:0]  slot_control,
  input  logic [EGRESS_SLOTS*8-1:0]  slot_idle,
  input  logic [EGRESS_SLOTS*16-1:0] slot_term,
  output logic                  read_enable,
  output logic [SLOT_BITS-1:0]  read_slot,
  output logic [2:0]            read_index,
  input  logic [63:0]           read_data,
  output logic [EGRESS_SLOTS-1:0] release_slots,

  // Counter events
  output logic [3:0]            slot_event_client,
  output logic                  tx_block_event,
  output logic                  idle_inserted_event,
  output logic                  idle_deleted_event,
  output logic                  underrun_event,
  output logic                  cell_event,
  output logic [3:0]            cell_event_client,
  output logic                  crc_error_event,
  output logic [3:0]            crc_error_client
);

  localparam int CLIENT_BITS = $clog2(CLIENTS);
  localparam int POSITIONS = 8;
  localparam int WINDOW_CYCLES = 64;
  localparam int SHARE_THREE = SHARE_POOL > 0 ? (WINDOW_CYCLES + SHARE_POOL - 1) / SHARE_POOL : WINDOW_CYCLES + 1;
  localparam int SHARE_FOUR = SHARE_POOL > 0 ? (2 * WINDOW_CYCLES + SHARE_POOL - 1) / SHARE_POOL : WINDOW_CYCLES + 1;

  // Client state, driven by the client blocks at the end
  logic [63:0]          cell_word [CLIENTS][POSITIONS];
  logic [POSITIONS-1:0] word_valid [CLIENTS];
  logic [POSITIONS-1:0] word_copied [CLIENTS];
  logic [POSITIONS-1:0] word_pending [CLIENTS];
  logic [POSITIONS-1:0] word_control [CLIENTS];
  logic [15:0]          cell_crc [CLIENTS];
  logic [15:0]          current_timestamp [CLIENTS];
  logic [SLOT_BITS-1:0] head_slot [CLIENTS];
  logic [POSITIONS-1:0] head_idle [CLIENTS];
  logic [CLIENTS-1:0]   head_present;
  logic [CLIENTS-1:0]   generation;
  logic [CLIENTS-1:0]   current_wrapped;

  // Egress buffer share
  logic [5:0]             window_count;
  logic                   window_turn;
  logic [CLIENTS-1:0]     pool_want;
  logic [CLIENTS-1:0]     pool_grant;
  logic [CLIENTS-1:0]     pool_after;
  logic [2*CLIENTS-1:0]   pool_both;
  logic [1:0]             pool_held [CLIENTS];
  logic [5:0]             pool_count;
  logic [5:0]             pool_used;
  logic                   pool_granted;
  logic                   pool_open;

  // Slot pipeline
  logic                   slot_valid;
  logic [3:0]             slot_client;
  logic [24:0]            current_parts [CLIENTS];
  logic [24:0]            slot_parts [EGRESS_SLOTS];
  logic [EGRESS_SLOTS-1:0] slot_upper;
  logic [EGRESS_SLOTS-1:0] slot_resident;
  logic [EGRESS_SLOTS-1:0] slot_wrapped;
  logic [EGRESS_SLOTS-1:0] slot_now_upper;
  logic [EGRESS_SLOTS-1:0] slot_now_wrapped;
  logic [EGRESS_SLOTS-1:0] arrival_mask;
  logic [CLIENTS-1:0]     slot_select;
  logic [EGRESS_SLOTS-1:0] head_select;
  logic [24:0]            selected_current_parts;
  logic [15:0]            selected_delay;
  logic [24:0]            selected_head_parts;
  logic [24:0]            lookup_current_parts;
  logic [24:0]            lookup_head_parts;
  logic                   lookup_current_wrapped;
  logic                   lookup_head_wrapped;
  logic [16:0]            lookup_current_span;
  logic [16:0]            lookup_head_span;
  logic                   lookup_valid;
  logic                   lookup_active;
  logic [3:0]             lookup_client;
  logic                   lookup_generation;
  logic [15:0]            lookup_current_age;
  logic [15:0]            lookup_head_age;
  logic [15:0]            lookup_delay;
  logic                   compare_valid;
  logic                   compare_active;
  logic [3:0]             compare_client;
  logic [CLIENTS-1:0]     compare_select;
  logic                   compare_generation;
  logic                   compare_current_due;
  logic                   compare_current_early;
  logic                   compare_current_late;
  logic                   compare_head_due;
  logic                   compare_head_early;
  logic                   compare_head_late;

  // Decision, one result per client
  logic [CLIENTS-1:0]       client_played;
  logic [CLIENTS-1:0]       client_idle_inserted;
  logic [CLIENTS-1:0]       client_skipped;
  logic [CLIENTS-1:0]       client_error;
  logic [POSITIONS-1:0]     client_select_mask [CLIENTS];
  logic [SLOT_BITS-1:0]     decide_head_slot;
  logic [15:0]              decide_head_timestamp;
  logic                     decide_head_upper;
  logic                     decide_head_wrapped;

  // Output
  logic                     out_valid;
  logic [3:0]               out_client;
  logic                     out_stream;
  logic                     out_error;
  logic [CLIENTS*POSITIONS-1:0] out_select;
  logic [63:0]              fetched_word;
  logic                     fetched_control;

  // Refill
  logic [POSITIONS-1:0]     fillable [CLIENTS];
  logic [POSITIONS-1:0]     fill_first [CLIENTS];
  logic [CLIENTS-1:0]       fill_pair;
  logic [CLIENTS-1:0]       fill_back;
  logic [CLIENTS-1:0]       fill_wait;
  logic [CLIENTS-1:0]       pair_finishing;
  logic [CLIENTS-1:0]       fill_alone;
  logic [POSITIONS-1:0]     fill_picks [CLIENTS];
  logic [CLIENTS-1:0]       fill_wanted;
  logic [CLIENTS-1:0]       head_finishing;
  logic [5:0]               spacing_log [CLIENTS];
  logic [3:0]               fill_ahead [CLIENTS];
  logic [5:0]               fill_need [CLIENTS];
  logic [CLIENTS-1:0]       served_before [CLIENTS];
  logic [CLIENTS-1:0]       grant;
  logic [CLIENT_BITS-1:0]   grant_client;
  logic [2:0]               grant_position;
  logic [SLOT_BITS-1:0]     grant_slot;
  logic                     grant_pair;
  logic                     grant_back;
  logic                     grant_alone;
  logic                     read_valid;
  logic [CLIENT_BITS-1:0]   read_client;
  logic                     read_last;
  logic                     read_pair;
  logic                     read_back;
  logic                     read_alone;
  logic                     load_valid;
  logic                     load_pair;
  logic                     load_back;
  logic                     load_alone;
  logic [CLIENT_BITS-1:0]   load_client;
  logic [2:0]               load_position;
  logic [SLOT_BITS-1:0]     load_slot;
  logic                     load_last;
  logic                     load_control;
  logic [15:0]              load_term;
  logic                     fill_valid;
  logic [CLIENT_BITS-1:0]   fill_client;
  logic [2:0]               fill_position;
  logic [SLOT_BITS-1:0]     fill_slot;
  logic                     fill_last;
  logic                     fill_paired;
  logic                     fill_backward;
  logic [POSITIONS-1:0]     fill_lower;
  logic [POSITIONS-1:0]     fill_upper;
  logic                     fill_control;
  logic [15:0]              fill_term;
  logic [63:0]              fill_data;
  logic                     fill_idle;
  logic                     fill_start;
  logic                     fill_end;
  logic                     crc_valid;
  logic [CLIENT_BITS-1:0]   crc_client;
  logic                     crc_first;
  logic                     crc_pair;
  logic                     crc_pair_first;
  logic                     crc_back;
  logic                     crc_back_first;
  logic                     crc_last;
  logic [15:0]              crc_upper_term;
  logic [15:0]              crc_lower_term;
  logic [15:0]              crc_base;
  logic [15:0]              fill_crc;
  logic                     crc_bypass;
  logic [15:0]              crc_result;
  logic [15:0]              crc_next;
  logic                     check_valid;
  logic [CLIENT_BITS-1:0]   check_client;
  logic [15:0]              last_term;
  logic [15:0]              check_term;

  // Keep the lowest set bit. Each bit looks at all bits below it at once, so
  // that the search is a tree and not a chain.
  function automatic logic [POSITIONS-1:0] lowest_position(input logic [POSITIONS-1:0] mask);
    for (int position = 0; position < POSITIONS; position++) begin
      lowest_position[position] = mask[position] & ~|(mask & ((POSITIONS'(1) << position) - POSITIONS'(1)));
    end
  endfunction

  function automatic logic [2*CLIENTS-1:0] lowest_request(input logic [2*CLIENTS-1:0] mask);
    for (int index = 0; index < 2 * CLIENTS; index++) begin
      lowest_request[index] = mask[index] & ~|(mask & (((2*CLIENTS)'(1) << index) - (2*CLIENTS)'(1)));
    end
  endfunction

  // Base-two logarithm in quarters: the place of the leading one and the two
  // bits after it. Adding two of them stands for a product to within 12%.
  function automatic logic [5:0] binary_log(input logic [8:0] value);
    logic [10:0] padded;
    padded = {value, 2'b00};
    binary_log = '0;
    for (int place = 1; place < 9; place++) begin
      if (value[place]) begin
        binary_log = {4'(place), padded[place +: 2]};
      end
    end
  endfunction

  // CRC masks. The bit-serial functions of the package map to long XOR
  // chains, so each CRC bit is built as one XOR tree over the inputs in its
  // mask instead.
  function automatic logic [16*64-1:0] word_masks(input bit followed);
    logic [15:0] image;
    word_masks = '0;
    for (int source = 0; source < 64; source++) begin
      image = crc16_word(16'h0000, 64'(1) << source);
      if (followed) begin
        image = crc16_word(image, 64'd0);
      end
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        word_masks[64*bit_index + source] = image[bit_index];
      end
    end
  endfunction

  function automatic logic [16*16-1:0] shift_masks(input bit over_header);
    logic [15:0] image;
    shift_masks = '0;
    for (int source = 0; source < 16; source++) begin
      image = over_header ? crc16_header(16'(1) << source, 48'd0) : crc16_word(16'(1) << source, 64'd0);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        shift_masks[16*bit_index + source] = image[bit_index];
      end
    end
  endfunction

  // Shift over two zero words
  function automatic logic [16*16-1:0] double_shift_masks();
    logic [15:0] image;
    double_shift_masks = '0;
    for (int source = 0; source < 16; source++) begin
      image = crc16_word(crc16_word(16'(1) << source, 64'd0), 64'd0);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        double_shift_masks[16*bit_index + source] = image[bit_index];
      end
    end
  endfunction

  localparam logic [16*64-1:0] WORD_MASKS = word_masks(1'b0);
  localparam logic [16*64-1:0] FOLLOWED_WORD_MASKS = word_masks(1'b1);
  localparam logic [16*16-1:0] WORD_SHIFT_MASKS = shift_masks(1'b0);
  localparam logic [16*16-1:0] DOUBLE_SHIFT_MASKS = double_shift_masks();
  localparam logic [15:0] CRC_FIRST = crc16_word(CRC_INIT, 64'd0);
  localparam logic [15:0] CRC_IDLE_FIRST = crc16_word(crc16_word(CRC_INIT, IDLE_BLOCK), 64'd0);
  localparam logic [15:0] CRC_IDLE_SHARE = crc16_word(crc16_word(16'h0000, IDLE_BLOCK), 64'd0);
  localparam logic [15:0] CRC_IDLE_AFTER_FIRST = crc16_word(crc16_word(CRC_INIT, 64'd0), IDLE_BLOCK);
  localparam logic [15:0] CRC_IDLE_LAST = crc16_word(16'h0000, IDLE_BLOCK);
  localparam logic [16*16-1:0] HEADER_SHIFT_MASKS = shift_masks(1'b1);

  // Share of a word in the CRC, from a CRC of zero, alone or followed by a
  // zero word
  function automatic logic [15:0] word_share(input logic [63:0] word, input bit followed);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      word_share[bit_index] = followed ? ^(word & FOLLOWED_WORD_MASKS[64*bit_index +: 64])
                                       : ^(word & WORD_MASKS[64*bit_index +: 64]);
    end
  endfunction

  // Shift a CRC over a zero word
  function automatic logic [15:0] crc_shift(input logic [15:0] crc);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      crc_shift[bit_index] = ^(crc & WORD_SHIFT_MASKS[16*bit_index +: 16]);
    end
  endfunction

  function automatic logic [15:0] crc_double_shift(input logic [15:0] crc);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      crc_double_shift[bit_index] = ^(crc & DOUBLE_SHIFT_MASKS[16*bit_index +: 16]);
    end
  endfunction

  // Shift a CRC over zero header fields
  function automatic logic [15:0] header_shift(input logic [15:0] crc);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      header_shift[bit_index] = ^(crc & HEADER_SHIFT_MASKS[16*bit_index +: 16]);
    end
  endfunction

  // Age of a cell in parts. The lower byte and its borrow come from one
  // subtraction and the upper byte is formed for either borrow, so that no
  // carry chain is longer than a byte. The compare stage joins the parts.
  function automatic logic [24:0] age_parts(input logic [15:0] now, input logic [15:0] timestamp);
    logic [8:0] lower;
    lower = {1'b0, now[7:0]} - {1'b0, timestamp[7:0]};
    age_parts = {now[15:8] + ~timestamp[15:8], now[15:8] - timestamp[15:8], lower};
  endfunction

  function automatic logic [15:0] joined_age(input logic [24:0] parts);
    joined_age = {parts[8] ? parts[24:17] : parts[16:9], parts[7:0]};
  endfunction

  function automatic logic upper_age(input logic [24:0] parts);
    upper_age = parts[8] ? parts[24] : parts[16];
  endfunction

  // Slot pins, straight into flops
  always_ff @(posedge port_clk) begin
    slot_valid <= tx_slot_valid;
    slot_client <= tx_slot_client;
  end

  // Age the current cell of every client and the cell in every egress slot,
  // so that the lookup only has to select the ages
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      current_parts[client] = age_parts(time_now, current_timestamp[client]);
    end
    for (int slot = 0; slot < EGRESS_SLOTS; slot++) begin
      slot_parts[slot] = age_parts(time_now, slot_timestamp[16*slot +: 16]);
    end
  end

  // Count the share windows
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      window_count <= '0;
    end else begin
      window_count <= window_count + 6'd1;
    end
  end

  assign window_turn = window_count == 6'd0;

  // Count the pool slots in use, the slots held beyond two by each client.
  // The count is a cycle old, so a grant of the last cycle is added to it.
  always_comb begin
    pool_count = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      pool_count = pool_count + 6'(pool_held[client]);
    end
  end

  assign pool_open = 7'(pool_used) + 7'(pool_granted) < 7'(SHARE_POOL);

  // Grant one pool slot a cycle, in turn after the client granted last
  assign pool_both = lowest_request({pool_want, pool_want & pool_after});
  assign pool_grant = pool_open ? pool_both[CLIENTS-1:0] | pool_both[2*CLIENTS-1:CLIENTS] : '0;

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      pool_used <= '0;
      pool_granted <= 1'b0;
      pool_after <= '0;
    end else begin
      pool_used <= pool_count;
      pool_granted <= |pool_grant;
      if (|pool_grant) begin
        for (int client = 0; client < CLIENTS; client++) begin
          pool_after[client] <= |(pool_grant & ((CLIENTS'(1) << client) - CLIENTS'(1)));
        end
      end
    end
  end

  // Mark the ages that have passed 65535. The age is taken modulo 65536,
  // so without the mark a held cell would be due only until its age wraps,
  // and a client whose slots lie further apart than that could miss it. An
  // age that falls from the upper half to the lower has wrapped. The mark
  // starts when the cell arrives, so a cell must arrive younger than 65536
  // ticks.
  always_comb begin
    for (int slot = 0; slot < EGRESS_SLOTS; slot++) begin
      slot_now_upper[slot] = upper_age(slot_parts[slot]);
    end
  end

  assign slot_now_wrapped = slot_wrapped | (slot_upper & ~slot_now_upper);
  assign arrival_mask = arrival_valid ? EGRESS_SLOTS'(1) << arrival_slot : '0;

  // Sample a slot's age only while its cell is resident, because the core
  // side rewrites the entry of a free slot at any time.
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      slot_resident <= '0;
    end else begin
      slot_resident <= (slot_resident | (arrival_mask & {EGRESS_SLOTS{~arrival_empty}})) & ~release_slots;
    end
  end

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      slot_upper <= '0;
      slot_wrapped <= '0;
    end else begin
      for (int slot = 0; slot < EGRESS_SLOTS; slot++) begin
        if (arrival_mask[slot]) begin
          slot_upper[slot] <= 1'b0;
        end else if (slot_resident[slot]) begin
          slot_upper[slot] <= slot_now_upper[slot];
        end
      end
      slot_wrapped <= (slot_wrapped & ~arrival_mask) | (slot_upper & ~slot_now_upper & slot_resident);
    end
  end

  // Look up the slot's client and the ages of its current and head cells.
  // The client state is selected by AND and OR rather than by index. An
  // indexed mux lets synthesis share one subtractor behind it, which puts the
  // subtraction back behind the slot pins, and a slot client of CLIENTS or
  // above selects nothing.
  always_comb begin
    selected_current_parts = '0;
    selected_delay = '0;
    head_select = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      slot_select[client] = slot_client == 4'(client);
      selected_current_parts = selected_current_parts | (current_parts[client] & {25{slot_select[client]}});
      selected_delay = selected_delay | (client_delay[16*client +: 16] & {16{slot_select[client]}});
      head_select = head_select | ((EGRESS_SLOTS'(1) << head_slot[client]) & {EGRESS_SLOTS{slot_select[client] & head_present[client]}});
    end

    // Without a head cell the head age is the time itself
    selected_head_parts = {8'd0, time_now[15:8], 1'b0, time_now[7:0]} & {25{head_select == '0}};
    for (int slot = 0; slot < EGRESS_SLOTS; slot++) begin
      selected_head_parts = selected_head_parts | (slot_parts[slot] & {25{head_select[slot]}});
    end
  end

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      lookup_valid <= 1'b0;
      lookup_active <= 1'b0;
    end else begin
      lookup_valid <= slot_valid;
      lookup_active <= slot_valid & |slot_select;
    end
    lookup_client <= slot_client;
    lookup_generation <= |(slot_select & generation);
    lookup_current_parts <= selected_current_parts;
    lookup_head_parts <= selected_head_parts;
    lookup_current_wrapped <= |(slot_select & current_wrapped);
    lookup_head_wrapped <= |(head_select & slot_now_wrapped);
    lookup_delay <= selected_delay;
  end

  // Compare both ages with the delay
  assign lookup_current_age = joined_age(lookup_current_parts);
  assign lookup_head_age = joined_age(lookup_head_parts);
  assign lookup_current_span = {lookup_current_wrapped, lookup_current_age};
  assign lookup_head_span = {lookup_head_wrapped, lookup_head_age};

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      compare_valid <= 1'b0;
      compare_active <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
      compare_active <= lookup_active;
    end
    compare_client <= lookup_client;
    for (int client = 0; client < CLIENTS; client++) begin
      compare_select[client] <= lookup_client == 4'(client);
    end
    compare_generation <= lookup_generation;
    compare_current_due <= lookup_current_span >= 17'(lookup_delay);
    compare_current_early <= 18'(lookup_current_span) + 18'd2 < 18'(lookup_delay);
    compare_current_late <= 18'(lookup_current_span) > 18'(lookup_delay) + 18'd2;
    compare_head_due <= lookup_head_span >= 17'(lookup_delay);
    compare_head_early <= 18'(lookup_head_span) + 18'd2 < 18'(lookup_delay);
    compare_head_late <= 18'(lookup_head_span) > 18'(lookup_delay) + 18'd2;
  end

  // Select the head cell's timestamp of the decided client
  always_comb begin
    decide_head_slot = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      decide_head_slot = decide_head_slot | (head_slot[client] & {SLOT_BITS{compare_select[client]}});
    end
  end

  assign decide_head_timestamp = slot_timestamp[16*decide_head_slot +: 16];
  assign decide_head_upper = slot_now_upper[decide_head_slot];
  assign decide_head_wrapped = slot_now_wrapped[decide_head_slot];

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
      out_client <= '0;
      out_stream <= 1'b0;
      out_error <= 1'b0;
      out_select <= '0;
      slot_event_client <= '0;
      tx_block_event <= 1'b0;
      idle_inserted_event <= 1'b0;
      idle_deleted_event <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      out_valid <= compare_valid;
      out_client <= compare_valid ? compare_client : 4'd0;
      out_stream <= |client_played;
      out_error <= |client_error;
      for (int client = 0; client < CLIENTS; client++) begin
        out_select[POSITIONS*client +: POSITIONS] <= client_select_mask[client];
      end
      slot_event_client <= compare_client;
      tx_block_event <= |client_played;
      idle_inserted_event <= |client_idle_inserted;
      idle_deleted_event <= |client_skipped;
      underrun_event <= |client_error;
    end
  end

  // Fetch the played word
  always_comb begin
    fetched_word = 64'd0;
    fetched_control = 1'b0;
    for (int client = 0; client < CLIENTS; client++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        if (out_select[POSITIONS*client + position]) begin
          fetched_word = fetched_word | cell_word[client][position];
          fetched_control = fetched_control | word_control[client][position];
        end
      end
    end
  end

  // Drive the client pins from flops
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      tx_valid <= 1'b0;
      tx_client <= '0;
      tx_header <= HEADER_CONTROL;
      tx_data <= IDLE_BLOCK;
    end else begin
      tx_valid <= out_valid;
      tx_client <= out_client;
      if (out_stream) begin
        tx_header <= fetched_control ? HEADER_CONTROL : HEADER_DATA;
        tx_data <= fetched_word;
      end else begin
        tx_header <= HEADER_CONTROL;
        tx_data <= out_error ? ERROR_BLOCK : IDLE_BLOCK;
      end
    end
  end

  // Find each client's first position that its head cell can fill. A
  // position stays pending from its pick to its copy, so that the next head
  // cannot take it meanwhile.
  //
  // The positions that a head can fill always form one run, from its next
  // word up to the current cell's pointer, because words are picked in order
  // and played in order. A run of one position that is idle or has an idle
  // word after it waits for the next played block, so that the two are
  // filled as a pair. The word waited for is needed a whole cell later.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      fillable[client] = ~word_valid[client] & ~word_pending[client] & ~word_copied[client] & {POSITIONS{head_present[client]}};
      fill_first[client] = lowest_position(fillable[client]);
      fill_wait[client] = |(fillable[client] & ~(fillable[client] >> 1) & ~(fillable[client] << 1)
        & (head_idle[client] | (head_idle[client] >> 1)) & ~(POSITIONS'(1) << (POSITIONS - 1)));
      fill_wanted[client] = |fillable[client] & ~fill_wait[client];
    end
  end

  // Fill every idle position together with a neighbour, without a read of
  // its own. An idle first position goes with the word after it, and a word
  // followed by an idle position goes with that one, so the read serves the
  // other position of the pair. Every cell with an idle word then takes at
  // least one pair, and a client that deletes one idle block a cell needs no
  // more refill cycles than it plays slots. An idle block that is filled
  // alone, which only the last position can be, also skips the read.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      fill_pair[client] = |(fill_first[client] & (head_idle[client] | (head_idle[client] >> 1)) & (fillable[client] >> 1));
      fill_back[client] = fill_pair[client] & ~|(fill_first[client] & head_idle[client]);
      fill_alone[client] = |(fill_first[client] & head_idle[client]) & ~fill_pair[client];
      fill_picks[client] = fill_first[client] | (fill_pair[client] ? fill_first[client] << 1 : '0);
    end
  end

  // Find the heads whose last words are picked now. A pair finishes the
  // head when its two positions are all that is left, which is found
  // without the lowest position to keep the path to the resident queues
  // short.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      pair_finishing[client] = 1'b0;
      for (int position = 0; position < POSITIONS - 1; position++) begin
        pair_finishing[client] = pair_finishing[client]
          | (word_copied[client] == ~(POSITIONS'(3) << position)
             && fillable[client][position]
             && fillable[client][position + 1]
             && (head_idle[client][position] || head_idle[client][position + 1]));
      end
      head_finishing[client] = &(word_copied[client] | fill_first[client]) | pair_finishing[client];
    end
  end

  // Serve first the client whose first free position is needed soonest.
  // That time is the words ahead of the position, the ones in place and the
  // ones picked, times the client's slot spacing. The spacing is the share
  // window over the client's slot count, or the gap before its last slot
  // where that is shorter, so that a run of slots is served as fast as it
  // plays. The product is taken as a sum of logarithms.
  // A client served takes more words ahead, so number order on a tie starves
  // nobody.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      fill_ahead[client] = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        fill_ahead[client] = fill_ahead[client] + 4'(word_valid[client][position] | word_pending[client][position]);
      end
      fill_need[client] = fill_ahead[client] == 4'd0 ? 6'd0
        : 6'd1 + binary_log({5'd0, fill_ahead[client]}) + spacing_log[client];
    end
  end

  // Order each pair of clients by their times in steps of half a binary
  // order, the lower number first on a tie
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      for (int other = 0; other < CLIENTS; other++) begin
        if (other < client) begin
          served_before[client][other] = fill_need[other][5:1] <= fill_need[client][5:1];
        end else if (other > client) begin
          served_before[client][other] = fill_need[other][5:1] < fill_need[client][5:1];
        end else begin
          served_before[client][other] = 1'b0;
        end
      end
      grant[client] = fill_wanted[client] & ~|(fill_wanted & served_before[client]);
    end
  end

  always_comb begin
    grant_client = '0;
    grant_position = '0;
    grant_slot = '0;
    grant_pair = 1'b0;
    grant_back = 1'b0;
    grant_alone = 1'b0;
    for (int client = 0; client < CLIENTS; client++) begin
      if (grant[client]) begin
        grant_client = grant_client | CLIENT_BITS'(client);
        grant_slot = grant_slot | head_slot[client];
        grant_pair = grant_pair | (fill_pair[client] & ~fill_back[client]);
        grant_back = grant_back | fill_back[client];
        grant_alone = grant_alone | fill_alone[client];
        for (int position = 0; position < POSITIONS; position++) begin
          if (fill_first[client][position]) begin
            grant_position = grant_position | 3'(fill_pair[client] & ~fill_back[client] ? position + 1 : position);
          end
        end
      end
    end
  end

  // Read the word, then hold it for one cycle before the copy. A pair reads
  // the position that is not the idle one.
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      read_valid <= 1'b0;
      read_enable <= 1'b0;
      load_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      read_valid <= |grant;
      read_enable <= |grant & ~grant_alone;
      load_valid <= read_valid;
      fill_valid <= load_valid;
    end
    read_client <= grant_client;
    read_slot <= grant_slot;
    read_index <= grant_position;
    read_last <= |(grant & head_finishing);
    read_pair <= grant_pair;
    read_back <= grant_back;
    read_alone <= grant_alone;
    load_client <= read_client;
    load_slot <= read_slot;
    load_position <= read_index;
    load_last <= read_last;
    load_pair <= read_pair;
    load_back <= read_back;
    load_alone <= read_alone;
    load_control <= slot_control[8*read_slot + 32'(read_index)];
    load_term <= slot_term[16*read_slot +: 16];
    fill_client <= load_client;
    fill_slot <= load_slot;
    fill_position <= load_position;
    fill_last <= load_last;
    fill_paired <= load_pair;
    fill_backward <= load_back;
    fill_control <= load_control;
    fill_term <= load_term;
    fill_data <= load_alone ? IDLE_BLOCK : read_data;
  end

  assign fill_lower = fill_paired ? POSITIONS'(1) << (fill_position - 3'd1) : '0;
  assign fill_upper = fill_backward ? POSITIONS'(1) << (fill_position + 3'd1) : '0;

  // Classify the word for the playout rules
  assign fill_idle = fill_control && fill_data == IDLE_BLOCK;
  assign fill_start = fill_control && (fill_data[7:0] == 8'h78
    || fill_data[7:0] == 8'h33
    || fill_data[7:0] == 8'h66);
  assign fill_end = fill_control && (fill_data[7:0] == 8'h87
    || fill_data[7:0] == 8'h99
    || fill_data[7:0] == 8'hAA
    || fill_data[7:0] == 8'hB4
    || fill_data[7:0] == 8'hCC
    || fill_data[7:0] == 8'hD2
    || fill_data[7:0] == 8'hE1
    || fill_data[7:0] == 8'hFF);

  // Free the slot with the copy of its last word
  assign release_slots = (fill_valid && fill_last) ? EGRESS_SLOTS'(1) << fill_slot : '0;

  // Run the CRC over the words as they are copied, which is in word order.
  // The CRC is linear, so the shares of the word's two halves are taken one
  // cycle ahead and the client's state is only shifted and added to them.
  // The state is fetched a cycle ahead too, and the result just written
  // replaces it when the same client copied a word in the cycle before.
  // An idle block filled with the word after it is taken into the state
  // first, and one filled with the word in front of it last.
  always_comb begin
    if (crc_pair_first) begin
      crc_next = CRC_IDLE_FIRST;
    end else if (crc_back_first) begin
      crc_next = CRC_IDLE_AFTER_FIRST;
    end else if (crc_first) begin
      crc_next = CRC_FIRST;
    end else if (crc_pair) begin
      crc_next = crc_double_shift(crc_bypass ? crc_result : crc_base) ^ CRC_IDLE_SHARE;
    end else if (crc_back) begin
      crc_next = crc_double_shift(crc_bypass ? crc_result : crc_base) ^ CRC_IDLE_LAST;
    end else begin
      crc_next = crc_shift(crc_bypass ? crc_result : crc_base);
    end
    crc_next = crc_next ^ crc_upper_term ^ crc_lower_term;
  end

  // Fetch the CRC state of the client being filled. It is selected by AND
  // and OR, so that a client number of CLIENTS or above reads zero and not
  // an entry that does not exist.
  always_comb begin
    fill_crc = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      fill_crc = fill_crc | (cell_crc[client] & {16{fill_client == CLIENT_BITS'(client)}});
    end
  end

  // Add the header term once the last word is in and count a mismatch
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      crc_valid <= 1'b0;
      crc_last <= 1'b0;
      check_valid <= 1'b0;
      cell_event <= 1'b0;
      cell_event_client <= '0;
      crc_error_event <= 1'b0;
      crc_error_client <= '0;
    end else begin
      crc_valid <= fill_valid;
      crc_last <= fill_valid && fill_last;
      check_valid <= crc_last;
      cell_event <= arrival_valid && !arrival_empty;
      cell_event_client <= arrival_client;
      crc_error_event <= check_valid && (header_shift(crc_result) != check_term);
      crc_error_client <= 4'(check_client);
    end
    crc_client <= fill_client;
    crc_base <= fill_crc;
    crc_bypass <= crc_valid && crc_client == fill_client;
    crc_result <= crc_next;
    last_term <= fill_term;
    crc_first <= fill_position == 3'd0;
    crc_pair <= fill_paired;
    crc_pair_first <= fill_paired && fill_position == 3'd1;
    crc_back <= fill_backward;
    crc_back_first <= fill_backward && fill_position == 3'd0;
    crc_upper_term <= word_share({fill_data[63:32], 32'd0}, fill_backward);
    crc_lower_term <= word_share({32'd0, fill_data[31:0]}, fill_backward);
    check_client <= crc_client;
    check_term <= last_term;
  end

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client

    logic [63:0]          word_state [POSITIONS];
    logic [POSITIONS-1:0] valid_state;
    logic [POSITIONS-1:0] copied_state;
    logic [POSITIONS-1:0] pending_state;
    logic [POSITIONS-1:0] control_state;
    logic [POSITIONS-1:0] idle_state;
    logic [POSITIONS-1:0] start_state;
    logic [POSITIONS-1:0] end_state;
    logic [15:0]          crc_state;
    logic [2:0]           pointer_state;
    logic [15:0]          timestamp_state;
    logic                 upper_state;
    logic                 wrapped_state;
    logic                 current_upper;
    logic                 current_state;
    logic                 generation_state;
    logic                 released_state;
    logic                 frame_state;
    logic                 owe_insert_state;
    logic                 owe_delete_state;
    logic                 evaluated_state;
    logic                 late_state;
    logic [SLOT_BITS-1:0] resident_state [4];
    logic [SLOT_BITS-1:0] resident_next [4];
    logic [POSITIONS-1:0] marks_state;
    logic                 marks_ready;
    logic [2:0]           resident_count;
    logic                 finishing_state;
    logic [1:0]           requested;
    logic [5:0]           blocks_left;
    logic [1:0]           consumed;
    logic [7:0]           poll_lower;
    logic [7:0]           poll_upper;
    logic                 lower_zero;
    logic                 upper_zero;
    logic                 toggle_state;
    logic                 request_recent;
    logic                 priority_state;
    logic                 refill_state;
    logic                 empty_state;
    logic                 settled_state;
    logic                 in_time_state;
    logic                 on_time_state;
    logic [16:0]          current_span;
    logic                 boundary_skip;
    logic                 empty_next;

    logic [2:0]           following;
    logic [POSITIONS-1:0] pointer_mask;
    logic [POSITIONS-1:0] following_mask;
    logic                 block_present;
    logic                 cell_present;
    logic                 following_present;
    logic                 block_idle;
    logic                 fresh;
    logic                 due;
    logic                 early;
    logic                 late;
    logic                 hold;
    logic                 underrun;
    logic                 counted;
    logic                 evaluation;
    logic                 want_insert;
    logic                 want_delete;
    logic                 play;
    logic                 insert;
    logic                 skip;
    logic                 next_released;
    logic                 played_start;
    logic                 played_end;
    logic                 next_in_frame;
    logic [3:0]           advanced;
    logic                 wrap;
    logic [2:0]           next_pointer;
    logic [1:0]           played_count;
    logic [POSITIONS-1:0] played_mask;
    logic [POSITIONS-1:0] select_mask;

    logic                 decided;
    logic                 played;
    logic                 wrapped;
    logic                 picked;
    logic                 filled;
    logic                 summed;
    logic                 popped;
    logic                 answered;
    logic                 pushed;
    logic                 emptied;
    logic                 freed;
    logic [POSITIONS-1:0] pick_mask;
    logic [POSITIONS-1:0] fill_mask;
    logic [POSITIONS-1:0] clear_mask;
    logic [2:0]           outstanding;
    logic                 has_cell;
    logic                 lead_reached;
    logic [8:0]           lead_blocks;
    logic                 poll_due;
    logic                 request_ready;
    logic                 request_now;
    logic [2:0]           push_at;
    logic                 announced;
    logic [6:0]           slot_count;
    logic [6:0]           rate_state;
    logic [5:0]           rate_log;
    logic [5:0]           gap_log;
    logic [2:0]           gap_count;
    logic [2:0]           gap_state;
    logic                 close_slots;
    logic [2:0]           share_state;
    logic [2:0]           share_now;
    logic [2:0]           held;

    // Export the state to the shared logic
    for (genvar position = 0; position < POSITIONS; position++) begin : g_export
      assign cell_word[client][position] = word_state[position];
    end

    assign word_valid[client] = valid_state;
    assign word_copied[client] = copied_state;
    assign word_pending[client] = pending_state;
    assign word_control[client] = control_state;
    assign cell_crc[client] = crc_state;
    assign current_timestamp[client] = timestamp_state;
    assign head_slot[client] = resident_state[0];
    assign head_idle[client] = marks_ready ? marks_state : '0;
    assign head_present[client] = resident_count != 3'd0;
    assign generation[client] = generation_state;
    assign current_wrapped[client] = wrapped_state;
    assign current_upper = upper_age(current_parts[client]);
    assign request_toggle[client] = toggle_state;
    assign close_slots = gap_state <= 3'd1;
    assign rate_log = rate_state == '0 ? 6'd0 : binary_log({2'd0, rate_state});
    assign gap_log = 6'd12 + binary_log(9'(gap_state) + 9'd1);
    assign spacing_log[client] = gap_state != 3'd7 && gap_log < 6'd36 - rate_log ? gap_log : 6'd36 - rate_log;
    assign priority_level[client] = priority_state;

    // Decide the slot from this client's own state. Every client decides in
    // parallel and only the one in the slot takes effect, which keeps the
    // client mux out of the decision.
    assign following = pointer_state + 3'd1;
    assign pointer_mask = POSITIONS'(1) << pointer_state;
    assign following_mask = POSITIONS'(1) << following;
    assign block_present = |(valid_state & pointer_mask);
    assign cell_present = &(valid_state | (pointer_mask - POSITIONS'(1)));
    assign following_present = |(valid_state & following_mask);
    assign block_idle = |(idle_state & pointer_mask);

    // Use the head cell's ages when the current cell changed after the
    // lookup. Until its first word is copied that cell has no block to play,
    // so ages taken before it arrived are never used.
    assign fresh = generation_state != compare_generation;
    assign due = fresh ? compare_head_due : compare_current_due;
    assign early = fresh ? compare_head_early : compare_current_early;
    assign late = fresh ? compare_head_late : compare_current_late;

    // Apply the playout rules. A held client plays idle blocks and counts
    // none. A client whose share is above two and that has a cell in play, or
    // whose last two slots were at most two port cycles apart, is released
    // only with the rest of its current cell in place, because the refill
    // fills no faster than such a client plays and could not catch up later.
    // Any other client is released with its next block, and the refill order
    // brings the rest of its cell in time. A cell that
    // is in place only once it is late also waits until the client's
    // requests are answered and it asks for no more, or an answer came back
    // empty. Released at once after a reset, a full-rate client with a
    // backlog underran while its share was still rising.
    assign hold = ~released_state & ~(block_present & due & (cell_present | ~refill_state & ~close_slots) & (~late | settled_state | on_time_state));
    assign underrun = released_state & ~block_present;

    // A disabled client plays out its cells and then idle blocks, and its
    // underrun counts nothing
    assign counted = tx_enable[client] | ~underrun;

    // Compare the age once a cell, at its first block. The later blocks of a
    // slow client's cell arrived long after its timestamp, so their ages
    // would call for deletions that the stream does not need.
    assign evaluation = ~hold & block_present & ~evaluated_state & (pointer_state == 3'd0);
    assign want_insert = evaluation ? early : owe_insert_state;
    assign want_delete = evaluation ? late : owe_delete_state;
    assign play = ~hold & block_present & (frame_state | ~want_insert);
    assign insert = ~hold & ~play;
    assign next_released = play | (released_state & block_present);

    // Delete only with the block after the idle block in place, because the
    // slot plays that block instead. Blocks further on are not waited for.
    // The refill reads one word a cycle, so a client that plays in every
    // cycle never has them, and late in a cell they belong to the next cell.
    assign skip = play & ~frame_state & want_delete & block_idle & following_present;

    // A deletion at block 7 plays the next cell's first block in the same
    // slot, so the head's comparison is taken there. The next cell becomes
    // current with the wrap and is not compared again.
    assign boundary_skip = skip & (pointer_state == 3'd7);

    // Track frames over the block that is played
    assign played_start = skip ? |(start_state & following_mask) : |(start_state & pointer_mask);
    assign played_end = skip ? |(end_state & following_mask) : |(end_state & pointer_mask);
    assign next_in_frame = played_start | (frame_state & ~played_end);

    // Advance past the played block, and past the deleted idle block
    assign advanced = {1'b0, pointer_state} + (skip ? 4'd2 : 4'd1);
    assign wrap = advanced[3];
    assign next_pointer = advanced[2:0];
    assign played_count = skip ? 2'd2 : 2'd1;
    assign played_mask = skip ? pointer_mask | following_mask : pointer_mask;
    assign select_mask = skip ? following_mask : pointer_mask;

    // Events for this client
    assign decided = compare_active && compare_select[client];
    assign played = decided && play;
    assign wrapped = played && wrap;
    assign client_played[client] = played;
    assign client_idle_inserted[client] = decided && insert && !frame_state && counted;
    assign client_skipped[client] = decided && skip;
    assign client_error[client] = decided && underrun && frame_state && counted;
    assign client_select_mask[client] = played ? select_mask : '0;
    assign picked = grant[client];
    assign filled = fill_valid && fill_client == CLIENT_BITS'(client);
    assign summed = crc_valid && crc_client == CLIENT_BITS'(client);
    assign popped = picked && head_finishing[client];
    assign answered = arrival_valid && arrival_client == 4'(client);
    assign pushed = answered && !arrival_empty;
    assign emptied = answered && arrival_empty;
    assign freed = fill_valid && fill_last && fill_client == CLIENT_BITS'(client);
    assign pick_mask = picked ? fill_picks[client] : '0;
    assign fill_mask = filled ? (POSITIONS'(1) << fill_position) | fill_lower | fill_upper : '0;
    assign clear_mask = played ? played_mask : '0;

    // Ask for a cell by lead, or by poll while the client has none. Played
    // blocks leave the count one cycle late, which only delays a request by
    // as much. The poll timer restarts when it runs out even if the request
    // has to wait, which happens only with three cells outstanding or a
    // request just made. It rests at zero while the client is disabled, so
    // that the first poll comes at once and with the poll setting of then.
    // The head cell stops counting once its copy into the current register
    // has begun, because its blocks then stand in for the current cell's.
    // A 50G client at the full port rate underran with it counted. A head
    // whose last word is picked but not yet copied still holds its egress
    // slot, and is then the one cell that does not count.
    assign outstanding = 3'(requested) + resident_count - 3'(|copied_state & ~finishing_state);
    assign has_cell = blocks_left > {1'b0, requested, 3'b000};
    // A late client deletes one idle block a cell, so its cells play in one
    // slot less than they hold blocks. Its lead counts one block more for
    // each cell ahead, so that the lead still covers the round trip in slots.
    // The sum has a ninth bit, because a lead of 255 plus one would wrap.
    assign lead_blocks = 9'(client_lead[8*client +: 8])
      + (late_state ? 9'(requested) + 9'(resident_count) + 9'(owe_delete_state) : 9'd0);
    assign lead_reached = 9'(blocks_left) <= lead_blocks;
    assign poll_due = lower_zero & upper_zero;
    assign request_ready = tx_enable[client]
      && !request_recent
      && outstanding < 3'd3
      && held < share_state
      && (has_cell ? lead_reached : poll_due);

    // Take a slot beyond the second from the pool
    assign pool_want[client] = request_ready && held >= 3'd2;
    assign request_now = request_ready && (held < 3'd2 || pool_grant[client]);

    // Hold fewer egress slots than the client's share before a request. A
    // slot is held from the request until its release, at the answer when
    // it is empty and with the copy of the last word otherwise. The share
    // is 2 plus SHARE_POOL times the slots counted over the window length,
    // at most 4, and the two thresholds replace the product. The count is
    // that of the last whole window or the larger one of the window in
    // progress, so the share follows a faster calendar at once.
    assign held = 3'(requested) + resident_count + 3'(finishing_state);
    assign pool_held[client] = held > 3'd2 ? 2'(held - 3'd2) : 2'd0;
    assign announced = slot_valid && slot_select[client];
    assign share_now = 3'd2 + 3'(slot_count >= 7'(SHARE_THREE)) + 3'(slot_count >= 7'(SHARE_FOUR));

    always_ff @(posedge port_clk) begin
      if (port_reset) begin
        slot_count <= '0;
        share_state <= 3'd2;
      end else if (window_turn) begin
        slot_count <= 7'(announced);
        share_state <= share_now;
      end else begin
        slot_count <= slot_count + 7'(announced);
        if (share_now > share_state) begin
          share_state <= share_now;
        end
      end
    end

    // Keep the slot count of the refill order by the window rule of the
    // share, and the gap before the client's last slot, less one, up to seven
    always_ff @(posedge port_clk) begin
      if (port_reset) begin
        rate_state <= '0;
        gap_count <= '0;
        gap_state <= 3'd7;
      end else begin
        if (window_turn || slot_count > rate_state) begin
          rate_state <= slot_count;
        end
        if (announced) begin
          gap_count <= '0;
          gap_state <= gap_count;
        end else if (gap_count != 3'd7) begin
          gap_count <= gap_count + 3'd1;
        end
      end
    end

    // Raise the priority of a fast client with a cell in play. The request
    // priority drops after an empty answer until a cell comes, because a
    // fast client that holds every cell of its queue asks again at once, and
    // at the priority level such clients would take every calendar slot.
    // The request priority crosses to the core clock, so it comes straight
    // from its own register.
    assign empty_next = emptied || (empty_state && !pushed);

    always_ff @(posedge port_clk) begin
      if (port_reset) begin
        refill_state <= 1'b0;
        priority_state <= 1'b0;
        empty_state <= 1'b0;
      end else begin
        refill_state <= share_state > 3'd2 && (current_state || head_present[client]);
        priority_state <= share_state > 3'd2 && (current_state || head_present[client]) && !empty_next;
        empty_state <= empty_next;
      end
    end

    // Note when the requests have settled for a late start
    always_ff @(posedge port_clk) begin
      if (port_reset) begin
        settled_state <= 1'b0;
      end else begin
        settled_state <= empty_state || (requested == 2'd0 && !request_ready);
      end
    end

    // Note a held cell that is in place before it is late. The age is
    // compared in every cycle, not only in the client's slots, because slots
    // can lie more than two ticks apart.
    assign current_span = {wrapped_state, joined_age(current_parts[client])};

    always_ff @(posedge port_clk) begin
      if (port_reset) begin
        in_time_state <= 1'b0;
        on_time_state <= 1'b0;
      end else begin
        in_time_state <= 18'(current_span) <= 18'(client_delay[16*client +: 16]) + 18'd2;
        on_time_state <= ~released_state & (on_time_state | (block_present & (cell_present | ~refill_state & ~close_slots) & in_time_state));
      end
    end

    // Queue the resident cells in arrival order. The head leaves the queue
    // when its last word is picked, and its slot is released once that word
    // is copied.
    always_comb begin
      resident_next = resident_state;
      if (popped) begin
        resident_next[0] = resident_state[1];
        resident_next[1] = resident_state[2];
        resident_next[2] = resident_state[3];
      end
      push_at = resident_count - 3'(popped);
      if (pushed) begin
        resident_next[push_at[1:0]] = arrival_slot;
      end
    end

    // Current-cell words and their classes
    always_ff @(posedge port_clk) begin
      for (int position = 0; position < POSITIONS; position++) begin
        if (filled && (fill_lower[position] || fill_upper[position])) begin
          word_state[position] <= IDLE_BLOCK;
          control_state[position] <= 1'b1;
          idle_state[position] <= 1'b1;
          start_state[position] <= 1'b0;
          end_state[position] <= 1'b0;
        end else if (fill_mask[position]) begin
          word_state[position] <= fill_data;
          control_state[position] <= fill_control;
          idle_state[position] <= fill_idle;
          start_state[position] <= fill_start;
          end_state[position] <= fill_end;
        end
      end
      if (summed) begin
        crc_state <= crc_next;
      end
      resident_state <= resident_next;
    end

    // Take the idle marks of the head from its slot entry. The marks lag the
    // head by a cycle, so a new head is filled without them in its first
    // cycle, which keeps the slot mux off the path to the resident queue.
    // The entry is read only while the slot holds a resident cell, because
    // the core side may be writing a free slot.
    always_ff @(posedge port_clk) begin
      if (head_present[client]) begin
        marks_state <= slot_idle[8*resident_state[0] +: 8];
      end
      if (port_reset) begin
        marks_ready <= 1'b0;
      end else begin
        marks_ready <= !popped && !(pushed && resident_count == 3'd0);
      end
    end

    always_ff @(posedge port_clk) begin
      if (port_reset) begin
        valid_state <= '0;
        copied_state <= '0;
        pending_state <= '0;
        pointer_state <= '0;
        timestamp_state <= '0;
        upper_state <= 1'b0;
        wrapped_state <= 1'b0;
        current_state <= 1'b0;
        generation_state <= 1'b0;
        released_state <= 1'b0;
        frame_state <= 1'b0;
        owe_insert_state <= 1'b0;
        owe_delete_state <= 1'b0;
        evaluated_state <= 1'b0;
        late_state <= 1'b0;
        resident_count <= '0;
        finishing_state <= 1'b0;
        requested <= '0;
        blocks_left <= '0;
        consumed <= '0;
        poll_lower <= '0;
        poll_upper <= '0;
        lower_zero <= 1'b1;
        upper_zero <= 1'b1;
        toggle_state <= 1'b0;
        request_recent <= 1'b0;
      end else begin
        valid_state <= (valid_state & ~clear_mask) | fill_mask;
        pending_state <= (pending_state | pick_mask) & ~fill_mask;
        if (popped) begin
          copied_state <= '0;
        end else begin
          copied_state <= copied_state | pick_mask;
        end

        // Play
        if (decided) begin
          released_state <= next_released;
        end
        if (played) begin
          pointer_state <= next_pointer;
          frame_state <= next_in_frame;
        end

        // Owed corrections, dropped when the client is held again
        if (decided && next_released && boundary_skip) begin
          owe_insert_state <= compare_head_early;
          owe_delete_state <= compare_head_late;
        end else if (decided && next_released) begin
          owe_insert_state <= want_insert & ~(insert & ~frame_state);
          owe_delete_state <= want_delete & ~skip;
        end else if (decided) begin
          owe_insert_state <= 1'b0;
          owe_delete_state <= 1'b0;
        end
        if (wrapped) begin
          evaluated_state <= boundary_skip;
        end else if (decided && evaluation) begin
          evaluated_state <= 1'b1;
        end
        if (decided && boundary_skip) begin
          late_state <= compare_head_late;
        end else if (decided && evaluation) begin
          late_state <= late;
        end

        // Take the next cell as current when the pointer wraps or a cell
        // arrives for a client without one. Its wrap mark comes with it.
        upper_state <= current_upper;
        wrapped_state <= wrapped_state | (upper_state & ~current_upper);
        if (wrapped) begin
          if (head_present[client]) begin
            timestamp_state <= decide_head_timestamp;
            upper_state <= decide_head_upper;
            wrapped_state <= decide_head_wrapped;
            current_state <= 1'b1;
            generation_state <= ~generation_state;
          end else if (pushed) begin
            timestamp_state <= arrival_timestamp;
            upper_state <= |(arrival_mask & slot_now_upper);
            wrapped_state <= |(arrival_mask & slot_upper & ~slot_now_upper);
            current_state <= 1'b1;
            generation_state <= ~generation_state;
          end else begin
            current_state <= 1'b0;
          end
        end else if (pushed && !current_state) begin
          timestamp_state <= arrival_timestamp;
          upper_state <= |(arrival_mask & slot_now_upper);
          wrapped_state <= |(arrival_mask & slot_upper & ~slot_now_upper);
          current_state <= 1'b1;
          generation_state <= ~generation_state;
        end

        // Request. One toggle at most every other port cycle, so that the
        // core clock samples every change.
        resident_count <= resident_count + 3'(pushed) - 3'(popped);
        if (popped) begin
          finishing_state <= 1'b1;
        end else if (freed) begin
          finishing_state <= 1'b0;
        end
        requested <= requested + 2'(request_now) - 2'(answered);
        consumed <= played ? played_count : 2'd0;
        blocks_left <= blocks_left
          + (request_now ? 6'd8 : 6'd0)
          - (emptied ? 6'd8 : 6'd0)
          - 6'(consumed);
        if (!tx_enable[client]) begin
          poll_lower <= '0;
          poll_upper <= '0;
          lower_zero <= 1'b1;
          upper_zero <= 1'b1;
        end else if (poll_due && !has_cell) begin
          poll_lower <= client_poll[16*client +: 8];
          poll_upper <= client_poll[16*client + 8 +: 8];
          lower_zero <= client_poll[16*client +: 8] == 8'd0;
          upper_zero <= client_poll[16*client + 8 +: 8] == 8'd0;
        end else if (!poll_due) begin
          poll_lower <= poll_lower - 8'd1;
          lower_zero <= poll_lower == 8'd1;
          if (lower_zero) begin
            poll_upper <= poll_upper - 8'd1;
            upper_zero <= poll_upper == 8'd1;
          end
        end
        toggle_state <= toggle_state ^ request_now;
        request_recent <= request_now;
      end
    end

  end

endmodule
