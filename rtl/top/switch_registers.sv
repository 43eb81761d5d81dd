// Top registers

module switch_registers
  import fallback_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 top_reg_req,
  input  logic                 top_reg_write,
  input  logic [7:0]           top_reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          top_reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 top_reg_done,
  output logic                 top_reg_error,
  output logic [31:0]          top_reg_rdata,
  input  logic                 ready,
  input  logic                 cell_written,
  input  logic                 cell_read,
  input  logic                 cell_dropped,
  input  logic                 write_held,
  input  logic [1:0]           audit_errors,
  input  logic [8:0]           free_cells_0,
  input  logic [8:0]           free_cells_1,
  input  logic [10*QUEUES-1:0] queue_count,
  output logic [10*QUEUES-1:0] queue_limit
);

  // Word addresses
  localparam logic [7:0] CONFIGURATION = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] CELLS_WRITTEN = 8'h02;
  localparam logic [7:0] CELLS_READ = 8'h03;
  localparam logic [7:0] CELLS_DROPPED = 8'h04;
  localparam logic [7:0] WRITE_HOLDS = 8'h05;
  localparam logic [7:0] AUDIT_ERRORS = 8'h06;
  localparam logic [7:0] FREE_CELLS = 8'h07;
  localparam logic [7:0] QUEUE_LIMIT_BASE = 8'h40;
  localparam logic [7:0] QUEUE_COUNT_BASE = 8'hA0;

  localparam logic [9:0] LIMIT_RESET = 10'd32;

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [9:0]  request_limit;
  logic        events_written;
  logic        events_read;
  logic        events_dropped;
  logic        events_held;
  logic [1:0]  events_audit;
  logic [31:0] cells_written_count;
  logic [31:0] cells_read_count;
  logic [31:0] cells_dropped_count;
  logic [31:0] write_holds_count;
  logic [31:0] audit_errors_count;

  logic [7:0]  limit_offset;
  logic [7:0]  count_offset;
  logic        limit_hit;
  logic        count_hit;
  logic [9:0]  limit_word;
  logic [9:0]  count_word;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  // Capture the access
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_limit <= '0;
    end else begin
      request <= top_reg_req;
      if (top_reg_req) begin
        request_write <= top_reg_write;
        request_address <= top_reg_addr;
        request_limit <= top_reg_wdata[9:0];
      end
    end
  end

  // Register the events before counting
  always_ff @(posedge clk) begin
    if (reset) begin
      events_written <= 1'b0;
      events_read <= 1'b0;
      events_dropped <= 1'b0;
      events_held <= 1'b0;
      events_audit <= '0;
    end else begin
      events_written <= cell_written;
      events_read <= cell_read;
      events_dropped <= cell_dropped;
      events_held <= write_held;
      events_audit <= audit_errors;
    end
  end

  // Count events, wrapping
  always_ff @(posedge clk) begin
    if (reset) begin
      cells_written_count <= '0;
      cells_read_count <= '0;
      cells_dropped_count <= '0;
      write_holds_count <= '0;
      audit_errors_count <= '0;
    end else begin
      cells_written_count <= cells_written_count + 32'(events_written);
      cells_read_count <= cells_read_count + 32'(events_read);
      cells_dropped_count <= cells_dropped_count + 32'(events_dropped);
      write_holds_count <= write_holds_count + 32'(events_held);
      audit_errors_count <= audit_errors_count + 32'(events_audit);
    end
  end

  // Decode the queue ranges
  assign limit_offset = request_address - QUEUE_LIMIT_BASE;
  assign count_offset = request_address - QUEUE_COUNT_BASE;
  assign limit_hit = (request_address >= QUEUE_LIMIT_BASE) && (32'(limit_offset) < QUEUES);
  assign count_hit = (request_address >= QUEUE_COUNT_BASE) && (32'(count_offset) < QUEUES);

  always_comb begin
    limit_word = '0;
    count_word = '0;
    for (int index = 0; index < QUEUES; index++) begin
      if (32'(limit_offset) == index) begin
        limit_word = queue_limit[10*index +: 10];
      end
      if (32'(count_offset) == index) begin
        count_word = queue_count[10*index +: 10];
      end
    end
  end

  // Select the addressed register
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    if (limit_hit) begin
      writable = 1'b1;
      read_value = {22'h0, limit_word};
    end else if (count_hit) begin
      read_value = {22'h0, count_word};
    end else begin
      case (request_address)
        CONFIGURATION: read_value = {16'h0, 8'(PORTS), 8'(CLIENTS)};
        STATUS: read_value = {31'h0, ready};
        CELLS_WRITTEN: read_value = cells_written_count;
        CELLS_READ: read_value = cells_read_count;
        CELLS_DROPPED: read_value = cells_dropped_count;
        WRITE_HOLDS: read_value = write_holds_count;
        AUDIT_ERRORS: read_value = audit_errors_count;
        FREE_CELLS: read_value = {7'h0, free_cells_1, 7'h0, free_cells_0};
        default: mapped = 1'b0;
      endcase
    end
  end

  // Write a queue limit
  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUES; index++) begin
      if (reset) begin
        queue_limit[10*index +: 10] <= LIMIT_RESET;
      end else if (request && request_write && limit_hit && (32'(limit_offset) == index)) begin
        queue_limit[10*index +: 10] <= request_limit;
      end
    end
  end

  // Answer the access
  always_ff @(posedge clk) begin
    if (reset) begin
      top_reg_done <= 1'b0;
      top_reg_error <= 1'b0;
      top_reg_rdata <= '0;
    end else begin
      top_reg_done <= request;
      top_reg_error <= request && (!mapped || (request_write && !writable));
      if (request && !request_write && mapped) begin
        top_reg_rdata <= read_value;
      end else begin
        top_reg_rdata <= '0;
      end
    end
  end

endmodule
