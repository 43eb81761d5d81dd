// Cell pointer ownership audit

module pointer_audit (
  input  logic       clk,
  input  logic       reset,
  input  logic       allocate,
  input  logic [8:0] allocate_pointer,
  input  logic       release_valid,
  input  logic [8:0] release_pointer,
  output logic [1:0] errors
);

  logic         allocate_seen;
  logic [8:0]   allocate_seen_pointer;
  logic         release_seen;
  logic [8:0]   release_seen_pointer;
  logic [511:0] owned;

  // Register the events, which are off the data path
  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_seen <= 1'b0;
      allocate_seen_pointer <= '0;
      release_seen <= 1'b0;
      release_seen_pointer <= '0;
    end else begin
      allocate_seen <= allocate;
      allocate_seen_pointer <= allocate_pointer;
      release_seen <= release_valid;
      release_seen_pointer <= release_pointer;
    end
  end

  // Set a pointer's bit on allocation and clear it on release
  always_ff @(posedge clk) begin
    if (reset) begin
      owned <= '0;
    end else begin
      if (release_seen) begin
        owned[release_seen_pointer] <= 1'b0;
      end
      if (allocate_seen) begin
        owned[allocate_seen_pointer] <= 1'b1;
      end
    end
  end

  // Count an allocation of an owned pointer and a release of a free one
  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= '0;
    end else begin
      errors <= 2'(allocate_seen && owned[allocate_seen_pointer]) + 2'(release_seen && !owned[release_seen_pointer]);
    end
  end

endmodule
