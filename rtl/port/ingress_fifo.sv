// Ingress cell FIFO

module ingress_fifo (
  input  logic        port_clk,
  input  logic        port_reset,
  input  logic        cell_reserve,
  output logic        write_ready,
  output logic [2:0]  write_slot,
  input  logic        word_write_enable,
  input  logic [5:0]  word_write_address,
  input  logic [63:0] word_write_data,
  input  logic        cell_commit,
  input  logic [63:0] commit_header,
  input  logic        core_clk,
  input  logic        path_reset,
  output logic        cell_available,
  output logic [2:0]  read_slot,
  input  logic        cell_start,
  input  logic        word_read_enable,
  input  logic [5:0]  word_read_address,
  output logic [63:0] word_read_data,
  output logic [63:0] release_header,
  input  logic        cell_release
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = ^gray[3:2];
    gray_to_binary[1] = ^gray[3:1];
    gray_to_binary[0] = ^gray[3:0];
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  logic [3:0]  reserve_pointer;
  logic [3:0]  commit_pointer;
  logic [3:0]  commit_next;
  logic [3:0]  commit_gray;
  logic [3:0]  release_gray_seen;
  logic [3:0]  release_seen;
  logic [63:0] header_array [8];

  logic [3:0]  start_pointer;
  logic [3:0]  release_pointer;
  logic [3:0]  release_next;
  logic [3:0]  release_gray;
  logic [3:0]  commit_gray_seen;
  logic [3:0]  commit_seen;

  // Store payload words
  regfile_64x64 u_payload (
    .write_clk     (port_clk),
    .write_enable  (word_write_enable),
    .write_address (word_write_address),
    .write_data    (word_write_data),
    .write_mask    ({64{1'b1}}),
    .read_clk      (core_clk),
    .read_enable   (word_read_enable),
    .read_address  (word_read_address),
    .read_data     (word_read_data)
  );

  // Reserve slots for cells being copied
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      reserve_pointer <= '0;
    end else if (cell_reserve) begin
      reserve_pointer <= reserve_pointer + 4'd1;
    end
  end

  assign write_slot = reserve_pointer[2:0];
  assign write_ready = (reserve_pointer ^ release_seen) != 4'b1000;

  // Commit a cell and publish the pointer in Gray code
  assign commit_next = commit_pointer + 4'd1;

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      commit_pointer <= '0;
      commit_gray <= '0;
    end else if (cell_commit) begin
      commit_pointer <= commit_next;
      commit_gray <= binary_to_gray(commit_next);
    end
  end

  always_ff @(posedge port_clk) begin
    if (cell_commit) begin
      header_array[commit_pointer[2:0]] <= commit_header;
    end
  end

  // Bring the release pointer into the port domain
  sync_2ff #(
    .WIDTH (4)
  ) u_release_sync (
    .clk      (port_clk),
    .reset    (port_reset),
    .data_in  (release_gray),
    .data_out (release_gray_seen)
  );

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      release_seen <= '0;
    end else begin
      release_seen <= gray_to_binary(release_gray_seen);
    end
  end

  // Bring the commit pointer into the core domain
  sync_2ff #(
    .WIDTH (4)
  ) u_commit_sync (
    .clk      (core_clk),
    .reset    (path_reset),
    .data_in  (commit_gray),
    .data_out (commit_gray_seen)
  );

  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      commit_seen <= '0;
    end else begin
      commit_seen <= gray_to_binary(commit_gray_seen);
    end
  end

  // Start reading committed cells
  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      start_pointer <= '0;
    end else if (cell_start) begin
      start_pointer <= start_pointer + 4'd1;
    end
  end

  assign read_slot = start_pointer[2:0];
  assign cell_available = start_pointer != commit_seen;

  // Read the header of the oldest cell. Its slot is shown full by the
  // synchronized commit pointer, so the entry is stable while it is read.
  assign release_header = header_array[release_pointer[2:0]];

  // Release slots and publish the pointer in Gray code
  assign release_next = release_pointer + 4'd1;

  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      release_pointer <= '0;
      release_gray <= '0;
    end else if (cell_release) begin
      release_pointer <= release_next;
      release_gray <= binary_to_gray(release_next);
    end
  end

endmodule
