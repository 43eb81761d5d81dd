// Port registers

module port_registers
  import fallback_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  port_reset_copy,

  // Register bus
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_done,
  output logic                  reg_error,
  output logic [31:0]           reg_rdata,

  // Configuration
  output logic                  rate_select,
  output logic [CLIENTS-1:0]    rx_enable,
  output logic [CLIENTS-1:0]    tx_enable,
  output logic [CLIENTS*8-1:0]  client_queue,
  output logic [CLIENTS*16-1:0] client_delay,
  output logic [CLIENTS*8-1:0]  client_lead,
  output logic [CLIENTS*16-1:0] client_poll,

  // Counter reads
  output logic                  counter_request,
  output logic [6:0]            counter_select,
  input  logic                  counter_acknowledge,
  input  logic [31:0]           counter_data
);

  logic                   request_valid;
  logic                   request_write;
  logic [7:0]             request_address;
  logic [31:0]            request_data;
  logic [3:0]             block;
  logic [3:0]             word;
  logic                   port_block;
  logic [CLIENTS-1:0]     client_select;
  logic                   client_block;
  logic                   is_control;
  logic                   is_status;
  logic                   is_counter;
  logic [CLIENTS-1:0]     config_hit;
  logic [CLIENTS-1:0]     delay_hit;
  logic [CLIENTS-1:0]     rate_hit;
  logic                   writable;
  logic                   readable;
  logic                   write_strobe;
  logic [31:0]            read_value;
  logic                   port_in_reset;
  logic                   acknowledge_synchronized;
  logic                   counter_busy;
  logic                   counter_launched;
  logic                   counter_settled;

  // Capture the bus straight into flops
  always_ff @(posedge core_clk) begin
    request_valid <= reg_req;
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // Decode the word address
  assign block = request_address[7:4];
  assign word = request_address[3:0];
  assign port_block = block == 4'd0;

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      client_select[client] = block == 4'(client + 1);
      config_hit[client] = client_select[client] && word == 4'd0;
      delay_hit[client] = client_select[client] && word == 4'd1;
      rate_hit[client] = client_select[client] && word == 4'd2;
    end
  end

  assign client_block = |client_select;
  assign is_control = port_block && word == 4'd0;
  assign is_status = port_block && word == 4'd1;
  assign is_counter = (port_block && word == 4'd2) || (client_block && word[3]);
  assign writable = is_control || (|config_hit) || (|delay_hit) || (|rate_hit);
  assign readable = writable || is_status;
  assign write_strobe = request_valid && request_write && writable && !counter_busy;

  // Configuration registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rate_select <= 1'b0;
      rx_enable <= '0;
      tx_enable <= '0;
      client_queue <= '0;
      client_delay <= '0;
      client_lead <= '0;
      client_poll <= '0;
    end else if (write_strobe) begin
      if (is_control) begin
        rate_select <= request_data[0];
      end
      for (int client = 0; client < CLIENTS; client++) begin
        if (config_hit[client]) begin
          rx_enable[client] <= request_data[0];
          tx_enable[client] <= request_data[1];
          client_queue[8*client +: 8] <= request_data[15:8];
        end
        if (delay_hit[client]) begin
          client_delay[16*client +: 16] <= request_data[15:0];
        end
        if (rate_hit[client]) begin
          client_lead[8*client +: 8] <= request_data[7:0];
          client_poll[16*client +: 16] <= request_data[31:16];
        end
      end
    end
  end

  // Read mux. At most one select is set, so the fields are ORed.
  always_comb begin
    read_value = 32'd0;
    read_value[0] = (is_control && rate_select) || (is_status && port_in_reset);
    for (int client = 0; client < CLIENTS; client++) begin
      read_value = read_value
        | ({32{config_hit[client]}} & {16'd0, client_queue[8*client +: 8], 6'd0, tx_enable[client], rx_enable[client]})
        | ({32{delay_hit[client]}} & {16'd0, client_delay[16*client +: 16]})
        | ({32{rate_hit[client]}} & {client_poll[16*client +: 16], 8'd0, client_lead[8*client +: 8]});
    end
  end

  // See the port domain's reset and the counter acknowledge
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_port_reset_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (port_reset_copy),
    .data_out (port_in_reset)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (counter_acknowledge),
    .data_out (acknowledge_synchronized)
  );

  // A reset of the port domain clears its acknowledge, so after one the
  // toggles can disagree while no read is in flight. A read waits until they
  // agree before it toggles the request, and the port side answers the stale
  // request on its own once out of reset.
  assign counter_settled = acknowledge_synchronized == counter_request;

  // Answer the access
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      counter_busy <= 1'b0;
      counter_launched <= 1'b0;
      counter_request <= 1'b0;
      counter_select <= '0;
    end else begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      if (counter_busy) begin
        if (port_in_reset) begin
          reg_done <= 1'b1;
          reg_error <= 1'b1;
          reg_rdata <= '0;
          counter_busy <= 1'b0;
        end else if (counter_settled && !counter_launched) begin
          counter_request <= ~counter_request;
          counter_launched <= 1'b1;
        end else if (counter_settled) begin
          reg_done <= 1'b1;
          reg_rdata <= counter_data;
          counter_busy <= 1'b0;
        end
      end else if (request_valid) begin
        if (is_counter && !request_write && !port_in_reset) begin
          counter_busy <= 1'b1;
          counter_launched <= 1'b0;
          counter_select <= {block, word[2:0]};
        end else begin
          reg_done <= 1'b1;
          reg_error <= request_write ? !writable : !readable;
          reg_rdata <= request_write ? 32'd0 : read_value;
        end
      end
    end
  end

endmodule
