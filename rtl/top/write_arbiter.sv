// Cell write arbiter and merge tree

module write_arbiter
  import fallback_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       ready,
  input  logic [PORTS-1:0]           cell_wr_valid,
  input  logic [PORTS*CELL_BITS-1:0] cell_wr_data,
  output logic [PORTS-1:0]           cell_wr_ready,
  input  logic [10*QUEUES-1:0]       queue_count,
  input  logic [10*QUEUES-1:0]       queue_limit,
  input  logic [QUEUES-1:0]          dequeue_taken,
  input  logic                       read_next_valid,
  input  logic                       read_next_group,
  input  logic                       empty_0,
  input  logic                       empty_1,
  input  logic [8:0]                 free_count_0,
  input  logic [8:0]                 free_count_1,
  input  logic [7:0]                 pop_index_0,
  input  logic [7:0]                 pop_index_1,
  output logic                       pop_0,
  output logic                       pop_1,
  output logic                       write_load,
  output logic [CELL_BITS-1:0]       write_data,
  output logic                       write_valid,
  output logic [8:0]                 write_pointer,
  output logic [7:0]                 write_queue,
  output logic                       cell_dropped,
  output logic                       write_held
);

  localparam int PAIRS = PORTS / 2;
  localparam int QUADS = PORTS / 4;
  localparam int QUEUE_LSB = HEADER_LSB + CLIENT_LSB;

  // Arbitration
  logic [PORTS-1:0] valid_copy;
  logic [PORTS-1:0] ready_delayed;
  logic [PORTS-1:0] last_grant;
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] granted;
  logic [PORTS-1:0] busy;
  logic [PORTS-1:0] in_flight;
  logic [PORTS-1:0] withdrawn;
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] eligible_after;
  logic [PORTS-1:0] grant;

  // Merge tree, each stage with its port one-hot
  logic [CELL_BITS-1:0] pair_data [0:PAIRS-1];
  logic                 pair_valid;
  logic [PORTS-1:0]     pair_owner;
  logic [CELL_BITS-1:0] quad_data [0:QUADS-1];
  logic                 quad_valid;
  logic [PORTS-1:0]     quad_owner;
  logic [7:0]           quad_queue;
  logic [QUEUES-1:0]    quad_queue_select;
  logic                 quad_queue_invalid;
  logic [CELL_BITS-1:0] merged_data;
  logic                 merged_valid;
  logic [PORTS-1:0]     merged_owner;
  logic [7:0]           merged_queue;
  logic                 merged_queue_invalid;
  logic                 merged_at_limit;
  logic                 merged_at_limit_up;
  logic                 merged_at_limit_down;
  logic                 merged_enqueued;
  logic                 merged_dequeued;
  logic                 held;
  logic [PORTS-1:0]     held_owner;
  logic [7:0]           held_queue;

  logic             capture_valid;
  logic [7:0]       pair_queue;
  logic [9:0]       count_selected;
  logic [9:0]       limit_selected;

  logic [PORTS-1:0] candidate_owner;
  logic [7:0]       candidate_queue;
  logic             limit_reached;
  logic             both_full;
  logic             drop;
  logic             target;
  logic             blocked;
  logic             hold;
  logic             write;
  logic             decided;

  // Keep the lowest set bit
  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] ports);
    return ports & (~ports + 1'b1);
  endfunction

  // Copy the offers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_copy <= '0;
    end else begin
      valid_copy <= cell_wr_valid;
    end
  end

  // Skip a port from its grant until its copied valid has seen the ready pulse
  assign in_flight = pair_owner | quad_owner | merged_owner | held_owner;
  assign busy = granted | in_flight | cell_wr_ready | ready_delayed;
  assign eligible = ready ? (valid_copy & ~busy) : '0;

  // Start after the port granted last
  assign after_last = ~((last_grant << 1) - 1'b1);

  assign eligible_after = eligible & after_last;
  assign grant = (eligible_after != '0) ? lowest(eligible_after) : lowest(eligible);

  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= '0;
      last_grant <= '0;
    end else begin
      granted <= grant;
      if (grant != '0) begin
        last_grant <= grant;
      end
    end
  end

  // Take the cell only if its port still offers it
  assign capture_valid = (granted & cell_wr_valid & valid_copy) != '0;

  // Merge neighbouring ports. A pair register holds zero unless one of its
  // ports was granted, so the later merges are plain ORs.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_data[pair] <= (cell_wr_data[CELL_BITS*(2*pair) +: CELL_BITS] & {CELL_BITS{granted[2*pair]}})
        | (cell_wr_data[CELL_BITS*(2*pair+1) +: CELL_BITS] & {CELL_BITS{granted[2*pair+1]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_owner <= '0;
    end else begin
      pair_valid <= capture_valid;
      pair_owner <= capture_valid ? granted : '0;
    end
  end

  // Decode the destination queue
  always_comb begin
    pair_queue = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_queue = pair_queue | pair_data[pair][QUEUE_LSB +: 8];
    end
  end

  // Merge pairs
  always_ff @(posedge clk) begin
    for (int quad = 0; quad < QUADS; quad++) begin
      quad_data[quad] <= pair_data[2*quad] | pair_data[2*quad+1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
      quad_owner <= '0;
      quad_queue <= '0;
      quad_queue_select <= '0;
      quad_queue_invalid <= 1'b0;
    end else begin
      quad_valid <= pair_valid;
      quad_owner <= pair_owner;
      quad_queue <= pair_queue;
      for (int queue = 0; queue < QUEUES; queue++) begin
        quad_queue_select[queue] <= (pair_queue == 8'(queue));
      end
      quad_queue_invalid <= (32'(pair_queue) >= QUEUES);
    end
  end

  // Look up the queue's count and limit
  always_comb begin
    count_selected = '0;
    limit_selected = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      count_selected = count_selected | (queue_count[10*queue +: 10] & {10{quad_queue_select[queue]}});
      limit_selected = limit_selected | (queue_limit[10*queue +: 10] & {10{quad_queue_select[queue]}});
    end
  end

  // Merge into one cell
  always_ff @(posedge clk) begin
    merged_data <= quad_data[0] | quad_data[1];
  end

  // Compare with the limit for a count one lower, equal and one higher, and
  // pick one in the next cycle by the enqueue and dequeue of this cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      merged_valid <= 1'b0;
      merged_owner <= '0;
      merged_queue <= '0;
      merged_queue_invalid <= 1'b0;
      merged_at_limit <= 1'b0;
      merged_at_limit_up <= 1'b0;
      merged_at_limit_down <= 1'b0;
      merged_enqueued <= 1'b0;
      merged_dequeued <= 1'b0;
    end else begin
      merged_valid <= quad_valid;
      merged_owner <= quad_owner;
      merged_queue <= quad_queue;
      merged_queue_invalid <= quad_queue_invalid;
      merged_at_limit <= (count_selected >= limit_selected);
      merged_at_limit_up <= ({1'b0, count_selected} + 11'd1 >= {1'b0, limit_selected});
      merged_at_limit_down <= ({1'b0, count_selected} >= {1'b0, limit_selected} + 11'd1);
      merged_enqueued <= write && (candidate_queue == quad_queue);
      merged_dequeued <= ((dequeue_taken & quad_queue_select) != '0);
    end
  end

  assign write_data = merged_data;

  // Decide on the held cell, else on the merged one, which a held cell discards
  assign candidate_owner = held ? held_owner : merged_owner;
  assign candidate_queue = held ? held_queue : merged_queue;

  always_comb begin
    if (merged_enqueued && !merged_dequeued) begin
      limit_reached = merged_at_limit_up;
    end else if (merged_dequeued && !merged_enqueued) begin
      limit_reached = merged_at_limit_down;
    end else begin
      limit_reached = merged_at_limit;
    end
  end

  // A held cell is never dropped later, because its queue and the free lists
  // cannot fill while it waits
  assign both_full = empty_0 && empty_1;
  assign drop = !held && merged_valid && (merged_queue_invalid || limit_reached || both_full);

  // Write to the group that is not read, else to the one with more free cells
  assign target = read_next_valid ? !read_next_group : (free_count_1 > free_count_0);
  assign blocked = read_next_valid && (read_next_group ? empty_0 : empty_1);
  assign hold = (held || merged_valid) && !drop && blocked;
  assign write = (held || merged_valid) && !drop && !blocked;
  assign decided = write || drop;

  assign pop_0 = write && !target;
  assign pop_1 = write && target;
  assign write_valid = write;
  assign write_pointer = {target, target ? pop_index_1 : pop_index_0};
  assign write_queue = candidate_queue;
  assign cell_dropped = drop;
  assign write_held = hold;

  // Keep a held cell in the write register
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      held_owner <= '0;
      held_queue <= '0;
    end else begin
      held <= hold;
      held_owner <= hold ? candidate_owner : '0;
      held_queue <= candidate_queue;
    end
  end

  assign write_load = !held;

  // Mark a cell whose port dropped its offer, which happens only on a port reset
  always_ff @(posedge clk) begin
    if (reset) begin
      withdrawn <= '0;
    end else begin
      withdrawn <= in_flight & (withdrawn | ~valid_copy);
    end
  end

  // Pulse ready for a written or dropped cell
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_wr_ready <= '0;
      ready_delayed <= '0;
    end else begin
      cell_wr_ready <= decided ? (candidate_owner & valid_copy & ~withdrawn) : '0;
      ready_delayed <= cell_wr_ready;
    end
  end

  // Check the group rule
  write_has_pointer : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write |-> !(target ? empty_1 : empty_0));

endmodule
