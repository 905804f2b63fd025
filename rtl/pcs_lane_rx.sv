// Lane receive path
module pcs_lane_rx (
  input  logic        lane_clk,
  input  logic        datapath_rst_n,
  input  logic        pointer_rst_n,
  input  logic        align_rst_n,
  input  logic [39:0] rx_word,
  input  logic        qusgmii,
  input  logic [7:0]  port_speed,
  input  logic [3:0]  port_negotiating,
  input  logic [35:0] rd_ptr_gray,
  output logic [3:0]  ram_write_enable,
  output logic [31:0] ram_write_addr,
  output logic [63:0] ram_write_data,
  output logic [35:0] wr_ptr_gray,
  output logic [3:0]  sof_toggle,
  output logic [1:0]  heartbeat_gray,
  output logic        status_boundary_locked,
  output logic        status_slot_map_valid,
  output logic [3:0]  status_offset,
  output logic [1:0]  status_slot0,
  output logic [3:0]  status_port_sync
);

  // Pipeline, counted in lane clock edges from the one that captures a word:
  //   0 capture
  //   1 barrel shift with the next word from the pins, comma search
  //   2 code tables
  //   3 running disparity, errors, synchronization
  //   4 slot map
  //   5 copy, stamp and idle removal, write registers
  //   6 the buffer takes the write
  // A code group thus reaches the buffer 6 lane cycles after its capture.

  logic [39:0] aligned;
  logic        moved;
  logic [7:0]  credit;
  logic [3:0]  credit_comma;
  logic [3:0]  credit_even;
  logic [1:0]  realign;
  logic        restart;
  logic        settle;
  logic        slot_sync;
  logic        slot_sync_all;
  logic        slot_misaligned;
  logic [3:0]  slot_erring;
  logic [3:0]  slot_parity_watch;
  logic [3:0]  slot_parity_changed;
  logic [3:0]  slot_parity_held;
  logic        parity_pending;
  logic [3:0]  comma_k28_5;
  logic        reseed;

  logic [51:0] slot_groups;
  logic [47:0] port_groups;
  logic [47:0] port_groups_next;

  logic        datapath_active;
  logic        qusgmii_sync;

  // Align
  pcs_rx_align u_align (
    .clk(lane_clk),
    .datapath_rst_n(datapath_rst_n),
    .align_rst_n(align_rst_n),
    .rx_word(rx_word),
    .slot_sync(slot_sync),
    .slot_sync_all(slot_sync_all),
    .slot_misaligned(slot_misaligned),
    .aligned(aligned),
    .locked(status_boundary_locked),
    .moved(moved),
    .credit(credit),
    .credit_comma(credit_comma),
    .credit_even(credit_even),
    .offset(status_offset)
  );

  // Track the two groups still in flight from the old boundary after a move. The
  // credits land with the second of them, which carries the word after the move.
  always_ff @(posedge lane_clk or negedge align_rst_n) begin
    if (!align_rst_n) begin
      realign <= 2'b00;
    end else begin
      realign <= {realign[0], moved};
    end
  end

  assign restart = ~status_boundary_locked | moved | realign[0];
  assign settle = moved | realign[0] | realign[1];

  // Decode and synchronize each slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic comma;
    logic invalid;
    logic set_data;

    pcs_rx_decode u_decode (
      .clk(lane_clk),
      .rst_n(datapath_rst_n),
      .restart(restart),
      .reseed(reseed),
      .group(aligned[10 * s +: 10]),
      .symbol(slot_groups[13 * s +: 8]),
      .control(slot_groups[13 * s + 8]),
      .code_error(slot_groups[13 * s + 9]),
      .disparity_error(slot_groups[13 * s + 10]),
      .marker(slot_groups[13 * s + 11]),
      .comma_k28_5(comma_k28_5[s]),
      .comma(comma),
      .invalid(invalid),
      .set_data(set_data)
    );

    pcs_rx_sync u_sync (
      .clk(lane_clk),
      .rst_n(datapath_rst_n),
      .restart(restart),
      .reseed(reseed),
      .credit(credit[2 * s +: 2]),
      .credit_comma(credit_comma[s]),
      .credit_even(credit_even[s]),
      .comma(comma),
      .invalid(invalid),
      .set_data(set_data),
      .parity_pending(parity_pending),
      .in_sync(slot_groups[13 * s + 12]),
      .erring(slot_erring[s]),
      .parity_watch(slot_parity_watch[s]),
      .parity_changed(slot_parity_changed[s]),
      .parity_held(slot_parity_held[s])
    );
  end

  // Gather the sync state of the four slots
  assign slot_sync = slot_groups[12] | slot_groups[25] | slot_groups[38] | slot_groups[51];
  assign slot_sync_all = slot_groups[12] & slot_groups[25] & slot_groups[38] & slot_groups[51];

  // Flag a code or disparity error in a slot out of sync, which a slip to a wrong
  // boundary gives
  always_comb begin
    slot_misaligned = 1'b0;
    for (int s = 0; s < 4; s++) begin
      slot_misaligned = slot_misaligned | ((slot_groups[13 * s + 9] | slot_groups[13 * s + 10]) & ~slot_groups[13 * s + 12]);
    end
  end

  // Map slots to ports
  pcs_rx_slot_map u_slot_map (
    .clk(lane_clk),
    .align_rst_n(align_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .clear(moved),
    .settle(settle),
    .slot_groups(slot_groups),
    .slot_erring(slot_erring),
    .slot_parity_watch(slot_parity_watch),
    .slot_parity_changed(slot_parity_changed),
    .slot_parity_held(slot_parity_held),
    .comma_k28_5(comma_k28_5),
    .port_groups(port_groups),
    .port_groups_next(port_groups_next),
    .map_valid(status_slot_map_valid),
    .slot0(status_slot0),
    .reseed(reseed),
    .parity_pending(parity_pending)
  );

  // Watch the datapath reset from the pointer side
  pcs_sync_cell u_datapath_sync (
    .clk(lane_clk),
    .rst_n(pointer_rst_n),
    .d(datapath_rst_n),
    .q(datapath_active)
  );

  pcs_sync_cell u_qusgmii_sync (
    .clk(lane_clk),
    .rst_n(pointer_rst_n),
    .d(qusgmii),
    .q(qusgmii_sync)
  );

  // Write each port's buffer
  for (genvar p = 0; p < 4; p++) begin : g_port
    pcs_rx_port u_port (
      .clk(lane_clk),
      .datapath_rst_n(datapath_rst_n),
      .pointer_rst_n(pointer_rst_n),
      .datapath_active(datapath_active),
      .qusgmii(qusgmii_sync),
      .speed(port_speed[2 * p +: 2]),
      .negotiating(port_negotiating[p]),
      .rd_ptr_gray(rd_ptr_gray[9 * p +: 9]),
      .group(port_groups[12 * p +: 12]),
      .group_next(port_groups_next[12 * p +: 12]),
      .write_enable(ram_write_enable[p]),
      .write_addr(ram_write_addr[8 * p +: 8]),
      .write_data(ram_write_data[16 * p +: 16]),
      .wr_ptr_gray(wr_ptr_gray[9 * p +: 9]),
      .sof_toggle(sof_toggle[p])
    );

    assign status_port_sync[p] = ~port_groups[12 * p + 11];
  end

  pcs_heartbeat u_heartbeat (
    .clk(lane_clk),
    .rst_n(pointer_rst_n),
    .datapath_active(datapath_active),
    .heartbeat_gray(heartbeat_gray)
  );

endmodule
