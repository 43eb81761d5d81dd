// Fallback switch testbench

`timescale 1ns/1ps

module fallback_switch_tb;

  localparam int PORTS = 8;
  localparam int MAX_CLIENTS = 12;
  localparam int MAX_QUEUES = PORTS * MAX_CLIENTS;
  localparam int CELL_BLOCKS = 8;
  localparam int MEMORY_CELLS = 512;

  localparam logic [1:0] HEADER_DATA = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;
  localparam logic [63:0] IDLE_DATA = 64'h0000_0000_0000_001E;
  localparam logic [63:0] ERROR_DATA = 64'h3C78_F1E3_C78F_1E1E;

  // Top registers
  localparam logic [15:0] CONFIGURATION = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] CELLS_WRITTEN = 16'h0008;
  localparam logic [15:0] CELLS_READ = 16'h000C;
  localparam logic [15:0] CELLS_DROPPED = 16'h0010;
  localparam logic [15:0] WRITE_HOLDS = 16'h0014;
  localparam logic [15:0] AUDIT_ERRORS = 16'h0018;
  localparam logic [15:0] FREE_CELLS = 16'h001C;
  localparam logic [15:0] QUEUE_LIMIT = 16'h0100;
  localparam logic [15:0] QUEUE_COUNT = 16'h0280;

  // Port registers, offsets in the port window
  localparam int PORT_CONTROL = 'h000;
  localparam int PORT_STATUS = 'h004;
  localparam int PORT_RX_DROPPED = 'h008;

  // Client registers, offsets from the client's base
  localparam int CLIENT_CONFIG = 'h00;
  localparam int CLIENT_DELAY = 'h04;
  localparam int CLIENT_RATE = 'h08;
  localparam int RX_BLOCKS = 'h20;
  localparam int RX_CELLS = 'h24;
  localparam int TX_BLOCKS = 'h28;
  localparam int TX_CELLS = 'h2C;
  localparam int IDLE_INSERTED = 'h30;
  localparam int IDLE_DELETED = 'h34;
  localparam int UNDERRUNS = 'h38;
  localparam int CRC_ERRORS = 'h3C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;
  localparam int AXI_TIMEOUT = 400;

  // Port check phases
  localparam int PORT_OFF = 0;
  localparam int PORT_RESET = 1;
  localparam int PORT_UNSURE = 2;
  localparam int PORT_LIVE = 3;

  // Source kinds and states
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_STREAM = 1;
  localparam int SOURCE_DROPPED = 2;
  localparam int STATE_IDLE = 0;
  localparam int STATE_RUN = 1;
  localparam int STATE_STOPPING = 2;
  localparam int STATE_STOPPED = 3;
  localparam int STATE_PAUSED = 4;
  localparam int PAUSE_NONE = 0;
  localparam int PAUSE_BETWEEN = 1;
  localparam int PAUSE_INSIDE = 2;

  // Loss allowances of an egress client
  localparam int LOSS_NONE = 0;
  localparam int LOSS_CELLS = 1;
  localparam int LOSS_RESET = 2;

  typedef struct packed {
    logic [1:0]  header;
    logic [63:0] data;
    logic        cell_start;
    logic [63:0] cell_ps;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Clocks and resets

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic port_clk_a [PORTS];
  logic port_clk_b [PORTS];
  logic port_rst_n [PORTS];
  wire  port_clk [PORTS];

  bit      clocks_go = 1'b0;
  realtime core_period = 0.8889;
  realtime period_a [PORTS];
  realtime period_b [PORTS];
  realtime phase_a [PORTS];
  realtime phase_b [PORTS];
  bit      run_a [PORTS];
  bit      run_b [PORTS];
  bit      leg_b [PORTS];
  int      edges_b [PORTS];
  longint  tick_ps = 7111;

  initial begin
    wait (clocks_go);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_clock
    initial begin
      port_clk_a[p] = 1'b0;
      wait (clocks_go);
      #(phase_a[p]);
      forever begin
        #(period_a[p] / 2.0);
        port_clk_a[p] = run_a[p] ? ~port_clk_a[p] : 1'b0;
      end
    end

    initial begin
      port_clk_b[p] = 1'b0;
      wait (clocks_go);
      #(phase_b[p]);
      forever begin
        #(period_b[p] / 2.0);
        port_clk_b[p] = run_b[p] ? ~port_clk_b[p] : 1'b0;
      end
    end

    always @(posedge port_clk_b[p]) begin
      edges_b[p]++;
    end

    assign port_clk[p] = leg_b[p] ? port_clk_b[p] : port_clk_a[p];
  end

  // ---------------------------------------------------------------------------
  // Device under test

  logic        rx_valid [PORTS];
  logic [3:0]  rx_client [PORTS];
  logic [1:0]  rx_header [PORTS];
  logic [63:0] rx_data [PORTS];
  logic        tx_slot_valid [PORTS];
  logic [3:0]  tx_slot_client [PORTS];
  wire         tx_valid [PORTS];
  wire  [3:0]  tx_client [PORTS];
  wire  [1:0]  tx_header [PORTS];
  wire  [63:0] tx_data [PORTS];

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  wire         cfg_phase;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire  [35:0] scan_out;

  fallback_switch dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_phase       (cfg_phase),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .port0_clk_a           (port_clk_a[0]),
    .port0_clk_b           (port_clk_b[0]),
    .port0_rst_n           (port_rst_n[0]),
    .port0_rx_valid        (rx_valid[0]),
    .port0_rx_client       (rx_client[0]),
    .port0_rx_header       (rx_header[0]),
    .port0_rx_data         (rx_data[0]),
    .port0_tx_slot_valid   (tx_slot_valid[0]),
    .port0_tx_slot_client  (tx_slot_client[0]),
    .port0_tx_valid        (tx_valid[0]),
    .port0_tx_client       (tx_client[0]),
    .port0_tx_header       (tx_header[0]),
    .port0_tx_data         (tx_data[0]),
    .port1_clk_a           (port_clk_a[1]),
    .port1_clk_b           (port_clk_b[1]),
    .port1_rst_n           (port_rst_n[1]),
    .port1_rx_valid        (rx_valid[1]),
    .port1_rx_client       (rx_client[1]),
    .port1_rx_header       (rx_header[1]),
    .port1_rx_data         (rx_data[1]),
    .port1_tx_slot_valid   (tx_slot_valid[1]),
    .port1_tx_slot_client  (tx_slot_client[1]),
    .port1_tx_valid        (tx_valid[1]),
    .port1_tx_client       (tx_client[1]),
    .port1_tx_header       (tx_header[1]),
    .port1_tx_data         (tx_data[1]),
    .port2_clk_a           (port_clk_a[2]),
    .port2_clk_b           (port_clk_b[2]),
    .port2_rst_n           (port_rst_n[2]),
    .port2_rx_valid        (rx_valid[2]),
    .port2_rx_client       (rx_client[2]),
    .port2_rx_header       (rx_header[2]),
    .port2_rx_data         (rx_data[2]),
    .port2_tx_slot_valid   (tx_slot_valid[2]),
    .port2_tx_slot_client  (tx_slot_client[2]),
    .port2_tx_valid        (tx_valid[2]),
    .port2_tx_client       (tx_client[2]),
    .port2_tx_header       (tx_header[2]),
    .port2_tx_data         (tx_data[2]),
    .port3_clk_a           (port_clk_a[3]),
    .port3_clk_b           (port_clk_b[3]),
    .port3_rst_n           (port_rst_n[3]),
    .port3_rx_valid        (rx_valid[3]),
    .port3_rx_client       (rx_client[3]),
    .port3_rx_header       (rx_header[3]),
    .port3_rx_data         (rx_data[3]),
    .port3_tx_slot_valid   (tx_slot_valid[3]),
    .port3_tx_slot_client  (tx_slot_client[3]),
    .port3_tx_valid        (tx_valid[3]),
    .port3_tx_client       (tx_client[3]),
    .port3_tx_header       (tx_header[3]),
    .port3_tx_data         (tx_data[3]),
    .port4_clk_a           (port_clk_a[4]),
    .port4_clk_b           (port_clk_b[4]),
    .port4_rst_n           (port_rst_n[4]),
    .port4_rx_valid        (rx_valid[4]),
    .port4_rx_client       (rx_client[4]),
    .port4_rx_header       (rx_header[4]),
    .port4_rx_data         (rx_data[4]),
    .port4_tx_slot_valid   (tx_slot_valid[4]),
    .port4_tx_slot_client  (tx_slot_client[4]),
    .port4_tx_valid        (tx_valid[4]),
    .port4_tx_client       (tx_client[4]),
    .port4_tx_header       (tx_header[4]),
    .port4_tx_data         (tx_data[4]),
    .port5_clk_a           (port_clk_a[5]),
    .port5_clk_b           (port_clk_b[5]),
    .port5_rst_n           (port_rst_n[5]),
    .port5_rx_valid        (rx_valid[5]),
    .port5_rx_client       (rx_client[5]),
    .port5_rx_header       (rx_header[5]),
    .port5_rx_data         (rx_data[5]),
    .port5_tx_slot_valid   (tx_slot_valid[5]),
    .port5_tx_slot_client  (tx_slot_client[5]),
    .port5_tx_valid        (tx_valid[5]),
    .port5_tx_client       (tx_client[5]),
    .port5_tx_header       (tx_header[5]),
    .port5_tx_data         (tx_data[5]),
    .port6_clk_a           (port_clk_a[6]),
    .port6_clk_b           (port_clk_b[6]),
    .port6_rst_n           (port_rst_n[6]),
    .port6_rx_valid        (rx_valid[6]),
    .port6_rx_client       (rx_client[6]),
    .port6_rx_header       (rx_header[6]),
    .port6_rx_data         (rx_data[6]),
    .port6_tx_slot_valid   (tx_slot_valid[6]),
    .port6_tx_slot_client  (tx_slot_client[6]),
    .port6_tx_valid        (tx_valid[6]),
    .port6_tx_client       (tx_client[6]),
    .port6_tx_header       (tx_header[6]),
    .port6_tx_data         (tx_data[6]),
    .port7_clk_a           (port_clk_a[7]),
    .port7_clk_b           (port_clk_b[7]),
    .port7_rst_n           (port_rst_n[7]),
    .port7_rx_valid        (rx_valid[7]),
    .port7_rx_client       (rx_client[7]),
    .port7_rx_header       (rx_header[7]),
    .port7_rx_data         (rx_data[7]),
    .port7_tx_slot_valid   (tx_slot_valid[7]),
    .port7_tx_slot_client  (tx_slot_client[7]),
    .port7_tx_valid        (tx_valid[7]),
    .port7_tx_client       (tx_client[7]),
    .port7_tx_header       (tx_header[7]),
    .port7_tx_data         (tx_data[7])
  );

  // ---------------------------------------------------------------------------
  // Test state

  string test_name = "workload";

  // Clients per port, read from CONFIGURATION at power-on
  int    clients = 6;
  int    queues = 48;
  int    failures = 0;
  int    max_failures = 1;
  int    unsigned seed = 1;
  int    epoch = 0;
  int    trace_queue = -1;
  realtime window_length = 1500.0;
  real   lead_ns = 100.0;

  // Port calendars, one entry a port cycle, each a client number or -1 for none
  localparam int CALENDAR_CYCLES = 64;
  int rx_calendar [PORTS][CALENDAR_CYCLES];
  int rx_length [PORTS];
  int rx_position [PORTS];
  int tx_calendar [PORTS][CALENDAR_CYCLES];
  int tx_length [PORTS];
  int tx_position [PORTS];
  bit rx_on [PORTS];
  bit tx_on [PORTS];
  int port_phase [PORTS];
  bit held_at_boot [PORTS];
  logic [4:0] slot_valid_history [PORTS];
  logic [3:0] slot_client_history [PORTS][5];
  int rx_dropped [PORTS];
  int unsigned junk_count [PORTS];

  // Ingress clients, indexed port * clients + client
  int source_kind [MAX_QUEUES];
  int source_queue [MAX_QUEUES];
  int source_state [MAX_QUEUES];
  int unsigned source_random [MAX_QUEUES];
  int unsigned source_blocks [MAX_QUEUES];
  int frame_left [MAX_QUEUES];
  int gap_left [MAX_QUEUES];
  // Block of the cell at which each frame starts, or -1 for any
  int frame_position [MAX_QUEUES];
  int accepted [MAX_QUEUES];
  int cells_before_reset [MAX_QUEUES];
  longint cell_start_ps [MAX_QUEUES];
  int pause_kind [MAX_QUEUES];
  realtime pause_length [MAX_QUEUES];
  realtime pause_end [MAX_QUEUES];
  // Block kinds repeated by a pattern source (S start, D data, T terminate, I idle), or empty for random frames
  string source_pattern [MAX_QUEUES];
  int block_limit [MAX_QUEUES];
  int source_frame_min [MAX_QUEUES];
  int source_frame_max [MAX_QUEUES];
  int source_gap_min [MAX_QUEUES];
  int source_gap_max [MAX_QUEUES];

  // Frame profile
  int frame_min = 2;
  int frame_max = 24;
  int gap_min = 0;
  int gap_max = 0;
  int odd_header_percent = 0;
  int ordered_set_percent = 0;

  // Egress clients, indexed port * clients + client, equal to their queue number
  bit egress_on [MAX_QUEUES];
  int egress_source [MAX_QUEUES];
  int delay_ticks [MAX_QUEUES];
  int lead_blocks [MAX_QUEUES];
  int poll_cycles [MAX_QUEUES];
  int queue_limit [MAX_QUEUES];
  // Size this array at 128, because Verilator 5.046 drops pushes to queues of wide entries
  // held in an array whose size is not a power of two.
  entry_t expected [128][$];
  bit inside_frame [MAX_QUEUES];
  bit started [MAX_QUEUES];
  bit hold_check [MAX_QUEUES];
  int hold_margin [MAX_QUEUES];
  bit strict [MAX_QUEUES];
  bit may_delete [MAX_QUEUES];
  bit may_insert [MAX_QUEUES];
  // Queues whose cells wait past the drain
  bit long_hold [MAX_QUEUES];
  bit tx_held [MAX_QUEUES];
  realtime first_played [MAX_QUEUES];
  bit in_inserted_run [MAX_QUEUES];
  bit after_error [MAX_QUEUES];
  int loss_mode [MAX_QUEUES];
  int stream_count [MAX_QUEUES];
  int inserted_count [MAX_QUEUES];
  int inserted_runs [MAX_QUEUES];
  int error_count [MAX_QUEUES];
  int deleted_count [MAX_QUEUES];
  int consumed_count [MAX_QUEUES];
  int cells_started [MAX_QUEUES];
  int slots_after_start [MAX_QUEUES];
  int slots_seen [MAX_QUEUES];
  int skipped_cells [MAX_QUEUES];
  int skipped_blocks [MAX_QUEUES];
  int total_stream [MAX_QUEUES];
  int total_inserted [MAX_QUEUES];
  int total_deleted [MAX_QUEUES];
  int total_errors [MAX_QUEUES];
  // Largest lateness of a cell's first block against the client's delay, in ps
  longint latest_start [MAX_QUEUES];
  // Smallest lateness of a cell's first block, and that of the first cell after a start or a reset, in ps
  longint earliest_start [MAX_QUEUES];
  longint first_lateness [MAX_QUEUES];
  // Deletions by the rule of the age comparison. The owed correction is 1 for a deletion, 0 for none and -1 where
  // the model cannot tell, and a gap between frames counts only if the model knew it from the gap's first block.
  int rule_owed [MAX_QUEUES];
  bit rule_follows [MAX_QUEUES];
  bit in_gap [MAX_QUEUES];
  bit gap_unsure [MAX_QUEUES];
  longint gap_start_ps [MAX_QUEUES];
  int gap_rule [MAX_QUEUES];
  int gap_made [MAX_QUEUES];
  // Cells whose first block came more than LATE_TICKS past the delay, and the deletions of the counted gaps
  int late_cells [MAX_QUEUES];
  int rule_deletions [MAX_QUEUES];
  int made_deletions [MAX_QUEUES];
  int unsure_gaps [MAX_QUEUES];
  // Idle blocks owed by early cells. A stretch between frames runs from its first idle block, played, deleted or
  // inserted, to the next stream block that is not one of the stream's idle blocks. It may hold the idle block owed
  // by the last cell compared before it and one for each cell compared within it, and any more are underruns.
  bit idle_owed [MAX_QUEUES];
  bit in_stretch [MAX_QUEUES];
  longint stretch_start_ps [MAX_QUEUES];
  int stretch_owed [MAX_QUEUES];
  int stretch_inserted [MAX_QUEUES];
  int stray_idles [MAX_QUEUES];
  // Time of the first error block or idle block owed by no cell since watch_underruns opened its window
  realtime first_underrun [MAX_QUEUES];

  // Throughput window
  bit      window_open = 1'b0;
  longint  window_blocks = 0;

  // Reset windows in which the AXI ready signals must stay low
  bit core_reset_quiet = 1'b0;
  bit cfg_reset_quiet = 1'b0;
  bit core_reset_active = 1'b0;

  // AXI master
  bit         axi_monitor_on = 1'b0;
  bit         axi_abort = 1'b0;
  int         last_access_cycles = 0;
  bit         sampled_awready = 1'b0;
  bit         sampled_wready = 1'b0;
  bit         sampled_bvalid = 1'b0;
  logic [1:0] sampled_bresp = '0;
  bit         sampled_arready = 1'b0;
  bit         sampled_rvalid = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic [1:0] sampled_rresp = '0;
  bit         read_address_taken = 1'b0;

  // ---------------------------------------------------------------------------
  // Utilities

  function automatic void fail(string message);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    failures++;
    if (failures >= max_failures) begin
      $finish;
    end
  endfunction

  function automatic void stop_bench(string message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int unsigned source_next_random(int index);
    int unsigned x;
    x = source_random[index];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    source_random[index] = x;
    return x;
  endfunction

  function automatic logic [15:0] port_address(int port, int offset);
    return 16'(32'h1000 + 32'h400 * port + offset);
  endfunction

  function automatic logic [15:0] client_address(int port, int client, int offset);
    return 16'(32'h1000 + 32'h400 * port + 32'h40 + 32'h40 * client + offset);
  endfunction

  function automatic realtime active_period(int port);
    return leg_b[port] ? period_b[port] : period_a[port];
  endfunction

  function automatic int calendar_count(bit transmit, int port, int client);
    int count;
    count = 0;
    for (int slot = 0; slot < (transmit ? tx_length[port] : rx_length[port]); slot++) begin
      if ((transmit ? tx_calendar[port][slot] : rx_calendar[port][slot]) == client) begin
        count++;
      end
    end
    return count;
  endfunction

  // Block period of a client in ns, or 0 when it has no calendar entry
  function automatic realtime block_period(bit transmit, int index);
    int port;
    int count;
    port = index / clients;
    count = calendar_count(transmit, port, index % clients);
    if (count == 0) begin
      return 0.0;
    end
    return active_period(port) * (transmit ? tx_length[port] : rx_length[port]) / count;
  endfunction

  // Longest wait in ns from any cycle to a slot of the client, or 0 when it has no calendar entry
  function automatic realtime longest_gap(int port, int client);
    int gap;
    int longest;
    longest = 0;
    for (int slot = 0; slot < tx_length[port]; slot++) begin
      gap = 1;
      while (gap <= tx_length[port] && tx_calendar[port][(slot + gap) % tx_length[port]] != client) begin
        gap++;
      end
      longest = gap > longest ? gap : longest;
    end
    return longest > tx_length[port] ? 0.0 : active_period(port) * longest;
  endfunction

  function automatic bit is_idle(logic [1:0] header, logic [63:0] data);
    return header == HEADER_CONTROL && data == IDLE_DATA;
  endfunction

  function automatic bit is_error(logic [1:0] header, logic [63:0] data);
    return header == HEADER_CONTROL && data == ERROR_DATA;
  endfunction

  function automatic bit next_frame_state(bit framed, logic [1:0] header, logic [63:0] data);
    if (header == HEADER_DATA) begin
      return framed;
    end
    case (data[7:0])
      8'h78, 8'h33, 8'h66: return 1'b1;
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return 1'b0;
      default: return framed;
    endcase
  endfunction

  function automatic string block_text(logic [1:0] header, logic [63:0] data);
    return $sformatf("%b:%016h", header, data);
  endfunction

  // ---------------------------------------------------------------------------
  // Sources

  function automatic logic [1:0] control_header(int index);
    int unsigned draw;
    draw = source_next_random(index) % 100;
    if (draw < odd_header_percent / 2) begin
      return 2'b11;
    end
    if (draw < odd_header_percent) begin
      return 2'b00;
    end
    return HEADER_CONTROL;
  endfunction

  function automatic void start_pause(int index);
    source_state[index] = STATE_PAUSED;
    pause_end[index] = $realtime + pause_length[index];
    pause_kind[index] = PAUSE_NONE;
    $display("  %0.1f ns: source %0d pauses for %0.1f ns", $realtime, index, pause_length[index]);
  endfunction

  // Produce the next block of a source, or return 0 when it sends nothing this cycle
  function automatic bit next_block(int index, output logic [1:0] header, output logic [63:0] data);
    logic [63:0] tag;
    int unsigned draw;
    bit stopping;
    int position;
    bit data_block;
    byte unsigned block_type;
    int shortest;
    int longest;

    header = HEADER_DATA;
    data = '0;
    if (source_state[index] == STATE_IDLE || source_state[index] == STATE_STOPPED) begin
      return 1'b0;
    end
    if (block_limit[index] > 0 && accepted[index] >= block_limit[index]) begin
      source_state[index] = STATE_STOPPED;
      return 1'b0;
    end
    if (source_state[index] == STATE_PAUSED) begin
      if ($realtime < pause_end[index]) begin
        return 1'b0;
      end
      source_state[index] = STATE_RUN;
    end

    stopping = source_state[index] == STATE_STOPPING;
    position = accepted[index] % CELL_BLOCKS;
    tag = mix64({8'(epoch), 8'(index), 16'h5A5A, source_blocks[index]});
    draw = source_next_random(index);

    // Pattern sources stop between frames at a cell boundary
    if (source_pattern[index].len() > 0) begin
      if (stopping && position == 0 && frame_left[index] < 0) begin
        source_state[index] = STATE_STOPPED;
        return 1'b0;
      end
      case (source_pattern[index][source_blocks[index] % source_pattern[index].len()])
        "S": begin
          header = HEADER_CONTROL;
          data = {tag[63:8], 8'h78};
          frame_left[index] = 0;
        end
        "T": begin
          header = HEADER_CONTROL;
          data = {tag[63:8], 8'h87};
          frame_left[index] = -1;
        end
        "I": begin
          header = HEADER_CONTROL;
          data = IDLE_DATA;
        end
        default: data = tag;
      endcase
      source_blocks[index]++;
      return 1'b1;
    end

    // Between frames: stop, pause, gap or a new frame
    shortest = source_frame_min[index] < 0 ? frame_min : source_frame_min[index];
    longest = source_frame_min[index] < 0 ? frame_max : source_frame_max[index];
    if (frame_left[index] < 0) begin
      if (stopping && position == 0) begin
        source_state[index] = STATE_STOPPED;
        return 1'b0;
      end
      // Pause at a cell boundary, so that the last whole cell ends between frames
      if (!stopping && pause_kind[index] == PAUSE_BETWEEN && gap_left[index] == 0 && position == 0) begin
        start_pause(index);
        return 1'b0;
      end
      // Stretch the gap to the source's set block. A stream starts with a frame, because the egress model
      // cannot tell its first idle blocks from those that a client plays before its first cell.
      if (!stopping && gap_left[index] == 0 && frame_position[index] >= 0 && position != frame_position[index] &&
          accepted[index] > 0) begin
        gap_left[index] = (frame_position[index] - position + CELL_BLOCKS) % CELL_BLOCKS;
      end
      if (!stopping && gap_left[index] > 0) begin
        gap_left[index]--;
        source_blocks[index]++;
        if (draw % 100 < ordered_set_percent) begin
          header = control_header(index);
          data = {tag[63:8], 8'h4B};
        end else begin
          header = HEADER_CONTROL;
          data = IDLE_DATA;
        end
        return 1'b1;
      end
      frame_left[index] = shortest - 2 + int'(draw % (longest - shortest + 1));

      // A frame from a set block runs on into the cell after next
      if (frame_position[index] >= 0 && frame_left[index] < 2 * CELL_BLOCKS - 1 - frame_position[index]) begin
        frame_left[index] = 2 * CELL_BLOCKS - 1 - frame_position[index];
      end
      case (draw / 7 % 3)
        0: block_type = 8'h78;
        1: block_type = 8'h33;
        default: block_type = 8'h66;
      endcase
      header = control_header(index);
      data = {tag[63:8], block_type};
      source_blocks[index]++;
      return 1'b1;
    end

    // Inside a frame, end the frame with a cell before a stop or a pause
    if (stopping || pause_kind[index] == PAUSE_BETWEEN) begin
      data_block = position != CELL_BLOCKS - 1;
    end else begin
      data_block = frame_left[index] > 0;
    end
    if (data_block) begin
      // Pause at a cell boundary, so that the last whole cell ends inside the frame
      if (!stopping && pause_kind[index] == PAUSE_INSIDE && position == 0) begin
        start_pause(index);
        return 1'b0;
      end
      if (frame_left[index] > 0) begin
        frame_left[index]--;
      end
      header = HEADER_DATA;
      data = tag;
      source_blocks[index]++;
      return 1'b1;
    end
    case (draw / 5 % 8)
      0: block_type = 8'h87;
      1: block_type = 8'h99;
      2: block_type = 8'hAA;
      3: block_type = 8'hB4;
      4: block_type = 8'hCC;
      5: block_type = 8'hD2;
      6: block_type = 8'hE1;
      default: block_type = 8'hFF;
    endcase
    header = control_header(index);
    data = {tag[63:8], block_type};
    frame_left[index] = -1;
    gap_left[index] = source_frame_min[index] < 0 ? gap_min + int'(draw / 11 % (gap_max - gap_min + 1)) :
        source_gap_min[index] + int'(draw / 11 % (source_gap_max[index] - source_gap_min[index] + 1));
    source_blocks[index]++;
    return 1'b1;
  endfunction

  // Record a block that the port takes into a cell
  function automatic void accept_block(int index, logic [1:0] header, logic [63:0] data);
    entry_t entry;
    int queue;
    queue = source_queue[index];
    entry.header = header == HEADER_DATA ? HEADER_DATA : HEADER_CONTROL;
    entry.data = data;
    entry.cell_start = accepted[index] % CELL_BLOCKS == 0;
    if (entry.cell_start) begin
      cell_start_ps[index] = now_ps();
    end
    entry.cell_ps = cell_start_ps[index];
    expected[queue].push_back(entry);
    if (queue == trace_queue) begin
      $display("  %0.3f ns: queue %0d takes %s%s", $realtime, queue, block_text(entry.header, entry.data),
               entry.cell_start ? " (cell start)" : "");
    end
    accepted[index]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Egress checking

  // A client compares a cell's age with its delay to within two ticks, and the timestamp and the pipelines
  // add up to one more, so a cell is surely late past this
  localparam int LATE_TICKS = 4;

  // Follow the age comparison over a client's stream blocks, played or deleted, in stream order. Idle blocks look
  // alike, so each deletion is placed where the rule makes it and the count is compared gap by gap. Every block
  // of a gap is taken to come up in the gap's first slot, which can only make a cell look less late.
  function automatic void follow_rule(int queue, entry_t entry, bit deleted);
    bit gap_block;
    int compared;
    longint lateness;
    gap_block = is_idle(entry.header, entry.data) && !inside_frame[queue];

    // Open or close a gap
    if (gap_block && !in_gap[queue]) begin
      in_gap[queue] = 1'b1;
      gap_unsure[queue] = 1'b0;
      gap_start_ps[queue] = now_ps();
      gap_rule[queue] = 0;
      gap_made[queue] = 0;
    end
    if (!gap_block && in_gap[queue]) begin
      in_gap[queue] = 1'b0;
      if (gap_unsure[queue]) begin
        unsure_gaps[queue]++;
      end else begin
        rule_deletions[queue] += gap_rule[queue];
        made_deletions[queue] += gap_made[queue];
      end
    end

    // Compare a first block
    compared = 0;
    if (entry.cell_start) begin
      lateness = (gap_block ? gap_start_ps[queue] : now_ps()) - longint'(entry.cell_ps) -
                 longint'(delay_ticks[queue]) * tick_ps;
      compared = lateness > LATE_TICKS * tick_ps ? 1 : -1;
      late_cells[queue] += int'(compared == 1);
    end

    // A first block's comparison replaces the owed correction and applies in its own slot, so a late cell
    // deletes a first block that is the idle block. The block after a deletion plays in the deletion's slot,
    // and a first block that comes up that way waits a slot for its correction.
    if (rule_follows[queue]) begin
      rule_follows[queue] = 1'b0;
      if (entry.cell_start) begin
        rule_owed[queue] = compared;
      end
    end else begin
      if (entry.cell_start) begin
        rule_owed[queue] = compared;
      end
      if (gap_block && rule_owed[queue] == 1) begin
        gap_rule[queue]++;
        rule_owed[queue] = 0;
        rule_follows[queue] = 1'b1;
      end else if (gap_block && rule_owed[queue] < 0) begin
        gap_unsure[queue] = 1'b1;
      end
    end
    gap_made[queue] += int'(deleted);
  endfunction

  // An error block or lost blocks leave the model without the owed correction, and so does an inserted idle block
  // for the deletions
  function automatic void lose_rule(int queue);
    rule_owed[queue] = -1;
    rule_follows[queue] = 1'b0;
    if (in_gap[queue]) begin
      in_gap[queue] = 1'b0;
      unsure_gaps[queue]++;
    end
  endfunction

  function automatic void stream_block(int queue);
    entry_t entry;
    longint earliest;
    longint lateness;
    entry = expected[queue].pop_front();
    follow_owed(queue, entry);
    follow_rule(queue, entry, 1'b0);
    consumed_count[queue]++;
    stream_count[queue]++;
    total_stream[queue]++;
    if (entry.cell_start) begin
      cells_started[queue]++;
    end

    // Check the release by time of a client's first cell after a start, a reset or an underrun
    if (hold_check[queue] && entry.cell_start) begin
      earliest = longint'(entry.cell_ps) + longint'(delay_ticks[queue] - hold_margin[queue]) * tick_ps - 12000;
      if (now_ps() < earliest) begin
        fail($sformatf("queue %0d: cell received at %0.1f ns played at %0.1f ns, before its delay of %0d ticks",
                       queue, real'(entry.cell_ps) / 1000.0, $realtime, delay_ticks[queue]));
      end
    end
    hold_check[queue] = 1'b0;

    // Track how late each cell starts against its delay
    if (entry.cell_start) begin
      lateness = now_ps() - longint'(entry.cell_ps) - longint'(delay_ticks[queue]) * tick_ps;
      latest_start[queue] = lateness > latest_start[queue] ? lateness : latest_start[queue];
      earliest_start[queue] = lateness < earliest_start[queue] ? lateness : earliest_start[queue];
      if (!started[queue]) begin
        first_lateness[queue] = lateness;
      end
    end

    if (!started[queue]) begin
      started[queue] = 1'b1;
      first_played[queue] = $realtime;
    end
    in_inserted_run[queue] = 1'b0;
    after_error[queue] = 1'b0;
    inside_frame[queue] = next_frame_state(inside_frame[queue], entry.header, entry.data);
    if (window_open) begin
      window_blocks++;
    end
  endfunction

  // A cell counts as early unless it is a tick late, which covers the tick of the timestamp and the pipelines
  function automatic bit maybe_early(int queue, entry_t entry, longint at_ps);
    return at_ps - longint'(entry.cell_ps) - longint'(delay_ticks[queue]) * tick_ps < tick_ps;
  endfunction

  function automatic void open_stretch(int queue);
    if (!in_stretch[queue]) begin
      in_stretch[queue] = 1'b1;
      stretch_start_ps[queue] = now_ps();
      stretch_owed[queue] = int'(idle_owed[queue]);
      stretch_inserted[queue] = 0;
      idle_owed[queue] = 1'b0;
    end
  endfunction

  // Follow the idle blocks owed over the stream blocks, played or deleted, in stream order. An idle block is only
  // seen once the stream's idle blocks run out, so a stretch is settled at its end, and a first block within it or
  // ending it is taken as compared at its start. A first block that ends a stretch has its owed idle block in
  // front of it, within the stretch.
  function automatic void follow_owed(int queue, entry_t entry);
    if (is_idle(entry.header, entry.data) && !inside_frame[queue]) begin
      open_stretch(queue);
      if (entry.cell_start) begin
        stretch_owed[queue] += int'(maybe_early(queue, entry, stretch_start_ps[queue]));
      end
    end else if (in_stretch[queue]) begin
      if (entry.cell_start) begin
        stretch_owed[queue] += int'(maybe_early(queue, entry, stretch_start_ps[queue]));
      end
      if (stretch_inserted[queue] > stretch_owed[queue]) begin
        stray_idles[queue] += stretch_inserted[queue] - stretch_owed[queue];
        if (first_underrun[queue] == 0.0) begin
          first_underrun[queue] = real'(stretch_start_ps[queue]) / 1000.0;
        end
      end
      in_stretch[queue] = 1'b0;
    end else if (entry.cell_start) begin
      idle_owed[queue] = maybe_early(queue, entry, now_ps());
    end
  endfunction

  // A first block after a reset may follow idles from the start of its cell, which went by as the client's own
  function automatic bit idle_cell_head(int queue, int position);
    for (int earlier = position - 1; earlier >= 0; earlier--) begin
      if (!is_idle(expected[queue][earlier].header, expected[queue][earlier].data)) begin
        return 1'b0;
      end
      if (expected[queue][earlier].cell_start) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Classify one transmitted block of an egress client
  function automatic void observe_block(int queue, int port, logic [1:0] header, logic [63:0] data);
    bit idle;
    bit error;
    bit match;
    int found;
    idle = is_idle(header, data);
    error = is_error(header, data);
    if (queue == trace_queue) begin
      $display("  %0.3f ns: queue %0d plays %s, next expected %s", $realtime, queue, block_text(header, data),
               expected[queue].size() > 0 ? block_text(expected[queue][0].header, expected[queue][0].data) : "none");
    end
    slots_seen[queue]++;
    if (started[queue]) begin
      slots_after_start[queue]++;
    end

    // Before its first block a client plays idles of its own, which can look like the stream's
    if (!started[queue] && idle) begin
      return;
    end
    match = expected[queue].size() > 0 && expected[queue][0].header == header && expected[queue][0].data == data;

    // Delete stream idles the playout skipped between frames
    if (!match && !idle && !error && !inside_frame[queue] && expected[queue].size() > 0 &&
        is_idle(expected[queue][0].header, expected[queue][0].data)) begin
      if (strict[queue] && !may_delete[queue]) begin
        fail($sformatf("queue %0d: idle block deleted in steady state", queue));
      end
      while (expected[queue].size() > 0 && is_idle(expected[queue][0].header, expected[queue][0].data)) begin
        if (expected[queue][0].cell_start) begin
          cells_started[queue]++;
        end
        follow_owed(queue, expected[queue][0]);
        follow_rule(queue, expected[queue].pop_front(), 1'b1);
        consumed_count[queue]++;
        deleted_count[queue]++;
        total_deleted[queue]++;
      end
      match = expected[queue].size() > 0 && expected[queue][0].header == header && expected[queue][0].data == data;
    end

    if (match) begin
      stream_block(queue);
      return;
    end

    if (idle) begin
      if (!started[queue]) begin
        return;
      end

      lose_rule(queue);

      // A client held after an underrun inside a frame may play idles until its next cell is released
      if (inside_frame[queue] && after_error[queue]) begin
        inserted_count[queue]++;
        total_inserted[queue]++;
        return;
      end
      if (tx_held[queue] && (inside_frame[queue] || expected[queue].size() > 0 && !expected[queue][0].cell_start)) begin
        fail($sformatf("queue %0d: tx_enable clear, idle block played before the end of the cell that the client holds",
                       queue));
      end else if (inside_frame[queue]) begin
        fail($sformatf("queue %0d: idle block inserted inside a frame", queue));
      end
      if (strict[queue]) begin
        fail($sformatf("queue %0d: idle block inserted in steady state", queue));
      end
      open_stretch(queue);
      stretch_inserted[queue]++;
      inserted_count[queue]++;
      total_inserted[queue]++;

      // Hold the next cell to its delay only after a second idle in a row. A single idle may be the one
      // owed by the age comparison, which releases nothing, but the next comparison comes with a stream block.
      if (in_inserted_run[queue]) begin
        hold_check[queue] = 1'b1;
        hold_margin[queue] = 1;
      end else begin
        inserted_runs[queue]++;
      end
      in_inserted_run[queue] = 1'b1;
      return;
    end

    if (error) begin
      if (!inside_frame[queue]) begin
        fail($sformatf("queue %0d: error block between frames", queue));
      end
      if (strict[queue]) begin
        fail($sformatf("queue %0d: underrun in steady state", queue));
      end
      lose_rule(queue);
      if (first_underrun[queue] == 0.0) begin
        first_underrun[queue] = $realtime;
      end
      error_count[queue]++;
      total_errors[queue]++;
      in_inserted_run[queue] = 1'b0;
      after_error[queue] = 1'b1;
      hold_check[queue] = 1'b1;
      hold_margin[queue] = 1;
      return;
    end

    // Loss allowed: resume at a later cell start
    if (loss_mode[queue] != LOSS_NONE) begin
      found = -1;
      for (int position = 1; position < expected[queue].size(); position++) begin
        if (expected[queue][position].header == header && expected[queue][position].data == data &&
            (expected[queue][position].cell_start || !started[queue] && idle_cell_head(queue, position))) begin
          found = position;
          break;
        end
      end
      if (found > 0) begin
        if (loss_mode[queue] == LOSS_CELLS && (!expected[queue][0].cell_start || found % CELL_BLOCKS != 0)) begin
          fail($sformatf("queue %0d: %0d blocks lost, which are not whole cells", queue, found));
        end
        if (loss_mode[queue] == LOSS_RESET && found > 12 * CELL_BLOCKS) begin
          fail($sformatf("queue %0d: %0d blocks lost at a port reset", queue, found));
        end
        $display("  %0.1f ns: queue %0d skips %0d blocks", $realtime, queue, found);
        for (int count = 0; count < found; count++) begin
          void'(expected[queue].pop_front());
        end
        skipped_blocks[queue] += found;
        skipped_cells[queue] += found / CELL_BLOCKS;
        lose_rule(queue);
        in_stretch[queue] = 1'b0;
        idle_owed[queue] = 1'b0;
        stream_block(queue);
        return;
      end
    end

    if (expected[queue].size() == 0) begin
      fail($sformatf("queue %0d (port %0d client %0d): unexpected block %s with nothing outstanding",
                     queue, port, queue % clients, block_text(header, data)));
    end else begin
      fail($sformatf("queue %0d (port %0d client %0d): block %s where %s was expected, after %0d stream blocks",
                     queue, port, queue % clients, block_text(header, data),
                     block_text(expected[queue][0].header, expected[queue][0].data), total_stream[queue]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port agents

  bit port_clock_high [PORTS];
  int entry_edges [PORTS];

  // Sample the transmit side, then drive the slot and the receive side for the next edge
  task automatic port_step(int port);
    logic       valid;
    logic [3:0] client;
    logic [1:0] header;
    logic [63:0] data;
    bit         slot_valid;
    int         slot_client;
    int         entry;
    int         index;
    logic       next_valid;
    logic [3:0] next_client;

    valid = tx_valid[port];
    client = tx_client[port];
    header = tx_header[port];
    data = tx_data[port];
    slot_valid = slot_valid_history[port][4];
    slot_client = int'(slot_client_history[port][4]);

    // Check the block against the slot of four edges before
    case (port_phase[port])
      PORT_RESET: begin
        if (valid !== 1'b0 || header !== HEADER_CONTROL || data !== IDLE_DATA) begin
          fail($sformatf("port %0d in reset transmits %b %s", port, valid, block_text(header, data)));
        end
      end
      PORT_UNSURE, PORT_LIVE: begin
        if (port_phase[port] == PORT_LIVE && valid !== slot_valid) begin
          fail($sformatf("port %0d: tx_valid %b for a slot valid %b four cycles before", port, valid, slot_valid));
        end else if (valid === 1'b1) begin
          if (!slot_valid) begin
            fail($sformatf("port %0d: tx_valid outside a slot", port));
          end else if (int'(client) != slot_client) begin
            fail($sformatf("port %0d: tx_client %0d for a slot of client %0d", port, client, slot_client));
          end else if (slot_client >= clients) begin
            if (!is_idle(header, data)) begin
              fail($sformatf("port %0d: client %0d above the client count gets %s", port, slot_client,
                             block_text(header, data)));
            end
          end else if (egress_source[port * clients + slot_client] < 0 && !egress_on[port * clients + slot_client]) begin
            if (!is_idle(header, data)) begin
              fail($sformatf("port %0d: unused client %0d gets %s", port, slot_client, block_text(header, data)));
            end
          end else begin
            observe_block(port * clients + slot_client, port, header, data);
          end
        end
      end
      default: ;
    endcase

    // Next slot
    next_valid = 1'b0;
    next_client = '0;
    if (tx_on[port] && tx_length[port] > 0) begin
      entry = tx_calendar[port][tx_position[port]];
      tx_position[port] = (tx_position[port] + 1) % tx_length[port];
      if (entry >= 0) begin
        next_valid = 1'b1;
        next_client = 4'(entry);
      end
    end
    tx_slot_valid[port] = next_valid;
    tx_slot_client[port] = next_client;
    slot_valid_history[port] = {slot_valid_history[port][3:0], next_valid};
    for (int stage = 4; stage > 0; stage--) begin
      slot_client_history[port][stage] = slot_client_history[port][stage - 1];
    end
    slot_client_history[port][0] = next_client;

    // Next received block
    rx_valid[port] = 1'b0;
    if (rx_on[port] && rx_length[port] > 0) begin
      entry = rx_calendar[port][rx_position[port]];
      rx_position[port] = (rx_position[port] + 1) % rx_length[port];
      index = port * clients + entry;
      if (entry < 0) begin
        rx_valid[port] = 1'b0;
      end else if (port_phase[port] == PORT_RESET) begin
        junk_count[port]++;
        rx_valid[port] = 1'b1;
        rx_client[port] = 4'(entry);
        rx_header[port] = HEADER_DATA;
        rx_data[port] = mix64({32'hDEAD_0000 | port, junk_count[port]});
      end else if (port_phase[port] == PORT_LIVE) begin
        if (entry < clients && source_kind[index] == SOURCE_STREAM) begin
          if (next_block(index, header, data)) begin
            rx_valid[port] = 1'b1;
            rx_client[port] = 4'(entry);
            rx_header[port] = header;
            rx_data[port] = data;
            accept_block(index, header, data);
          end
        end else if (entry >= clients || source_kind[index] == SOURCE_DROPPED) begin
          junk_count[port]++;
          rx_valid[port] = 1'b1;
          rx_client[port] = 4'(entry);
          rx_header[port] = HEADER_DATA;
          rx_data[port] = mix64({32'hBAD0_0000 | port, junk_count[port]});
          rx_dropped[port]++;
        end
      end
    end
  endtask

  // One process serves all eight ports, so that the agent code exists once
  for (genvar p = 0; p < PORTS; p++) begin : g_agent
    always @(posedge port_clk[p]) begin
      port_clock_high[p] = 1'b1;
      if (entry_edges[p] > 0) begin
        entry_edges[p]--;
        if (entry_edges[p] == 0) begin
          port_phase[p] = PORT_RESET;
        end
      end
    end

    // Transmit outputs leave registers on the rising edge of the port clock
    always @(tx_valid[p] or tx_client[p] or tx_header[p] or tx_data[p]) begin
      if (port_phase[p] == PORT_LIVE && port_clk[p] !== 1'b1) begin
        fail($sformatf("port %0d: transmit outputs change while the port clock is low", p));
      end
    end
  end

  // A port domain enters reset at the second rising edge of its clock after the assertion,
  // and its transmit registers hold the idle block from the third
  function automatic void expect_reset_entry(int port);
    entry_edges[port] = 3;
  endfunction

  always @(negedge port_clk[0] or negedge port_clk[1] or negedge port_clk[2] or negedge port_clk[3] or
           negedge port_clk[4] or negedge port_clk[5] or negedge port_clk[6] or negedge port_clk[7]) begin
    for (int port = 0; port < PORTS; port++) begin
      if (port_clock_high[port] && port_clk[port] == 1'b0) begin
        port_clock_high[port] = 1'b0;
        if (clocks_go) begin
          port_step(port);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI master, stepping on cfg_clk edges

  // Move to the falling edge just after a cfg_clk edge, where the master may change its outputs
  task automatic cfg_align();
    int guard;
    guard = 0;
    @(negedge core_clk);
    while (cfg_phase !== 1'b0 && guard < 64 && !axi_abort) begin
      guard++;
      @(negedge core_clk);
    end
  endtask

  // Sample the slave just before a cfg_clk edge, then return once that edge has passed
  task automatic cfg_cycle();
    int guard;
    guard = 0;
    @(negedge core_clk);
    while (cfg_phase !== 1'b1) begin
      guard++;
      if (axi_abort) begin
        return;
      end
      if (guard > 64 && !core_reset_active && cfg_rst_n) begin
        fail("cfg_phase does not toggle");
      end
      @(negedge core_clk);
    end
    sampled_awready = s_axi_awready;
    sampled_wready = s_axi_wready;
    sampled_bvalid = s_axi_bvalid;
    sampled_bresp = s_axi_bresp;
    sampled_arready = s_axi_arready;
    sampled_rvalid = s_axi_rvalid;
    sampled_rdata = s_axi_rdata;
    sampled_rresp = s_axi_rresp;
    @(negedge core_clk);
  endtask

  task automatic serve_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, input int order, input int hold_ready);
    bit address_done;
    bit data_done;
    int cycles;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    waited = 0;
    response = 2'bxx;
    cfg_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != ORDER_DATA_FIRST;
    s_axi_wvalid = order != ORDER_ADDRESS_FIRST;
    while (!(address_done && data_done)) begin
      cfg_cycle();
      cycles++;
      if (s_axi_awvalid && sampled_awready) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && sampled_wready) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (cycles == 3) begin
        s_axi_awvalid = !address_done;
        s_axi_wvalid = !data_done;
      end
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted", address));
        return;
      end
    end
    cycles = 0;
    s_axi_bready = hold_ready == 0;
    forever begin
      cfg_cycle();
      cycles++;
      if (sampled_bvalid && s_axi_bready) begin
        response = sampled_bresp;
        break;
      end
      if (sampled_bvalid) begin
        waited++;
        s_axi_bready = waited >= hold_ready;
      end
      if (axi_abort) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h gets no response", address));
        return;
      end
    end
    s_axi_bready = 1'b0;
    last_access_cycles = cycles;
  endtask

  task automatic serve_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            input int hold_ready);
    int cycles;
    int waited;
    cycles = 0;
    waited = 0;
    data = '0;
    response = 2'bxx;
    read_address_taken = 1'b0;
    cfg_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arvalid) begin
      cfg_cycle();
      cycles++;
      if (sampled_arready) begin
        s_axi_arvalid = 1'b0;
        read_address_taken = 1'b1;
      end
      if (axi_abort) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not accepted", address));
        return;
      end
    end
    cycles = 0;
    s_axi_rready = hold_ready == 0;
    forever begin
      cfg_cycle();
      cycles++;
      if (sampled_rvalid && s_axi_rready) begin
        data = sampled_rdata;
        response = sampled_rresp;
        break;
      end
      if (sampled_rvalid) begin
        waited++;
        s_axi_rready = waited >= hold_ready;
      end
      if (axi_abort) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h gets no response", address));
        return;
      end
    end
    s_axi_rready = 1'b0;
    last_access_cycles = cycles;
  endtask

  // Present a write and a read in the same cycle and report which the slave served first
  task automatic serve_write_read(input logic [15:0] write_address, input logic [31:0] write_data,
                                input logic [15:0] read_address, output logic [1:0] write_response,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output bit write_first);
    bit write_done;
    bit read_done;
    int cycles;
    int write_cycle;
    int read_cycle;
    write_done = 1'b0;
    read_done = 1'b0;
    write_first = 1'b0;
    cycles = 0;
    write_cycle = 0;
    read_cycle = 0;
    cfg_align();
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = read_address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(write_done && read_done)) begin
      cfg_cycle();
      cycles++;
      if (s_axi_awvalid && sampled_awready) s_axi_awvalid = 1'b0;
      if (s_axi_wvalid && sampled_wready) s_axi_wvalid = 1'b0;
      if (s_axi_arvalid && sampled_arready) s_axi_arvalid = 1'b0;
      if (!write_done && sampled_bvalid) begin
        write_done = 1'b1;
        write_response = sampled_bresp;
        write_cycle = cycles;
        s_axi_bready = 1'b0;
      end
      if (!read_done && sampled_rvalid) begin
        read_done = 1'b1;
        read_data = sampled_rdata;
        read_response = sampled_rresp;
        read_cycle = cycles;
        s_axi_rready = 1'b0;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail("AXI read and write together do not complete");
        return;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write_cycle == read_cycle) begin
      fail("the write and the read complete in the same cycle");
    end
    write_first = write_cycle < read_cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Register operations
  //
  // Checks are queued by plain functions and carried out in order by one
  // process, so that the AXI code is not copied into every caller.

  localparam int OPERATION_EXPECT = 0;
  localparam int OPERATION_RANGE = 1;
  localparam int OPERATION_READ_ERROR = 2;
  localparam int OPERATION_WRITE = 3;
  localparam int OPERATION_WRITE_ERROR = 4;
  localparam int OPERATION_READ = 5;
  localparam int OPERATION_RAW_READ = 6;
  localparam int OPERATION_RAW_WRITE = 7;
  localparam int OPERATION_BOTH = 8;

  int          operation_kind [$];
  logic [15:0] operation_address [$];
  logic [31:0] operation_value [$];
  logic [31:0] operation_mask [$];
  int          operation_option [$];
  string       operation_name [$];
  logic [15:0] both_read_address = '0;

  bit          request_pending = 1'b0;
  bit          request_done = 1'b0;
  logic [1:0]  answer_response = '0;
  logic [1:0]  answer_read_response = '0;
  logic [31:0] answer_data = '0;
  bit          answer_write_first = 1'b0;

  function automatic int option_of(int order, int hold, int cycle_limit);
    return order | (hold << 4) | (cycle_limit << 12);
  endfunction

  function automatic void queue_operation(int kind, logic [15:0] address, logic [31:0] value, logic [31:0] mask,
                                          int option, string name);
    operation_kind.push_back(kind);
    operation_address.push_back(address);
    operation_value.push_back(value);
    operation_mask.push_back(mask);
    operation_option.push_back(option);
    operation_name.push_back(name);
  endfunction

  function automatic void expect_value(logic [15:0] address, logic [31:0] value, logic [31:0] mask, string name);
    queue_operation(OPERATION_EXPECT, address, value, mask, 0, name);
  endfunction

  function automatic void expect_between(logic [15:0] address, int low, int high, string name);
    queue_operation(OPERATION_RANGE, address, 32'(low), 32'(high), 0, name);
  endfunction

  function automatic void expect_read_error(logic [15:0] address, string name, int cycle_limit = 0);
    queue_operation(OPERATION_READ_ERROR, address, 32'h0, 32'h0, option_of(0, 0, cycle_limit), name);
  endfunction

  function automatic void write_value(logic [15:0] address, logic [31:0] value, int order = ORDER_TOGETHER,
                                      int hold = 0);
    queue_operation(OPERATION_WRITE, address, value, 32'hF, option_of(order, hold, 0), "");
  endfunction

  function automatic void expect_write_error(logic [15:0] address, logic [31:0] value, logic [3:0] strobe,
                                             string name);
    queue_operation(OPERATION_WRITE_ERROR, address, value, 32'(strobe), 0, name);
  endfunction

  // Carry out everything queued
  task automatic execute();
    request_pending = 1'b1;
    wait (request_done);
    request_pending = 1'b0;
    wait (!request_done);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int hold = 0);
    queue_operation(OPERATION_RAW_READ, address, 32'h0, 32'h0, option_of(0, hold, 0), "");
    execute();
    data = answer_data;
    response = answer_response;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = ORDER_TOGETHER, input int hold = 0);
    queue_operation(OPERATION_RAW_WRITE, address, data, 32'(strobe), option_of(order, hold, 0), "");
    execute();
    response = answer_response;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    queue_operation(OPERATION_READ, address, 32'h0, 32'h0, 0, "");
    execute();
    data = answer_data;
  endtask

  task automatic axi_write_read(input logic [15:0] write_address, input logic [31:0] write_data,
                                input logic [15:0] read_address, output logic [1:0] write_response,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output bit write_first);
    both_read_address = read_address;
    queue_operation(OPERATION_BOTH, write_address, write_data, 32'hF, 0, "");
    execute();
    write_response = answer_response;
    read_data = answer_data;
    read_response = answer_read_response;
    write_first = answer_write_first;
  endtask

  initial begin
    int          kind;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    int          option;
    string       name;
    logic [31:0] data;
    logic [1:0]  response;
    forever begin
      wait (request_pending);
      while (operation_kind.size() > 0) begin
        kind = operation_kind.pop_front();
        address = operation_address.pop_front();
        value = operation_value.pop_front();
        mask = operation_mask.pop_front();
        option = operation_option.pop_front();
        name = operation_name.pop_front();
        data = '0;
        response = 2'bxx;
        case (kind)
          OPERATION_WRITE, OPERATION_WRITE_ERROR, OPERATION_RAW_WRITE: begin
            serve_write(address, value, mask[3:0], response, option & 15, (option >> 4) & 255);
          end
          OPERATION_BOTH: begin
            serve_write_read(address, value, both_read_address, response, data, answer_read_response,
                             answer_write_first);
          end
          default: begin
            serve_read(address, data, response, (option >> 4) & 255);
          end
        endcase
        answer_data = data;
        answer_response = response;
        if (axi_abort) begin
          continue;
        end

        // Check the answer
        case (kind)
          OPERATION_EXPECT, OPERATION_RANGE, OPERATION_READ: begin
            if (response !== OKAY) begin
              fail($sformatf("read of %s (%h) answers %b", name, address, response));
            end else if (kind == OPERATION_EXPECT && (data & mask) !== (value & mask)) begin
              fail($sformatf("%s (%h) reads %0d (%h), expected %0d (%h)", name, address, data, data, value, value));
            end else if (kind == OPERATION_RANGE && (data < value || data > mask)) begin
              fail($sformatf("%s (%h) reads %0d, expected %0d to %0d", name, address, data, value, mask));
            end
          end
          OPERATION_READ_ERROR: begin
            if (response !== SLVERR || data !== 32'h0) begin
              fail($sformatf("read of %s (%h) answers %b with %h, expected SLVERR and 0", name, address, response,
                             data));
            end else if ((option >> 12) > 0 && last_access_cycles > (option >> 12)) begin
              fail($sformatf("read of %s took %0d cfg_clk cycles to fail", name, last_access_cycles));
            end
          end
          OPERATION_WRITE: begin
            if (response !== OKAY) begin
              fail($sformatf("write of %h to %h answers %b", value, address, response));
            end
          end
          OPERATION_WRITE_ERROR: begin
            if (response !== SLVERR) begin
              fail($sformatf("write of %s (%h, strobe %b) answers %b, expected SLVERR", name, address, mask[3:0],
                             response));
            end
          end
          default: ;
        endcase
      end
      request_done = 1'b1;
      wait (!request_pending);
      request_done = 1'b0;
    end
  end

  // AXI protocol monitor
  bit         previous_bvalid = 1'b0;
  bit         previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  bit         previous_rvalid = 1'b0;
  bit         previous_rready = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic [1:0] previous_rresp = '0;
  int         address_writes = 0;
  int         data_writes = 0;
  int         write_responses = 0;
  int         read_addresses = 0;
  int         read_responses = 0;

  function automatic void axi_monitor_clear();
    previous_bvalid = 1'b0;
    previous_rvalid = 1'b0;
    address_writes = 0;
    data_writes = 0;
    write_responses = 0;
    read_addresses = 0;
    read_responses = 0;
  endfunction

  always @(negedge core_clk) begin
    if (core_reset_quiet && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("AXI ready is high during the core reset");
    end
    if (cfg_reset_quiet && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      fail("AXI ready or valid is high during the configuration reset");
    end
    if (axi_monitor_on && cfg_phase === 1'b1) begin
      if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
        fail("write response changed before it was taken");
      end
      if (previous_rvalid && !previous_rready &&
          (s_axi_rvalid !== 1'b1 || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp)) begin
        fail("read data changed before it was taken");
      end
      if (s_axi_bvalid && (write_responses >= address_writes || write_responses >= data_writes)) begin
        fail("write response without a write");
      end
      if (s_axi_rvalid && read_responses >= read_addresses) begin
        fail($sformatf("read data without a read (%0d addresses, %0d answers)", read_addresses, read_responses));
      end
      address_writes += int'(s_axi_awvalid && s_axi_awready);
      data_writes += int'(s_axi_wvalid && s_axi_wready);
      write_responses += int'(s_axi_bvalid && s_axi_bready);
      read_addresses += int'(s_axi_arvalid && s_axi_arready);
      read_responses += int'(s_axi_rvalid && s_axi_rready);
      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rdata = s_axi_rdata;
      previous_rresp = s_axi_rresp;
    end
  end

  // ---------------------------------------------------------------------------
  // Test setup

  function automatic void clear_calendars();
    for (int port = 0; port < PORTS; port++) begin
      rx_length[port] = 0;
      tx_length[port] = 0;
      for (int slot = 0; slot < CALENDAR_CYCLES; slot++) begin
        rx_calendar[port][slot] = -1;
        tx_calendar[port][slot] = -1;
      end
    end
  endfunction

  function automatic void set_calendar(bit transmit, int port, int length, int entries [16]);
    for (int slot = 0; slot < CALENDAR_CYCLES; slot++) begin
      if (transmit) begin
        tx_calendar[port][slot] = slot < length && slot < 16 ? entries[slot] : -1;
      end else begin
        rx_calendar[port][slot] = slot < length && slot < 16 ? entries[slot] : -1;
      end
    end
    if (transmit) begin
      tx_length[port] = length;
    end else begin
      rx_length[port] = length;
    end
  endfunction

  // Every client of a port in turn, one block a cycle, both directions
  function automatic void set_round_robin(int port);
    int entries [16];
    for (int slot = 0; slot < 16; slot++) begin
      entries[slot] = slot % clients;
    end
    set_calendar(1'b0, port, clients, entries);
    set_calendar(1'b1, port, clients, entries);
  endfunction

  function automatic void connect(int source_port, int source_client, int egress_port, int egress_client);
    int index;
    int queue;
    index = source_port * clients + source_client;
    queue = egress_port * clients + egress_client;
    source_kind[index] = SOURCE_STREAM;
    source_queue[index] = queue;
    egress_source[queue] = index;
    egress_on[queue] = 1'b1;
  endfunction

  // Ingress client c of port p goes to client c of port p + c + 1, counted round the given ports
  function automatic void connect_spread(int first_port, int port_count);
    for (int port = first_port; port < first_port + port_count; port++) begin
      for (int client = 0; client < clients; client++) begin
        connect(port, client, first_port + (port - first_port + client + 1) % port_count, client);
      end
    end
  endfunction

  function automatic void reset_test_state();
    clear_calendars();
    for (int port = 0; port < PORTS; port++) begin
      period_a[port] = 1.28;
      period_b[port] = 2.56;
      phase_a[port] = 0.011 + 0.157 * port;
      phase_b[port] = 0.023 + 0.291 * port;
      run_a[port] = 1'b1;
      run_b[port] = 1'b1;
      leg_b[port] = 1'b0;
      edges_b[port] = 0;
      rx_on[port] = 1'b0;
      tx_on[port] = 1'b0;
      rx_position[port] = 0;
      tx_position[port] = 0;
      port_phase[port] = PORT_OFF;
      held_at_boot[port] = 1'b0;
      slot_valid_history[port] = '0;
      for (int stage = 0; stage < 5; stage++) begin
        slot_client_history[port][stage] = '0;
      end
      rx_dropped[port] = 0;
      junk_count[port] = 0;
      port_clock_high[port] = 1'b0;
      entry_edges[port] = 0;
      rx_valid[port] = 1'b0;
      rx_client[port] = '0;
      rx_header[port] = '0;
      rx_data[port] = '0;
      tx_slot_valid[port] = 1'b0;
      tx_slot_client[port] = '0;
      port_rst_n[port] = 1'b0;
    end

    // Clear every queue, because the client count of this test is read only after power-on
    for (int index = 0; index < MAX_QUEUES; index++) begin
      source_kind[index] = SOURCE_NONE;
      source_queue[index] = -1;
      source_state[index] = STATE_IDLE;
      source_random[index] = seed * 32'h9E37_79B9 + index * 32'h85EB_CA6B + 1;
      source_blocks[index] = 0;
      frame_left[index] = -1;
      gap_left[index] = 0;
      frame_position[index] = -1;
      accepted[index] = 0;
      cells_before_reset[index] = 0;
      cell_start_ps[index] = 0;
      pause_kind[index] = PAUSE_NONE;
      pause_length[index] = 0.0;
      pause_end[index] = 0.0;
      source_pattern[index] = "";
      block_limit[index] = 0;
      source_frame_min[index] = -1;
      egress_on[index] = 1'b0;
      egress_source[index] = -1;
      delay_ticks[index] = 0;
      lead_blocks[index] = 0;
      poll_cycles[index] = 0;
      queue_limit[index] = 32;
      expected[index].delete();
      loss_mode[index] = LOSS_NONE;
      skipped_cells[index] = 0;
      skipped_blocks[index] = 0;
      strict[index] = 1'b0;
      may_delete[index] = 1'b0;
      may_insert[index] = 1'b0;
      tx_held[index] = 1'b0;
      first_played[index] = 0.0;
      total_stream[index] = 0;
      total_inserted[index] = 0;
      total_deleted[index] = 0;
      total_errors[index] = 0;
      latest_start[index] = 0;
      earliest_start[index] = 0;
      first_lateness[index] = 0;
      late_cells[index] = 0;
      rule_deletions[index] = 0;
      made_deletions[index] = 0;
      unsure_gaps[index] = 0;
      stray_idles[index] = 0;
      first_underrun[index] = 0.0;
      slots_seen[index] = 0;
      long_hold[index] = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      reset_egress_model(port);
    end
  endfunction

  // Counter models of a port's egress clients restart with the port clock domain
  function automatic void reset_egress_model(int port);
    for (int client = 0; client < clients; client++) begin
      int queue;
      queue = port * clients + client;
      inside_frame[queue] = 1'b0;
      started[queue] = 1'b0;
      hold_check[queue] = 1'b1;
      hold_margin[queue] = 1;
      in_inserted_run[queue] = 1'b0;
      after_error[queue] = 1'b0;
      stream_count[queue] = 0;
      inserted_count[queue] = 0;
      inserted_runs[queue] = 0;
      error_count[queue] = 0;
      deleted_count[queue] = 0;
      consumed_count[queue] = 0;
      cells_started[queue] = 0;
      slots_after_start[queue] = 0;
      rule_owed[queue] = -1;
      rule_follows[queue] = 1'b0;
      in_gap[queue] = 1'b0;
      idle_owed[queue] = 1'b0;
      in_stretch[queue] = 1'b0;
    end
  endfunction

  // Delay, lead and poll from the client rates, and a check that each pair runs at one rate
  function automatic void plan_clients(real tolerance);
    realtime source_period;
    realtime egress_period;
    realtime tick_ns;
    int cell_cycles;
    tick_ns = real'(tick_ps) / 1000.0;
    for (int queue = 0; queue < queues; queue++) begin
      if (!egress_on[queue]) begin
        continue;
      end
      egress_period = block_period(1'b1, queue);
      if (egress_period == 0.0) begin
        stop_bench($sformatf("egress client %0d has no slots", queue));
      end
      // Ask a round trip ahead, and poll twice a cell time
      cell_cycles = int'(real'(CELL_BLOCKS) * egress_period / active_period(queue / clients));
      lead_blocks[queue] = int'($ceil(lead_ns / egress_period));
      if (lead_blocks[queue] > 3 * CELL_BLOCKS) begin
        lead_blocks[queue] = 3 * CELL_BLOCKS;
      end
      poll_cycles[queue] = cell_cycles > 8 ? cell_cycles / 2 : 4;
      if (egress_source[queue] < 0) begin
        delay_ticks[queue] = 20;
        continue;
      end
      source_period = block_period(1'b0, egress_source[queue]);
      if (source_period == 0.0) begin
        stop_bench($sformatf("source %0d has no cycles", egress_source[queue]));
      end
      if (source_period > egress_period * (1.0 + tolerance) || source_period < egress_period * (1.0 - tolerance)) begin
        stop_bench($sformatf("source %0d (%0.3f ns a block) and egress client %0d (%0.3f ns) differ in rate",
                             egress_source[queue], source_period, queue, egress_period));
      end

      // The next cell must be queued when the client asks for it, lead blocks before it is due
      delay_ticks[queue] = int'($ceil(((CELL_BLOCKS + lead_blocks[queue]) * source_period +
                                       poll_cycles[queue] * active_period(queue / clients) + 120.0) / tick_ns)) + 2;
    end
  endfunction

  // Longest time in ns from the first to the last block of a cell of an ingress client on its calendar
  function automatic realtime receive_span(int index);
    int port;
    int client;
    int longest;
    int blocks;
    int span;
    port = index / clients;
    client = index % clients;
    longest = 0;
    if (calendar_count(1'b0, port, client) == 0) begin
      return 0.0;
    end
    for (int slot = 0; slot < rx_length[port]; slot++) begin
      if (rx_calendar[port][slot] != client) begin
        continue;
      end
      blocks = 1;
      span = 0;
      while (blocks < CELL_BLOCKS) begin
        span++;
        blocks += int'(rx_calendar[port][(slot + span) % rx_length[port]] == client);
      end
      longest = span > longest ? span : longest;
    end
    return active_period(port) * longest;
  endfunction

  // Delay that covers the receive time of a cell, the time from its last block to its queue and two round trips
  // with every other client of the egress port waiting, and one tick more
  function automatic int rule_delay(int queue);
    int source_port;
    int port;
    real core_ns;
    real queue_ns;
    real round_trip_ns;
    core_ns = real'(tick_ps) / 8000.0;
    source_port = egress_source[queue] / clients;
    port = queue / clients;
    queue_ns = (leg_b[source_port] ? (clients > 6 ? 287.0 : 166.0) : (clients > 6 ? 158.0 : 98.0)) * core_ns;
    round_trip_ns = (leg_b[port] ? 13.0 + 2.8 * (clients - 1) : 20.0 + 5.6 * (clients - 1)) * active_period(port);
    return int'($ceil((receive_span(egress_source[queue]) + queue_ns + 2.0 * round_trip_ns) * 1000.0 /
                      real'(tick_ps))) + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequences

  // How a run ends, with the ports audited and the counts that must be exact
  int  audit_first = 0;
  int  audit_count = PORTS;
  bit [PORTS-1:0] full_audit = 8'b0010_0001;
  bit  finish_traffic_enabled = 1'b1;
  bit  idle_free = 1'b1;
  bit  no_drops = 1'b1;
  bit  whole_path = 1'b1;

  task automatic wait_ns(realtime length);
    #(length);
  endtask

  // A start can run past the time, and a negative delay would not return
  task automatic wait_until(realtime time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Apply every reset, then release the core and configuration resets. The time base starts at the release.
  realtime released_at = 0.0;

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_active = 1'b1;
    clocks_go = 1'b1;
    wait_core_cycles(12);
    for (int port = 0; port < PORTS; port++) begin
      if (!leg_b[port] && run_a[port]) begin
        port_phase[port] = PORT_RESET;
      end
    end
    wait_core_cycles(28);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released_at = $realtime;

    // The port clock mux holds its leg dividers clear until the third core edge after the release,
    // so count leg B edges from there
    fork
      begin
        repeat (3) @(posedge core_clk);
        for (int port = 0; port < PORTS; port++) begin
          edges_b[port] = 0;
        end
      end
    join_none
    for (int port = 0; port < PORTS; port++) begin
      if (port_phase[port] == PORT_RESET) begin
        port_phase[port] = PORT_UNSURE;
      end
      if (!held_at_boot[port] && !leg_b[port]) begin
        port_rst_n[port] = 1'b1;
      end
    end
    wait_core_cycles(4);
    core_reset_active = 1'b0;
    axi_monitor_clear();
    axi_monitor_on = 1'b1;
    $display("%0.1f ns: resets released", $realtime);
  endtask

  // Take the client count from CONFIGURATION
  task automatic read_configuration();
    logic [31:0] data;
    read_register(CONFIGURATION, data);
    if (data[15:8] != PORTS || data[7:0] < 6 || data[7:0] > MAX_CLIENTS || data[31:16] != 0) begin
      $display("BENCH FAIL CONFIGURATION reads %h", data);
      $finish;
    end
    clients = int'(data[7:0]);
    queues = PORTS * clients;
    $display("%0.1f ns: %0d ports of %0d clients", $realtime, PORTS, clients);
  endtask

  task automatic poll_register(logic [15:0] address, logic [31:0] value, logic [31:0] mask, realtime timeout,
                               string name);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout;
    forever begin
      read_register(address, data);
      if ((data & mask) == (value & mask)) begin
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s (%h) reads %h, waiting for %h", name, address, data, value));
        return;
      end
      wait_ns(20.0);
    end
  endtask

  // Wait for the port clock domains to leave reset, then for the slots sampled in reset to pass
  task automatic wait_ports_live(int first_port, int port_count);
    for (int port = first_port; port < first_port + port_count; port++) begin
      poll_register(port_address(port, PORT_STATUS), 32'h0, 32'h1, 2000.0, $sformatf("PORT_STATUS[%0d]", port));
    end
    wait_ns(8.0 * 2.56);
    for (int port = first_port; port < first_port + port_count; port++) begin
      port_phase[port] = PORT_LIVE;
    end
  endtask

  function automatic void configure_client(int port, int client);
    int index;
    logic [31:0] value;
    index = port * clients + client;
    if (egress_on[index]) begin
      write_value(client_address(port, client, CLIENT_DELAY), 32'(delay_ticks[index]));
      write_value(client_address(port, client, CLIENT_RATE), {16'(poll_cycles[index]), 8'h0, 8'(lead_blocks[index])});
    end
    value = '0;
    value[0] = source_kind[index] == SOURCE_STREAM;
    value[1] = egress_on[index] && !tx_held[index];
    value[15:8] = source_queue[index] < 0 ? 8'h0 : 8'(source_queue[index]);
    if (value != 0) begin
      write_value(client_address(port, client, CLIENT_CONFIG), value);
    end
  endfunction

  // Ports on leg B are switched while they are held in reset
  function automatic void configure_all();
    for (int queue = 0; queue < queues; queue++) begin
      if (queue_limit[queue] != 32) begin
        write_value(QUEUE_LIMIT + 16'(4 * queue), 32'(queue_limit[queue]));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (leg_b[port]) begin
        write_value(port_address(port, PORT_CONTROL), 32'h1);
      end
      for (int client = 0; client < clients; client++) begin
        configure_client(port, client);
      end
    end
  endfunction

  task automatic boot();
    poll_register(STATUS, 32'h1, 32'h1, 2000.0, "STATUS.ready");
    $display("%0.1f ns: switch ready", $realtime);
    configure_all();
    execute();
    wait_ns(30.0);
    for (int port = 0; port < PORTS; port++) begin
      if (!held_at_boot[port]) begin
        port_rst_n[port] = 1'b1;
        port_phase[port] = PORT_UNSURE;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (!held_at_boot[port]) begin
        poll_register(port_address(port, PORT_STATUS), 32'h0, 32'h1, 2000.0, $sformatf("PORT_STATUS[%0d]", port));
      end
    end
    wait_ns(8.0 * 2.56);
    for (int port = 0; port < PORTS; port++) begin
      if (!held_at_boot[port]) begin
        port_phase[port] = PORT_LIVE;
      end
    end
    $display("%0.1f ns: ports out of reset", $realtime);
  endtask

  function automatic void start_sources(int first_port, int port_count);
    for (int index = first_port * clients; index < (first_port + port_count) * clients; index++) begin
      if (source_kind[index] == SOURCE_STREAM && source_state[index] == STATE_IDLE) begin
        source_state[index] = STATE_RUN;
      end
    end
  endfunction

  function automatic void start_traffic();
    start_sources(0, PORTS);
    for (int port = 0; port < PORTS; port++) begin
      if (port_phase[port] == PORT_LIVE) begin
        rx_on[port] = 1'b1;
        tx_on[port] = 1'b1;
      end
    end
    $display("%0.1f ns: traffic starts", $realtime);
  endfunction

  function automatic bit all_started(int except);
    for (int queue = 0; queue < queues; queue++) begin
      if (egress_source[queue] >= 0 && tx_on[queue / clients] && !tx_held[queue] && !started[queue] &&
          !long_hold[queue] && queue != except) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until every egress client with a source, or all but one, has played its first block
  task automatic wait_all_started(realtime timeout, int except = -1);
    realtime limit;
    limit = $realtime + timeout;
    while (!all_started(except) && $realtime < limit) begin
      wait_ns(10.0);
    end
    for (int queue = 0; queue < queues; queue++) begin
      if (egress_source[queue] >= 0 && tx_on[queue / clients] && !tx_held[queue] && !started[queue] &&
          !long_hold[queue] && queue != except) begin
        fail($sformatf("egress client %0d has played nothing", queue));
      end
    end
    if (except < 0) begin
      $display("%0.1f ns: every egress client plays", $realtime);
    end else begin
      $display("%0.1f ns: every egress client plays but %0d", $realtime, except);
    end
  endtask

  function automatic void set_strict(bit value);
    for (int queue = 0; queue < queues; queue++) begin
      strict[queue] = value && egress_source[queue] >= 0;
    end
  endfunction

  function automatic bit sources_stopped();
    for (int index = 0; index < queues; index++) begin
      if (source_state[index] == STATE_STOPPING && rx_on[index / clients]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Stop every source at the end of a frame that is also the end of a cell
  task automatic stop_sources();
    for (int index = 0; index < queues; index++) begin
      if (source_state[index] == STATE_RUN || source_state[index] == STATE_PAUSED) begin
        source_state[index] = STATE_STOPPING;
      end
    end
    while (!sources_stopped()) begin
      wait_ns(10.0);
    end
    $display("%0.1f ns: sources stopped", $realtime);
  endtask

  function automatic void set_slots(bit value);
    for (int port = 0; port < PORTS; port++) begin
      if (port_phase[port] == PORT_LIVE) begin
        tx_on[port] = value;
      end
    end
  endfunction

  function automatic longint total_played();
    longint total;
    total = 0;
    for (int queue = 0; queue < queues; queue++) begin
      total += consumed_count[queue] + skipped_blocks[queue];
    end
    return total;
  endfunction

  function automatic bit all_played();
    for (int queue = 0; queue < queues; queue++) begin
      if (expected[queue].size() != 0 && !long_hold[queue]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Let the egress clients play out until all is played or nothing moves for a while
  task automatic drain(realtime quiet, realtime timeout);
    realtime limit;
    realtime last_move;
    longint previous;
    limit = $realtime + timeout;
    last_move = $realtime;
    previous = -1;
    while (!all_played() && $realtime - last_move < quiet && $realtime < limit) begin
      wait_ns(20.0);
      if (total_played() != previous) begin
        last_move = $realtime;
        previous = total_played();
      end
    end

    // Whatever is left must be whole cells that the switch dropped
    for (int queue = 0; queue < queues; queue++) begin
      int left;
      left = expected[queue].size();
      if (left == 0 || long_hold[queue]) begin
        continue;
      end
      if (loss_mode[queue] == LOSS_CELLS && left % CELL_BLOCKS == 0 && expected[queue][0].cell_start) begin
        skipped_cells[queue] += left / CELL_BLOCKS;
        skipped_blocks[queue] += left;
        expected[queue].delete();
      end else begin
        fail($sformatf("queue %0d: %0d blocks never transmitted, next %s", queue, left,
                       block_text(expected[queue][0].header, expected[queue][0].data)));
      end
    end
    $display("%0.1f ns: egress drained", $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Counter audits

  // Port counters against the models, with the rarely moving ones in a full audit
  function automatic void audit_port(int port, bit full);
    for (int client = 0; client < clients; client++) begin
      int index;
      index = port * clients + client;
      if (source_kind[index] == SOURCE_STREAM) begin
        expect_value(client_address(port, client, RX_BLOCKS), 32'(accepted[index]), '1,
                     $sformatf("RX_BLOCKS[%0d][%0d]", port, client));
        if (full) begin
          expect_value(client_address(port, client, RX_CELLS), 32'(accepted[index] / CELL_BLOCKS), '1,
                       $sformatf("RX_CELLS[%0d][%0d]", port, client));
        end
      end
      if (!egress_on[index]) begin
        continue;
      end
      // With idles in the stream, the last idle played before the slots were held may be an
      // inserted one taken for the stream's, or the one after a deletion not yet seen
      if (idle_free) begin
        expect_between(client_address(port, client, TX_BLOCKS), stream_count[index] - int'(may_insert[index]),
                       stream_count[index], $sformatf("TX_BLOCKS[%0d][%0d]", port, client));
        expect_between(client_address(port, client, IDLE_INSERTED), inserted_runs[index] - int'(may_insert[index]),
                       inserted_count[index] + int'(may_insert[index]),
                       $sformatf("IDLE_INSERTED[%0d][%0d]", port, client));
        if (full) begin
          expect_between(client_address(port, client, IDLE_DELETED), deleted_count[index],
                         deleted_count[index] + int'(may_delete[index]),
                         $sformatf("IDLE_DELETED[%0d][%0d]", port, client));
        end
      end
      expect_value(client_address(port, client, UNDERRUNS), 32'(error_count[index]), '1,
                   $sformatf("UNDERRUNS[%0d][%0d]", port, client));
      if (!full) begin
        continue;
      end
      expect_value(client_address(port, client, CRC_ERRORS), 32'h0, '1,
                   $sformatf("CRC_ERRORS[%0d][%0d]", port, client));
      if (egress_source[index] < 0) begin
        expect_value(client_address(port, client, TX_CELLS), 32'h0, '1,
                     $sformatf("TX_CELLS[%0d][%0d] of an empty queue", port, client));
      end else begin
        expect_between(client_address(port, client, TX_CELLS), cells_started[index], cells_started[index] + 4,
                       $sformatf("TX_CELLS[%0d][%0d]", port, client));
      end
    end
    expect_value(port_address(port, PORT_RX_DROPPED), 32'(rx_dropped[port]), '1,
                 $sformatf("PORT_RX_DROPPED[%0d]", port));
  endfunction

  // Top counters once the switch is quiet
  task automatic audit_top();
    logic [31:0] written;
    logic [31:0] read;
    logic [31:0] dropped;
    logic [31:0] holds;
    logic [31:0] free;
    logic [31:0] count;
    int queued;
    longint offered;
    longint lost;
    read_register(CELLS_WRITTEN, written);
    read_register(CELLS_READ, read);
    read_register(CELLS_DROPPED, dropped);
    read_register(WRITE_HOLDS, holds);
    read_register(FREE_CELLS, free);
    expect_value(AUDIT_ERRORS, 32'h0, '1, "AUDIT_ERRORS");
    expect_value(STATUS, 32'h1, 32'h1, "STATUS");
    queued = 0;
    for (int queue = 0; queue < queues; queue++) begin
      read_register(QUEUE_COUNT + 16'(4 * queue), count);
      queued += int'(count[9:0]);
    end
    offered = 0;
    lost = 0;
    for (int index = 0; index < queues; index++) begin
      offered += cells_before_reset[index] + accepted[index] / CELL_BLOCKS;
      lost += skipped_cells[index];
    end
    $display("%0.1f ns: cells written %0d, read %0d, dropped %0d, write holds %0d, queued %0d, free %h",
             $realtime, written, read, dropped, holds, queued, free);
    if (queued != 0) begin
      fail($sformatf("%0d cells still queued after the drain", queued));
    end
    if (written - read != 32'(queued)) begin
      fail($sformatf("CELLS_WRITTEN %0d less CELLS_READ %0d is not the %0d queued cells", written, read, queued));
    end
    if (free[31:25] != 0 || free[15:9] != 0 || 32'(free[24:16]) + 32'(free[8:0]) != 32'(MEMORY_CELLS - queued)) begin
      fail($sformatf("FREE_CELLS %h with %0d cells queued", free, queued));
    end
    if (whole_path && longint'(written) + longint'(dropped) != offered) begin
      fail($sformatf("CELLS_WRITTEN %0d and CELLS_DROPPED %0d against %0d cells offered", written, dropped, offered));
    end
    if (no_drops && dropped != 0) begin
      fail($sformatf("CELLS_DROPPED %0d where no cell may drop", dropped));
    end
    if (!no_drops && longint'(dropped) != lost) begin
      fail($sformatf("CELLS_DROPPED %0d, but %0d cells are missing from the egress streams", dropped, lost));
    end
    execute();
  endtask

  // Hold the slots, stop the sources and compare the port counters, then play out and check the top
  task automatic finish_traffic();
    set_strict(1'b0);
    set_slots(1'b0);
    wait_ns(12.0 * 2.56);
    stop_sources();
    for (int port = 0; port < PORTS; port++) begin
      rx_on[port] = 1'b0;
    end
    wait_ns(250.0);
    $display("%0.1f ns: auditing counters with the slots held", $realtime);
    for (int port = audit_first; port < audit_first + audit_count; port++) begin
      if (port_phase[port] == PORT_LIVE) begin
        audit_port(port, full_audit[port]);
      end
    end
    execute();
    set_slots(1'b1);
    drain(600.0, 8000.0);
    wait_ns(100.0);
    audit_top();
  endtask

  // Restore the settings that a setup may change, before the next test of a run
  function automatic void reset_run_settings();
    audit_first = 0;
    audit_count = PORTS;
    full_audit = 8'b0010_0001;
    finish_traffic_enabled = 1'b1;
    idle_free = 1'b1;
    no_drops = 1'b1;
    whole_path = 1'b1;
    frame_min = 2;
    frame_max = 24;
    gap_min = 0;
    gap_max = 0;
    odd_header_percent = 0;
    ordered_set_percent = 0;
    limited_queue = 0;
    window_open = 1'b0;
    core_reset_quiet = 1'b0;
    cfg_reset_quiet = 1'b0;
    axi_abort = 1'b0;
    axi_monitor_on = 1'b0;
  endfunction

  // Core period from the plusarg, and the tick of eight core cycles
  function automatic void set_core_period();
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    // The clock toggles every half period rounded to the 1 ps precision, so
    // the tick follows that rounded period and not the plusarg's.
    tick_ps = 16 * longint'(core_period * 500.0);
  endfunction

  // ---------------------------------------------------------------------------
  // Run setups
  //
  // Clock and reset choices come first, before power-on. Calendars and
  // connections follow once CONFIGURATION has given the client count.

  localparam int RESET_PORT = 2;

  // Rate change: ports 0 to 3 boot on leg A and ports 4 to 7 on leg B, and every port then changes leg
  // twice. Four ports carry traffic and one takes counter reads across its resets.
  localparam int FIRST_LEG_B_PORT = 4;
  localparam int LOOP_A_PORT = 2;
  localparam int LOOP_B_PORT = 5;
  localparam int SPACED_A_PORT = 0;
  localparam int SPACED_B_PORT = 4;
  localparam int SWEEP_PORT = 3;

  // Playout: a port 1% fast, and a client that starts late with a long poll
  localparam int FAST_PORT = 3;
  localparam int POLL_PORT = 4;
  localparam int POLL_CLIENT = 2;
  localparam int POLL_CYCLES = 'h0900;
  localparam int SETTLE_TICKS = 1100;
  localparam int LONG_DELAY_TICKS = 260;

  // Refill: ports 0 and 2 feed a 50G and a 25G port. Reset release: port 2 feeds a 25G port that is reset.
  localparam int REFILL_50G_PORT = 1;
  localparam int REFILL_25G_PORT = 3;
  localparam int RELEASE_SOURCE_PORT = 2;
  localparam int RELEASE_PORT = 3;

  int      limited_queue = 0;

  function automatic void setup_clocks();
    case (test_name)
      "func25": full_audit = 8'b0000_0101;
      "mixed": full_audit = 8'b1000_1000;
      "core_reset": full_audit = 8'b0100_1000;
      "cfg_reset": full_audit = 8'b0010_0010;
      "port_reset": full_audit = 8'b0001_0100;
      "limits", "offset": full_audit = 8'b0000_0011;
      "rate_change": full_audit = 8'b0011_0101;
      "playout": full_audit = 8'b0000_1100;
      "underrun": full_audit = 8'b0100_0010;
      "deletion": full_audit = 8'b0000_0011;
      "priority": full_audit = 8'b0000_0011;
      "turns": full_audit = 8'b0000_0101;
      default: ;
    endcase
    case (test_name)
      "func25": begin
        for (int port = 0; port < PORTS; port++) begin
          leg_b[port] = 1'b1;
        end

        // Leg A never runs on ports 2 and 3, so their switch completes on a stopped clock
        run_a[2] = 1'b0;
        run_a[3] = 1'b0;
      end
      "mixed": begin
        for (int port = 4; port < PORTS; port++) begin
          leg_b[port] = 1'b1;
        end

        // Port 3 stays in reset until its queues hold cells, so all its clients ask at once
        held_at_boot[3] = 1'b1;
      end
      "offset": begin
        period_a[0] = 1.28 * 1.01;
        period_a[1] = 1.28 * 0.99;
      end
      "playout": period_a[FAST_PORT] = 1.28 * 0.99;
      "deletion": period_a[1] = 1.28 * 0.99;
      "axi": held_at_boot[3] = 1'b1;
      "faults": leg_b[MOVE_PORT] = 1'b1;
      "turns": begin
        leg_b[TURNS_WIDE_SOURCE_PORT] = 1'b1;
        leg_b[TURNS_WIDE_PORT] = 1'b1;
      end
      "firstslot": begin
        for (int port = 0; port < PORTS; port++) begin
          leg_b[port] = 1'b1;
        end
      end
      "refill12": begin
        leg_b[REFILL_25G_PORT - 1] = 1'b1;
        leg_b[REFILL_25G_PORT] = 1'b1;
      end
      "resetrelease": begin
        leg_b[RELEASE_SOURCE_PORT] = 1'b1;
        leg_b[RELEASE_PORT] = 1'b1;
      end
      "wrap": ;
      "rate_change": begin
        for (int port = FIRST_LEG_B_PORT; port < PORTS; port++) begin
          leg_b[port] = 1'b1;
          run_a[port] = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  localparam int SINGLE_CLIENT = 4;

  // Every port at full rate, all clients in turn, every slot used, back-to-back frames
  function automatic void setup_standard();
    for (int port = 0; port < PORTS; port++) begin
      set_round_robin(port);
    end
    connect_spread(0, PORTS);
    plan_clients(1e-6);
  endfunction

  // Ports 0 and 1 swap one full-rate client, the others carry all their clients. The
  // full-rate client is client 4 with the longest lead, so that it holds a cell in copy and
  // three more resident, in four egress slots. Its delay stays planned for the lead of 100 ns.
  function automatic void setup_func25();
    int single [16] = '{default: SINGLE_CLIENT};
    int queue;
    for (int port = 0; port < PORTS; port++) begin
      if (port < 2) begin
        set_calendar(1'b0, port, 1, single);
        set_calendar(1'b1, port, 1, single);
      end else begin
        set_round_robin(port);
      end
    end
    connect(0, SINGLE_CLIENT, 1, SINGLE_CLIENT);
    connect(1, SINGLE_CLIENT, 0, SINGLE_CLIENT);
    connect_spread(2, 6);
    plan_clients(1e-6);
    for (int port = 0; port < 2; port++) begin
      queue = port * clients + SINGLE_CLIENT;
      lead_blocks[queue] = 255;
    end
    odd_header_percent = 10;
  endfunction

  // Ports 0 to 3 on leg A and 4 to 7 on leg B with mixed client counts and rates.
  // In units of one block in six cycles of leg B, the sources run at 12 (full rate
  // on leg A), 4, 2 and 1, and the egress clients at the same rates on other ports.
  // Clients 14 and 15 are above any client count.
  function automatic void setup_mixed();
    int full [16] = '{default: 0};
    int six [16] = '{0, 1, 2, 3, 4, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int thirds [16] = '{0, 1, 2, 0, 1, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int pairs [16] = '{0, 0, 1, 1, 2, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int uneven [16] = '{0, 0, 0, 0, 1, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int spare [16] = '{0, 1, 2, 3, 4, 14, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int high [16] = '{0, 1, 2, 3, 4, 15, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};

    // Receive calendars
    set_calendar(1'b0, 0, 1, full);
    set_calendar(1'b0, 1, 1, full);
    set_calendar(1'b0, 2, 6, six);
    set_calendar(1'b0, 3, 6, thirds);
    set_calendar(1'b0, 4, 6, pairs);
    set_calendar(1'b0, 5, 6, uneven);
    set_calendar(1'b0, 6, 6, six);
    set_calendar(1'b0, 7, 6, spare);

    // Transmit calendars
    set_calendar(1'b1, 0, 1, full);
    set_calendar(1'b1, 1, 1, full);
    set_calendar(1'b1, 2, 6, thirds);
    set_calendar(1'b1, 3, 6, six);
    set_calendar(1'b1, 4, 6, uneven);
    set_calendar(1'b1, 5, 6, pairs);
    set_calendar(1'b1, 6, 6, high);
    set_calendar(1'b1, 7, 6, six);

    // Rate 12
    connect(0, 0, 1, 0);
    connect(1, 0, 0, 0);

    // Rate 4
    connect(3, 0, 4, 0);
    connect(3, 1, 2, 1);
    connect(3, 2, 2, 2);
    connect(5, 0, 2, 0);

    // Rate 2
    for (int client = 0; client < 3; client++) begin
      connect(4, client, 3, client);
      connect(2, client + 3, 3, client + 3);
      connect(2, client, 5, client);
    end

    // Rate 1
    connect(6, 0, 4, 1);
    connect(7, 0, 4, 2);
    connect(5, 1, 6, 0);
    connect(5, 2, 7, 0);
    for (int client = 1; client < 5; client++) begin
      connect(7, client, 6, client);
      connect(6, client, 7, client);
    end

    // Port 6 client 5 sends with rx_enable clear and port 7 sends to client 14, so both drop.
    // Egress client 5 of port 7 has slots and an empty queue.
    source_kind[6 * clients + 5] = SOURCE_DROPPED;
    egress_on[7 * clients + 5] = 1'b1;
    plan_clients(1e-6);
  endfunction

  // A queue at its limit, then the whole memory
  function automatic void setup_limits();
    setup_standard();
    limited_queue = 2 * clients + 3;
    for (int queue = 0; queue < queues; queue++) begin
      queue_limit[queue] = 1023;
      loss_mode[queue] = LOSS_CELLS;
    end
    queue_limit[limited_queue] = 4;
    no_drops = 1'b0;
    audit_count = 2;
  endfunction

  // Egress clients 4 and up of port 6 keep their queues empty
  function automatic void setup_underrun();
    for (int port = 0; port < PORTS; port++) begin
      set_round_robin(port);
    end
    connect_spread(0, PORTS);
    for (int client = 4; client < clients; client++) begin
      int queue;
      queue = 6 * clients + client;
      source_kind[egress_source[queue]] = SOURCE_DROPPED;
      source_queue[egress_source[queue]] = -1;
      egress_source[queue] = -1;
    end
    plan_clients(1e-6);
  endfunction

  // Port 0 runs 1% slow and port 1 runs 1% fast against the others, with idles between frames
  function automatic void setup_offset();
    for (int port = 0; port < PORTS; port++) begin
      set_round_robin(port);
    end
    connect_spread(0, PORTS);
    plan_clients(0.03);
    frame_min = 2;
    frame_max = 12;
    gap_min = 1;
    gap_max = 6;
    ordered_set_percent = 10;
    odd_header_percent = 10;
    idle_free = 1'b0;
    audit_count = 2;
  endfunction

  // Two ports each loop two half-rate clients back to themselves, so that
  // every stream keeps one rate when its port changes leg. Two more, one on
  // each leg, loop two clients of one slot in fourteen, seven slots apart.
  // Whichever starts first, each cell of one client is then completed seven
  // cycles after the other's, while that one is still being copied into the
  // ingress FIFO.
  function automatic void setup_rate_change();
    int pair [16] = '{0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int spaced [16] = '{0, -1, -1, -1, -1, -1, -1, 1, -1, -1, -1, -1, -1, -1, 0, 0};
    for (int port = 0; port < PORTS; port++) begin
      if (port == LOOP_A_PORT || port == LOOP_B_PORT) begin
        set_calendar(1'b0, port, 2, pair);
        set_calendar(1'b1, port, 2, pair);
      end else if (port == SPACED_A_PORT || port == SPACED_B_PORT) begin
        set_calendar(1'b0, port, 14, spaced);
        set_calendar(1'b1, port, 14, spaced);
      end else begin
        continue;
      end
      connect(port, 0, port, 1);
      connect(port, 1, port, 0);
    end
    plan_clients(1e-6);
  endfunction

  // Ports 0 and 1, and ports 6 and 7, swap two clients of three slots in eight, each taken together, and
  // one of one slot, so that the egress slots run full and a fast client's next slot follows a cell end.
  // The lower fast client takes the last egress slot most, so the two pairs use different clients.
  // Ports 2 and 3 swap five clients with port 3 1% fast, in calendars with a spare cycle for the refill
  // to catch up after a deletion. Ports 4 and 5 swap a client of three slots in sixteen, taken together
  // and with a delay past 256 ticks, and two of one slot. Frames are short with idles between them.
  function automatic void setup_playout();
    int bunched [2][16] = '{'{2, 2, 2, 3, 3, 3, 4, -1, 0, 0, 0, 0, 0, 0, 0, 0},
                            '{4, 4, 4, 5, 5, 5, 0, -1, 0, 0, 0, 0, 0, 0, 0, 0}};
    int spare [16] = '{0, 1, 2, 3, 4, -1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int sparse [16] = '{0, 0, 0, 1, 2, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    int queue;
    for (int port = 0; port < 2; port++) begin
      set_calendar(1'b0, port, 8, bunched[0]);
      set_calendar(1'b1, port, 8, bunched[0]);
      set_calendar(1'b0, port + 6, 8, bunched[1]);
      set_calendar(1'b1, port + 6, 8, bunched[1]);
      set_calendar(1'b0, port + 2, 6, spare);
      set_calendar(1'b1, port + 2, 6, spare);
      set_calendar(1'b0, port + 4, 16, sparse);
      set_calendar(1'b1, port + 4, 16, sparse);
    end
    for (int client = 0; client < clients; client++) begin
      if (calendar_count(1'b1, 0, client) > 0) begin
        connect(0, client, 1, client);
        connect(1, client, 0, client);
      end
      if (calendar_count(1'b1, 6, client) > 0) begin
        connect(6, client, 7, client);
        connect(7, client, 6, client);
      end
      if (client < 5) begin
        connect(2, client, FAST_PORT, client);
        connect(FAST_PORT, client, 2, client);
      end
      if (client < 3) begin
        connect(4, client, 5, client);
        connect(5, client, 4, client);
      end
    end
    plan_clients(0.03);
    frame_min = 2;
    frame_max = 12;
    gap_min = 1;
    gap_max = 6;
    ordered_set_percent = 10;
    odd_header_percent = 10;
    audit_first = 2;
    audit_count = 2;

    // Port 2 falls behind the fast port's sources and deletes idles, and the fast port inserts them
    for (int client = 0; client < clients; client++) begin
      may_delete[2 * clients + client] = 1'b1;
      may_insert[FAST_PORT * clients + client] = 1'b1;
    end

    // The fast port's client c gets frames that start at block 5 - c of a cell and run on into the cell
    // after next. Most idles that it owes at a cell's first block then fall due inside a frame that began
    // at another position of its current-cell register, and must wait for the frame's end.
    for (int client = 0; client < 5; client++) begin
      frame_position[2 * clients + client] = 5 - client;
    end

    // The long delay holds about 34 cells in the queue. The client's slots come in bursts 2.9 ticks
    // apart, so it can be released up to that late and then owe a deletion.
    queue = POLL_PORT * clients;
    delay_ticks[queue] = LONG_DELAY_TICKS;
    queue_limit[queue] = 64;
    may_delete[queue] = 1'b1;

    // The late client is enabled, and its source started, only once the others run
    queue = POLL_PORT * clients + POLL_CLIENT;
    tx_held[queue] = 1'b1;
    may_delete[queue] = 1'b1;
    poll_cycles[queue] = POLL_CYCLES;
    source_state[egress_source[queue]] = STATE_STOPPED;
  endfunction

  // Deletion: port 1 runs 1% fast and feeds client 0 of port 0, one slot in eight. Every second cell
  // of the stream ends a frame at block 0 and holds its only idle at block 1, so the deletions that
  // the slow client owes as it falls behind are due with its pointer at block 1.
  localparam int DELETION_QUEUE = 0;
  localparam int DELETION_SOURCE_PORT = 1;
  localparam realtime DELETION_NS = 6000.0;

  function automatic void setup_deletion();
    int sparse [16] = '{0, -1, -1, -1, -1, -1, -1, -1, 0, 0, 0, 0, 0, 0, 0, 0};
    set_calendar(1'b0, DELETION_SOURCE_PORT, 8, sparse);
    set_calendar(1'b1, 0, 8, sparse);
    connect(DELETION_SOURCE_PORT, 0, 0, 0);
    plan_clients(0.03);
    source_pattern[egress_source[DELETION_QUEUE]] = "SDDDDDDDTISDDDDT";
    may_delete[DELETION_QUEUE] = 1'b1;
    audit_count = 2;
  endfunction

  // Priority: port 1 feeds every client of port 0, which plays in every cycle. In each three cycles
  // clients 0 and 1 take one each and one of clients 2 to 5 the third, so the two fast clients hold the
  // priority level and the refill serves two clients in one level and four in the other, each level in
  // its own turn. Streams are frames without idles, so every block takes a read.
  localparam int PRIORITY_CYCLES = 48;
  localparam int PRIORITY_FAST = 2;
  localparam int PRIORITY_SLOW_LEAD = 4;
  localparam realtime PRIORITY_NS = 3000.0;

  function automatic void setup_priority();
    for (int slot = 0; slot < PRIORITY_CYCLES; slot++) begin
      rx_calendar[1][slot] = slot % 3 < PRIORITY_FAST ? slot % 3 : PRIORITY_FAST + slot / 3 % (clients - PRIORITY_FAST);
      tx_calendar[0][slot] = rx_calendar[1][slot];
    end
    rx_length[1] = PRIORITY_CYCLES;
    tx_length[0] = PRIORITY_CYCLES;
    for (int client = 0; client < clients; client++) begin
      connect(1, client, 0, client);
    end
    plan_clients(1e-6);

    // Shorten the slow clients' lead to four slots of twelve cycles, which still covers the round trip
    // with all six clients waiting. A refill that leaves one of them behind then shows as an underrun.
    for (int client = PRIORITY_FAST; client < clients; client++) begin
      lead_blocks[client] = PRIORITY_SLOW_LEAD;
    end
    audit_count = 2;
  endfunction

  // Turns: one ingress port feeds every egress client of a port with the same calendar of 48 cycles. A
  // fast client holds the priority level, and slow clients beside it poll between cells, so that requests
  // queue for their turns. One client at the end of the port must still take its turn. Port 0 gets
  // its 50G clients from port 1 at any client count, and with 12 clients port 2 gets its 25G clients
  // from port 3.
  localparam int TURNS_SOURCE_PORT = 1;
  localparam int TURNS_PORT = 0;
  localparam int TURNS_WIDE_SOURCE_PORT = 3;
  localparam int TURNS_WIDE_PORT = 2;
  localparam int TURNS_WIDE_CLIENTS = 12;
  localparam int TURNS_CYCLES = 48;
  localparam int TURNS_POLL = 8;
  localparam int TURNS_SLOW_LEAD = 16;
  localparam realtime TURNS_MARGIN_NS = 320.0;
  localparam realtime TURNS_SETTLE_NS = 2000.0;
  localparam realtime TURNS_NS = 6000.0;

  // Both calendars of a port pair, and a flow for every client with slots. Each delay is the time to
  // receive a cell plus the margin, which leaves the slow clients without a cell between cells.
  function automatic void set_turns_pair(int source_port, int port, int entries [TURNS_CYCLES], int leads [MAX_CLIENTS]);
    int queue;
    realtime tick_ns;
    tick_ns = real'(tick_ps) / 1000.0;
    rx_length[source_port] = TURNS_CYCLES;
    tx_length[port] = TURNS_CYCLES;
    for (int slot = 0; slot < TURNS_CYCLES; slot++) begin
      rx_calendar[source_port][slot] = entries[slot];
      tx_calendar[port][slot] = entries[slot];
    end
    for (int client = 0; client < clients; client++) begin
      if (calendar_count(1'b1, port, client) > 0) begin
        connect(source_port, client, port, client);
      end
    end
    plan_clients(1e-6);
    for (int client = 0; client < clients; client++) begin
      queue = port * clients + client;
      if (!egress_on[queue]) begin
        continue;
      end
      lead_blocks[queue] = leads[client];
      poll_cycles[queue] = TURNS_POLL;
      delay_ticks[queue] = int'($ceil(((CELL_BLOCKS - 1) * block_period(1'b0, egress_source[queue]) +
                                       TURNS_MARGIN_NS) / tick_ns));
    end
  endfunction

  function automatic void setup_turns();
    int slow_clients [4] = '{1, 2, 3, 5};
    int entries [TURNS_CYCLES];
    int leads [MAX_CLIENTS];

    // 50G: client 0 in 40 cycles with a lead of 24, then clients 1, 2, 3 and 5 in one cycle each
    leads = '{default: TURNS_SLOW_LEAD};
    leads[0] = 24;
    for (int slot = 0; slot < TURNS_CYCLES; slot++) begin
      entries[slot] = slot < 40 ? 0 : slot < 44 ? slow_clients[slot - 40] : -1;
    end
    set_turns_pair(TURNS_SOURCE_PORT, TURNS_PORT, entries, leads);

    // 25G: clients 0, 1 and 2 in 16, 8 and 8 cycles with a lead of 24, then clients 3 to 10 in one cycle
    // each, and client 11 in four cycles with a lead of 8
    if (clients >= TURNS_WIDE_CLIENTS) begin
      leads = '{default: TURNS_SLOW_LEAD};
      leads[0] = 24;
      leads[1] = 24;
      leads[2] = 24;
      leads[11] = 8;
      for (int slot = 0; slot < TURNS_CYCLES; slot++) begin
        entries[slot] = slot < 16 ? 0 : slot < 24 ? 1 : slot < 32 ? 2 : slot < 40 ? 3 + slot - 32 : slot < 44 ? 11 : -1;
      end
      set_turns_pair(TURNS_WIDE_SOURCE_PORT, TURNS_WIDE_PORT, entries, leads);
    end
    audit_count = clients >= TURNS_WIDE_CLIENTS ? 4 : 2;
  endfunction

  // Catchup and boundary: port 2 feeds client 0 of port 3, whose port is then held in reset for 1 us while
  // the source runs on. The client comes back late by more than the reset, with a backlog at the top.
  localparam int LATE_FLOW_SOURCE_PORT = 2;
  localparam int LATE_FLOW_PORT = 3;
  localparam realtime LATE_FLOW_RUN_NS = 2000.0;
  localparam realtime LATE_FLOW_RESET_NS = 1000.0;
  localparam realtime CATCHUP_NS = 4000.0;
  localparam realtime BOUNDARY_NS = 3000.0;
  localparam int BOUNDARY_LEAST_CELLS = 20;

  // Full rate each way, frames of 2 to 6 data blocks with 2 to 5 idles between them
  function automatic void setup_catchup();
    int queue;
    int source;
    rx_length[LATE_FLOW_SOURCE_PORT] = 1;
    rx_calendar[LATE_FLOW_SOURCE_PORT][0] = 0;
    tx_length[LATE_FLOW_PORT] = 1;
    tx_calendar[LATE_FLOW_PORT][0] = 0;
    connect(LATE_FLOW_SOURCE_PORT, 0, LATE_FLOW_PORT, 0);
    plan_clients(1e-6);
    queue = LATE_FLOW_PORT * clients;
    source = egress_source[queue];
    delay_ticks[queue] = 40;
    lead_blocks[queue] = 24;
    queue_limit[queue] = 500;
    source_frame_min[source] = 4;
    source_frame_max[source] = 8;
    source_gap_min[source] = 2;
    source_gap_max[source] = 5;
    finish_traffic_enabled = 1'b0;
  endfunction

  // One slot in eight cycles each way, and cells of a frame of seven blocks and the idle block
  function automatic void setup_boundary();
    int sparse [16] = '{0, -1, -1, -1, -1, -1, -1, -1, 0, 0, 0, 0, 0, 0, 0, 0};
    int queue;
    set_calendar(1'b0, LATE_FLOW_SOURCE_PORT, 8, sparse);
    set_calendar(1'b1, LATE_FLOW_PORT, 8, sparse);
    connect(LATE_FLOW_SOURCE_PORT, 0, LATE_FLOW_PORT, 0);
    plan_clients(1e-6);
    queue = LATE_FLOW_PORT * clients;
    lead_blocks[queue] = 24;
    delay_ticks[queue] = planned_delay(queue);
    source_pattern[egress_source[queue]] = "SDDDDDTI";
    finish_traffic_enabled = 1'b0;
  endfunction

  // Faults: a port or a pair of ports for each playout rule, all at once
  localparam int STUCK_PORT = 0;
  localparam int SHARED_PORT = 1;
  localparam int LATE_SOURCE_PORT = 2;
  localparam int LATE_PORT = 3;
  localparam int WRAP_PORT = 4;
  localparam int DISABLE_PORT = 6;
  localparam int MOVE_PORT = 7;
  localparam int MOVE_CLIENT = 5;
  localparam int FAULT_CYCLES = 48;
  localparam int STUCK_SLOTS = 7;
  localparam int SHARED_MAIN_SLOTS = 40;
  localparam int DISABLED_CLIENTS = 5;
  localparam int WRAP_CLIENTS = 5;
  localparam int WRAP_DELAY = 65535;
  localparam int WRAP_EARLY_DELAY = 65000;

  int unsigned plan_random = 1;

  function automatic int unsigned next_plan_random();
    plan_random ^= plan_random << 13;
    plan_random ^= plan_random >> 17;
    plan_random ^= plan_random << 5;
    return plan_random;
  endfunction

  // Give a client free cycles of a calendar at random places
  function automatic void draw_slots(bit transmit, int port, int client, int count, int length);
    int slot;
    for (int n = 0; n < count; n++) begin
      do begin
        slot = int'(next_plan_random() % length);
      end while ((transmit ? tx_calendar[port][slot] : rx_calendar[port][slot]) >= 0);
      if (transmit) begin
        tx_calendar[port][slot] = client;
      end else begin
        rx_calendar[port][slot] = client;
      end
    end
  endfunction

  // Delay of a rate-matched client with its lead and poll set, as plan_clients works it out
  function automatic int planned_delay(int queue);
    realtime tick_ns;
    tick_ns = real'(tick_ps) / 1000.0;
    return int'($ceil(((CELL_BLOCKS + lead_blocks[queue]) * block_period(1'b0, egress_source[queue]) +
                       poll_cycles[queue] * active_period(queue / clients) + 120.0) / tick_ns)) + 2;
  endfunction

  function automatic void setup_faults();
    int queue;
    int source;
    realtime tick_ns;
    tick_ns = real'(tick_ps) / 1000.0;
    plan_random = seed * 32'h2545_F491 + 32'h6C07_8965;
    finish_traffic_enabled = 1'b0;
    if (test_name == "wrap") begin
      setup_wrap();
      return;
    end

    // Two clients of 7 cycles in 48 at random places, each way
    rx_length[STUCK_PORT] = FAULT_CYCLES;
    tx_length[STUCK_PORT] = FAULT_CYCLES;
    for (int client = 0; client < 2; client++) begin
      draw_slots(1'b0, STUCK_PORT, client, STUCK_SLOTS, FAULT_CYCLES);
      draw_slots(1'b1, STUCK_PORT, client, STUCK_SLOTS, FAULT_CYCLES);
      connect(STUCK_PORT, client, STUCK_PORT, client);
    end

    // One client of 40 cycles in 48 and five of one cycle each
    rx_length[SHARED_PORT] = FAULT_CYCLES;
    tx_length[SHARED_PORT] = FAULT_CYCLES;
    for (int slot = 0; slot < SHARED_MAIN_SLOTS + clients - 1; slot++) begin
      rx_calendar[SHARED_PORT][slot] = slot < SHARED_MAIN_SLOTS ? 0 : slot - SHARED_MAIN_SLOTS + 1;
      tx_calendar[SHARED_PORT][slot] = rx_calendar[SHARED_PORT][slot];
    end
    for (int client = 0; client < clients; client++) begin
      connect(SHARED_PORT, client, SHARED_PORT, client);
    end

    // One flow in every cycle, into a port that will be reset
    rx_length[LATE_SOURCE_PORT] = 1;
    rx_calendar[LATE_SOURCE_PORT][0] = 0;
    tx_length[LATE_PORT] = 1;
    tx_calendar[LATE_PORT][0] = 0;
    connect(LATE_SOURCE_PORT, 0, LATE_PORT, 0);

    // Five clients of one cycle in five, four of which are disabled for a while
    rx_length[DISABLE_PORT] = DISABLED_CLIENTS;
    tx_length[DISABLE_PORT] = DISABLED_CLIENTS;
    for (int client = 0; client < DISABLED_CLIENTS; client++) begin
      rx_calendar[DISABLE_PORT][client] = client;
      tx_calendar[DISABLE_PORT][client] = client;
      connect(DISABLE_PORT, client, DISABLE_PORT, client);
    end

    // Every client of a 25G port in turn, each to its own queue
    set_round_robin(MOVE_PORT);
    for (int client = 0; client < clients; client++) begin
      connect(MOVE_PORT, client, MOVE_PORT, client);
    end
    plan_clients(1e-6);

    for (int client = 0; client < 2; client++) begin
      queue = STUCK_PORT * clients + client;
      lead_blocks[queue] = client == 0 ? 32 : 255;
      poll_cycles[queue] = 8;
      delay_ticks[queue] = int'($ceil((CELL_BLOCKS * block_period(1'b0, egress_source[queue]) + 250.0) / tick_ns));
    end
    for (int client = 0; client < clients; client++) begin
      queue = SHARED_PORT * clients + client;
      lead_blocks[queue] = client == 0 ? 24 : 16;
      poll_cycles[queue] = 8;
      delay_ticks[queue] = planned_delay(queue);
    end

    // Frames of 2 to 6 data blocks with 2 to 5 idles between them
    queue = LATE_PORT * clients;
    source = egress_source[queue];
    delay_ticks[queue] = 40;
    lead_blocks[queue] = 24;
    queue_limit[queue] = 500;
    may_delete[queue] = 1'b1;
    source_frame_min[source] = 4;
    source_frame_max[source] = 8;
    source_gap_min[source] = 2;
    source_gap_max[source] = 5;

    // Every cell of these sources is one frame, so that a cell boundary lies between frames
    for (int client = 0; client < DISABLED_CLIENTS; client++) begin
      queue = DISABLE_PORT * clients + client;
      lead_blocks[queue] = 16;
      poll_cycles[queue] = 8;
      delay_ticks[queue] = planned_delay(queue);
      source_pattern[egress_source[queue]] = "SDDDDDDT";
    end
    source_pattern[MOVE_PORT * clients + MOVE_CLIENT] = "SDDDDDDT";
  endfunction

  function automatic void setup_wrap();
    int queue;
    int source;

    // Two cells each for clients one slot in 64 apart, released only near the wrap of the time base. The
    // clients are enabled shortly before, so that the port can be parked with its clock stopped meanwhile.
    rx_length[WRAP_PORT] = WRAP_CLIENTS;
    tx_length[WRAP_PORT] = CALENDAR_CYCLES;
    for (int client = 0; client < WRAP_CLIENTS; client++) begin
      rx_calendar[WRAP_PORT][client] = client;
      draw_slots(1'b1, WRAP_PORT, client, 1, CALENDAR_CYCLES);
      connect(WRAP_PORT, client, WRAP_PORT, client);
      queue = WRAP_PORT * clients + client;
      source = egress_source[queue];
      delay_ticks[queue] = client < WRAP_CLIENTS - 1 ? WRAP_DELAY : WRAP_EARLY_DELAY;
      lead_blocks[queue] = 24;
      poll_cycles[queue] = 8;
      source_pattern[source] = "SDDDDDDT";
      block_limit[source] = 2 * CELL_BLOCKS;
      long_hold[queue] = 1'b1;
      tx_held[queue] = 1'b1;
    end
  endfunction

  // Leadwrap and fullport reset the egress port as catchup does, and count underruns over a window that opens
  // 0.5 us after the release
  localparam realtime LATE_SETTLE_NS = 500.0;
  localparam realtime LATE_WINDOW_NS = 4000.0;
  localparam int LATE_POLL = 8;
  localparam int LATE_QUEUE_LIMIT = 500;

  // Frames of 2 to 6 data blocks with 2 to 5 idles between them
  function automatic void set_short_frames(int index);
    source_frame_min[index] = 4;
    source_frame_max[index] = 8;
    source_gap_min[index] = 2;
    source_gap_max[index] = 5;
  endfunction

  // Half rate each way with the largest lead
  localparam int LEADWRAP_LEAD = 255;

  function automatic void setup_leadwrap();
    int alternate [16] = '{0, -1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int queue;
    set_calendar(1'b0, LATE_FLOW_SOURCE_PORT, 2, alternate);
    set_calendar(1'b1, LATE_FLOW_PORT, 2, alternate);
    connect(LATE_FLOW_SOURCE_PORT, 0, LATE_FLOW_PORT, 0);
    plan_clients(1e-6);
    queue = LATE_FLOW_PORT * clients;
    lead_blocks[queue] = LEADWRAP_LEAD;
    poll_cycles[queue] = LATE_POLL;
    delay_ticks[queue] = rule_delay(queue);
    queue_limit[queue] = LATE_QUEUE_LIMIT;
    set_short_frames(egress_source[queue]);
    finish_traffic_enabled = 1'b0;
  endfunction

  // First slot: four 25G pairs, port 2k feeding every client of port 2k + 1 on one slot in twelve cycles each way,
  // with streams without idle blocks. A first cell that is held wrongly at its due slot shows only when that slot
  // comes while the client waits for an answer to an early request, so the delays run from 2 to 13 ticks over the
  // rule's, one value for each client of a pair and the odd pairs one tick apart from the even ones.
  localparam int FIRST_SLOT_PAIRS = 4;
  localparam int FIRST_SLOT_CYCLES = 12;
  localparam int FIRST_SLOT_LEAD = 16;
  localparam int FIRST_SLOT_EXTRA = 2;
  localparam realtime FIRST_SLOT_NS = 1500.0;

  function automatic void setup_firstslot();
    int source_port;
    int port;
    int queue;
    plan_random = seed * 32'h2545_F491 + 32'h6C07_8965;
    for (int pair = 0; pair < FIRST_SLOT_PAIRS; pair++) begin
      source_port = 2 * pair;
      port = source_port + 1;
      rx_length[source_port] = FIRST_SLOT_CYCLES;
      tx_length[port] = FIRST_SLOT_CYCLES;
      for (int client = 0; client < clients; client++) begin
        draw_slots(1'b0, source_port, client, 1, FIRST_SLOT_CYCLES);
        connect(source_port, client, port, client);
      end
      for (int slot = 0; slot < FIRST_SLOT_CYCLES; slot++) begin
        tx_calendar[port][slot] = rx_calendar[source_port][slot];
      end
    end
    plan_clients(1e-6);
    for (int pair = 0; pair < FIRST_SLOT_PAIRS; pair++) begin
      for (int client = 0; client < clients; client++) begin
        queue = (2 * pair + 1) * clients + client;
        lead_blocks[queue] = FIRST_SLOT_LEAD;
        poll_cycles[queue] = LATE_POLL;
        delay_ticks[queue] = rule_delay(queue) + FIRST_SLOT_EXTRA + 2 * client + pair % 2;
      end
    end
  endfunction

  // Full port: port 2 feeds four clients of port 3 on one calendar of 48 cycles drawn from the seed. Client 0
  // takes 40 cycles, or 39 in the run with the port reset, client 1 six and clients 2 and 3 one each.
  localparam int FULL_CYCLES = 48;
  localparam int FULL_CLIENTS = 4;
  localparam realtime FULL_STEADY_NS = 6000.0;

  function automatic void setup_fullport();
    int slots [FULL_CLIENTS] = '{40, 6, 1, 1};
    int leads [FULL_CLIENTS] = '{24, 16, 16, 16};
    int queue;
    plan_random = seed * 32'h2545_F491 + 32'h6C07_8965;
    if (test_name == "fullport") begin
      slots[0] = 39;
    end

    // Draw the small clients first, then client 0, which leaves one cycle free when it takes 39
    rx_length[LATE_FLOW_SOURCE_PORT] = FULL_CYCLES;
    tx_length[LATE_FLOW_PORT] = FULL_CYCLES;
    for (int client = FULL_CLIENTS - 1; client >= 0; client--) begin
      draw_slots(1'b0, LATE_FLOW_SOURCE_PORT, client, slots[client], FULL_CYCLES);
      connect(LATE_FLOW_SOURCE_PORT, client, LATE_FLOW_PORT, client);
    end
    for (int slot = 0; slot < FULL_CYCLES; slot++) begin
      tx_calendar[LATE_FLOW_PORT][slot] = rx_calendar[LATE_FLOW_SOURCE_PORT][slot];
    end
    plan_clients(1e-6);
    for (int client = 0; client < FULL_CLIENTS; client++) begin
      queue = LATE_FLOW_PORT * clients + client;
      lead_blocks[queue] = leads[client];
      poll_cycles[queue] = LATE_POLL;
      delay_ticks[queue] = rule_delay(queue);
      queue_limit[queue] = LATE_QUEUE_LIMIT;
      set_short_frames(egress_source[queue]);
    end
    finish_traffic_enabled = 1'b0;
  endfunction

  // Placed pairs: ingress port 2k feeds every client of egress port 2k + 1 on one calendar of 48 cycles, with each
  // client's slots drawn at random, poll 8 and the rule's delays
  localparam int PLACED_CYCLES = 48;
  localparam int PLACED_CLIENTS = 12;
  localparam realtime PLACED_SETTLE_NS = 1500.0;
  localparam realtime REFILL_NS = 6000.0;
  localparam realtime RELEASE_RUN_NS = 2000.0;
  localparam int RELEASE_ROUNDS = 3;

  // Start the late catch-up reset 150 ns after 2 us, when most 1-slot clients have fetched their next cell. The
  // reset drops that cell, so they come back about 0.3 us less late than the others, poll from early in the window
  // and fill the request calendar. At 2 us their next cells stayed queued at the top and they polled only at the
  // end of the window.
  localparam realtime LATE_CATCHUP_RUN_NS = 2150.0;

  // A client released too early underruns only where its first cell's copy meets its slots badly, so the reset
  // release run takes its calendar from draws that showed it, one for each seed in turn
  localparam int RELEASE_DRAWS = 8;
  int release_draws [RELEASE_DRAWS] = '{3, 7, 3, 10, 10, 3, 7, 10};

  int placement = 0;

  // Start the calendar draw of a placed run from the plusarg's placement, or else from the run's own
  function automatic void start_placement(int unsigned draw);
    int unsigned chosen;
    chosen = placement > 0 ? placement : draw;
    plan_random = chosen * 32'h2545_F491 + 32'h6C07_8965;
    $display("%0.1f ns: placement %0d", $realtime, chosen);
  endfunction

  // Draw the clients with fewest slots first, so that the large ones take what is left
  function automatic void place_pair(int source_port, int port, int slots [PLACED_CLIENTS]);
    rx_length[source_port] = PLACED_CYCLES;
    tx_length[port] = PLACED_CYCLES;
    for (int client = clients - 1; client >= 0; client--) begin
      if (client < PLACED_CLIENTS && slots[client] > 0) begin
        draw_slots(1'b0, source_port, client, slots[client], PLACED_CYCLES);
        connect(source_port, client, port, client);
      end
    end
    for (int slot = 0; slot < PLACED_CYCLES; slot++) begin
      tx_calendar[port][slot] = rx_calendar[source_port][slot];
    end
  endfunction

  // Run once plan_clients has seen every pair
  function automatic void plan_placed(int port, int leads [PLACED_CLIENTS], bit short_frames);
    int queue;
    for (int client = 0; client < clients && client < PLACED_CLIENTS; client++) begin
      queue = port * clients + client;
      if (!egress_on[queue]) begin
        continue;
      end
      lead_blocks[queue] = leads[client];
      poll_cycles[queue] = LATE_POLL;
      delay_ticks[queue] = rule_delay(queue);
      queue_limit[queue] = LATE_QUEUE_LIMIT;
      if (short_frames) begin
        set_short_frames(egress_source[queue]);
      end
    end
  endfunction

  // Refill: a 50G and a 25G pair of 12 clients on 16, 8, 8, 4 and 2 slots and seven of one, 45 of 48. The frames
  // have no idle blocks between them, so that every block takes a refill cycle. With idle blocks the refill has
  // cycles to spare and no draw showed a slow client left short.
  function automatic void setup_refill();
    int slots [PLACED_CLIENTS] = '{16, 8, 8, 4, 2, 1, 1, 1, 1, 1, 1, 1};
    int leads [PLACED_CLIENTS] = '{24, 24, 24, 17, 13, 11, 11, 11, 11, 11, 11, 11};
    if (clients < PLACED_CLIENTS) begin
      stop_bench($sformatf("refill12 needs ports of %0d clients, and this build has %0d", PLACED_CLIENTS, clients));
    end
    start_placement(seed);
    place_pair(REFILL_50G_PORT - 1, REFILL_50G_PORT, slots);
    place_pair(REFILL_25G_PORT - 1, REFILL_25G_PORT, slots);
    plan_clients(1e-6);
    plan_placed(REFILL_50G_PORT, leads, 1'b0);
    plan_placed(REFILL_25G_PORT, leads, 1'b0);
    finish_traffic_enabled = 1'b0;
  endfunction

  // Reset release: a 25G pair of six clients on 17, 13, 7, 4, 1 and 1 slots, 43 of 48
  function automatic void setup_release();
    int slots [PLACED_CLIENTS] = '{17, 13, 7, 4, 1, 1, 0, 0, 0, 0, 0, 0};
    int leads [PLACED_CLIENTS] = '{default: 16};
    start_placement(release_draws[(seed - 1) % RELEASE_DRAWS]);
    place_pair(RELEASE_SOURCE_PORT, RELEASE_PORT, slots);
    plan_clients(1e-6);
    plan_placed(RELEASE_PORT, leads, 1'b1);
    finish_traffic_enabled = 1'b0;
  endfunction

  // Late catch-up: a 50G pair of 12 clients on 16, 8, 8, 4, 4 and 2 slots and six of one, every slot used
  function automatic void setup_late_catchup();
    int slots [PLACED_CLIENTS] = '{16, 8, 8, 4, 4, 2, 1, 1, 1, 1, 1, 1};
    int leads [PLACED_CLIENTS] = '{default: 16};
    if (clients < PLACED_CLIENTS) begin
      stop_bench($sformatf("latecatchup12 needs ports of %0d clients, and this build has %0d", PLACED_CLIENTS,
                           clients));
    end
    start_placement(seed);
    place_pair(LATE_FLOW_SOURCE_PORT, LATE_FLOW_PORT, slots);
    plan_clients(1e-6);
    plan_placed(LATE_FLOW_PORT, leads, 1'b1);
    finish_traffic_enabled = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    realtime window_start;
    realtime window_end;
    real rate;
    start_traffic();
    wait_all_started(2000.0);
    wait_ns(300.0);
    set_strict(1'b1);

    // Count stream blocks over a steady window
    window_blocks = 0;
    window_start = $realtime;
    window_open = 1'b1;
    wait_ns(window_length);
    window_open = 1'b0;
    window_end = $realtime;
    rate = real'(window_blocks) / 8.0 / (window_end - window_start);
    $display("%0.1f ns: %0d stream blocks in %0.1f ns", $realtime, window_blocks, window_end - window_start);
    $display("FIGURE switched_gcells_per_s %0.4f", rate);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    if (rate < 0.78) begin
      fail($sformatf("switched %0.4f G cells/s, below 0.78", rate));
    end
  endtask

  task automatic run_steady(realtime length);
    start_traffic();
    wait_all_started(3000.0);
    wait_ns(200.0);
    set_strict(1'b1);
    wait_ns(length);
  endtask

  task automatic run_func25();
    for (int port = 0; port < PORTS; port++) begin
      expect_value(port_address(port, PORT_CONTROL), 32'h1, 32'h1, $sformatf("PORT_CONTROL[%0d]", port));
    end
    execute();
    run_steady(1500.0);
  endtask

  task automatic run_mixed();
    logic [31:0] data;

    // Configure a port in reset and read its counters while the rest answers
    expect_read_error(port_address(3, PORT_RX_DROPPED), "PORT_RX_DROPPED[3]", 8);
    expect_read_error(client_address(3, 5, TX_BLOCKS), "TX_BLOCKS[3][5]", 8);
    expect_value(port_address(3, PORT_STATUS), 32'h1, 32'h1, "PORT_STATUS[3]");
    expect_value(client_address(0, 0, RX_BLOCKS), 32'h0, '1, "RX_BLOCKS[0][0]");
    expect_value(CONFIGURATION, {16'h0, 8'(PORTS), 8'(clients)}, '1, "CONFIGURATION");
    expect_value(client_address(3, 5, CLIENT_DELAY), 32'(delay_ticks[3 * clients + 5]), 32'hFFFF, "CLIENT_DELAY[3][5]");
    expect_read_error(client_address(3, 0, RX_CELLS), "RX_CELLS[3][0]", 8);
    execute();

    start_traffic();
    wait_ns(700.0);
    for (int client = 0; client < clients; client++) begin
      read_register(QUEUE_COUNT + 16'(4 * (3 * clients + client)), data);
      if (data[9:0] < 3) begin
        fail($sformatf("queue %0d holds %0d cells before port 3 starts", 3 * clients + client, data[9:0]));
      end
    end
    $display("%0.1f ns: port 3 leaves reset with its queues filled", $realtime);
    port_rst_n[3] = 1'b1;
    port_phase[3] = PORT_UNSURE;
    wait_ports_live(3, 1);
    run_steady(1200.0);
  endtask

  // Core reset in mid-traffic, with an access in flight and one right after the reset
  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit read_done;
    start_traffic();
    wait_all_started(2000.0);
    wait_ns(300.0);

    // Assert the reset while a counter read is in flight
    $display("%0.1f ns: core reset with a counter read in flight", $realtime);
    read_done = 1'b0;
    read_address_taken = 1'b0;
    fork
      begin
        axi_read(client_address(2, 3, TX_BLOCKS), data, response);
        read_done = 1'b1;
      end
      begin
        wait (read_address_taken);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_reset_active = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          port_phase[port] = PORT_UNSURE;
          expect_reset_entry(port);
        end
      end
    join_none
    wait (core_rst_n == 1'b0);
    wait_core_cycles(8);
    core_reset_quiet = 1'b1;

    // Everything queued is lost
    epoch++;
    for (int port = 0; port < PORTS; port++) begin
      port_phase[port] = PORT_RESET;
      rx_dropped[port] = 0;
      reset_egress_model(port);
    end
    for (int index = 0; index < queues; index++) begin
      expected[index].delete();
      accepted[index] = 0;
      cells_before_reset[index] = 0;
      frame_left[index] = -1;
      gap_left[index] = 0;
      source_state[index] = STATE_IDLE;
    end
    wait_core_cycles(40);
    wait (read_done);
    if (response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("read in flight at the core reset answers %b with %h", response, data));
    end

    // Release, then access in the first cfg_clk cycle after the reset ends
    core_reset_quiet = 1'b0;
    core_rst_n = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      rx_on[port] = 1'b0;
      port_phase[port] = PORT_UNSURE;
    end
    wait_core_cycles(2);
    core_reset_active = 1'b0;
    axi_read(STATUS, data, response);
    if (response !== OKAY || data[0] !== 1'b0) begin
      fail($sformatf("first STATUS read after the core reset answers %b with %h", response, data));
    end
    write_value(QUEUE_LIMIT + 16'(4 * 9), 32'd7);
    expect_value(QUEUE_LIMIT + 16'(4 * 9), 32'd7, 32'h3FF, "QUEUE_LIMIT[9]");
    execute();
    poll_register(STATUS, 32'h1, 32'h1, 2000.0, "STATUS.ready after the core reset");

    // Registers are back at their reset values
    expect_value(FREE_CELLS, 32'h0100_0100, '1, "FREE_CELLS");
    expect_value(CELLS_WRITTEN, 32'h0, '1, "CELLS_WRITTEN");
    expect_value(CELLS_READ, 32'h0, '1, "CELLS_READ");
    expect_value(QUEUE_LIMIT, 32'd32, 32'h3FF, "QUEUE_LIMIT[0]");
    expect_value(QUEUE_COUNT + 16'(4 * 12), 32'h0, 32'h3FF, "QUEUE_COUNT[12]");
    expect_value(client_address(4, 2, CLIENT_CONFIG), 32'h0, 32'hFF03, "CLIENT_CONFIG[4][2]");
    expect_value(client_address(4, 2, CLIENT_DELAY), 32'h0, 32'hFFFF, "CLIENT_DELAY[4][2]");
    write_value(QUEUE_LIMIT + 16'(4 * 9), 32'd32);

    // Every client resumes with fresh blocks only
    configure_all();
    execute();
    wait_ns(30.0);
    wait_ports_live(0, PORTS);
    run_steady(600.0);
  endtask

  // Configuration reset in mid-traffic with a read in flight
  task automatic run_cfg_reset();
    logic [31:0] data;
    logic [1:0] response;
    start_traffic();
    wait_all_started(2000.0);
    set_strict(1'b1);
    wait_ns(200.0);

    $display("%0.1f ns: configuration reset with a counter read in flight", $realtime);
    read_address_taken = 1'b0;
    fork
      begin
        axi_read(client_address(5, 1, RX_CELLS), data, response);
      end
      begin
        wait (read_address_taken);
        @(negedge core_clk);
        cfg_rst_n = 1'b0;
        axi_abort = 1'b1;
      end
    join
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_monitor_on = 1'b0;
    wait_core_cycles(6);
    cfg_reset_quiet = 1'b1;
    wait_core_cycles(40);
    cfg_reset_quiet = 1'b0;
    cfg_rst_n = 1'b1;
    axi_abort = 1'b0;
    axi_monitor_clear();
    axi_monitor_on = 1'b1;

    // The first access after the reset gets its own answer, not the old one
    wait_core_cycles(4);
    expect_value(CONFIGURATION, {16'h0, 8'(PORTS), 8'(clients)}, '1, "CONFIGURATION after the configuration reset");
    expect_value(client_address(6, 2, CLIENT_DELAY), 32'(delay_ticks[6 * clients + 2]), 32'hFFFF,
                 "CLIENT_DELAY[6][2] kept through the configuration reset");
    expect_value(STATUS, 32'h1, 32'h1, "STATUS");
    execute();
    wait_ns(800.0);
  endtask

  // One port reset in mid-traffic while the other ports run on
  task automatic run_port_reset();
    logic [31:0] data;
    logic [1:0] response;
    start_traffic();
    wait_all_started(2000.0);
    set_strict(1'b1);
    wait_ns(300.0);

    // Cells of the port in flight may be lost, at cell boundaries on its egress side
    for (int client = 0; client < clients; client++) begin
      int index;
      index = RESET_PORT * clients + client;
      loss_mode[source_queue[index]] = LOSS_RESET;
      loss_mode[index] = LOSS_RESET;
      strict[source_queue[index]] = 1'b0;
      strict[index] = 1'b0;
    end
    rx_on[RESET_PORT] = 1'b0;
    wait_ns(4.0 * 1.28);
    $display("%0.1f ns: port %0d reset", $realtime, RESET_PORT);
    port_rst_n[RESET_PORT] = 1'b0;
    port_phase[RESET_PORT] = PORT_UNSURE;
    expect_reset_entry(RESET_PORT);
    wait_ns(4.0 * 1.28);
    port_phase[RESET_PORT] = PORT_RESET;
    rx_on[RESET_PORT] = 1'b1;
    for (int client = 0; client < clients; client++) begin
      int index;
      index = RESET_PORT * clients + client;
      cells_before_reset[index] += accepted[index] / CELL_BLOCKS;
      accepted[index] = 0;
    end
    rx_dropped[RESET_PORT] = 0;
    reset_egress_model(RESET_PORT);

    // Counters fail at once, configuration works, others answer
    expect_read_error(client_address(RESET_PORT, 1, RX_BLOCKS), "RX_BLOCKS in reset", 8);
    expect_read_error(port_address(RESET_PORT, PORT_RX_DROPPED), "PORT_RX_DROPPED in reset", 8);
    delay_ticks[RESET_PORT * clients + 3] += 3;
    write_value(client_address(RESET_PORT, 3, CLIENT_DELAY), 32'(delay_ticks[RESET_PORT * clients + 3]));
    expect_value(client_address(RESET_PORT, 3, CLIENT_DELAY), 32'(delay_ticks[RESET_PORT * clients + 3]), 32'hFFFF,
                 "CLIENT_DELAY written in reset");
    expect_value(port_address(RESET_PORT, PORT_STATUS), 32'h1, 32'h1, "PORT_STATUS in reset");
    expect_value(port_address(RESET_PORT + 1, PORT_STATUS), 32'h0, 32'h1, "PORT_STATUS of a running port");
    expect_between(client_address(RESET_PORT + 1, 0, RX_BLOCKS), 1, 32'h7FFF_FFFF, "RX_BLOCKS of a running port");
    expect_value(CONFIGURATION, {16'h0, 8'(PORTS), 8'(clients)}, '1, "CONFIGURATION");
    execute();
    wait_ns(150.0);

    // Release, then read a counter of the port in the first cycle after its reset ends
    rx_on[RESET_PORT] = 1'b0;
    wait_ns(4.0 * 1.28);
    port_rst_n[RESET_PORT] = 1'b1;
    port_phase[RESET_PORT] = PORT_UNSURE;
    wait_ns(3.0 * 1.28);
    wait_core_cycles(4);
    axi_read(client_address(RESET_PORT, 1, RX_BLOCKS), data, response);
    if (response !== OKAY || data !== 32'h0) begin
      fail($sformatf("first counter read after the port reset answers %b with %h", response, data));
    end
    wait_ns(8.0 * 1.28);
    port_phase[RESET_PORT] = PORT_LIVE;
    rx_on[RESET_PORT] = 1'b1;
    wait_ns(1200.0);
    for (int queue = 0; queue < queues; queue++) begin
      if (started[queue] == 1'b0 && egress_source[queue] >= 0) begin
        fail($sformatf("egress client %0d did not resume after the port reset", queue));
      end
    end
    whole_path = 1'b0;
  endtask

  // Fill one queue to its limit and the memory to full with no slots, then read while writes go on
  task automatic run_limits();
    logic [31:0] data;
    start_traffic();
    set_slots(1'b0);
    poll_register(QUEUE_COUNT + 16'(4 * limited_queue), 32'd4, 32'h3FF, 2000.0, "QUEUE_COUNT at the limit");
    wait_ns(200.0);
    expect_value(QUEUE_COUNT + 16'(4 * limited_queue), 32'd4, 32'h3FF, "QUEUE_COUNT held at the limit");
    write_value(QUEUE_LIMIT + 16'(4 * limited_queue), 32'd2);
    execute();
    wait_ns(200.0);
    expect_value(QUEUE_COUNT + 16'(4 * limited_queue), 32'd4, 32'h3FF, "QUEUE_COUNT above a lowered limit");
    execute();
    poll_register(FREE_CELLS, 32'h0, '1, 3000.0, "FREE_CELLS with the memory full");
    wait_ns(200.0);
    read_register(CELLS_DROPPED, data);
    if (data == 0) begin
      fail("no cell dropped with the memory full");
    end
    $display("%0.1f ns: memory full, %0d cells dropped", $realtime, data);

    set_slots(1'b1);
    wait_ns(800.0);
    read_register(WRITE_HOLDS, data);
    $display("%0.1f ns: %0d write holds while reading a full memory", $realtime, data);
    write_value(QUEUE_LIMIT + 16'(4 * limited_queue), 32'd32);
    execute();
  endtask

  // Sources pause for three times their delay, between frames and inside a frame
  task automatic run_underrun();
    int between_frames_pause [2];
    int inside_frame_pause [2];
    between_frames_pause[0] = egress_source[3 * clients + 1];
    between_frames_pause[1] = egress_source[2 * clients + clients - 1];
    inside_frame_pause[0] = egress_source[7 * clients + 2];
    inside_frame_pause[1] = egress_source[1 * clients + 3];
    start_traffic();
    wait_all_started(2000.0);
    wait_ns(200.0);
    for (int n = 0; n < 2; n++) begin
      int source;
      source = between_frames_pause[n];
      pause_kind[source] = PAUSE_BETWEEN;
      pause_length[source] = 3.0 * delay_ticks[source_queue[source]] * real'(tick_ps) / 1000.0;
      source = inside_frame_pause[n];
      pause_kind[source] = PAUSE_INSIDE;
      pause_length[source] = 3.0 * delay_ticks[source_queue[source]] * real'(tick_ps) / 1000.0;
    end
    wait_ns(2500.0);
    for (int n = 0; n < 2; n++) begin
      if (total_inserted[source_queue[between_frames_pause[n]]] == 0) begin
        fail($sformatf("queue %0d shows no idle after its source paused between frames",
                       source_queue[between_frames_pause[n]]));
      end
      if (total_errors[source_queue[inside_frame_pause[n]]] == 0) begin
        fail($sformatf("queue %0d shows no error block after its source paused inside a frame",
                       source_queue[inside_frame_pause[n]]));
      end
    end
  endtask

  // Register access rules, with port 3 held in reset throughout the first part
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] pattern;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_first;

    // A write and a read together straight after reset: the write goes first
    axi_write_read(QUEUE_LIMIT + 16'h14, 32'd17, QUEUE_LIMIT + 16'h14, write_response, data, read_response, write_first);
    if (write_response !== OKAY || read_response !== OKAY || !write_first || data[9:0] !== 10'd17) begin
      fail($sformatf("write and read together after reset: %b %b, write first %b, read %h",
                     write_response, read_response, write_first, data));
    end

    // After a write the read goes first and sees the old value
    write_value(QUEUE_LIMIT + 16'h14, 32'd18);
    execute();
    axi_write_read(QUEUE_LIMIT + 16'h14, 32'd19, QUEUE_LIMIT + 16'h14, write_response, data, read_response, write_first);
    if (write_first || data[9:0] !== 10'd18) begin
      fail($sformatf("write and read together after a write: write first %b, read %h", write_first, data));
    end

    // After a read the write goes first
    expect_value(QUEUE_LIMIT + 16'h14, 32'd19, 32'h3FF, "QUEUE_LIMIT[5]");
    execute();
    axi_write_read(QUEUE_LIMIT + 16'h14, 32'd20, QUEUE_LIMIT + 16'h14, write_response, data, read_response, write_first);
    if (!write_first || data[9:0] !== 10'd20) begin
      fail($sformatf("write and read together after a read: write first %b, read %h", write_first, data));
    end
    poll_register(STATUS, 32'h1, 32'h1, 2000.0, "STATUS.ready");

    // Top registers
    $display("%0.1f ns: top registers", $realtime);
    expect_value(CONFIGURATION, {16'h0, 8'(PORTS), 8'(clients)}, '1, "CONFIGURATION");
    expect_value(CONFIGURATION | 16'h3, {16'h0, 8'(PORTS), 8'(clients)}, '1, "CONFIGURATION, address bits 1:0 set");
    expect_value(STATUS, 32'h1, 32'h1, "STATUS");
    expect_value(CELLS_WRITTEN, 32'h0, '1, "CELLS_WRITTEN");
    expect_value(CELLS_READ, 32'h0, '1, "CELLS_READ");
    expect_value(CELLS_DROPPED, 32'h0, '1, "CELLS_DROPPED");
    expect_value(WRITE_HOLDS, 32'h0, '1, "WRITE_HOLDS");
    expect_value(AUDIT_ERRORS, 32'h0, '1, "AUDIT_ERRORS");
    expect_value(FREE_CELLS, 32'h0100_0100, '1, "FREE_CELLS");
    for (int queue = 0; queue < queues; queue++) begin
      expect_value(QUEUE_LIMIT + 16'(4 * queue), queue == 5 ? 32'd20 : 32'd32, 32'h3FF, $sformatf("QUEUE_LIMIT[%0d]", queue));
      expect_value(QUEUE_COUNT + 16'(4 * queue), 32'h0, 32'h3FF, $sformatf("QUEUE_COUNT[%0d]", queue));
    end
    for (int queue = 0; queue < queues; queue += 9) begin
      value = 32'(queue * 13 + 1) & 32'h3FF;
      write_value(QUEUE_LIMIT + 16'(4 * queue), value | 32'hFFFF_FC00);
      expect_value(QUEUE_LIMIT + 16'(4 * queue), value, 32'h3FF, $sformatf("QUEUE_LIMIT[%0d] written", queue));
    end
    execute();

    // Every limit with the complement of its reset value, each read twice after a write of another
    // value, because a read must leave the register as it was
    for (int queue = 1; queue < queues; queue++) begin
      write_value(QUEUE_LIMIT + 16'(4 * queue), 32'h3DF);
    end
    write_value(QUEUE_LIMIT, 32'h0AB);
    for (int queue = 0; queue < queues; queue++) begin
      for (int count = 0; count < 2; count++) begin
        expect_value(QUEUE_LIMIT + 16'(4 * queue), queue == 0 ? 32'h0AB : 32'h3DF, 32'h3FF,
                     $sformatf("QUEUE_LIMIT[%0d] written", queue));
      end
    end
    execute();

    // Write address and data in either order, and held responses
    write_value(QUEUE_LIMIT + 16'h8, 32'd100);
    write_value(QUEUE_LIMIT + 16'h8, 32'd101, ORDER_ADDRESS_FIRST);
    expect_value(QUEUE_LIMIT + 16'h8, 32'd101, 32'h3FF, "QUEUE_LIMIT after address first");
    write_value(QUEUE_LIMIT + 16'h8, 32'd102, ORDER_DATA_FIRST, 5);
    execute();
    axi_read(QUEUE_LIMIT + 16'h8, data, response, 5);
    if (response !== OKAY || data[9:0] !== 10'd102) begin
      fail($sformatf("held read returns %b %h", response, data));
    end
    write_value(QUEUE_LIMIT + 16'hA, 32'd103);
    expect_value(QUEUE_LIMIT + 16'h8, 32'd103, 32'h3FF, "QUEUE_LIMIT written with address bits 1:0 set");

    // Errors change nothing and read 0
    expect_write_error(QUEUE_LIMIT + 16'h8, 32'd5, 4'b0111, "partial strobe");
    expect_write_error(QUEUE_LIMIT + 16'h8, 32'd5, 4'b0000, "empty strobe");
    expect_write_error(QUEUE_LIMIT + 16'h8, 32'd5, 4'b1110, "partial strobe");
    expect_value(QUEUE_LIMIT + 16'h8, 32'd103, 32'h3FF, "QUEUE_LIMIT after failed writes");
    expect_read_error(16'h0020, "unmapped top address");
    expect_read_error(16'h00FC, "unmapped top address");
    if (queues < MAX_QUEUES) begin
      expect_read_error(QUEUE_LIMIT + 16'(4 * queues), "QUEUE_LIMIT of a queue that does not exist");
      expect_write_error(QUEUE_LIMIT + 16'(4 * queues), 32'd3, 4'hF, "QUEUE_LIMIT of a queue that does not exist");
    end
    expect_read_error(QUEUE_COUNT + 16'(4 * queues), "QUEUE_COUNT of a queue that does not exist");
    expect_read_error(16'h0FFC, "unmapped top address");
    expect_read_error(16'h3000, "port 8 window");
    expect_read_error(16'hFFFC, "top of the address space");
    expect_read_error(port_address(1, 'h00C), "unmapped port offset");
    expect_read_error(port_address(1, 'h03C), "unmapped port offset");
    expect_read_error(client_address(1, 2, 'h0C), "unmapped client offset");
    expect_read_error(client_address(1, 2, 'h1C), "unmapped client offset");
    expect_read_error(client_address(1, clients, CLIENT_CONFIG), "CLIENT_CONFIG of the first missing client");
    expect_read_error(client_address(1, clients, RX_BLOCKS), "RX_BLOCKS of the first missing client");
    expect_read_error(client_address(7, 14, CRC_ERRORS), "CRC_ERRORS of client 14");
    expect_write_error(client_address(1, clients, CLIENT_CONFIG), 32'h3, 4'hF, "CLIENT_CONFIG of the first missing client");
    expect_write_error(16'h0020, 32'h1, 4'hF, "unmapped top address");
    expect_write_error(CONFIGURATION, 32'h1234, 4'hF, "CONFIGURATION");
    expect_write_error(STATUS, 32'h0, 4'hF, "STATUS");
    expect_write_error(CELLS_WRITTEN, 32'h55, 4'hF, "CELLS_WRITTEN");
    expect_write_error(FREE_CELLS, 32'h0, 4'hF, "FREE_CELLS");
    expect_write_error(QUEUE_COUNT + 16'h10, 32'h7, 4'hF, "QUEUE_COUNT");
    expect_write_error(port_address(1, PORT_STATUS), 32'h0, 4'hF, "PORT_STATUS");
    expect_write_error(port_address(1, PORT_RX_DROPPED), 32'h9, 4'hF, "PORT_RX_DROPPED");
    expect_write_error(client_address(1, 4, TX_BLOCKS), 32'h9, 4'hF, "TX_BLOCKS");
    expect_write_error(client_address(1, 4, CLIENT_DELAY), 32'h9, 4'b0011, "CLIENT_DELAY with a partial strobe");
    expect_value(CONFIGURATION, {16'h0, 8'(PORTS), 8'(clients)}, '1, "CONFIGURATION after a write");
    expect_value(QUEUE_COUNT + 16'h10, 32'h0, 32'h3FF, "QUEUE_COUNT after a write");
    expect_value(client_address(1, 4, TX_BLOCKS), 32'h0, '1, "TX_BLOCKS after a write");
    expect_value(client_address(1, 4, CLIENT_DELAY), 32'h0, 32'hFFFF, "CLIENT_DELAY after a failed write");
    $display("%0.1f ns: error cases", $realtime);
    execute();

    // Port registers, with port 3 held in reset so that reads of its counters fail while the rest answers
    for (int port = 0; port < PORTS; port++) begin
      expect_value(port_address(port, PORT_CONTROL), 32'h0, 32'h1, $sformatf("PORT_CONTROL[%0d]", port));
      expect_value(port_address(port, PORT_STATUS), port == 3 ? 32'h1 : 32'h0, 32'h1, $sformatf("PORT_STATUS[%0d]", port));
      if (port == 3) begin
        expect_read_error(port_address(port, PORT_RX_DROPPED), "PORT_RX_DROPPED in reset", 8);
      end else begin
        expect_value(port_address(port, PORT_RX_DROPPED), 32'h0, '1, $sformatf("PORT_RX_DROPPED[%0d]", port));
      end
      for (int client = 0; client < clients; client++) begin
        expect_value(client_address(port, client, CLIENT_CONFIG), 32'h0, 32'hFF03, "CLIENT_CONFIG");
        expect_value(client_address(port, client, CLIENT_DELAY), 32'h0, 32'hFFFF, "CLIENT_DELAY");
        expect_value(client_address(port, client, CLIENT_RATE), 32'h0, 32'hFFFF_00FF, "CLIENT_RATE");
        if (client != port && client != clients - 1 - port) begin
          continue;
        end
        pattern = mix64(64'(port * 100 + client));
        value = pattern[31:0];
        write_value(client_address(port, client, CLIENT_CONFIG), value & 32'hFF00);
        write_value(client_address(port, client, CLIENT_DELAY), value);
        write_value(client_address(port, client, CLIENT_RATE), ~value);
        expect_value(client_address(port, client, CLIENT_CONFIG), value & 32'hFF00, 32'hFF03, "CLIENT_CONFIG written");
        expect_value(client_address(port, client, CLIENT_DELAY), value, 32'hFFFF, "CLIENT_DELAY written");
        expect_value(client_address(port, client, CLIENT_RATE), ~value, 32'hFFFF_00FF, "CLIENT_RATE written");
      end
      for (int offset = RX_BLOCKS; offset <= CRC_ERRORS; offset += 4) begin
        if (port == 3) begin
          expect_read_error(client_address(port, port % clients, offset), "counter in reset", 8);
          expect_value(CELLS_READ, 32'h0, '1, "CELLS_READ while a port is in reset");
        end else begin
          expect_value(client_address(port, port % clients, offset), 32'h0, '1, "counter");
        end
      end
    end
    $display("%0.1f ns: port registers", $realtime);
    execute();

    // Client clients + 2 is missing at any client count, and its window lies 0x200 above that of an existing
    // client, so its word addresses differ from that client's in bit 7 alone. Every port must refuse it
    // through either repeater and leave the lower client's register as it was.
    for (int port = 0; port < PORTS; port++) begin
      int missing;
      missing = clients + 2;
      value = 32'h0000_A500 | 32'(port);
      write_value(client_address(port, missing - 8, CLIENT_DELAY), value);
      expect_read_error(client_address(port, missing, CLIENT_DELAY),
                        $sformatf("CLIENT_DELAY of missing client %0d of port %0d", missing, port));
      expect_write_error(client_address(port, missing, CLIENT_DELAY), ~value, 4'hF,
                         $sformatf("CLIENT_DELAY of missing client %0d of port %0d", missing, port));
      expect_value(client_address(port, missing - 8, CLIENT_DELAY), value, 32'hFFFF,
                   $sformatf("CLIENT_DELAY[%0d][%0d] after a write to client %0d", port, missing - 8, missing));
    end
    $display("%0.1f ns: missing clients above offset 0x200", $realtime);
    execute();

    // The rate select of a port in reset takes effect, and the port comes up on leg B
    write_value(port_address(3, PORT_CONTROL), 32'h1);
    expect_value(port_address(3, PORT_CONTROL), 32'h1, 32'h1, "PORT_CONTROL written in reset");
    execute();
    leg_b[3] = 1'b1;
    wait_ns(100.0);
    port_rst_n[3] = 1'b1;
    wait_ports_live(3, 1);
    expect_value(client_address(3, 0, RX_BLOCKS), 32'h0, '1, "RX_BLOCKS after the port reset");
    expect_value(port_address(3, PORT_RX_DROPPED), 32'h0, '1, "PORT_RX_DROPPED after the port reset");
    execute();
    finish_traffic_enabled = 1'b0;
  endtask

  // Stop leg B after an odd or even number of edges since the core reset
  task automatic stop_leg_b(int port, bit odd);
    wait (edges_b[port] % 2 == int'(odd));
    run_b[port] = 1'b0;
  endtask

  // Read a counter of a running port and assert the port reset 0 to 15 core cycles after the read address
  // is taken. The early resets meet the read in its handshake with the port domain and the late ones come
  // after the answer. Every read must complete, with SLVERR and data 0 or with the count.
  task automatic sweep_counter_reads(int port);
    logic [31:0] data;
    logic [1:0] response;
    int refused;
    refused = 0;
    port_phase[port] = PORT_UNSURE;
    for (int lag = 0; lag < 16; lag++) begin
      read_address_taken = 1'b0;
      fork
        axi_read(port_address(port, PORT_RX_DROPPED), data, response);
        begin
          wait (read_address_taken);
          wait_core_cycles(lag);
          port_rst_n[port] = 1'b0;
        end
      join
      if (response === SLVERR && data === 32'h0) begin
        refused++;
      end else if (response !== OKAY || data !== 32'h0) begin
        fail($sformatf("counter read with the port reset %0d cycles after it answers %b with %h", lag, response,
                       data));
      end
      wait_ns(4.0 * 1.28);
      port_rst_n[port] = 1'b1;
      poll_register(port_address(port, PORT_STATUS), 32'h0, 32'h1, 500.0, $sformatf("PORT_STATUS[%0d]", port));
    end
    $display("%0.1f ns: %0d of 16 counter reads refused at a port reset", $realtime, refused);
    if (refused == 0 || refused == 16) begin
      fail("the counter reads do not span the port reset");
    end
    port_phase[port] = PORT_LIVE;
  endtask

  // Move every port to its other leg with the old leg stopped, and reconfigure the clients for the new rate.
  // Leg B stops after an odd number of edges on even ports and an even number on odd ports, so that the
  // mux's divided copy of it stops once high and once low.
  task automatic change_legs();
    $display("%0.1f ns: every port down to change leg", $realtime);
    for (int port = 0; port < PORTS; port++) begin
      port_rst_n[port] = 1'b0;
      port_phase[port] = PORT_UNSURE;
      expect_reset_entry(port);
    end

    // The old legs run until the port domains are in reset
    wait_ns(4.0 * 2.56);
    for (int port = 0; port < PORTS; port++) begin
      port_phase[port] = PORT_RESET;
      for (int client = 0; client < clients; client++) begin
        int index;
        index = port * clients + client;
        cells_before_reset[index] += accepted[index] / CELL_BLOCKS;
        accepted[index] = 0;
      end
      rx_dropped[port] = 0;
      reset_egress_model(port);
    end

    // Start the new legs and stop the old ones
    for (int port = 0; port < PORTS; port++) begin
      if (leg_b[port]) begin
        run_a[port] = 1'b1;
        stop_leg_b(port, port % 2 == 0);
      end else begin
        run_b[port] = 1'b1;
        run_a[port] = 1'b0;
      end
      leg_b[port] = !leg_b[port];
    end
    $display("%0.1f ns: old legs stopped", $realtime);

    // Select the new legs, with each client disabled while its rate changes
    plan_clients(1e-6);
    for (int port = 0; port < PORTS; port++) begin
      write_value(port_address(port, PORT_CONTROL), 32'(leg_b[port]));
      for (int client = 0; client < clients; client++) begin
        int index;
        index = port * clients + client;
        if (egress_on[index] || source_kind[index] == SOURCE_STREAM) begin
          write_value(client_address(port, client, CLIENT_CONFIG), 32'h0);
          configure_client(port, client);
        end
      end
      expect_value(port_address(port, PORT_CONTROL), 32'(leg_b[port]), 32'h1, $sformatf("PORT_CONTROL[%0d]", port));
      expect_value(port_address(port, PORT_STATUS), 32'h1, 32'h1, $sformatf("PORT_STATUS[%0d]", port));
    end
    execute();

    // Let the enables of the stopped legs clear, then bring the ports up
    wait_core_cycles(64);
    for (int port = 0; port < PORTS; port++) begin
      port_rst_n[port] = 1'b1;
      port_phase[port] = PORT_UNSURE;
    end
    wait_ports_live(0, PORTS);
    $display("%0.1f ns: ports 0 to %0d up on leg %s, ports %0d to %0d on leg %s", $realtime, FIRST_LEG_B_PORT - 1,
             leg_b[0] ? "B" : "A", FIRST_LEG_B_PORT, PORTS - 1, leg_b[PORTS - 1] ? "B" : "A");
    for (int index = 0; index < queues; index++) begin
      if (source_state[index] == STATE_STOPPED) begin
        source_state[index] = STATE_IDLE;
        frame_left[index] = -1;
        gap_left[index] = 0;
      end
    end
  endtask

  task automatic run_rate_change();
    for (int port = 0; port < PORTS; port++) begin
      expect_value(port_address(port, PORT_CONTROL), 32'(leg_b[port]), 32'h1, $sformatf("PORT_CONTROL[%0d]", port));
    end
    execute();
    run_steady(300.0);
    sweep_counter_reads(SWEEP_PORT);
    finish_traffic();
    change_legs();
    run_steady(500.0);
    finish_traffic();
    change_legs();
  endtask

  // Fast clients with full egress slots, ports 1% apart, a long delay, a late client with a long poll,
  // and cells timestamped before tick 1024 of the time base and played after it, all checked in steady state
  task automatic run_playout();
    int queue;
    int source;
    realtime enabled;
    realtime earliest;
    realtime latest;
    queue = POLL_PORT * clients + POLL_CLIENT;
    source = egress_source[queue];

    // Check the other clients while the long-delay client still holds its first cell
    start_traffic();
    wait_all_started(3000.0, POLL_PORT * clients);
    wait_ns(200.0);
    set_strict(1'b1);

    // The fast port plays its clients ahead of their sources and inserts idles
    for (int client = 0; client < clients; client++) begin
      strict[FAST_PORT * clients + client] = !may_insert[FAST_PORT * clients + client];
    end

    // Enable the late client on an empty queue, so that its first poll is answered empty
    tx_held[queue] = 1'b0;
    configure_client(POLL_PORT, POLL_CLIENT);
    execute();
    enabled = $realtime;
    $display("%0.1f ns: client %0d of port %0d enabled with a poll of %0d cycles", $realtime, POLL_CLIENT, POLL_PORT,
             POLL_CYCLES);

    // Start its source 1 us before the second poll, so that a few cells wait for it
    wait_ns(real'(POLL_CYCLES) * period_a[POLL_PORT] - 1000.0);
    source_state[source] = STATE_RUN;
    wait_all_started(1000.0, queue);

    // Play on past tick 1024, where bit 10 of the time base first rises
    wait_ns(released_at + real'(SETTLE_TICKS) * real'(tick_ps) / 1000.0 - $realtime);
    $display("%0.1f ns: time base past tick %0d", $realtime, SETTLE_TICKS);

    // The late client plays from its second poll, a round trip after it
    earliest = enabled + real'(POLL_CYCLES - 16) * period_a[POLL_PORT];
    latest = enabled + real'(POLL_CYCLES + 16) * period_a[POLL_PORT] + 300.0;
    $display("%0.1f ns: client %0d of port %0d started at %0.1f ns, %0.1f ns after it was enabled", $realtime,
             POLL_CLIENT, POLL_PORT, first_played[queue], first_played[queue] - enabled);
    if (!started[queue] || first_played[queue] < earliest || first_played[queue] > latest) begin
      fail($sformatf("queue %0d starts at %0.1f ns, outside %0.1f to %0.1f ns for its second poll", queue,
                     first_played[queue], earliest, latest));
    end

    // Check that every client of the fast port inserted idles
    for (int client = 0; client < 5; client++) begin
      queue = FAST_PORT * clients + client;
      $display("%0.1f ns: client %0d of the fast port inserted %0d idles", $realtime, client, total_inserted[queue]);
      if (total_inserted[queue] == 0) begin
        fail($sformatf("client %0d of the fast port inserts no idle", client));
      end
    end
  endtask

  // The slow client must delete the idles that its fast source leaves it, each with the frame start behind it
  task automatic run_deletion();
    realtime slot_ns;
    realtime limit_ns;
    start_traffic();
    wait_all_started(3000.0);
    set_strict(1'b1);
    wait_ns(DELETION_NS);

    // Allow two ticks for the rule, two for the timestamp's rounding and the pipelines, and one slot,
    // because each deletion takes back one slot
    slot_ns = block_period(1'b1, DELETION_QUEUE);
    limit_ns = real'(tick_ps) * 4.0 / 1000.0 + slot_ns;
    $display("%0.1f ns: client 0 of port 0 deleted %0d idles, its cells started at most %0.1f ns late", $realtime,
             total_deleted[DELETION_QUEUE], real'(latest_start[DELETION_QUEUE]) / 1000.0);
    if (total_deleted[DELETION_QUEUE] == 0) begin
      fail("client 0 of port 0 falls behind its fast source and deletes no idle");
    end
    if (real'(latest_start[DELETION_QUEUE]) / 1000.0 > limit_ns) begin
      fail($sformatf("client 0 of port 0 starts a cell %0.1f ns past its delay, over %0.1f ns",
                     real'(latest_start[DELETION_QUEUE]) / 1000.0, limit_ns));
    end
  endtask

  // Every lead covers the round trip, so no client of port 0 may underrun from its first block on
  task automatic run_priority();
    start_traffic();
    wait_all_started(3000.0);
    wait_ns(300.0);
    set_strict(1'b1);
    wait_ns(PRIORITY_NS);
    for (int client = 0; client < clients; client++) begin
      $display("%0.1f ns: client %0d of port 0 started at %0.1f ns, %0d idles inserted, %0d underruns", $realtime,
               client, first_played[client], total_inserted[client], total_errors[client]);
      if (total_inserted[client] != 0 || total_errors[client] != 0) begin
        fail($sformatf("client %0d of port 0 underran with its lead of %0d blocks, %0d idles inserted and %0d error blocks",
                       client, lead_blocks[client], total_inserted[client], total_errors[client]));
      end
    end
  endtask

  // Every client with cells queued gets its request turn and then plays a stream block in every slot,
  // no later than its delay. The turn rule fails once, for its worst client, because one starved client
  // also leaves others short.
  task automatic run_turns();
    int ports [2] = '{TURNS_PORT, TURNS_WIDE_PORT};
    int blocks_before [MAX_QUEUES];
    int cells_before [MAX_QUEUES];
    int slots_before [MAX_QUEUES];
    int missed_before [MAX_QUEUES];
    int queued [MAX_QUEUES];
    int due [MAX_QUEUES];
    int played [MAX_QUEUES];
    realtime limit_ns [MAX_QUEUES];
    int turns_queues [$];
    realtime window_start;
    int worst;
    int short_count;
    int missed;
    logic [31:0] count;

    for (int pair = 0; pair < (clients >= TURNS_WIDE_CLIENTS ? 2 : 1); pair++) begin
      for (int queue = ports[pair] * clients; queue < (ports[pair] + 1) * clients; queue++) begin
        if (egress_source[queue] >= 0) begin
          turns_queues.push_back(queue);
        end
      end
    end

    start_traffic();
    wait_ns(TURNS_SETTLE_NS);
    window_start = $realtime;
    foreach (turns_queues[n]) begin
      blocks_before[turns_queues[n]] = total_stream[turns_queues[n]];
      cells_before[turns_queues[n]] = cells_started[turns_queues[n]];
      slots_before[turns_queues[n]] = slots_seen[turns_queues[n]];
      missed_before[turns_queues[n]] = total_inserted[turns_queues[n]] + total_errors[turns_queues[n]];
      latest_start[turns_queues[n]] = 0;
    end
    $display("%0.1f ns: counting the blocks of every client for %0.1f ns", $realtime, TURNS_NS);
    wait_ns(TURNS_NS);

    // Take the counts at one time, then the queue lengths
    foreach (turns_queues[n]) begin
      due[turns_queues[n]] = slots_seen[turns_queues[n]] - slots_before[turns_queues[n]];
      played[turns_queues[n]] = total_stream[turns_queues[n]] - blocks_before[turns_queues[n]];
    end
    foreach (turns_queues[n]) begin
      int queue;
      queue = turns_queues[n];
      read_register(QUEUE_COUNT + 16'(4 * queue), count);
      queued[queue] = int'(count[9:0]);

      // Allow the rule's ticks, the first cell's wait for a slot and the eight port cycles of the pipelines
      limit_ns[queue] = real'(LATE_TICKS * tick_ps) / 1000.0 + longest_gap(queue / clients, queue % clients) +
                        8.0 * active_period(queue / clients);
      $display("  client %0d of port %0d: %0d of %0d blocks due, %0d cells, %0d underruns, %0d queued, at most %0.1f ns late",
               queue % clients, queue / clients, played[queue], due[queue], cells_started[queue] - cells_before[queue],
               total_inserted[queue] + total_errors[queue] - missed_before[queue], queued[queue],
               real'(latest_start[queue]) / 1000.0);
    end

    // Every client has been released before the window opens, so each slot carries a stream block. Name the
    // client with the smallest share of its blocks played, and of those the one that missed most.
    worst = -1;
    short_count = 0;
    foreach (turns_queues[n]) begin
      int queue;
      queue = turns_queues[n];
      if (played[queue] < due[queue]) begin
        short_count++;
        if (worst < 0 || played[queue] * due[worst] < played[worst] * due[queue] ||
            played[queue] * due[worst] == played[worst] * due[queue] && due[queue] - played[queue] > due[worst] - played[worst]) begin
          worst = queue;
        end
      end
    end
    if (worst >= 0) begin
      fail($sformatf("queue %0d (client %0d of port %0d, lead %0d): played %0d of %0d blocks due (%0d of %0d cells) from %0.1f to %0.1f ns with %0d cells queued, and %0d clients fell short; a client with cells queued must get its request turn",
                     worst, worst % clients, worst / clients, lead_blocks[worst], played[worst], due[worst],
                     cells_started[worst] - cells_before[worst], due[worst] / CELL_BLOCKS, window_start, $realtime,
                     queued[worst], short_count));
    end

    // No underrun and no cell past its delay
    foreach (turns_queues[n]) begin
      int queue;
      queue = turns_queues[n];
      missed = total_inserted[queue] + total_errors[queue] - missed_before[queue];
      if (missed != 0) begin
        fail($sformatf("queue %0d (client %0d of port %0d, lead %0d): %0d underruns from %0.1f to %0.1f ns",
                       queue, queue % clients, queue / clients, lead_blocks[queue], missed, window_start, $realtime));
      end
      if (real'(latest_start[queue]) / 1000.0 > limit_ns[queue]) begin
        fail($sformatf("queue %0d (client %0d of port %0d): a cell starts %0.1f ns past its delay, over %0.1f ns",
                       queue, queue % clients, queue / clients, real'(latest_start[queue]) / 1000.0, limit_ns[queue]));
      end
    end
  endtask

  // Hold an egress port in reset while its sources run on, then bring it back
  task automatic hold_port_reset(int port, realtime length);
    for (int client = 0; client < clients; client++) begin
      loss_mode[port * clients + client] = LOSS_RESET;
      strict[port * clients + client] = 1'b0;
    end
    $display("%0.1f ns: port %0d reset for %0.1f ns", $realtime, port, length);
    port_rst_n[port] = 1'b0;
    port_phase[port] = PORT_UNSURE;
    expect_reset_entry(port);
    wait_ns(4.0 * active_period(port));
    port_phase[port] = PORT_RESET;
    reset_egress_model(port);
    wait_ns(length - 4.0 * active_period(port));
    port_rst_n[port] = 1'b1;
    port_phase[port] = PORT_UNSURE;
    wait_ports_live(port, 1);
    $display("%0.1f ns: port %0d live again", $realtime, port);
  endtask

  // Run a flow into steady state, then make its client late by a reset of the egress port
  task automatic make_late_flow();
    realtime started_at;
    started_at = $realtime;
    start_traffic();
    wait_all_started(LATE_FLOW_RUN_NS);
    wait_ns(300.0);
    set_strict(1'b1);
    wait_ns(started_at + LATE_FLOW_RUN_NS - $realtime);
    hold_port_reset(LATE_FLOW_PORT, LATE_FLOW_RESET_NS);
  endtask

  // Play out the backlog and check that no cell was dropped. The counter audit of finish_traffic
  // expects streams without idles, so it is left out here.
  task automatic finish_late_flow();
    set_strict(1'b0);
    stop_sources();
    drain(600.0, 8000.0);
    expect_value(CELLS_DROPPED, 32'h0, '1, "CELLS_DROPPED");
    execute();
  endtask

  // Counts of the deletion model at the start of a window
  int late_cells_mark [MAX_QUEUES];
  int rule_deletions_mark [MAX_QUEUES];
  int made_deletions_mark [MAX_QUEUES];
  int unsure_gaps_mark [MAX_QUEUES];

  function automatic void mark_deletions(int queue);
    late_cells_mark[queue] = late_cells[queue];
    rule_deletions_mark[queue] = rule_deletions[queue];
    made_deletions_mark[queue] = made_deletions[queue];
    unsure_gaps_mark[queue] = unsure_gaps[queue];
  endfunction

  // A cell more than two ticks late at its first block owes one deletion, made at the next slot between frames
  // whose next block is the idle block, or replaced by the next cell's comparison. The deletions made in the
  // gaps since the mark must equal the rule's, and a window of late cells must hold some.
  function automatic void check_late_deletions(int queue, realtime from);
    int cells;
    int rule_count;
    int made;
    int unsure;
    cells = late_cells[queue] - late_cells_mark[queue];
    rule_count = rule_deletions[queue] - rule_deletions_mark[queue];
    made = made_deletions[queue] - made_deletions_mark[queue];
    unsure = unsure_gaps[queue] - unsure_gaps_mark[queue];
    $display("%0.1f ns: queue %0d played %0d cells more than %0d ticks late from %0.1f ns and deleted %0d idle blocks where the rule makes %0d, %0d gaps not counted",
             $realtime, queue, cells, LATE_TICKS, from, made, rule_count, unsure);
    if (made != rule_count) begin
      fail($sformatf("queue %0d deleted %0d idle blocks from %0.1f to %0.1f ns where the rule makes %0d in %0d late cells; a cell more than two ticks late owes one deletion, made at the next idle block between frames",
                     queue, made, from, $realtime, rule_count, cells));
    end else if (cells > 0 && rule_count == 0) begin
      fail($sformatf("queue %0d played %0d late cells from %0.1f to %0.1f ns with no deletion counted by the rule",
                     queue, cells, from, $realtime));
    end
  endfunction

  // A client late by the reset works off its backlog one deletion a cell, with no underrun while cells wait
  task automatic run_catchup();
    int queue;
    int errors_before;
    int inserted_before;
    int errors;
    int inserted;
    realtime window_start;
    logic [31:0] count;
    logic [31:0] underruns;
    logic [31:0] idles;
    queue = LATE_FLOW_PORT * clients;
    make_late_flow();
    window_start = $realtime;
    errors_before = total_errors[queue];
    inserted_before = total_inserted[queue];
    mark_deletions(queue);
    read_register(QUEUE_COUNT + 16'(4 * queue), count);
    $display("%0.1f ns: %0d cells queued for client 0 of port %0d", $realtime, count[9:0], LATE_FLOW_PORT);
    wait_ns(CATCHUP_NS);

    errors = total_errors[queue] - errors_before;
    inserted = total_inserted[queue] - inserted_before;
    read_register(QUEUE_COUNT + 16'(4 * queue), count);
    read_register(client_address(LATE_FLOW_PORT, 0, UNDERRUNS), underruns);
    read_register(client_address(LATE_FLOW_PORT, 0, IDLE_INSERTED), idles);
    $display("%0.1f ns: %0d cells still queued, %0d error blocks and %0d idle blocks in %0d runs in place of stream blocks while catching up (UNDERRUNS %0d, IDLE_INSERTED %0d)",
             $realtime, count[9:0], errors, inserted, inserted_runs[queue], underruns, idles);
    if (errors != 0 || inserted != 0 || underruns != 0 || idles != 0) begin
      fail($sformatf("queue %0d underran %0d times inside frames and %0d times between frames from %0.1f to %0.1f ns (UNDERRUNS %0d, IDLE_INSERTED %0d), with %0d cells still queued; a lead of %0d blocks covers the round trip",
                     queue, errors, inserted_runs[queue], window_start, $realtime, underruns, idles, count[9:0],
                     lead_blocks[queue]));
    end
    check_late_deletions(queue, window_start);
    finish_late_flow();
  endtask

  // The idle block of every cell is its last, so a deletion there plays the next cell's first block in the
  // same slot, and that cell must still be compared
  task automatic run_boundary();
    int queue;
    int cells;
    realtime window_start;
    queue = LATE_FLOW_PORT * clients;
    make_late_flow();
    window_start = $realtime;
    mark_deletions(queue);
    wait_ns(BOUNDARY_NS);

    cells = late_cells[queue] - late_cells_mark[queue];
    if (cells < BOUNDARY_LEAST_CELLS) begin
      fail($sformatf("queue %0d played %0d cells more than %0d ticks late in %0.1f ns after the port reset, not %0d",
                     queue, cells, LATE_TICKS, BOUNDARY_NS, BOUNDARY_LEAST_CELLS));
    end
    check_late_deletions(queue, window_start);
    finish_late_flow();
  endtask

  // Count the underruns of the egress clients among queues first to first + count - 1 over a window, in the model
  // and in UNDERRUNS and IDLE_INSERTED. The window opens with the model's counts, and the counters are read after
  // that and once it closes, so that the reads of many clients do not delay the window. A client owes an idle block only for a cell that is early at its first block, and
  // the idle then delays the cell by one slot. Where late is set, a client whose every cell in the window starts
  // more than LATE_TICKS and its longest slot gap late owes none, and each idle that it inserts is an underrun too.
  // Where idles_checked is set, every idle block that no early cell owed is an underrun. The deletions can be
  // checked as well.
  task automatic watch_underruns(int first, int count, realtime length, bit late, bit deletions_checked,
                                 string rule, bit idles_checked = 1'b0);
    int errors_before [MAX_QUEUES];
    int inserted_before [MAX_QUEUES];
    int runs_before [MAX_QUEUES];
    int strays_before [MAX_QUEUES];
    logic [31:0] underruns_before [MAX_QUEUES];
    logic [31:0] idles_before [MAX_QUEUES];
    logic [31:0] underruns;
    logic [31:0] idles;
    logic [31:0] queued;
    int errors [MAX_QUEUES];
    int inserted [MAX_QUEUES];
    int runs [MAX_QUEUES];
    int strays [MAX_QUEUES];
    int cells [MAX_QUEUES];
    int rule_count [MAX_QUEUES];
    int deletions [MAX_QUEUES];
    bit always_late [MAX_QUEUES];
    int port;
    int watched;
    realtime window_start;
    realtime window_end;

    // Take the model's counts, then the counters
    window_start = $realtime;
    watched = 0;
    for (int queue = first; queue < first + count; queue++) begin
      earliest_start[queue] = 64'h7FFF_FFFF_FFFF_FFFF;
      latest_start[queue] = 0;
      first_underrun[queue] = 0.0;
      errors_before[queue] = total_errors[queue];
      inserted_before[queue] = total_inserted[queue];
      runs_before[queue] = inserted_runs[queue];
      strays_before[queue] = stray_idles[queue];
      mark_deletions(queue);
      watched += int'(egress_on[queue]);
    end
    $display("%0.1f ns: counting underruns of %0d clients for %0.1f ns", $realtime, watched, length);
    for (int queue = first; queue < first + count; queue++) begin
      if (egress_on[queue]) begin
        port = queue / clients;
        read_register(client_address(port, queue % clients, UNDERRUNS), underruns_before[queue]);
        read_register(client_address(port, queue % clients, IDLE_INSERTED), idles_before[queue]);
      end
    end
    wait_until(window_start + length);

    // Take the model's counts at one time, then the counters
    window_end = $realtime;
    for (int queue = first; queue < first + count; queue++) begin
      errors[queue] = total_errors[queue] - errors_before[queue];
      inserted[queue] = total_inserted[queue] - inserted_before[queue];
      runs[queue] = inserted_runs[queue] - runs_before[queue];
      strays[queue] = idles_checked ? stray_idles[queue] - strays_before[queue] : 0;
      cells[queue] = late_cells[queue] - late_cells_mark[queue];
      always_late[queue] = late && real'(earliest_start[queue]) / 1000.0 >
                           real'(LATE_TICKS * tick_ps) / 1000.0 + longest_gap(queue / clients, queue % clients);
      rule_count[queue] = rule_deletions[queue] - rule_deletions_mark[queue];
      deletions[queue] = made_deletions[queue] - made_deletions_mark[queue];
    end
    for (int queue = first; queue < first + count; queue++) begin
      if (!egress_on[queue]) begin
        continue;
      end
      port = queue / clients;
      read_register(client_address(port, queue % clients, UNDERRUNS), underruns);
      read_register(client_address(port, queue % clients, IDLE_INSERTED), idles);
      read_register(QUEUE_COUNT + 16'(4 * queue), queued);
      underruns -= underruns_before[queue];
      idles -= idles_before[queue];
      $display("  client %0d of port %0d, %0d slots, lead %0d, delay %0d: %0d error blocks, %0d idle blocks in %0d runs, %0d of them owed by no cell (UNDERRUNS %0d, IDLE_INSERTED %0d), cells %0.1f to %0.1f ns late, %0d deletions in %0d late cells where the rule makes %0d, %0d cells queued",
               queue % clients, port, calendar_count(1'b1, port, queue % clients), lead_blocks[queue],
               delay_ticks[queue], errors[queue], inserted[queue], runs[queue], strays[queue], underruns, idles,
               real'(earliest_start[queue]) / 1000.0, real'(latest_start[queue]) / 1000.0, deletions[queue],
               cells[queue], rule_count[queue], queued[9:0]);
      if (errors[queue] != 0 || underruns != 0 || strays[queue] != 0 ||
          always_late[queue] && (inserted[queue] != 0 || idles != 0)) begin
        fail($sformatf("queue %0d (client %0d of port %0d, lead %0d, delay %0d) played %0d error blocks inside frames and %0d idle blocks in %0d runs between frames, %0d of them owed by no cell, from %0.1f to %0.1f ns, the first at %0.1f ns (UNDERRUNS %0d, IDLE_INSERTED %0d), deleting %0d idle blocks in %0d late cells, with %0d cells still queued; %s",
                       queue, queue % clients, port, lead_blocks[queue], delay_ticks[queue], errors[queue],
                       inserted[queue], runs[queue], strays[queue], window_start, window_end, first_underrun[queue],
                       underruns, idles, deletions[queue], cells[queue], queued[9:0], rule));
      end
      if (deletions_checked) begin
        check_late_deletions(queue, window_start);
      end
    end
  endtask

  // A late client with a lead of 255 blocks still requests a round trip ahead
  task automatic run_leadwrap();
    int queue;
    queue = LATE_FLOW_PORT * clients;
    make_late_flow();
    wait_ns(LATE_SETTLE_NS);
    watch_underruns(queue, 1, LATE_WINDOW_NS, 1'b1, 1'b1,
                    $sformatf("lead counts 0 to 255 blocks, and one more for each cell ahead of a late client, so %0d blocks of %0.2f ns cover the round trip",
                              lead_blocks[queue], block_period(1'b1, queue)));
    finish_late_flow();
  endtask

  // Every first cell plays at the first slot after its delay, and no later cell starts later than that
  task automatic run_firstslot();
    int port;
    int client;
    realtime limit_ns;
    start_traffic();
    wait_all_started(3000.0);
    wait_ns(FIRST_SLOT_NS);
    for (int queue = 0; queue < queues; queue++) begin
      if (!egress_on[queue]) begin
        continue;
      end
      port = queue / clients;
      client = queue % clients;

      // Allow one slot spacing and the eight port cycles of the pipelines
      limit_ns = longest_gap(port, client) + 8.0 * active_period(port);
      $display("  client %0d of port %0d, delay %0d: first cell %0.1f ns past its delay, every cell at most %0.1f ns, %0d underruns",
               client, port, delay_ticks[queue], real'(first_lateness[queue]) / 1000.0,
               real'(latest_start[queue]) / 1000.0, total_inserted[queue] + total_errors[queue]);
      if (real'(first_lateness[queue]) / 1000.0 > limit_ns) begin
        fail($sformatf("queue %0d (client %0d of port %0d, delay %0d, lead %0d): first cell played at %0.1f ns, %0.1f ns past its delay and over %0.1f ns; a first cell in place when it falls due plays at the client's first slot after it",
                       queue, client, port, delay_ticks[queue], lead_blocks[queue], first_played[queue],
                       real'(first_lateness[queue]) / 1000.0, limit_ns));
      end
      if (real'(latest_start[queue]) / 1000.0 > limit_ns) begin
        fail($sformatf("queue %0d (client %0d of port %0d): a cell starts %0.1f ns past its delay, over %0.1f ns",
                       queue, client, port, real'(latest_start[queue]) / 1000.0, limit_ns));
      end
    end
  endtask

  // Every slot of the port is used, and the refill must keep every client supplied
  task automatic run_fullport();
    realtime started_at;
    started_at = $realtime;
    start_traffic();
    wait_all_started(3000.0);
    if (test_name == "fullport_steady") begin
      watch_underruns(LATE_FLOW_PORT * clients, FULL_CLIENTS, started_at + FULL_STEADY_NS - $realtime, 1'b0, 1'b0,
                      "with every slot used the port takes a cell every 8 core cycles, and each lead and delay covers the rule");
    end else begin
      wait_ns(started_at + LATE_FLOW_RUN_NS - $realtime);
      hold_port_reset(LATE_FLOW_PORT, LATE_FLOW_RESET_NS);
      wait_ns(LATE_SETTLE_NS);
      watch_underruns(LATE_FLOW_PORT * clients, FULL_CLIENTS, LATE_WINDOW_NS, 1'b1, 1'b0,
                      "with 47 of 48 slots used the port takes a cell every 8 core cycles, and each lead and delay covers the rule");
    end
    finish_late_flow();
  endtask

  // The refill of the current-cell registers must keep every client of a full port supplied in steady state
  task automatic run_refill();
    realtime started_at;
    started_at = $realtime;
    start_traffic();
    wait_all_started(3000.0);
    wait_until(started_at + PLACED_SETTLE_NS);
    watch_underruns(REFILL_50G_PORT * clients, (REFILL_25G_PORT - REFILL_50G_PORT + 1) * clients, REFILL_NS, 1'b0,
                    1'b0, "with 45 of 48 slots used each lead and delay covers the rule, so the refill must serve every client in time",
                    1'b1);
    finish_late_flow();
  endtask

  // A port released with cells queued must not release a client before its first cell is copied in time. The
  // port is reset again as each window closes, and the reset clears the port's counters, so each window counts
  // from its release.
  task automatic run_release();
    int errors_before [MAX_CLIENTS];
    int strays_before [MAX_CLIENTS];
    logic [31:0] underruns;
    realtime started_at;
    realtime released_at;
    int queue;
    started_at = $realtime;
    start_traffic();
    wait_all_started(RELEASE_RUN_NS);
    wait_until(started_at + RELEASE_RUN_NS);
    for (int round = 0; round < RELEASE_ROUNDS; round++) begin
      for (int client = 0; client < clients; client++) begin
        queue = RELEASE_PORT * clients + client;
        errors_before[client] = total_errors[queue];
        strays_before[client] = stray_idles[queue];
        first_underrun[queue] = 0.0;
      end
      hold_port_reset(RELEASE_PORT, LATE_FLOW_RESET_NS);
      released_at = $realtime;
      wait_ns(RELEASE_RUN_NS);

      // Check each client from the release on
      for (int client = 0; client < clients; client++) begin
        queue = RELEASE_PORT * clients + client;
        if (!egress_on[queue]) begin
          continue;
        end
        read_register(client_address(RELEASE_PORT, client, UNDERRUNS), underruns);
        $display("  release %0d, client %0d, %0d slots: first cell %0.1f ns past its delay, %0d error blocks, %0d idle blocks owed by no cell (UNDERRUNS %0d)",
                 round + 1, client, calendar_count(1'b1, RELEASE_PORT, client), real'(first_lateness[queue]) / 1000.0,
                 total_errors[queue] - errors_before[client], stray_idles[queue] - strays_before[client], underruns);
        if (total_errors[queue] != errors_before[client] || stray_idles[queue] != strays_before[client] ||
            underruns != 0) begin
          fail($sformatf("queue %0d (client %0d of port %0d, %0d slots, lead %0d, delay %0d) played %0d error blocks inside frames and %0d idle blocks owed by no cell from the release %0d at %0.1f ns to %0.1f ns, the first at %0.1f ns (UNDERRUNS %0d); a client is released only with its first cell in place",
                         queue, client, RELEASE_PORT, calendar_count(1'b1, RELEASE_PORT, client), lead_blocks[queue],
                         delay_ticks[queue], total_errors[queue] - errors_before[client],
                         stray_idles[queue] - strays_before[client], round + 1, released_at, $realtime,
                         first_underrun[queue], underruns));
        end
      end
    end
    finish_late_flow();
  endtask

  // Every client of a full 50G port comes back late from the reset, deletes one idle block a cell, and must still
  // be refilled in time
  task automatic run_late_catchup();
    realtime started_at;
    started_at = $realtime;
    start_traffic();
    wait_all_started(3000.0);
    wait_until(started_at + LATE_CATCHUP_RUN_NS);
    hold_port_reset(LATE_FLOW_PORT, LATE_FLOW_RESET_NS);
    wait_ns(LATE_SETTLE_NS);
    watch_underruns(LATE_FLOW_PORT * clients, clients, LATE_WINDOW_NS, 1'b1, 1'b0,
                    "with every slot used a late client deletes one idle block a cell, and each lead and delay covers the rule",
                    1'b1);
    finish_late_flow();
  endtask

  // Stream blocks of a client must keep up with its slots over a window
  function automatic void check_progress(int queue, int played, realtime from, string rule);
    int due;
    due = int'((($realtime - from) / block_period(1'b1, queue)));
    if (played < due * 9 / 10) begin
      fail($sformatf("queue %0d plays %0d of %0d stream blocks due from %0.1f to %0.1f ns (%s)", queue, played, due,
                     from, $realtime, rule));
    end
  endfunction

  task automatic run_faults();
    realtime window_start;
    realtime last_block;
    int stuck_before [2];
    int kept_before;
    int disabled_before [DISABLED_CLIENTS];
    int late_queue;
    int move_index;
    int old_queue;
    int new_queue;
    int target;
    int queue;
    late_queue = LATE_PORT * clients;
    move_index = MOVE_PORT * clients + MOVE_CLIENT;
    old_queue = source_queue[move_index];
    new_queue = DISABLE_PORT * clients + DISABLED_CLIENTS;

    start_traffic();
    if (test_name == "wrap") begin
      run_wrap();
      return;
    end
    wait_all_started(3000.0);
    wait_ns(300.0);
    for (int client = 0; client < clients; client++) begin
      strict[SHARED_PORT * clients + client] = 1'b1;
      strict[DISABLE_PORT * clients + client] = client == 0;
    end
    window_start = $realtime;
    for (int client = 0; client < 2; client++) begin
      stuck_before[client] = total_stream[STUCK_PORT * clients + client];
    end

    // Clear tx_enable of four clients, which then play out the cells that they hold
    $display("%0.1f ns: tx_enable of clients 1 to %0d of port %0d cleared", $realtime, DISABLED_CLIENTS - 1,
             DISABLE_PORT);
    kept_before = total_stream[DISABLE_PORT * clients];
    for (int client = 1; client < DISABLED_CLIENTS; client++) begin
      queue = DISABLE_PORT * clients + client;
      disabled_before[client] = total_stream[queue];
      tx_held[queue] = 1'b1;
      write_value(client_address(DISABLE_PORT, client, CLIENT_CONFIG), {16'h0, 8'(source_queue[queue]), 8'h01});
    end
    execute();

    // Hold the egress port of one flow in reset while its source runs on
    $display("%0.1f ns: port %0d reset for 1 us", $realtime, LATE_PORT);
    loss_mode[late_queue] = LOSS_RESET;
    port_rst_n[LATE_PORT] = 1'b0;
    port_phase[LATE_PORT] = PORT_UNSURE;
    expect_reset_entry(LATE_PORT);
    wait_ns(4.0 * 1.28);
    port_phase[LATE_PORT] = PORT_RESET;
    reset_egress_model(LATE_PORT);

    // Clear rx_enable just after the last block of a cell, then give the client a new queue. The cell is
    // complete before the clear and must reach the old queue.
    target = (accepted[move_index] / CELL_BLOCKS + 1) * CELL_BLOCKS;
    wait (accepted[move_index] >= target);
    last_block = $realtime;
    source_state[move_index] = STATE_STOPPED;
    write_value(client_address(MOVE_PORT, MOVE_CLIENT, CLIENT_CONFIG), {16'h0, 8'(old_queue), 8'h02});
    write_value(client_address(MOVE_PORT, MOVE_CLIENT, CLIENT_CONFIG), {16'h0, 8'(new_queue), 8'h02});
    execute();
    $display("%0.1f ns: client %0d of port %0d moved from queue %0d to queue %0d with rx_enable clear, %0.1f ns after its last block",
             $realtime, MOVE_CLIENT, MOVE_PORT, old_queue, new_queue, $realtime - last_block);

    // Release the port and enable the clients again
    wait_ns(window_start + 1000.0 - $realtime);
    for (int client = 1; client < DISABLED_CLIENTS; client++) begin
      queue = DISABLE_PORT * clients + client;
      if (total_stream[queue] - disabled_before[client] > 4 * CELL_BLOCKS) begin
        fail($sformatf("queue %0d plays %0d stream blocks after its tx_enable was cleared", queue,
                       total_stream[queue] - disabled_before[client]));
      end
    end
    check_progress(DISABLE_PORT * clients, total_stream[DISABLE_PORT * clients] - kept_before, window_start,
                   "beside clients whose tx_enable is clear");
    for (int client = 1; client < DISABLED_CLIENTS; client++) begin
      tx_held[DISABLE_PORT * clients + client] = 1'b0;
      configure_client(DISABLE_PORT, client);
    end
    execute();
    port_rst_n[LATE_PORT] = 1'b1;
    port_phase[LATE_PORT] = PORT_UNSURE;
    wait_ports_live(LATE_PORT, 1);
    expect_value(QUEUE_COUNT + 16'(4 * new_queue), 32'h0, 32'h3FF,
                 $sformatf("QUEUE_COUNT[%0d], a destination written while rx_enable was clear", new_queue));
    execute();

    // A client more than two ticks late deletes the next idle between frames
    wait_ns(1500.0);
    expect_between(client_address(LATE_PORT, 0, IDLE_DELETED), 20, 32'h7FFF_FFFF,
                   $sformatf("IDLE_DELETED[%0d][0] 1.5 us after a port reset made the client late", LATE_PORT));
    execute();
    for (int client = 0; client < 2; client++) begin
      queue = STUCK_PORT * clients + client;
      check_progress(queue, total_stream[queue] - stuck_before[client], window_start,
                     $sformatf("lead %0d", lead_blocks[queue]));
    end

    // Play out every flow but the long ones
    set_strict(1'b0);
    stop_sources();
    drain(600.0, 8000.0);
    expect_value(CELLS_DROPPED, 32'h0, '1, "CELLS_DROPPED");
    execute();
  endtask

  // Long delays near the wrap of the time base. The run lasts about 470 us, which takes 15 to 20 s alone, so it is
  // left out of the sign-off runs and run by hand with +test=wrap.
  task automatic run_wrap();
    realtime due [WRAP_CLIENTS];
    realtime earliest;
    realtime latest;
    realtime spacing;
    int queue;
    wait_ns(500.0);

    // Park every port in reset with its clocks stopped until shortly before the long delays end
    for (int port = 0; port < PORTS; port++) begin
      port_rst_n[port] = 1'b0;
      port_phase[port] = PORT_OFF;
      rx_on[port] = 1'b0;
      tx_on[port] = 1'b0;
    end
    wait_ns(8.0 * 2.56);
    for (int port = 0; port < PORTS; port++) begin
      run_a[port] = 1'b0;
      run_b[port] = 1'b0;
    end
    spacing = active_period(WRAP_PORT) * CALENDAR_CYCLES;
    earliest = 1.0e9;
    latest = 0.0;
    for (int client = 0; client < WRAP_CLIENTS; client++) begin
      queue = WRAP_PORT * clients + client;
      due[client] = real'(expected[queue][0].cell_ps) / 1000.0 + delay_ticks[queue] * real'(tick_ps) / 1000.0;
      earliest = due[client] < earliest ? due[client] : earliest;
      latest = due[client] > latest ? due[client] : latest;
    end
    $display("%0.1f ns: ports parked, delays of %0d and %0d ticks due from %0.1f to %0.1f ns", $realtime,
             WRAP_EARLY_DELAY, WRAP_DELAY, earliest, latest);
    wait_ns(earliest - 2000.0 - $realtime);

    // Bring the port up and start its clients, whose first cells are then held to their delays
    run_a[WRAP_PORT] = 1'b1;
    run_b[WRAP_PORT] = 1'b1;
    wait_ns(8.0 * 2.56);
    port_rst_n[WRAP_PORT] = 1'b1;
    port_phase[WRAP_PORT] = PORT_UNSURE;
    reset_egress_model(WRAP_PORT);
    wait_ports_live(WRAP_PORT, 1);
    tx_on[WRAP_PORT] = 1'b1;
    for (int client = 0; client < WRAP_CLIENTS; client++) begin
      tx_held[WRAP_PORT * clients + client] = 1'b0;
      configure_client(WRAP_PORT, client);
    end
    execute();
    $display("%0.1f ns: clients of port %0d enabled", $realtime, WRAP_PORT);

    // Each cell is released at the first slot after the time base reaches its timestamp plus the delay
    wait_ns(latest + spacing + 200.0 - $realtime);
    for (int client = 0; client < WRAP_CLIENTS; client++) begin
      queue = WRAP_PORT * clients + client;
      if (!started[queue]) begin
        fail($sformatf("queue %0d with a delay of %0d ticks, due at %0.1f ns, has played nothing by %0.1f ns",
                       queue, delay_ticks[queue], due[client], $realtime));
      end else if (first_played[queue] > due[client] + spacing + 3.0 * real'(tick_ps) / 1000.0 + 10.0) begin
        fail($sformatf("queue %0d with a delay of %0d ticks, due at %0.1f ns, plays first at %0.1f ns", queue,
                       delay_ticks[queue], due[client], first_played[queue]));
      end
      long_hold[queue] = 1'b0;
    end
    drain(600.0, 4000.0);
  endtask

  task automatic run_offset();
    int deleted;
    int inserted;
    start_traffic();
    wait_all_started(2000.0);
    wait_ns(3000.0);
    deleted = 0;
    inserted = 0;
    for (int client = 0; client < clients; client++) begin
      deleted += total_deleted[client];
      inserted += total_inserted[clients + client];
    end
    $display("%0.1f ns: slow port deleted %0d idles, fast port inserted %0d", $realtime, deleted, inserted);
    if (deleted == 0) begin
      fail("the slow port deletes no idle");
    end
    if (inserted == 0) begin
      fail("the fast port inserts no idle");
    end
  endtask

  // After the drain every source block was played or deleted, and no slot carried two blocks
  task automatic audit_offset();
    logic [31:0] blocks;
    logic [31:0] inserted;
    logic [31:0] deleted;
    for (int index = 0; index < 2 * clients; index++) begin
      read_register(client_address(index / clients, index % clients, TX_BLOCKS), blocks);
      read_register(client_address(index / clients, index % clients, IDLE_INSERTED), inserted);
      read_register(client_address(index / clients, index % clients, IDLE_DELETED), deleted);
      if (blocks + deleted != 32'(consumed_count[index])) begin
        fail($sformatf("client %0d: TX_BLOCKS %0d and IDLE_DELETED %0d against %0d source blocks played or deleted",
                       index, blocks, deleted, consumed_count[index]));
      end
      if (blocks + inserted + 32'(error_count[index]) > 32'(slots_after_start[index] + 1)) begin
        fail($sformatf("client %0d: TX_BLOCKS %0d and IDLE_INSERTED %0d exceed %0d slots", index, blocks, inserted,
                       slots_after_start[index] + 1));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  //
  // A run takes one test or several separated by commas. Each test starts from power-on.

  localparam realtime TEST_WATCHDOG_NS = 40000.0;
  localparam realtime WRAP_WATCHDOG_NS = 480000.0;

  realtime watchdog_ns = 0.0;
  bit      watchdog_set = 1'b0;
  string   known_tests [$] = '{"workload", "func25", "mixed", "core_reset", "cfg_reset", "port_reset", "limits",
                               "underrun", "axi", "offset", "rate_change", "playout", "faults", "wrap",
                               "deletion", "priority", "turns", "catchup", "boundary", "leadwrap", "firstslot",
                               "fullport", "fullport_steady", "refill12", "resetrelease", "latecatchup12"};

  task automatic run_test();
    reset_run_settings();
    reset_test_state();
    setup_clocks();
    power_on();
    read_configuration();
    for (int port = 0; port < PORTS; port++) begin
      reset_egress_model(port);
    end

    case (test_name)
      "workload", "core_reset", "cfg_reset", "port_reset": setup_standard();
      "func25": setup_func25();
      "mixed": setup_mixed();
      "limits": setup_limits();
      "underrun": setup_underrun();
      "offset": setup_offset();
      "rate_change": setup_rate_change();
      "playout": setup_playout();
      "deletion": setup_deletion();
      "priority": setup_priority();
      "turns": setup_turns();
      "catchup": setup_catchup();
      "boundary": setup_boundary();
      "leadwrap": setup_leadwrap();
      "firstslot": setup_firstslot();
      "fullport", "fullport_steady": setup_fullport();
      "refill12": setup_refill();
      "resetrelease": setup_release();
      "latecatchup12": setup_late_catchup();
      "faults", "wrap": setup_faults();
      default: ;
    endcase
    if (test_name != "axi") begin
      boot();
    end

    case (test_name)
      "workload": run_workload();
      "func25": run_func25();
      "mixed": run_mixed();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "port_reset": run_port_reset();
      "limits": run_limits();
      "underrun": run_underrun();
      "axi": run_axi();
      "rate_change": run_rate_change();
      "playout": run_playout();
      "deletion": run_deletion();
      "priority": run_priority();
      "turns": run_turns();
      "catchup": run_catchup();
      "boundary": run_boundary();
      "leadwrap": run_leadwrap();
      "firstslot": run_firstslot();
      "fullport", "fullport_steady": run_fullport();
      "refill12": run_refill();
      "resetrelease": run_release();
      "latecatchup12": run_late_catchup();
      "faults", "wrap": run_faults();
      default: run_offset();
    endcase

    if (finish_traffic_enabled) begin
      finish_traffic();
    end
    if (test_name == "offset") begin
      audit_offset();
    end
    $display("%0.1f ns: test %s done", $realtime, test_name);
  endtask

  initial begin
    int unsigned value;
    string list;
    string tests [$];
    int start;
    list = test_name;
    if ($value$plusargs("test=%s", list)) begin
      $display("test %s", list);
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    if ($value$plusargs("max_failures=%d", value)) begin
      max_failures = int'(value);
    end
    if ($value$plusargs("trace_queue=%d", value)) begin
      trace_queue = int'(value);
    end
    if ($value$plusargs("lead_ns=%f", lead_ns)) begin
      $display("requests %0.1f ns ahead", lead_ns);
    end
    if ($value$plusargs("placement=%d", value)) begin
      placement = int'(value);
    end
    if ($value$plusargs("window_ns=%f", window_length)) begin
      $display("window of %0.1f ns", window_length);
    end
    set_core_period();

    // Split the list and check every name
    start = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        tests.push_back(list.substr(start, position - 1));
        start = position + 1;
      end
    end
    foreach (tests[n]) begin
      bit known;
      known = 1'b0;
      foreach (known_tests[k]) begin
        known |= tests[n] == known_tests[k];
      end
      if (!known) begin
        $display("BENCH FAIL unknown test %s", tests[n]);
        $finish;
      end
      watchdog_ns += tests[n] == "wrap" ? WRAP_WATCHDOG_NS : TEST_WATCHDOG_NS;
    end
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      $display("watchdog at %0.1f ns", watchdog_ns);
    end
    watchdog_set = 1'b1;

    foreach (tests[n]) begin
      test_name = tests[n];
      epoch = 16 * n;
      $display("fallback_switch_tb: test %s, core period %0.4f ns, seed %0d", test_name, core_period, seed);
      run_test();
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    wait (watchdog_set);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
