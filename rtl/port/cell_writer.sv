// Cell writer

module cell_writer (
  input  logic         clk,
  input  logic         reset,
  input  logic         cell_available,
  input  logic [2:0]   read_slot,
  output logic         cell_start,
  output logic         word_read_enable,
  output logic [5:0]   word_read_address,
  input  logic [63:0]  word_read_data,
  input  logic [63:0]  release_header,
  output logic         cell_release,
  output logic         cell_wr_valid,
  output logic [575:0] cell_wr_data,
  input  logic         cell_wr_ready
);

  logic        read_last;
  logic        land_valid;
  logic [2:0]  land_word;
  logic        land_last;
  logic [63:0] buffer_words [8];
  logic [63:0] buffer_header;
  logic        buffer_full;
  logic        buffer_clear;
  logic        transfer;

  // Start the next cell once the load buffer is sure to be free when its first
  // word lands. With the output empty, the cell in the buffer moves out at the
  // edge where that word lands.
  assign read_last = word_read_address[2:0] == 3'd7;
  assign buffer_clear = !word_read_enable && !land_valid && !buffer_full;
  assign cell_start = cell_available && (!word_read_enable || read_last) && (!cell_wr_valid || buffer_clear);

  // Read the eight words of a cell
  always_ff @(posedge clk) begin
    if (reset) begin
      word_read_enable <= 1'b0;
    end else if (cell_start) begin
      word_read_enable <= 1'b1;
    end else if (read_last) begin
      word_read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_read_address <= '0;
    end else if (cell_start) begin
      word_read_address <= {read_slot, 3'd0};
    end else if (word_read_enable) begin
      word_read_address[2:0] <= word_read_address[2:0] + 3'd1;
    end
  end

  // Follow each read to its landing cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      land_valid <= 1'b0;
      land_word <= '0;
    end else begin
      land_valid <= word_read_enable;
      land_word <= word_read_address[2:0];
    end
  end

  assign land_last = land_valid && land_word == 3'd7;
  assign cell_release = land_last;

  // Fill the load buffer
  always_ff @(posedge clk) begin
    if (land_valid) begin
      buffer_words[land_word] <= word_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (land_last) begin
      buffer_header <= release_header;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 1'b0;
    end else if (land_last) begin
      buffer_full <= 1'b1;
    end else if (transfer) begin
      buffer_full <= 1'b0;
    end
  end

  // Move a full buffer to the output register
  assign transfer = buffer_full && !cell_wr_valid;

  always_ff @(posedge clk) begin
    if (transfer) begin
      cell_wr_data <= {buffer_header, buffer_words[7], buffer_words[6], buffer_words[5], buffer_words[4],
                       buffer_words[3], buffer_words[2], buffer_words[1], buffer_words[0]};
    end
  end

  // Hold the offer until the acceptance pulse
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_wr_valid <= 1'b0;
    end else if (transfer) begin
      cell_wr_valid <= 1'b1;
    end else if (cell_wr_ready) begin
      cell_wr_valid <= 1'b0;
    end
  end

endmodule
