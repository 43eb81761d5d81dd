// Read trunk repeater

module read_repeater
  import fallback_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Switch core
  input  logic [PORTS/2-1:0]   core_rd_valid,
  input  logic                 core_rd_empty,
  input  logic [CELL_BITS-1:0] core_rd_data,

  // Partitions of this side
  output logic [PORTS/2-1:0]   cell_rd_valid,
  output logic                 cell_rd_empty,
  output logic [CELL_BITS-1:0] cell_rd_data
);

  // Pass the valids
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_rd_valid <= '0;
    end else begin
      cell_rd_valid <= core_rd_valid;
    end
  end

  // Load the answer only when it goes to this side. The copies of the two
  // sides then differ, so synthesis keeps both, and the idle side holds still.
  always_ff @(posedge clk) begin
    if (|core_rd_valid) begin
      cell_rd_empty <= core_rd_empty;
      cell_rd_data <= core_rd_data;
    end
  end

endmodule
