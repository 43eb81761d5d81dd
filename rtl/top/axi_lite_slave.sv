// AXI4-Lite slave

module axi_lite_slave (
  input  logic        clk,
  input  logic        reset,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Register router, core clock
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        link_reset,
  input  logic        link_idle,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    WAITING,
    RESPONSE
  } state_t;

  state_t      state;
  logic        address_taken;
  logic        data_taken;
  logic        aborted;
  logic        strobes_full;
  logic        last_was_read;
  logic [1:0]  response_code;

  logic        write_waiting;
  logic        read_waiting;
  logic        start;
  logic        choose_write;
  logic        address_handshake;
  logic        data_handshake;
  logic        address_done;
  logic        data_done;
  logic        aborted_next;
  logic        strobes_full_next;
  logic        response_handshake;

  // Arbitration between read and write
  // An access starts only while the router is idle, so that after a cfg reset the
  // ready outputs stay low until the router has finished the access in flight.
  assign write_waiting = s_axi_awvalid | s_axi_wvalid;
  assign read_waiting = s_axi_arvalid;
  assign start = link_idle & ~link_reset & (write_waiting | read_waiting);
  assign choose_write = write_waiting & (~read_waiting | last_was_read);

  // Handshakes of the access being taken
  assign address_handshake = (s_axi_awvalid & s_axi_awready) | (s_axi_arvalid & s_axi_arready);
  assign data_handshake = s_axi_wvalid & s_axi_wready;
  assign address_done = address_taken | address_handshake;
  assign data_done = data_taken | data_handshake;
  assign aborted_next = aborted | link_reset;
  assign strobes_full_next = data_handshake ? (s_axi_wstrb == 4'b1111) : strobes_full;
  assign response_handshake = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  // Access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      response_code <= RESP_OKAY;
      s_axi_rdata <= '0;
      request <= 1'b0;
      request_write <= 1'b0;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      aborted <= 1'b0;
      last_was_read <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ADDRESS;
            request_write <= choose_write;
            last_was_read <= ~choose_write;
            s_axi_awready <= choose_write;
            s_axi_wready <= choose_write;
            s_axi_arready <= ~choose_write;
            address_taken <= 1'b0;
            data_taken <= ~choose_write;
            aborted <= 1'b0;
          end
        end

        // Take address and data in either order, holding off while the core is in reset
        ADDRESS: begin
          address_taken <= address_done;
          data_taken <= data_done;
          aborted <= aborted_next;
          s_axi_awready <= request_write & ~address_done & ~link_reset;
          s_axi_wready <= request_write & ~data_done & ~link_reset;
          s_axi_arready <= ~request_write & ~address_done & ~link_reset;
          if (address_done & data_done) begin
            if (aborted_next | (request_write & ~strobes_full_next)) begin
              state <= RESPONSE;
              s_axi_bvalid <= request_write;
              s_axi_rvalid <= ~request_write;
              response_code <= RESP_SLVERR;
              s_axi_rdata <= '0;
            end else begin
              state <= WAITING;
              request <= 1'b1;
            end
          end
        end

        // End the access with SLVERR if the core side is reset meanwhile
        WAITING: begin
          if (link_reset | response_valid) begin
            state <= RESPONSE;
            request <= 1'b0;
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= ~request_write;
            if (link_reset | response_error) begin
              response_code <= RESP_SLVERR;
              s_axi_rdata <= '0;
            end else begin
              response_code <= RESP_OKAY;
              s_axi_rdata <= response_rdata;
            end
          end
        end

        RESPONSE: begin
          if (response_handshake) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Address and data capture
  always_ff @(posedge clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      request_address <= s_axi_awaddr;
    end
    if (s_axi_arvalid & s_axi_arready) begin
      request_address <= s_axi_araddr;
    end
    if (data_handshake) begin
      request_wdata <= s_axi_wdata;
    end
    strobes_full <= strobes_full_next;
  end

  assign s_axi_bresp = response_code;
  assign s_axi_rresp = response_code;

endmodule
