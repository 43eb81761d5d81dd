// Register router

module register_router
  import fallback_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // AXI slave, configuration clock
  input  logic                 request,
  input  logic                 request_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          request_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          request_wdata,
  output logic                 link_reset,
  output logic                 link_idle,
  output logic                 response_valid,
  output logic                 response_error,
  output logic [31:0]          response_rdata,

  // Top registers
  output logic                 top_reg_req,
  output logic                 top_reg_write,
  output logic [7:0]           top_reg_addr,
  output logic [31:0]          top_reg_wdata,
  input  logic                 top_reg_done,
  input  logic                 top_reg_error,
  input  logic [31:0]          top_reg_rdata,

  // Partition registers
  output logic [PORTS-1:0]     port_reg_req,
  output logic                 port_reg_write,
  output logic [7:0]           port_reg_addr,
  output logic [31:0]          port_reg_wdata,
  input  logic [PORTS-1:0]     port_reg_done,
  input  logic [PORTS-1:0]     port_reg_error,
  input  logic [PORTS*32-1:0]  port_reg_rdata
);

  // Target PORTS is the top, targets 0 to PORTS-1 the partitions
  localparam int TARGETS = PORTS + 1;

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    ANSWERED
  } state_t;

  state_t              state;
  logic                reset_late;
  logic [TARGETS-1:0]  target;
  logic                bus_write;
  logic [7:0]          bus_address;
  logic [31:0]         bus_wdata;
  logic [TARGETS-1:0]  answer_done;
  logic [TARGETS-1:0]  answer_error;
  logic [31:0]         answer_rdata [TARGETS];

  logic                accept;
  logic                top_window;
  logic                port_window;
  logic [2:0]          port_index;
  logic [TARGETS-1:0]  hit;
  logic                done_any;
  logic                error_any;
  logic [31:0]         rdata_any;

  // Decode the byte address
  // Partition n has the window at 0x1000 + 0x400 * n, so the windows end at 0x2FFF.
  assign top_window = request_address[15:10] == 6'b000000;
  assign port_window = (request_address[15:14] == 2'b00) & (request_address[13] ^ request_address[12]);
  assign port_index = {request_address[13], request_address[11:10]};

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      hit[n] = port_window & (port_index == 3'(n));
    end
    hit[PORTS] = top_window;
  end

  // Ignore the request in the first cycle after reset, because the slave may only
  // see link_reset at the end of that cycle and then withdraws the request
  assign accept = (state == IDLE) & request & ~reset_late;

  // Capture every answer, then pick the target's
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_done <= '0;
      answer_error <= '0;
    end else begin
      answer_done <= {top_reg_done, port_reg_done};
      answer_error <= {top_reg_error, port_reg_error};
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < PORTS; n++) begin
      answer_rdata[n] <= port_reg_rdata[32*n +: 32];
    end
    answer_rdata[PORTS] <= top_reg_rdata;
  end

  always_comb begin
    done_any = |(answer_done & target);
    error_any = |(answer_done & answer_error & target);
    rdata_any = '0;
    for (int n = 0; n < TARGETS; n++) begin
      rdata_any = rdata_any | (answer_rdata[n] & {32{target[n]}});
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      reset_late <= 1'b1;
      link_idle <= 1'b0;
      target <= '0;
      top_reg_req <= 1'b0;
      port_reg_req <= '0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      reset_late <= 1'b0;
      top_reg_req <= 1'b0;
      port_reg_req <= '0;
      link_idle <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            target <= hit;
            top_reg_req <= hit[PORTS];
            port_reg_req <= hit[PORTS-1:0];
            if (hit == '0) begin
              state <= ANSWERED;
              response_valid <= 1'b1;
              response_error <= 1'b1;
              response_rdata <= '0;
            end else begin
              state <= WAITING;
            end
          end else begin
            link_idle <= 1'b1;
          end
        end

        WAITING: begin
          if (done_any) begin
            state <= ANSWERED;
            response_valid <= 1'b1;
            response_error <= error_any;
            response_rdata <= error_any ? 32'h0 : rdata_any;
          end
        end

        ANSWERED: begin
          if (~request) begin
            state <= IDLE;
            response_valid <= 1'b0;
            link_idle <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the access on the register buses
  always_ff @(posedge clk) begin
    if (accept) begin
      bus_write <= request_write;
      bus_address <= request_address[9:2];
      bus_wdata <= request_wdata;
    end
  end

  assign top_reg_write = bus_write;
  assign top_reg_addr = bus_address;
  assign top_reg_wdata = bus_wdata;
  assign port_reg_write = bus_write;
  assign port_reg_addr = bus_address;
  assign port_reg_wdata = bus_wdata;

  // Stretch the reset by a cycle so that a cfg_clk edge always sees it
  assign link_reset = reset | reset_late;

endmodule
