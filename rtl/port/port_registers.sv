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
  logic [31:0]            request_data;
  logic [3:0]             block;
  logic [2:0]             counter_index;
  logic                   port_block;
  logic                   client_block;
  logic [CLIENTS-1:0]     client_select;
  logic [2:0]             index_select;
  logic                   index_counter;
  logic                   is_control;
  logic                   is_status;
  logic                   is_config;
  logic                   is_delay;
  logic                   is_rate;
  logic                   is_counter;
  logic                   writable;
  logic                   readable;
  logic                   write_strobe;
  logic [31:0]            read_value;
  logic                   port_in_reset;
  logic                   acknowledge_synchronized;
  logic                   counter_busy;
  logic                   counter_launched;
  logic                   counter_settled;

  // Capture the bus and decode the word address on the way
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req;
    end
    request_write <= reg_write;
    request_data <= reg_wdata;
    block <= reg_addr[7:4];
    counter_index <= reg_addr[2:0];
    port_block <= reg_addr[7:4] == 4'd0;
    client_block <= reg_addr[7:4] != 4'd0 && reg_addr[7:4] <= 4'(CLIENTS);
    for (int client = 0; client < CLIENTS; client++) begin
      client_select[client] <= reg_addr[7:4] == 4'(client + 1);
    end
    for (int word = 0; word < 3; word++) begin
      index_select[word] <= reg_addr[3:0] == 4'(word);
    end
    index_counter <= reg_addr[3];
  end

  assign is_control = port_block && index_select[0];
  assign is_status = port_block && index_select[1];
  assign is_config = client_block && index_select[0];
  assign is_delay = client_block && index_select[1];
  assign is_rate = client_block && index_select[2];
  assign is_counter = (port_block && index_select[2]) || (client_block && index_counter);
  assign writable = is_control || is_config || is_delay || is_rate;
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
        if (is_config && client_select[client]) begin
          rx_enable[client] <= request_data[0];
          tx_enable[client] <= request_data[1];
          client_queue[8*client +: 8] <= request_data[15:8];
        end
        if (is_delay && client_select[client]) begin
          client_delay[16*client +: 16] <= request_data[15:0];
        end
        if (is_rate && client_select[client]) begin
          client_lead[8*client +: 8] <= request_data[7:0];
          client_poll[16*client +: 16] <= request_data[31:16];
        end
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_control) begin
      read_value[0] = rate_select;
    end
    if (is_status) begin
      read_value[0] = port_in_reset;
    end
    for (int client = 0; client < CLIENTS; client++) begin
      if (is_config && client_select[client]) begin
        read_value[0] = rx_enable[client];
        read_value[1] = tx_enable[client];
        read_value[15:8] = client_queue[8*client +: 8];
      end
      if (is_delay && client_select[client]) begin
        read_value[15:0] = client_delay[16*client +: 16];
      end
      if (is_rate && client_select[client]) begin
        read_value[7:0] = client_lead[8*client +: 8];
        read_value[31:16] = client_poll[16*client +: 16];
      end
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
          counter_select <= {block, counter_index};
        end else begin
          reg_done <= 1'b1;
          reg_error <= request_write ? !writable : !readable;
          reg_rdata <= request_write ? 32'd0 : read_value;
        end
      end
    end
  end

endmodule
