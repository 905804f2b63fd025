// QSGMII receive stamp queue whose gate misses the take (deliberate fault)
module pcs_rx_stamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sof_toggle,
  input  logic [31:0] tod,
  input  logic        flush,
  input  logic        pop,
  output logic [31:0] head
);

  logic        toggle_sync;
  logic        toggle_last;
  logic        push;
  logic [31:0] slot [4];
  logic [2:0]  count;
  logic        full;
  logic        empty;
  logic        take;
  logic        store;
  logic        slot_enable;
  logic        slot_clk;
  logic [31:0] slot_next [4];

  pcs_sync_cell u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sof_toggle),
    .q(toggle_sync)
  );

  assign push = toggle_sync != toggle_last;
  assign full = count == 3'd4;
  assign empty = count == 3'd0;
  assign take = pop && !empty;

  // Drop the newest stamp when full. Four stamps cover every frame the buffer can hold
  // at the write side's high mark, so this only happens past the specified fill.
  assign store = push && (!full || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
    end
  end

  // Count stored stamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (flush) begin
      count <= 3'd0;
    end else if (store && !take) begin
      count <= count + 3'd1;
    end else if (take && !store) begin
      count <= count - 3'd1;
    end
  end

  // Shift toward slot 0 on a pop and write the new stamp behind the last one
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_next[i] = slot[i];
      if (store && (take ? count == 3'(i + 1) : count == 3'(i))) begin
        slot_next[i] = tod;
      end else if (take && i < 3) begin
        slot_next[i] = slot[(i + 1) % 4];
      end
    end
  end

  // Gate the slots' clock while no stamp is stored or taken
  assign slot_enable = store || !rst_n;

  pcs_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_enable),
    .test_enable(scan_en),
    .clk_gated(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        slot[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        slot[i] <= slot_next[i];
      end
    end
  end

  a_slot_gate: assert property (@(posedge clk) disable iff (!rst_n)
    slot_enable || (slot_next[0] == slot[0] && slot_next[1] == slot[1] && slot_next[2] == slot[2]
                    && slot_next[3] == slot[3]));

  assign head = slot[0];

endmodule
