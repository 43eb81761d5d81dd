// Register bus repeater

module register_repeater
  import fallback_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Register router
  input  logic [PORTS/2-1:0]    router_reg_req,
  input  logic                  router_reg_write,
  input  logic [7:0]            router_reg_addr,
  input  logic [31:0]           router_reg_wdata,
  output logic [PORTS/2-1:0]    router_reg_done,
  output logic [PORTS/2-1:0]    router_reg_error,
  output logic [PORTS/2*32-1:0] router_reg_rdata,

  // Partitions of this side
  output logic [PORTS/2-1:0]    port_reg_req,
  output logic                  port_reg_write,
  output logic [7:0]            port_reg_addr,
  output logic [31:0]           port_reg_wdata,
  input  logic [PORTS/2-1:0]    port_reg_done,
  input  logic [PORTS/2-1:0]    port_reg_error,
  input  logic [PORTS/2*32-1:0] port_reg_rdata
);

  // Pass the requests
  always_ff @(posedge clk) begin
    if (reset) begin
      port_reg_req <= '0;
    end else begin
      port_reg_req <= router_reg_req;
    end
  end

  // Load the access only when it goes to this side. The copies of the two
  // sides then differ, so synthesis keeps both.
  always_ff @(posedge clk) begin
    if (|router_reg_req) begin
      port_reg_write <= router_reg_write;
      port_reg_addr <= router_reg_addr;
      port_reg_wdata <= router_reg_wdata;
    end
  end

  // Return the answers
  always_ff @(posedge clk) begin
    if (reset) begin
      router_reg_done <= '0;
    end else begin
      router_reg_done <= port_reg_done;
    end
  end

  always_ff @(posedge clk) begin
    router_reg_error <= port_reg_error;
    router_reg_rdata <= port_reg_rdata;
  end

endmodule
