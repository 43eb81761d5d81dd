// Ingress data path

module ingress_path
  import fallback_pkg::*;
(
  input  logic                 port_clk,
  input  logic                 port_reset,
  input  logic                 core_clk,
  input  logic                 path_reset,
  input  logic                 rx_valid,
  input  logic [3:0]           rx_client,
  input  logic [1:0]           rx_header,
  input  logic [63:0]          rx_data,
  input  logic [15:0]          time_now,
  input  logic [CLIENTS-1:0]   rx_enable,
  input  logic [CLIENTS*8-1:0] client_queue,
  output logic                 cell_wr_valid,
  output logic [575:0]         cell_wr_data,
  input  logic                 cell_wr_ready,
  output logic                 rx_block_valid,
  output logic [3:0]           rx_block_client,
  output logic                 rx_cell_valid,
  output logic [3:0]           rx_cell_client,
  output logic                 rx_drop
);

  logic        fifo_ready;
  logic [2:0]  fifo_slot;
  logic        fifo_reserve;
  logic        fifo_write_enable;
  logic [5:0]  fifo_write_address;
  logic [63:0] fifo_write_data;
  logic        fifo_commit;
  logic [63:0] fifo_header;
  logic        cell_available;
  logic [2:0]  read_slot;
  logic        cell_start;
  logic        word_read_enable;
  logic [5:0]  word_read_address;
  logic [63:0] word_read_data;
  logic [63:0] release_header;
  logic        cell_release;

  segmenter u_segmenter (
    .clk                (port_clk),
    .reset              (port_reset),
    .rx_valid           (rx_valid),
    .rx_client          (rx_client),
    .rx_header          (rx_header),
    .rx_data            (rx_data),
    .time_now           (time_now),
    .rx_enable          (rx_enable),
    .client_queue       (client_queue),
    .fifo_ready         (fifo_ready),
    .fifo_slot          (fifo_slot),
    .fifo_reserve       (fifo_reserve),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .fifo_commit        (fifo_commit),
    .fifo_header        (fifo_header),
    .rx_block_valid     (rx_block_valid),
    .rx_block_client    (rx_block_client),
    .rx_cell_valid      (rx_cell_valid),
    .rx_cell_client     (rx_cell_client),
    .rx_drop            (rx_drop)
  );

  ingress_fifo u_fifo (
    .port_clk           (port_clk),
    .port_reset         (port_reset),
    .cell_reserve       (fifo_reserve),
    .write_ready        (fifo_ready),
    .write_slot         (fifo_slot),
    .word_write_enable  (fifo_write_enable),
    .word_write_address (fifo_write_address),
    .word_write_data    (fifo_write_data),
    .cell_commit        (fifo_commit),
    .commit_header      (fifo_header),
    .core_clk           (core_clk),
    .path_reset         (path_reset),
    .cell_available     (cell_available),
    .read_slot          (read_slot),
    .cell_start         (cell_start),
    .word_read_enable   (word_read_enable),
    .word_read_address  (word_read_address),
    .word_read_data     (word_read_data),
    .release_header     (release_header),
    .cell_release       (cell_release)
  );

  cell_writer u_cell_writer (
    .clk               (core_clk),
    .reset             (path_reset),
    .cell_available    (cell_available),
    .read_slot         (read_slot),
    .cell_start        (cell_start),
    .word_read_enable  (word_read_enable),
    .word_read_address (word_read_address),
    .word_read_data    (word_read_data),
    .release_header    (release_header),
    .cell_release      (cell_release),
    .cell_wr_valid     (cell_wr_valid),
    .cell_wr_data      (cell_wr_data),
    .cell_wr_ready     (cell_wr_ready)
  );

endmodule
