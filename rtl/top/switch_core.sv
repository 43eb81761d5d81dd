// Shared-buffer switch core

module switch_core
  import fallback_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic [PORTS-1:0]           cell_wr_valid,
  input  logic [PORTS*CELL_BITS-1:0] cell_wr_data,
  output logic [PORTS-1:0]           cell_wr_ready,
  output logic [PORTS-1:0]           deq_slot,
  input  logic [PORTS-1:0]           deq_valid,
  input  logic [PORTS*4-1:0]         deq_client,
  output logic [PORTS-1:0]           cell_rd_valid,
  output logic                       cell_rd_empty,
  output logic [CELL_BITS-1:0]       cell_rd_data,
  output logic                       switch_ready,
  input  logic                       top_reg_req,
  input  logic                       top_reg_write,
  input  logic [7:0]                 top_reg_addr,
  input  logic [31:0]                top_reg_wdata,
  output logic                       top_reg_done,
  output logic                       top_reg_error,
  output logic [31:0]                top_reg_rdata
);

  logic                 filled_0;
  logic                 filled_1;
  logic                 pop_0;
  logic                 pop_1;
  logic [7:0]           pop_index_0;
  logic [7:0]           pop_index_1;
  logic [8:0]           free_count_0;
  logic [8:0]           free_count_1;
  logic                 empty_0;
  logic                 empty_1;
  logic                 write_load;
  logic [CELL_BITS-1:0] write_data;
  logic                 write_valid;
  logic [8:0]           write_pointer;
  logic [7:0]           write_queue;
  logic                 cell_dropped;
  logic                 write_held;
  logic [QUEUES-1:0]    dequeue_queue;
  logic [QUEUES-1:0]    dequeue_taken;
  logic                 dequeue_found;
  logic [8:0]           dequeue_head;
  logic [10*QUEUES-1:0] queue_count;
  logic [10*QUEUES-1:0] queue_limit;
  logic [CELL_BITS-1:0] read_data;
  logic                 release_valid;
  logic [8:0]           release_pointer;
  logic                 answer_valid;
  logic [2:0]           answer_port;
  logic                 answer_empty;
  logic [1:0]           audit_errors;

  // Free lists
  free_list u_free_list_0 (
    .clk        (core_clk),
    .reset      (core_reset),
    .pop        (pop_0),
    .pop_index  (pop_index_0),
    .push       (release_valid && !release_pointer[8]),
    .push_index (release_pointer[7:0]),
    .free_count (free_count_0),
    .empty      (empty_0),
    .filled     (filled_0)
  );

  free_list u_free_list_1 (
    .clk        (core_clk),
    .reset      (core_reset),
    .pop        (pop_1),
    .pop_index  (pop_index_1),
    .push       (release_valid && release_pointer[8]),
    .push_index (release_pointer[7:0]),
    .free_count (free_count_1),
    .empty      (empty_1),
    .filled     (filled_1)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      switch_ready <= 1'b0;
    end else begin
      switch_ready <= filled_0 && filled_1;
    end
  end

  // Write side
  write_arbiter u_write_arbiter (
    .clk             (core_clk),
    .reset           (core_reset),
    .ready           (switch_ready),
    .cell_wr_valid   (cell_wr_valid),
    .cell_wr_data    (cell_wr_data),
    .cell_wr_ready   (cell_wr_ready),
    .queue_count     (queue_count),
    .queue_limit     (queue_limit),
    .dequeue_taken   (dequeue_taken),
    .read_next_valid (dequeue_found),
    .read_next_group (dequeue_head[8]),
    .empty_0         (empty_0),
    .empty_1         (empty_1),
    .free_count_0    (free_count_0),
    .free_count_1    (free_count_1),
    .pop_index_0     (pop_index_0),
    .pop_index_1     (pop_index_1),
    .pop_0           (pop_0),
    .pop_1           (pop_1),
    .write_load      (write_load),
    .write_data      (write_data),
    .write_valid     (write_valid),
    .write_pointer   (write_pointer),
    .write_queue     (write_queue),
    .cell_dropped    (cell_dropped),
    .write_held      (write_held)
  );

  // Queues
  queue_manager u_queue_manager (
    .clk             (core_clk),
    .reset           (core_reset),
    .dequeue_queue   (dequeue_queue),
    .dequeue_taken   (dequeue_taken),
    .dequeue_found   (dequeue_found),
    .dequeue_head    (dequeue_head),
    .enqueue_valid   (write_valid),
    .enqueue_queue   (write_queue),
    .enqueue_pointer (write_pointer),
    .queue_count     (queue_count)
  );

  // Read side
  dequeue_calendar u_dequeue_calendar (
    .clk           (core_clk),
    .reset         (core_reset),
    .deq_slot      (deq_slot),
    .deq_valid     (deq_valid),
    .deq_client    (deq_client),
    .dequeue_queue (dequeue_queue),
    .dequeue_found (dequeue_found),
    .answer_valid  (answer_valid),
    .answer_port   (answer_port),
    .answer_empty  (answer_empty)
  );

  cell_memory u_cell_memory (
    .clk             (core_clk),
    .reset           (core_reset),
    .write_load      (write_load),
    .write_data      (write_data),
    .write_valid     (write_valid),
    .write_pointer   (write_pointer),
    .read_valid      (dequeue_found),
    .read_pointer    (dequeue_head),
    .read_data       (read_data),
    .release_valid   (release_valid),
    .release_pointer (release_pointer)
  );

  read_distribution u_read_distribution (
    .clk           (core_clk),
    .reset         (core_reset),
    .read_data     (read_data),
    .answer_valid  (answer_valid),
    .answer_port   (answer_port),
    .answer_empty  (answer_empty),
    .cell_rd_valid (cell_rd_valid),
    .cell_rd_empty (cell_rd_empty),
    .cell_rd_data  (cell_rd_data)
  );

  // Ownership audit
  pointer_audit u_pointer_audit (
    .clk              (core_clk),
    .reset            (core_reset),
    .allocate         (write_valid),
    .allocate_pointer (write_pointer),
    .release_valid    (release_valid),
    .release_pointer  (release_pointer),
    .errors           (audit_errors)
  );

  // Registers
  switch_registers u_switch_registers (
    .clk           (core_clk),
    .reset         (core_reset),
    .top_reg_req   (top_reg_req),
    .top_reg_write (top_reg_write),
    .top_reg_addr  (top_reg_addr),
    .top_reg_wdata (top_reg_wdata),
    .top_reg_done  (top_reg_done),
    .top_reg_error (top_reg_error),
    .top_reg_rdata (top_reg_rdata),
    .ready         (switch_ready),
    .cell_written  (write_valid),
    .cell_read     (release_valid),
    .cell_dropped  (cell_dropped),
    .write_held    (write_held),
    .audit_errors  (audit_errors),
    .free_cells_0  (free_count_0),
    .free_cells_1  (free_count_1),
    .queue_count   (queue_count),
    .queue_limit   (queue_limit)
  );

endmodule
