// Egress cell buffer

module egress_fifo
  import fallback_pkg::*;
(
  // Core side
  input  logic                       core_clk,
  input  logic                       path_reset,
  output logic                       slot_available,
  output logic [SLOT_BITS-1:0]       free_slot,
  input  logic                       reserve,
  input  logic [SLOT_BITS-1:0]       write_slot,
  input  logic                       word_write,
  input  logic [2:0]                 word_index,
  input  logic [63:0]                word_data,
  input  logic                       header_write,
  input  logic [3:0]                 header_client,
  input  logic                       header_empty,
  input  logic [15:0]                header_timestamp,
  input  logic [7:0]                 header_control,
  input  logic [7:0]                 header_idle,
  input  logic [15:0]                header_term,
  input  logic                       commit,
  input  logic [SLOT_BITS-1:0]       commit_slot,

  // Port side
  input  logic                       port_clk,
  input  logic                       port_reset,
  output logic                       arrival_valid,
  output logic [SLOT_BITS-1:0]       arrival_slot,
  output logic [3:0]                 arrival_client,
  output logic                       arrival_empty,
  output logic [15:0]                arrival_timestamp,
  output logic [16*EGRESS_SLOTS-1:0] slot_timestamp,
  output logic [8*EGRESS_SLOTS-1:0]  slot_control,
  output logic [8*EGRESS_SLOTS-1:0]  slot_idle,
  output logic [16*EGRESS_SLOTS-1:0] slot_term,
  input  logic                       read_enable,
  input  logic [SLOT_BITS-1:0]       read_slot,
  input  logic [2:0]                 read_index,
  output logic [63:0]                read_data,
  input  logic [EGRESS_SLOTS-1:0]    release_slots
);

  localparam int SLOTS = EGRESS_SLOTS;
  localparam int MACRO_SLOTS = 16;

  logic [3:0]           entry_client [SLOTS];
  logic [SLOTS-1:0]     entry_empty;
  logic [15:0]          entry_timestamp [SLOTS];
  logic [7:0]           entry_control [SLOTS];
  logic [7:0]           entry_idle [SLOTS];
  logic [15:0]          entry_term [SLOTS];
  logic [SLOT_BITS-1:0] entry_order [SLOTS];
  logic [SLOT_BITS-1:0] write_order;
  logic [SLOTS-1:0]     arrival_toggle;
  logic [SLOTS-1:0]     slot_free;
  logic [SLOTS-1:0]     lowest_free;
  logic [SLOTS-1:0]     reserve_mask;
  logic [SLOTS-1:0]     release_toggle;
  logic [SLOTS-1:0]     release_synchronized;
  logic [SLOTS-1:0]     release_seen;

  logic [SLOTS-1:0]     arrival_synchronized;
  logic [SLOTS-1:0]     arrival_seen;
  logic [SLOTS-1:0]     arrival_match;
  logic [SLOTS-1:0]     empty_release;
  logic [SLOT_BITS-1:0] expected_order;

  // Payload words, slot in the upper address bits
  if (SLOTS == MACRO_SLOTS) begin : g_single

    regfile_128x64 u_payload (
      .write_clk     (core_clk),
      .write_enable  (word_write),
      .write_address ({write_slot, word_index}),
      .write_data    (word_data),
      .write_mask    ({64{1'b1}}),
      .read_clk      (port_clk),
      .read_enable   (read_enable),
      .read_address  ({read_slot, read_index}),
      .read_data     (read_data)
    );

  end else if (SLOTS == 2 * MACRO_SLOTS) begin : g_banked

    logic [63:0] bank_data [2];
    logic        read_bank;

    // Split the slots over two macros by their top bit
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      regfile_128x64 u_payload (
        .write_clk     (core_clk),
        .write_enable  (word_write && write_slot[SLOT_BITS-1] == 1'(bank)),
        .write_address ({write_slot[SLOT_BITS-2:0], word_index}),
        .write_data    (word_data),
        .write_mask    ({64{1'b1}}),
        .read_clk      (port_clk),
        .read_enable   (read_enable && read_slot[SLOT_BITS-1] == 1'(bank)),
        .read_address  ({read_slot[SLOT_BITS-2:0], read_index}),
        .read_data     (bank_data[bank])
      );
    end

    // Select the read data with a flop that is loaded at the macros' read
    // edge, so that the macro output passes one mux and no decode before
    // the playout's word register.
    always_ff @(posedge port_clk) begin
      if (read_enable) begin
        read_bank <= read_slot[SLOT_BITS-1];
      end
    end

    assign read_data = read_bank ? bank_data[1] : bank_data[0];

  end else begin : g_unsupported

    $error("egress_fifo: EGRESS_SLOTS must be 16 or 32, not %0d", SLOTS);

  end

  // Offer the lowest free slot. Each bit looks at all bits below it, so
  // that the search is a tree and not a chain.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      lowest_free[slot] = slot_free[slot] & ~|(slot_free & ((SLOTS'(1) << slot) - SLOTS'(1)));
    end
    free_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lowest_free[slot]) begin
        free_slot = free_slot | SLOT_BITS'(slot);
      end
    end
  end

  assign slot_available = |slot_free;
  assign reserve_mask = reserve ? lowest_free : '0;

  // Take slot releases back from the port side
  sync_2ff #(
    .WIDTH (SLOTS)
  ) u_release_sync (
    .clk      (core_clk),
    .reset    (path_reset),
    .data_in  (release_toggle),
    .data_out (release_synchronized)
  );

  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      slot_free <= '1;
      release_seen <= '0;
    end else begin
      slot_free <= (slot_free | (release_synchronized ^ release_seen)) & ~reserve_mask;
      release_seen <= release_synchronized;
    end
  end

  // Fill the slot entry with the first word
  always_ff @(posedge core_clk) begin
    if (header_write) begin
      entry_client[write_slot] <= header_client;
      entry_empty[write_slot] <= header_empty;
      entry_timestamp[write_slot] <= header_timestamp;
      entry_control[write_slot] <= header_control;
      entry_idle[write_slot] <= header_idle;
      entry_term[write_slot] <= header_term;
      entry_order[write_slot] <= write_order;
    end
  end

  // Announce the slot one cycle after its entry. The port side reads the
  // payload at most one word a port cycle, slower than the core writes it,
  // so the announcement need not wait for the last word.
  always_ff @(posedge core_clk) begin
    if (path_reset) begin
      write_order <= '0;
      arrival_toggle <= '0;
    end else begin
      if (header_write) begin
        write_order <= write_order + SLOT_BITS'(1);
      end
      if (commit) begin
        arrival_toggle[commit_slot] <= ~arrival_toggle[commit_slot];
      end
    end
  end

  sync_2ff #(
    .WIDTH (SLOTS)
  ) u_arrival_sync (
    .clk      (port_clk),
    .reset    (port_reset),
    .data_in  (arrival_toggle),
    .data_out (arrival_synchronized)
  );

  // Take arrivals in write order. Toggles of two slots can become visible in
  // the same port cycle, so the order number and not the slot number keeps
  // each client's cells in request order. The order number has as many
  // values as there are slots, because no more cells can be in flight. An
  // entry is read only while its synchronized toggle shows it as arrived.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      arrival_match[slot] = (arrival_synchronized[slot] ^ arrival_seen[slot])
        && (entry_order[slot] == expected_order);
    end
  end

  always_comb begin
    arrival_slot = '0;
    arrival_client = 4'd0;
    arrival_empty = 1'b0;
    arrival_timestamp = 16'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (arrival_match[slot]) begin
        arrival_slot = arrival_slot | SLOT_BITS'(slot);
        arrival_client = arrival_client | entry_client[slot];
        arrival_empty = arrival_empty | entry_empty[slot];
        arrival_timestamp = arrival_timestamp | entry_timestamp[slot];
      end
    end
  end

  assign arrival_valid = |arrival_match;

  // Release empty answers at once, resident cells when the playout says
  assign empty_release = arrival_match & entry_empty;

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      arrival_seen <= '0;
      expected_order <= '0;
      release_toggle <= '0;
    end else begin
      arrival_seen <= arrival_seen ^ arrival_match;
      if (arrival_valid) begin
        expected_order <= expected_order + SLOT_BITS'(1);
      end
      release_toggle <= release_toggle ^ release_slots ^ empty_release;
    end
  end

  // Show the fields that the playout needs for its resident cells
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_timestamp[16*slot +: 16] = entry_timestamp[slot];
      slot_control[8*slot +: 8] = entry_control[slot];
      slot_idle[8*slot +: 8] = entry_idle[slot];
      slot_term[16*slot +: 16] = entry_term[slot];
    end
  end

endmodule
