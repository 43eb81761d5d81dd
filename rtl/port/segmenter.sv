// Ingress segmenter

module segmenter
  import fallback_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rx_valid,
  input  logic [3:0]           rx_client,
  input  logic [1:0]           rx_header,
  input  logic [63:0]          rx_data,
  input  logic [15:0]          time_now,
  input  logic [CLIENTS-1:0]   rx_enable,
  input  logic [CLIENTS*8-1:0] client_queue,
  input  logic                 fifo_ready,
  input  logic [2:0]           fifo_slot,
  output logic                 fifo_reserve,
  output logic                 fifo_write_enable,
  output logic [5:0]           fifo_write_address,
  output logic [63:0]          fifo_write_data,
  output logic                 fifo_commit,
  output logic [63:0]          fifo_header,
  output logic                 rx_block_valid,
  output logic [3:0]           rx_block_client,
  output logic                 rx_cell_valid,
  output logic [3:0]           rx_cell_client,
  output logic                 rx_drop
);

  localparam int UNITS = 64;
  localparam int QUEUE_DEPTH = 16;
  localparam logic [15:0] CRC_FIRST = crc16_word(CRC_INIT, 64'h0);

  // CRC masks. The bit-serial functions of the package map to long XOR
  // chains, so each CRC bit is built as one XOR tree over the inputs in its
  // mask instead.
  function automatic logic [16*64-1:0] word_masks();
    logic [15:0] image;
    word_masks = '0;
    for (int source = 0; source < 64; source++) begin
      image = crc16_word(16'h0000, 64'(1) << source);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        word_masks[64*bit_index + source] = image[bit_index];
      end
    end
  endfunction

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

  localparam logic [16*64-1:0] WORD_MASKS = word_masks();
  localparam logic [16*48-1:0] HEADER_MASKS = header_masks();
  localparam logic [16*16-1:0] WORD_SHIFT_MASKS = shift_masks(1'b0);
  localparam logic [16*16-1:0] HEADER_SHIFT_MASKS = shift_masks(1'b1);

  // Share of a word in the CRC, from a CRC of zero
  function automatic logic [15:0] word_share(input logic [63:0] word);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      word_share[bit_index] = ^(word & WORD_MASKS[64*bit_index +: 64]);
    end
  endfunction

  // CRC over the header fields, as the shifted CRC plus the fields' share
  function automatic logic [15:0] header_crc_of(input logic [15:0] crc, input logic [47:0] fields);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      header_crc_of[bit_index] = ^(crc & HEADER_SHIFT_MASKS[16*bit_index +: 16])
        ^ ^(fields & HEADER_MASKS[48*bit_index +: 48]);
    end
  endfunction

  // Shift a CRC over a zero word
  function automatic logic [15:0] crc_shift(input logic [15:0] crc);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      crc_shift[bit_index] = ^(crc & WORD_SHIFT_MASKS[16*bit_index +: 16]);
    end
  endfunction

  function automatic logic [7:0] lowest_set(input logic [7:0] value);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | value[i-1];
    end
    return value & ~below;
  endfunction

  function automatic logic [2:0] set_index(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | (3'(i) & {3{one_hot[i]}});
    end
    return index;
  endfunction

  // Client pins
  logic                pin_valid;
  logic [3:0]          pin_client;
  logic [1:0]          pin_header;
  logic [63:0]         pin_data;

  // Decoded block
  logic [CLIENTS-1:0]  pin_select;
  logic                decode_valid;
  logic                decode_accept;
  logic [CLIENTS-1:0]  decode_select;
  logic [3:0]          decode_client;
  logic                decode_control;
  logic [63:0]         decode_data;
  logic [15:0]         decode_crc_high;
  logic [15:0]         decode_crc_low;

  // Client state
  logic [2:0]          block_count [CLIENTS];
  logic [3:0][5:0]     client_units [CLIENTS];
  logic [15:0]         crc_state [CLIENTS];
  logic [15:0]         sequence_number [CLIENTS];
  logic [15:0]         timestamp [CLIENTS];
  logic [6:0]          control_bits [CLIENTS];

  logic [2:0]          selected_count;
  logic [3:0][5:0]     selected_units;
  logic [15:0]         selected_crc;
  logic [15:0]         selected_sequence;
  logic [15:0]         selected_timestamp;
  logic [6:0]          selected_control;
  logic [7:0]          selected_queue;
  logic                needs_unit;
  logic                take;
  logic                consume;
  logic                cell_done;
  logic [CLIENTS-1:0]  client_take;
  logic [5:0]          block_unit;
  logic [15:0]         crc_next;

  // Assembly RAM write
  logic                ram_write_enable;
  logic [6:0]          ram_write_address;
  logic [63:0]         ram_write_data;

  // Unit pool
  logic [UNITS-1:0]    free_map;
  logic [7:0]          group_free;
  logic [7:0]          group_first [8];
  logic [7:0]          first_group;
  logic [2:0]          first_low;
  logic [UNITS-1:0]    first_free;
  logic [5:0]          first_unit;
  logic [UNITS-1:0]    freed_unit;
  logic                spare_valid;
  logic [5:0]          spare_unit;
  logic                refill;

  // Completed cells
  logic [3:0][5:0]     queue_units [QUEUE_DEPTH];
  logic [3:0]          queue_client [QUEUE_DEPTH];
  logic [7:0]          queue_destination [QUEUE_DEPTH];
  logic [15:0]         queue_sequence [QUEUE_DEPTH];
  logic [15:0]         queue_timestamp [QUEUE_DEPTH];
  logic [7:0]          queue_control [QUEUE_DEPTH];
  logic [15:0]         queue_crc [QUEUE_DEPTH];
  logic [4:0]          queue_head;
  logic [4:0]          queue_tail;
  logic [3:0]          head_index;

  // Copy to the ingress FIFO
  logic                copy_start;
  logic [3:0][5:0]     copy_units;
  logic [3:0]          copy_client;
  logic [15:0]         copy_sequence;
  logic [15:0]         copy_timestamp;
  logic [7:0]          copy_control;
  logic [15:0]         copy_crc;
  logic [2:0]          copy_slot;
  logic                read_enable;
  logic [2:0]          read_word;
  logic [2:0]          next_word;
  logic                read_last;
  logic [6:0]          read_address;
  logic [63:0]         ram_read_data;
  logic                fetch_valid;
  logic [2:0]          fetch_word;
  logic [2:0]          fetch_slot;
  logic [7:0]          copy_queue;
  logic [47:0]         header_fields;
  logic [15:0]         header_crc;
  logic [3:0]          commit_client;

  // Register the pins with no reset or other logic in front, because only
  // 35% of the period is left behind them. Decode qualifies the valid.
  always_ff @(posedge clk) begin
    pin_valid <= rx_valid;
    pin_client <= rx_client;
    pin_header <= rx_header;
    pin_data <= rx_data;
  end

  // Decode the client
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      pin_select[c] = pin_valid && pin_client == 4'(c) && rx_enable[c];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_accept <= 1'b0;
      decode_select <= '0;
    end else begin
      decode_valid <= pin_valid;
      decode_accept <= |pin_select;
      decode_select <= pin_select;
    end
  end

  // Split the CRC step. The data part needs no client state, so it is taken
  // here, in two halves to keep the XOR trees shallow, and only the 16-bit
  // feedback is left for the next stage.
  always_ff @(posedge clk) begin
    decode_client <= pin_client;
    decode_control <= pin_header != HEADER_DATA;
    decode_data <= pin_data;
    decode_crc_high <= word_share({pin_data[63:32], 32'h0});
    decode_crc_low <= word_share({32'h0, pin_data[31:0]});
  end

  // Select the state of the decoded client
  always_comb begin
    selected_count = '0;
    selected_units = '0;
    selected_crc = '0;
    selected_sequence = '0;
    selected_timestamp = '0;
    selected_control = '0;
    selected_queue = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      selected_count = selected_count | (block_count[c] & {3{decode_select[c]}});
      selected_units = selected_units | (client_units[c] & {24{decode_select[c]}});
      selected_crc = selected_crc | (crc_state[c] & {16{decode_select[c]}});
      selected_sequence = selected_sequence | (sequence_number[c] & {16{decode_select[c]}});
      selected_timestamp = selected_timestamp | (timestamp[c] & {16{decode_select[c]}});
      selected_control = selected_control | (control_bits[c] & {7{decode_select[c]}});
      selected_queue = selected_queue | (client_queue[8*c +: 8] & {8{decode_select[c]}});
    end
  end

  // Take the block, or drop it when no unit is free
  assign needs_unit = !selected_count[0];
  assign take = decode_accept && (!needs_unit || spare_valid);
  assign consume = decode_accept && needs_unit && spare_valid;
  assign cell_done = take && selected_count == 3'd7;
  assign client_take = decode_select & {CLIENTS{take}};
  assign block_unit = needs_unit ? spare_unit : selected_units[selected_count[2:1]];
  assign crc_next = (selected_count == 3'd0 ? CRC_FIRST : crc_shift(selected_crc)) ^ decode_crc_high ^ decode_crc_low;

  // Update the client state
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (reset) begin
        block_count[c] <= '0;
      end else if (client_take[c]) begin
        block_count[c] <= block_count[c] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (reset) begin
        sequence_number[c] <= '0;
      end else if (client_take[c] && cell_done) begin
        sequence_number[c] <= sequence_number[c] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_take[c] && needs_unit) begin
        client_units[c][selected_count[2:1]] <= spare_unit;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_take[c]) begin
        crc_state[c] <= crc_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_take[c] && selected_count == 3'd0) begin
        timestamp[c] <= time_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_take[c] && !cell_done) begin
        control_bits[c][selected_count] <= decode_control;
      end
    end
  end

  // Count taken and dropped blocks
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_block_valid <= 1'b0;
      rx_block_client <= '0;
      rx_drop <= 1'b0;
    end else begin
      rx_block_valid <= take;
      rx_block_client <= decode_client;
      rx_drop <= decode_valid && !take;
    end
  end

  // Write the block into its unit
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_write_enable <= 1'b0;
    end else begin
      ram_write_enable <= take;
    end
  end

  always_ff @(posedge clk) begin
    ram_write_address <= {block_unit, selected_count[0]};
    ram_write_data <= decode_data;
  end

  regfile_128x64 u_assembly (
    .write_clk     (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ram_read_data)
  );

  // Find the lowest free unit, first within each group of eight units and
  // then among the groups
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |free_map[8*g +: 8];
      group_first[g] = lowest_set(free_map[8*g +: 8]);
    end
  end

  assign first_group = lowest_set(group_free);

  always_comb begin
    first_free = '0;
    first_low = '0;
    for (int g = 0; g < 8; g++) begin
      first_free[8*g +: 8] = group_first[g] & {8{first_group[g]}};
      first_low = first_low | (set_index(group_first[g]) & {3{first_group[g]}});
    end
  end

  assign first_unit = {set_index(first_group), first_low};

  // Free a unit once its second word has been read
  always_comb begin
    freed_unit = '0;
    freed_unit[read_address[6:1]] = read_enable && read_address[0];
  end

  // Keep one free unit ready for the next block that starts a unit
  assign refill = !spare_valid || consume;

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
      spare_unit <= '0;
    end else if (refill) begin
      spare_valid <= |free_map;
      spare_unit <= first_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else if (refill) begin
      free_map <= (free_map & ~first_free) | freed_unit;
    end else begin
      free_map <= free_map | freed_unit;
    end
  end

  // Queue completed cells. At most 16 can wait, because each holds four of
  // the 64 units. The destination is taken with the last block, while the
  // client is still enabled. Software may change it as soon as the client is
  // disabled, and the copy can start many cycles later.
  always_ff @(posedge clk) begin
    if (cell_done) begin
      queue_units[queue_tail[3:0]] <= selected_units;
      queue_client[queue_tail[3:0]] <= decode_client;
      queue_destination[queue_tail[3:0]] <= selected_queue;
      queue_sequence[queue_tail[3:0]] <= selected_sequence;
      queue_timestamp[queue_tail[3:0]] <= selected_timestamp;
      queue_control[queue_tail[3:0]] <= {decode_control, selected_control};
      queue_crc[queue_tail[3:0]] <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_tail <= '0;
    end else if (cell_done) begin
      queue_tail <= queue_tail + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
    end else if (copy_start) begin
      queue_head <= queue_head + 5'd1;
    end
  end

  assign head_index = queue_head[3:0];

  // Start a copy when a cell waits and the FIFO has a slot
  assign read_last = read_word == 3'd7;
  assign copy_start = queue_head != queue_tail && fifo_ready && (!read_enable || read_last);
  assign fifo_reserve = copy_start;

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_units <= queue_units[head_index];
      copy_client <= queue_client[head_index];
      copy_queue <= queue_destination[head_index];
      copy_sequence <= queue_sequence[head_index];
      copy_timestamp <= queue_timestamp[head_index];
      copy_control <= queue_control[head_index];
      copy_crc <= queue_crc[head_index];
      copy_slot <= fifo_slot;
    end
  end

  // Read the cell one word a cycle
  assign next_word = read_word + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_word <= '0;
    end else if (copy_start) begin
      read_enable <= 1'b1;
      read_word <= '0;
    end else if (read_enable) begin
      read_enable <= !read_last;
      read_word <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address <= '0;
    end else if (copy_start) begin
      read_address <= {queue_units[head_index][0], 1'b0};
    end else if (read_enable) begin
      read_address <= {copy_units[next_word[2:1]], next_word[0]};
    end
  end

  // Pass the read data to the FIFO
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_word <= '0;
      fetch_slot <= '0;
      fifo_write_enable <= 1'b0;
      fifo_write_address <= '0;
      fifo_commit <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      fetch_word <= read_word;
      fetch_slot <= copy_slot;
      fifo_write_enable <= fetch_valid;
      fifo_write_address <= {fetch_slot, fetch_word};
      fifo_commit <= fetch_valid && fetch_word == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    fifo_write_data <= ram_read_data;
  end

  // Finish the header CRC a cycle after the copy starts and hold the header
  // from the last read until the commit, when the next copy may have begun
  assign header_fields = {copy_sequence, copy_timestamp, copy_queue, copy_control};

  always_ff @(posedge clk) begin
    header_crc <= header_crc_of(copy_crc, header_fields);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_header <= '0;
      commit_client <= '0;
    end else if (read_enable && read_last) begin
      fifo_header <= {header_fields, header_crc};
      commit_client <= copy_client;
    end
  end

  // Count cells handed to the FIFO
  assign rx_cell_valid = fifo_commit;
  assign rx_cell_client = commit_client;

endmodule
