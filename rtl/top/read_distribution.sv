// Read data to the ports

module read_distribution
  import fallback_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [CELL_BITS-1:0] read_data,
  input  logic                 answer_valid,
  input  logic [2:0]           answer_port,
  input  logic                 answer_empty,
  output logic [PORTS-1:0]     cell_rd_valid,
  output logic                 cell_rd_empty,
  output logic [CELL_BITS-1:0] cell_rd_data
);

  // Register the cell for every port
  always_ff @(posedge clk) begin
    cell_rd_data <= read_data;
  end

  // Raise the valid of the port that asked
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_rd_valid <= '0;
      cell_rd_empty <= 1'b0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        cell_rd_valid[port] <= answer_valid && (answer_port == 3'(port));
      end
      cell_rd_empty <= answer_valid && answer_empty;
    end
  end

endmodule
