// Free pointer stack of one bank group

module free_list (
  input  logic       clk,
  input  logic       reset,
  input  logic       pop,
  output logic [7:0] pop_index,
  input  logic       push,
  input  logic [7:0] push_index,
  output logic [8:0] free_count,
  output logic       empty,
  output logic       filled
);

  logic [7:0]  fill_index;
  logic [7:0]  prefetch [0:3];

  logic        put;
  logic [7:0]  put_index;
  logic [1:0]  top_slot;
  logic [8:0]  count_down;
  logic [8:0]  count_up;
  logic [7:0]  put_position;
  logic        move_down;
  logic        move_up;
  logic [5:0]  below_now;
  logic [5:0]  below_down;
  logic [5:0]  below_up;
  logic [5:0]  read_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Fill with every index after reset, then take released pointers
  assign put = !filled || push;
  assign put_index = filled ? push_index : fill_index;

  // Pop the top slot of the prefetched word
  assign top_slot = free_count[1:0] - 2'd1;
  assign pop_index = prefetch[top_slot];

  // Write a push above the top, or into the slot that a pop of the same cycle empties
  assign count_down = free_count - 9'd1;
  assign count_up = free_count + 9'd1;
  assign put_position = pop ? count_down[7:0] : free_count[7:0];

  // Find the word below the top word after this cycle, which is what a pop
  // that empties the top word needs next
  assign move_down = pop && !put && (free_count[1:0] == 2'd1) && (free_count[8:2] != 7'd0);
  assign move_up = put && !pop && (free_count[1:0] == 2'd0);
  assign below_now = 6'((count_down >> 2) - 9'd1);
  assign below_down = 6'(((count_down - 9'd1) >> 2) - 9'd1);
  assign below_up = 6'((free_count >> 2) - 9'd1);
  assign read_address = move_down ? below_down : (move_up ? below_up : below_now);

  regfile_64x64 u_pointers (
    .write_clk     (clk),
    .write_enable  (put),
    .write_address (put_position[7:2]),
    .write_data    ({4{8'h00, put_index}}),
    .write_mask    (64'hFFFF << {put_position[1:0], 4'h0}),
    .read_clk      (clk),
    .read_enable   (move_down || move_up),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Keep the prefetched word equal to the top word, including a push into it
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (reset) begin
        prefetch[slot] <= '0;
      end else if (move_down) begin
        prefetch[slot] <= read_data[16*slot +: 8];
      end else if (put && (put_position[1:0] == 2'(slot))) begin
        prefetch[slot] <= put_index;
      end
    end
  end

  // Count the initial fill
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_index <= '0;
      filled <= 1'b0;
    end else if (!filled) begin
      fill_index <= fill_index + 8'd1;
      if (fill_index == 8'd255) begin
        filled <= 1'b1;
      end
    end
  end

  // Count free pointers, and flag an empty list from the two low counts so
  // that the late pop only selects
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= '0;
      empty <= 1'b1;
    end else begin
      if (put && !pop) begin
        free_count <= count_up;
      end else if (pop && !put) begin
        free_count <= count_down;
      end
      if (pop) begin
        empty <= (free_count == 9'd1) && !put;
      end else begin
        empty <= (free_count == 9'd0) && !put;
      end
    end
  end

  // Check the callers
  pop_not_empty : assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> !empty);
  push_not_full : assert property (@(posedge clk) disable iff (reset !== 1'b0) push |-> filled && (free_count != 9'd256));

endmodule
