// Fallback switch top level

module fallback_switch
  import fallback_pkg::*;
(
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  output logic        cfg_phase,

  // Test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out,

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

  // Port 0
  input  logic        port0_clk_a,
  input  logic        port0_clk_b,
  input  logic        port0_rst_n,
  input  logic        port0_rx_valid,
  input  logic [3:0]  port0_rx_client,
  input  logic [1:0]  port0_rx_header,
  input  logic [63:0] port0_rx_data,
  input  logic        port0_tx_slot_valid,
  input  logic [3:0]  port0_tx_slot_client,
  output logic        port0_tx_valid,
  output logic [3:0]  port0_tx_client,
  output logic [1:0]  port0_tx_header,
  output logic [63:0] port0_tx_data,

  // Port 1
  input  logic        port1_clk_a,
  input  logic        port1_clk_b,
  input  logic        port1_rst_n,
  input  logic        port1_rx_valid,
  input  logic [3:0]  port1_rx_client,
  input  logic [1:0]  port1_rx_header,
  input  logic [63:0] port1_rx_data,
  input  logic        port1_tx_slot_valid,
  input  logic [3:0]  port1_tx_slot_client,
  output logic        port1_tx_valid,
  output logic [3:0]  port1_tx_client,
  output logic [1:0]  port1_tx_header,
  output logic [63:0] port1_tx_data,

  // Port 2
  input  logic        port2_clk_a,
  input  logic        port2_clk_b,
  input  logic        port2_rst_n,
  input  logic        port2_rx_valid,
  input  logic [3:0]  port2_rx_client,
  input  logic [1:0]  port2_rx_header,
  input  logic [63:0] port2_rx_data,
  input  logic        port2_tx_slot_valid,
  input  logic [3:0]  port2_tx_slot_client,
  output logic        port2_tx_valid,
  output logic [3:0]  port2_tx_client,
  output logic [1:0]  port2_tx_header,
  output logic [63:0] port2_tx_data,

  // Port 3
  input  logic        port3_clk_a,
  input  logic        port3_clk_b,
  input  logic        port3_rst_n,
  input  logic        port3_rx_valid,
  input  logic [3:0]  port3_rx_client,
  input  logic [1:0]  port3_rx_header,
  input  logic [63:0] port3_rx_data,
  input  logic        port3_tx_slot_valid,
  input  logic [3:0]  port3_tx_slot_client,
  output logic        port3_tx_valid,
  output logic [3:0]  port3_tx_client,
  output logic [1:0]  port3_tx_header,
  output logic [63:0] port3_tx_data,

  // Port 4
  input  logic        port4_clk_a,
  input  logic        port4_clk_b,
  input  logic        port4_rst_n,
  input  logic        port4_rx_valid,
  input  logic [3:0]  port4_rx_client,
  input  logic [1:0]  port4_rx_header,
  input  logic [63:0] port4_rx_data,
  input  logic        port4_tx_slot_valid,
  input  logic [3:0]  port4_tx_slot_client,
  output logic        port4_tx_valid,
  output logic [3:0]  port4_tx_client,
  output logic [1:0]  port4_tx_header,
  output logic [63:0] port4_tx_data,

  // Port 5
  input  logic        port5_clk_a,
  input  logic        port5_clk_b,
  input  logic        port5_rst_n,
  input  logic        port5_rx_valid,
  input  logic [3:0]  port5_rx_client,
  input  logic [1:0]  port5_rx_header,
  input  logic [63:0] port5_rx_data,
  input  logic        port5_tx_slot_valid,
  input  logic [3:0]  port5_tx_slot_client,
  output logic        port5_tx_valid,
  output logic [3:0]  port5_tx_client,
  output logic [1:0]  port5_tx_header,
  output logic [63:0] port5_tx_data,

  // Port 6
  input  logic        port6_clk_a,
  input  logic        port6_clk_b,
  input  logic        port6_rst_n,
  input  logic        port6_rx_valid,
  input  logic [3:0]  port6_rx_client,
  input  logic [1:0]  port6_rx_header,
  input  logic [63:0] port6_rx_data,
  input  logic        port6_tx_slot_valid,
  input  logic [3:0]  port6_tx_slot_client,
  output logic        port6_tx_valid,
  output logic [3:0]  port6_tx_client,
  output logic [1:0]  port6_tx_header,
  output logic [63:0] port6_tx_data,

  // Port 7
  input  logic        port7_clk_a,
  input  logic        port7_clk_b,
  input  logic        port7_rst_n,
  input  logic        port7_rx_valid,
  input  logic [3:0]  port7_rx_client,
  input  logic [1:0]  port7_rx_header,
  input  logic [63:0] port7_rx_data,
  input  logic        port7_tx_slot_valid,
  input  logic [3:0]  port7_tx_slot_client,
  output logic        port7_tx_valid,
  output logic [3:0]  port7_tx_client,
  output logic [1:0]  port7_tx_header,
  output logic [63:0] port7_tx_data
);

  logic                       core_clk_int;
  logic                       core_reset;
  logic                       cfg_clk;
  logic                       cfg_reset;
  logic [15:0]                time_gray_west;
  logic [15:0]                time_gray_east;
  logic                       switch_ready;

  // Cell buses
  logic [PORTS-1:0]           cell_wr_valid;
  logic [PORTS*CELL_BITS-1:0] cell_wr_data;
  logic [PORTS-1:0]           cell_wr_ready;
  logic [PORTS-1:0]           deq_slot;
  logic [PORTS-1:0]           deq_valid;
  logic [PORTS*4-1:0]         deq_client;
  logic [PORTS-1:0]           core_rd_valid;
  logic                       core_rd_empty;
  logic [CELL_BITS-1:0]       core_rd_data;
  logic [PORTS-1:0]           cell_rd_valid;
  logic                       cell_rd_empty_west;
  logic [CELL_BITS-1:0]       cell_rd_data_west;
  logic                       cell_rd_empty_east;
  logic [CELL_BITS-1:0]       cell_rd_data_east;

  // Register buses
  logic                       request;
  logic                       request_write;
  logic [15:0]                request_address;
  logic [31:0]                request_wdata;
  logic                       link_reset;
  logic                       link_idle;
  logic                       response_valid;
  logic                       response_error;
  logic [31:0]                response_rdata;
  logic                       top_reg_req;
  logic                       top_reg_write;
  logic [7:0]                 top_reg_addr;
  logic [31:0]                top_reg_wdata;
  logic                       top_reg_done;
  logic                       top_reg_error;
  logic [31:0]                top_reg_rdata;
  logic [PORTS-1:0]           router_reg_req;
  logic                       router_reg_write;
  logic [7:0]                 router_reg_addr;
  logic [31:0]                router_reg_wdata;
  logic [PORTS-1:0]           router_reg_done;
  logic [PORTS-1:0]           router_reg_error;
  logic [PORTS*32-1:0]        router_reg_rdata;
  logic [PORTS-1:0]           port_reg_req;
  logic                       port_reg_write_west;
  logic [7:0]                 port_reg_addr_west;
  logic [31:0]                port_reg_wdata_west;
  logic                       port_reg_write_east;
  logic [7:0]                 port_reg_addr_east;
  logic [31:0]                port_reg_wdata_east;
  logic [PORTS-1:0]           port_reg_done;
  logic [PORTS-1:0]           port_reg_error;
  logic [PORTS*32-1:0]        port_reg_rdata;

  // Core clock test mux
  clock_mux2 u_core_clock_mux (
    .clk_0   (core_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk_int)
  );

  // Core reset
  reset_sync u_core_reset_sync (
    .clk           (core_clk_int),
    .reset_n_async (core_rst_n),
    .reset         (core_reset)
  );

  // Configuration clock and reset
  cfg_divider u_cfg_divider (
    .core_clk   (core_clk_int),
    .core_reset (core_reset),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .cfg_clk    (cfg_clk),
    .cfg_phase  (cfg_phase)
  );

  reset_sync u_cfg_reset_sync (
    .clk           (cfg_clk),
    .reset_n_async (cfg_rst_n),
    .reset         (cfg_reset)
  );

  // Time bases
  // Keep a copy for each side, so that each can be placed near its four
  // partitions. Both leave the core reset together and count alike.
  time_base u_time_base_west (
    .clk       (core_clk_int),
    .reset     (core_reset),
    .time_gray (time_gray_west)
  );

  time_base u_time_base_east (
    .clk       (core_clk_int),
    .reset     (core_reset),
    .time_gray (time_gray_east)
  );

  // AXI4-Lite slave
  axi_lite_slave u_axi_lite_slave (
    .clk             (cfg_clk),
    .reset           (cfg_reset),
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
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .link_reset      (link_reset),
    .link_idle       (link_idle),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // Register router
  register_router u_register_router (
    .clk             (core_clk_int),
    .reset           (core_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .link_reset      (link_reset),
    .link_idle       (link_idle),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .top_reg_req     (top_reg_req),
    .top_reg_write   (top_reg_write),
    .top_reg_addr    (top_reg_addr),
    .top_reg_wdata   (top_reg_wdata),
    .top_reg_done    (top_reg_done),
    .top_reg_error   (top_reg_error),
    .top_reg_rdata   (top_reg_rdata),
    .port_reg_req    (router_reg_req),
    .port_reg_write  (router_reg_write),
    .port_reg_addr   (router_reg_addr),
    .port_reg_wdata  (router_reg_wdata),
    .port_reg_done   (router_reg_done),
    .port_reg_error  (router_reg_error),
    .port_reg_rdata  (router_reg_rdata)
  );

  // Shared buffer switch
  switch_core u_switch_core (
    .core_clk      (core_clk_int),
    .core_reset    (core_reset),
    .cell_wr_valid (cell_wr_valid),
    .cell_wr_data  (cell_wr_data),
    .cell_wr_ready (cell_wr_ready),
    .deq_slot      (deq_slot),
    .deq_valid     (deq_valid),
    .deq_client    (deq_client),
    .cell_rd_valid (core_rd_valid),
    .cell_rd_empty (core_rd_empty),
    .cell_rd_data  (core_rd_data),
    .switch_ready  (switch_ready),
    .top_reg_req   (top_reg_req),
    .top_reg_write (top_reg_write),
    .top_reg_addr  (top_reg_addr),
    .top_reg_wdata (top_reg_wdata),
    .top_reg_done  (top_reg_done),
    .top_reg_error (top_reg_error),
    .top_reg_rdata (top_reg_rdata)
  );

  // Read trunk repeaters
  read_repeater u_read_repeater_west (
    .clk           (core_clk_int),
    .reset         (core_reset),
    .core_rd_valid (core_rd_valid[3:0]),
    .core_rd_empty (core_rd_empty),
    .core_rd_data  (core_rd_data),
    .cell_rd_valid (cell_rd_valid[3:0]),
    .cell_rd_empty (cell_rd_empty_west),
    .cell_rd_data  (cell_rd_data_west)
  );

  read_repeater u_read_repeater_east (
    .clk           (core_clk_int),
    .reset         (core_reset),
    .core_rd_valid (core_rd_valid[7:4]),
    .core_rd_empty (core_rd_empty),
    .core_rd_data  (core_rd_data),
    .cell_rd_valid (cell_rd_valid[7:4]),
    .cell_rd_empty (cell_rd_empty_east),
    .cell_rd_data  (cell_rd_data_east)
  );

  // Register bus repeaters
  register_repeater u_register_repeater_west (
    .clk              (core_clk_int),
    .reset            (core_reset),
    .router_reg_req   (router_reg_req[3:0]),
    .router_reg_write (router_reg_write),
    .router_reg_addr  (router_reg_addr),
    .router_reg_wdata (router_reg_wdata),
    .router_reg_done  (router_reg_done[3:0]),
    .router_reg_error (router_reg_error[3:0]),
    .router_reg_rdata (router_reg_rdata[127:0]),
    .port_reg_req     (port_reg_req[3:0]),
    .port_reg_write   (port_reg_write_west),
    .port_reg_addr    (port_reg_addr_west),
    .port_reg_wdata   (port_reg_wdata_west),
    .port_reg_done    (port_reg_done[3:0]),
    .port_reg_error   (port_reg_error[3:0]),
    .port_reg_rdata   (port_reg_rdata[127:0])
  );

  register_repeater u_register_repeater_east (
    .clk              (core_clk_int),
    .reset            (core_reset),
    .router_reg_req   (router_reg_req[7:4]),
    .router_reg_write (router_reg_write),
    .router_reg_addr  (router_reg_addr),
    .router_reg_wdata (router_reg_wdata),
    .router_reg_done  (router_reg_done[7:4]),
    .router_reg_error (router_reg_error[7:4]),
    .router_reg_rdata (router_reg_rdata[255:128]),
    .port_reg_req     (port_reg_req[7:4]),
    .port_reg_write   (port_reg_write_east),
    .port_reg_addr    (port_reg_addr_east),
    .port_reg_wdata   (port_reg_wdata_east),
    .port_reg_done    (port_reg_done[7:4]),
    .port_reg_error   (port_reg_error[7:4]),
    .port_reg_rdata   (port_reg_rdata[255:128])
  );

  // Top scan chains, stitched in layout
  assign scan_out[35:32] = 4'b0000;

  // Port partitions
  fallback_port u_port0 (
    .core_clk       (core_clk_int),
    .core_rst_n     (core_rst_n),
    .port_clk_a     (port0_clk_a),
    .port_clk_b     (port0_clk_b),
    .port_rst_n     (port0_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .rx_valid       (port0_rx_valid),
    .rx_client      (port0_rx_client),
    .rx_header      (port0_rx_header),
    .rx_data        (port0_rx_data),
    .tx_slot_valid  (port0_tx_slot_valid),
    .tx_slot_client (port0_tx_slot_client),
    .tx_valid       (port0_tx_valid),
    .tx_client      (port0_tx_client),
    .tx_header      (port0_tx_header),
    .tx_data        (port0_tx_data),
    .switch_ready   (switch_ready),
    .time_gray      (time_gray_west),
    .cell_wr_valid  (cell_wr_valid[0]),
    .cell_wr_data   (cell_wr_data[575:0]),
    .cell_wr_ready  (cell_wr_ready[0]),
    .deq_slot       (deq_slot[0]),
    .deq_valid      (deq_valid[0]),
    .deq_client     (deq_client[3:0]),
    .cell_rd_valid  (cell_rd_valid[0]),
    .cell_rd_empty  (cell_rd_empty_west),
    .cell_rd_data   (cell_rd_data_west),
    .reg_req        (port_reg_req[0]),
    .reg_write      (port_reg_write_west),
    .reg_addr       (port_reg_addr_west),
    .reg_wdata      (port_reg_wdata_west),
    .reg_done       (port_reg_done[0]),
    .reg_error      (port_reg_error[0]),
    .reg_rdata      (port_reg_rdata[31:0])
  );

  fallback_port u_port1 (
    .core_clk       (core_clk_int),
    .core_rst_n     (core_rst_n),
    .port_clk_a     (port1_clk_a),
    .port_clk_b     (port1_clk_b),
    .port_rst_n     (port1_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .rx_valid       (port1_rx_valid),
    .rx_client      (port1_rx_client),
    .rx_header      (port1_rx_header),
    .rx_data        (port1_rx_data),
    .tx_slot_valid  (port1_tx_slot_valid),
    .tx_slot_client (port1_tx_slot_client),
    .tx_valid       (port1_tx_valid),
    .tx_client      (port1_tx_client),
    .tx_header      (port1_tx_header),
    .tx_data        (port1_tx_data),
    .switch_ready   (switch_ready),
    .time_gray      (time_gray_west),
    .cell_wr_valid  (cell_wr_valid[1]),
    .cell_wr_data   (cell_wr_data[1151:576]),
    .cell_wr_ready  (cell_wr_ready[1]),
    .deq_slot       (deq_slot[1]),
    .deq_valid      (deq_valid[1]),
    .deq_client     (deq_client[7:4]),
    .cell_rd_valid  (cell_rd_valid[1]),
    .cell_rd_empty  (cell_rd_empty_west),
    .cell_rd_data   (cell_rd_data_west),
    .reg_req        (port_reg_req[1]),
    .reg_write      (port_reg_write_west),
    .reg_addr       (port_reg_addr_west),
    .reg_wdata      (port_reg_wdata_west),
    .reg_done       (port_reg_done[1]),
    .reg_error      (port_reg_error[1]),
    .reg_rdata      (port_reg_rdata[63:32])
  );

  fallback_port u_port2 (
    .core_clk       (core_clk_int),
    .core_rst_n     (core_rst_n),
    .port_clk_a     (port2_clk_a),
    .port_clk_b     (port2_clk_b),
    .port_rst_n     (port2_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .rx_valid       (port2_rx_valid),
    .rx_client      (port2_rx_client),
    .rx_header      (port2_rx_header),
    .rx_data        (port2_rx_data),
    .tx_slot_valid  (port2_tx_slot_valid),
    .tx_slot_client (port2_tx_slot_client),
    .tx_valid       (port2_tx_valid),
    .tx_client      (port2_tx_client),
    .tx_header      (port2_tx_header),
    .tx_data        (port2_tx_data),
    .switch_ready   (switch_ready),
    .time_gray      (time_gray_west),
    .cell_wr_valid  (cell_wr_valid[2]),
    .cell_wr_data   (cell_wr_data[1727:1152]),
    .cell_wr_ready  (cell_wr_ready[2]),
    .deq_slot       (deq_slot[2]),
    .deq_valid      (deq_valid[2]),
    .deq_client     (deq_client[11:8]),
    .cell_rd_valid  (cell_rd_valid[2]),
    .cell_rd_empty  (cell_rd_empty_west),
    .cell_rd_data   (cell_rd_data_west),
    .reg_req        (port_reg_req[2]),
    .reg_write      (port_reg_write_west),
    .reg_addr       (port_reg_addr_west),
    .reg_wdata      (port_reg_wdata_west),
    .reg_done       (port_reg_done[2]),
    .reg_error      (port_reg_error[2]),
    .reg_rdata      (port_reg_rdata[95:64])
  );

  fallback_port u_port3 (
    .core_clk       (core_clk_int),
    .core_rst_n     (core_rst_n),
    .port_clk_a     (port3_clk_a),
    .port_clk_b     (port3_clk_b),
    .port_rst_n     (port3_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .rx_valid       (port3_rx_valid),
    .rx_client      (port3_rx_client),
    .rx_header      (port3_rx_header),
    .rx_data        (port3_rx_data),
    .tx_slot_valid  (port3_tx_slot_valid),
    .tx_slot_client (port3_tx_slot_client),
    .tx_valid       (port3_tx_valid),
    .tx_client      (port3_tx_client),
    .tx_header      (port3_tx_header),
    .tx_data        (port3_tx_data),
    .switch_ready   (switch_ready),
    .time_gray      (time_gray_west),
    .cell_wr_valid  (cell_wr_valid[3]),
    .cell_wr_data   (cell_wr_data[2303:1728]),
    .cell_wr_ready  (cell_wr_ready[3]),
    .deq_slot       (deq_slot[3]),
    .deq_valid      (deq_valid[3]),
    .deq_client     (deq_client[15:12]),
    .cell_rd_valid  (cell_rd_valid[3]),
    .cell_rd_empty  (cell_rd_empty_west),
    .cell_rd_data   (cell_rd_data_west),
    .reg_req        (port_reg_req[3]),
    .reg_write      (port_reg_write_west),
    .reg_addr       (port_reg_addr_west),
    .reg_wdata      (port_reg_wdata_west),
    .reg_done       (port_reg_done[3]),
    .reg_error      (port_reg_error[3]),
    .reg_rdata      (port_reg_rdata[127:96])
  );

  fallback_port u_port4 (
    .core_clk       (core_clk_int),
    .core_rst_n     (core_rst_n),
    .port_clk_a     (port4_clk_a),
    .port_clk_b     (port4_clk_b),
    .port_rst_n     (port4_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .rx_valid       (port4_rx_valid),
    .rx_client      (port4_rx_client),
    .rx_header      (port4_rx_header),
    .rx_data        (port4_rx_data),
    .tx_slot_valid  (port4_tx_slot_valid),
    .tx_slot_client (port4_tx_slot_client),
    .tx_valid       (port4_tx_valid),
    .tx_client      (port4_tx_client),
    .tx_header      (port4_tx_header),
    .tx_data        (port4_tx_data),
    .switch_ready   (switch_ready),
    .time_gray      (time_gray_east),
    .cell_wr_valid  (cell_wr_valid[4]),
    .cell_wr_data   (cell_wr_data[2879:2304]),
    .cell_wr_ready  (cell_wr_ready[4]),
    .deq_slot       (deq_slot[4]),
    .deq_valid      (deq_valid[4]),
    .deq_client     (deq_client[19:16]),
    .cell_rd_valid  (cell_rd_valid[4]),
    .cell_rd_empty  (cell_rd_empty_east),
    .cell_rd_data   (cell_rd_data_east),
    .reg_req        (port_reg_req[4]),
    .reg_write      (port_reg_write_east),
    .reg_addr       (port_reg_addr_east),
    .reg_wdata      (port_reg_wdata_east),
    .reg_done       (port_reg_done[4]),
    .reg_error      (port_reg_error[4]),
    .reg_rdata      (port_reg_rdata[159:128])
  );

  fallback_port u_port5 (
    .core_clk       (core_clk_int),
    .core_rst_n     (core_rst_n),
    .port_clk_a     (port5_clk_a),
    .port_clk_b     (port5_clk_b),
    .port_rst_n     (port5_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .rx_valid       (port5_rx_valid),
    .rx_client      (port5_rx_client),
    .rx_header      (port5_rx_header),
    .rx_data        (port5_rx_data),
    .tx_slot_valid  (port5_tx_slot_valid),
    .tx_slot_client (port5_tx_slot_client),
    .tx_valid       (port5_tx_valid),
    .tx_client      (port5_tx_client),
    .tx_header      (port5_tx_header),
    .tx_data        (port5_tx_data),
    .switch_ready   (switch_ready),
    .time_gray      (time_gray_east),
    .cell_wr_valid  (cell_wr_valid[5]),
    .cell_wr_data   (cell_wr_data[3455:2880]),
    .cell_wr_ready  (cell_wr_ready[5]),
    .deq_slot       (deq_slot[5]),
    .deq_valid      (deq_valid[5]),
    .deq_client     (deq_client[23:20]),
    .cell_rd_valid  (cell_rd_valid[5]),
    .cell_rd_empty  (cell_rd_empty_east),
    .cell_rd_data   (cell_rd_data_east),
    .reg_req        (port_reg_req[5]),
    .reg_write      (port_reg_write_east),
    .reg_addr       (port_reg_addr_east),
    .reg_wdata      (port_reg_wdata_east),
    .reg_done       (port_reg_done[5]),
    .reg_error      (port_reg_error[5]),
    .reg_rdata      (port_reg_rdata[191:160])
  );

  fallback_port u_port6 (
    .core_clk       (core_clk_int),
    .core_rst_n     (core_rst_n),
    .port_clk_a     (port6_clk_a),
    .port_clk_b     (port6_clk_b),
    .port_rst_n     (port6_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .rx_valid       (port6_rx_valid),
    .rx_client      (port6_rx_client),
    .rx_header      (port6_rx_header),
    .rx_data        (port6_rx_data),
    .tx_slot_valid  (port6_tx_slot_valid),
    .tx_slot_client (port6_tx_slot_client),
    .tx_valid       (port6_tx_valid),
    .tx_client      (port6_tx_client),
    .tx_header      (port6_tx_header),
    .tx_data        (port6_tx_data),
    .switch_ready   (switch_ready),
    .time_gray      (time_gray_east),
    .cell_wr_valid  (cell_wr_valid[6]),
    .cell_wr_data   (cell_wr_data[4031:3456]),
    .cell_wr_ready  (cell_wr_ready[6]),
    .deq_slot       (deq_slot[6]),
    .deq_valid      (deq_valid[6]),
    .deq_client     (deq_client[27:24]),
    .cell_rd_valid  (cell_rd_valid[6]),
    .cell_rd_empty  (cell_rd_empty_east),
    .cell_rd_data   (cell_rd_data_east),
    .reg_req        (port_reg_req[6]),
    .reg_write      (port_reg_write_east),
    .reg_addr       (port_reg_addr_east),
    .reg_wdata      (port_reg_wdata_east),
    .reg_done       (port_reg_done[6]),
    .reg_error      (port_reg_error[6]),
    .reg_rdata      (port_reg_rdata[223:192])
  );

  fallback_port u_port7 (
    .core_clk       (core_clk_int),
    .core_rst_n     (core_rst_n),
    .port_clk_a     (port7_clk_a),
    .port_clk_b     (port7_clk_b),
    .port_rst_n     (port7_rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .rx_valid       (port7_rx_valid),
    .rx_client      (port7_rx_client),
    .rx_header      (port7_rx_header),
    .rx_data        (port7_rx_data),
    .tx_slot_valid  (port7_tx_slot_valid),
    .tx_slot_client (port7_tx_slot_client),
    .tx_valid       (port7_tx_valid),
    .tx_client      (port7_tx_client),
    .tx_header      (port7_tx_header),
    .tx_data        (port7_tx_data),
    .switch_ready   (switch_ready),
    .time_gray      (time_gray_east),
    .cell_wr_valid  (cell_wr_valid[7]),
    .cell_wr_data   (cell_wr_data[4607:4032]),
    .cell_wr_ready  (cell_wr_ready[7]),
    .deq_slot       (deq_slot[7]),
    .deq_valid      (deq_valid[7]),
    .deq_client     (deq_client[31:28]),
    .cell_rd_valid  (cell_rd_valid[7]),
    .cell_rd_empty  (cell_rd_empty_east),
    .cell_rd_data   (cell_rd_data_east),
    .reg_req        (port_reg_req[7]),
    .reg_write      (port_reg_write_east),
    .reg_addr       (port_reg_addr_east),
    .reg_wdata      (port_reg_wdata_east),
    .reg_done       (port_reg_done[7]),
    .reg_error      (port_reg_error[7]),
    .reg_rdata      (port_reg_rdata[255:224])
  );

endmodule
