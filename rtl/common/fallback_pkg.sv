// Fallback switch constants

package fallback_pkg;

  // Sizing
  parameter int CLIENTS = 6;
  localparam int PORTS = 8;
  localparam int QUEUES = PORTS * CLIENTS;
  localparam int CELL_BITS = 576;
  localparam int HEADER_LSB = 512;
  localparam int EGRESS_SLOTS = CLIENTS <= 6 ? 16 : 32;
  localparam int SLOT_BITS = $clog2(EGRESS_SLOTS);
  localparam int SHARE_POOL = EGRESS_SLOTS - 2 * CLIENTS;

  // Header fields
  localparam int SEQUENCE_LSB = 48;
  localparam int TIMESTAMP_LSB = 32;
  localparam int CLIENT_LSB = 24;
  localparam int CONTROL_LSB = 16;
  localparam int CRC_LSB = 0;

  // Inserted blocks
  localparam logic [1:0] HEADER_DATA = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;
  localparam logic [63:0] IDLE_BLOCK = 64'h0000_0000_0000_001E;
  localparam logic [63:0] ERROR_BLOCK = 64'h3C78_F1E3_C78F_1E1E;

  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // Advance the CRC over one 64-bit word, most significant bit first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [63:0] word);
    logic [15:0] state;
    state = crc;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      if (state[15] ^ word[bit_index]) begin
        state = {state[14:0], 1'b0} ^ 16'h1021;
      end else begin
        state = {state[14:0], 1'b0};
      end
    end
    return state;
  endfunction

  // Advance the CRC over the 48 header bits above the CRC field
  function automatic logic [15:0] crc16_header(input logic [15:0] crc, input logic [47:0] fields);
    logic [15:0] state;
    state = crc;
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      if (state[15] ^ fields[bit_index]) begin
        state = {state[14:0], 1'b0} ^ 16'h1021;
      end else begin
        state = {state[14:0], 1'b0};
      end
    end
    return state;
  endfunction

endpackage
