// Linked-list queue manager

module queue_manager
  import fallback_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [QUEUES-1:0]    dequeue_queue,
  output logic [QUEUES-1:0]    dequeue_taken,
  output logic                 dequeue_found,
  output logic [8:0]           dequeue_head,
  input  logic                 enqueue_valid,
  input  logic [7:0]           enqueue_queue,
  input  logic [8:0]           enqueue_pointer,
  output logic [10*QUEUES-1:0] queue_count
);

  // Queue table
  logic [8:0]        head [0:QUEUES-1];
  logic [8:0]        tail [0:QUEUES-1];
  logic [9:0]        count [0:QUEUES-1];

  // Queue whose next head is in the link read data
  logic              next_head_valid;
  logic [QUEUES-1:0] next_head_queue;
  logic [1:0]        next_head_slot;

  logic [63:0]       link_data;
  logic [8:0]        next_head;
  logic [QUEUES-1:0] occupied;
  logic [QUEUES-1:0] several;
  logic [QUEUES-1:0] enqueue_decode;
  logic [QUEUES-1:0] enqueue_select;
  logic [QUEUES-1:0] last_leaves;
  logic              next_head_hit;
  logic [8:0]        head_selected;
  logic              several_selected;
  logic              load_next_head;
  logic [8:0]        tail_selected;
  logic              tail_link;

  // Decode both requests
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      occupied[queue] = (count[queue] != 10'd0);
      several[queue] = (count[queue] > 10'd1);
      enqueue_decode[queue] = (enqueue_queue == 8'(queue));
      enqueue_select[queue] = enqueue_valid && enqueue_decode[queue];
      queue_count[10*queue +: 10] = count[queue];
    end
  end

  assign dequeue_taken = dequeue_queue & occupied;
  assign dequeue_found = (dequeue_taken != '0);
  assign last_leaves = dequeue_taken & ~several;

  // Look up the dequeued queue and the tail of the enqueued one. The tail is
  // looked up before the late enqueue valid, which only enables the write.
  always_comb begin
    head_selected = '0;
    several_selected = 1'b0;
    tail_selected = '0;
    tail_link = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      head_selected = head_selected | (head[queue] & {9{dequeue_queue[queue]}});
      several_selected = several_selected || (several[queue] && dequeue_queue[queue]);
      tail_selected = tail_selected | (tail[queue] & {9{enqueue_decode[queue]}});
      tail_link = tail_link || (enqueue_decode[queue] && occupied[queue] && !last_leaves[queue]);
    end
  end

  // Take the head from the link read data when the queue was dequeued in the
  // last cycle. This loop from the link memory's output to its read address
  // is the tightest path of the top, and the write's group choice and
  // free-list pop hang off the same head.
  assign next_head = link_data[16*next_head_slot +: 9];
  assign next_head_hit = next_head_valid && ((next_head_queue & dequeue_queue) != '0);
  assign dequeue_head = next_head_hit ? next_head : head_selected;
  assign load_next_head = dequeue_found && several_selected;

  // Link each cell to the one behind it, four 16-bit links a word
  regfile_128x64 u_links (
    .write_clk     (clk),
    .write_enable  (enqueue_valid && tail_link),
    .write_address (tail_selected[8:2]),
    .write_data    ({4{7'h00, enqueue_pointer}}),
    .write_mask    (64'h01FF << {tail_selected[1:0], 4'h0}),
    .read_clk      (clk),
    .read_enable   (load_next_head),
    .read_address  (dequeue_head[8:2]),
    .read_data     (link_data)
  );

  // Remember which queue the link read serves
  always_ff @(posedge clk) begin
    if (reset) begin
      next_head_valid <= 1'b0;
      next_head_queue <= '0;
      next_head_slot <= '0;
    end else begin
      next_head_valid <= load_next_head;
      next_head_queue <= dequeue_queue;
      next_head_slot <= dequeue_head[1:0];
    end
  end

  // Update the queue table. A cell enqueued as the last one leaves becomes
  // head and tail at once, because the link read of this cycle cannot see it.
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (reset) begin
        head[queue] <= '0;
        tail[queue] <= '0;
        count[queue] <= '0;
      end else begin
        if (next_head_valid && next_head_queue[queue] && !dequeue_taken[queue]) begin
          head[queue] <= next_head;
        end
        if (enqueue_select[queue] && (!occupied[queue] || last_leaves[queue])) begin
          head[queue] <= enqueue_pointer;
        end
        if (enqueue_select[queue]) begin
          tail[queue] <= enqueue_pointer;
        end
        count[queue] <= count[queue] + 10'(enqueue_select[queue]) - 10'(dequeue_taken[queue]);
      end
    end
  end

  // Check that the link read data only ever carries the head of a queue
  // that holds cells, and that the two head updates never meet
  next_head_occupied : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    next_head_valid |-> ((next_head_queue & occupied) != '0));

  head_sources : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(next_head_valid && ((next_head_queue & enqueue_select & (~occupied | last_leaves) & ~dequeue_taken) != '0)));

endmodule
