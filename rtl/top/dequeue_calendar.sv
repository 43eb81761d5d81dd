// Dequeue calendar

module dequeue_calendar
  import fallback_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  output logic [PORTS-1:0]     deq_slot,
  input  logic [PORTS-1:0]     deq_valid,
  input  logic [4*PORTS-1:0]   deq_client,
  output logic [QUEUES-1:0]    dequeue_queue,
  input  logic                 dequeue_found,
  output logic                 answer_valid,
  output logic [2:0]           answer_port,
  output logic                 answer_empty
);

  // A request reaches the request register three cycles after its slot,
  // because the partition registers deq_slot before it decides
  localparam int REQUEST_DELAY = 3;
  localparam logic [2:0] REQUEST_PORT_RESET = 3'(PORTS - REQUEST_DELAY);

  logic [PORTS-1:0]   request_valid;
  logic [3:0]         request_client [0:PORTS-1];
  logic [2:0]         request_port;
  logic               lookup_valid;
  logic [2:0]         lookup_port;
  logic               address_valid;
  logic [2:0]         address_port;
  logic               address_empty;
  logic               accepted;
  logic [QUEUES-1:0]  request_queue;

  // Give each port its slot in turn
  always_ff @(posedge clk) begin
    if (reset) begin
      deq_slot <= PORTS'(1);
      request_port <= REQUEST_PORT_RESET;
    end else begin
      deq_slot <= {deq_slot[PORTS-2:0], deq_slot[PORTS-1]};
      request_port <= request_port + 3'd1;
    end
  end

  // Register the requests
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (reset) begin
        request_valid[port] <= 1'b0;
        request_client[port] <= '0;
      end else begin
        request_valid[port] <= deq_valid[port];
        request_client[port] <= deq_client[4*port +: 4];
      end
    end
  end

  // Take only the request of the port whose slot it was
  assign accepted = request_valid[request_port];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int client = 0; client < CLIENTS; client++) begin
        request_queue[port*CLIENTS + client] = (request_port == 3'(port))
          && request_valid[port]
          && (request_client[port] == 4'(client));
      end
    end
  end

  // Register the queue for the lookup, and carry the answer's port along the read
  always_ff @(posedge clk) begin
    if (reset) begin
      dequeue_queue <= '0;
      lookup_valid <= 1'b0;
      lookup_port <= '0;
      address_valid <= 1'b0;
      address_port <= '0;
      address_empty <= 1'b0;
      answer_valid <= 1'b0;
      answer_port <= '0;
      answer_empty <= 1'b0;
    end else begin
      dequeue_queue <= request_queue;
      lookup_valid <= accepted;
      lookup_port <= request_port;
      address_valid <= lookup_valid;
      address_port <= lookup_port;
      address_empty <= !dequeue_found;
      answer_valid <= address_valid;
      answer_port <= address_port;
      answer_empty <= address_empty;
    end
  end

endmodule
