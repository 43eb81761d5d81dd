// Shared cell memory

module cell_memory
  import fallback_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 write_load,
  input  logic [CELL_BITS-1:0] write_data,
  input  logic                 write_valid,
  input  logic [8:0]           write_pointer,
  input  logic                 read_valid,
  input  logic [8:0]           read_pointer,
  output logic [CELL_BITS-1:0] read_data,
  output logic                 release_valid,
  output logic [8:0]           release_pointer
);

  localparam int SLICES = 4;
  localparam int SLICE_BITS = 128;

  logic [CELL_BITS-1:0] write_register;
  logic [1:0]           enable;
  logic [1:0]           write;
  logic [7:0]           address [0:1];
  logic                 read_group;
  logic [1:0]           data_select;
  logic [CELL_BITS-1:0] group_data [0:1];

  // Load the write register unless it keeps a held cell
  always_ff @(posedge clk) begin
    write_register <= (write_data & {CELL_BITS{write_load}}) | (write_register & {CELL_BITS{!write_load}});
  end

  // Register the access of each group for the next cycle
  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      if (reset) begin
        enable[group] <= 1'b0;
        write[group] <= 1'b0;
        address[group] <= '0;
      end else begin
        if (write_valid && (write_pointer[8] == 1'(group))) begin
          enable[group] <= 1'b1;
          write[group] <= 1'b1;
          address[group] <= write_pointer[7:0];
        end else begin
          enable[group] <= read_valid && (read_pointer[8] == 1'(group));
          write[group] <= 1'b0;
          address[group] <= read_pointer[7:0];
        end
      end
    end
  end

  // Release the pointer in the cycle of its read
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_pointer <= '0;
    end else begin
      release_valid <= read_valid;
      release_pointer <= read_pointer;
    end
  end

  // Steer the read data by the group that was read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_group <= 1'b0;
      data_select <= 2'b01;
    end else begin
      if (read_valid) begin
        read_group <= read_pointer[8];
      end
      data_select <= {read_group, !read_group};
    end
  end

  // Place each payload slice and the header slice of both groups
  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      ram_256x128 u_payload (
        .clk        (clk),
        .enable     (enable[group]),
        .write      (write[group]),
        .address    (address[group]),
        .write_data (write_register[SLICE_BITS*slice +: SLICE_BITS]),
        .read_data  (group_data[group][SLICE_BITS*slice +: SLICE_BITS])
      );
    end

    ram_256x64 u_header (
      .clk        (clk),
      .enable     (enable[group]),
      .write      (write[group]),
      .address    (address[group]),
      .write_data (write_register[CELL_BITS-1:HEADER_LSB]),
      .read_data  (group_data[group][CELL_BITS-1:HEADER_LSB])
    );
  end

  assign read_data = (group_data[0] & {CELL_BITS{data_select[0]}}) | (group_data[1] & {CELL_BITS{data_select[1]}});

  // Check that a write never meets a read of its group
  group_conflict : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (write_valid && read_valid) |-> (write_pointer[8] != read_pointer[8]));

endmodule
