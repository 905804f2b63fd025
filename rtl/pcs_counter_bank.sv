// Counter bank
module pcs_counter_bank
  import pcs_pkg::*;
#(
  parameter int ACC_WIDTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] stat_event,
  input  logic         access_req,
  input  logic         access_write,
  input  logic [7:0]   access_entry,
  output logic         access_ack,
  output logic [31:0]  access_rdata,
  output logic         initial_done
);

  logic                  read_enable;
  logic [7:0]            sweep;
  logic                  visit_valid;
  logic [7:0]            visit;
  logic                  first_pass;
  logic [31:0]           read_data;
  logic [31:0]           entry_q;
  logic [FAST_WIDTH-1:0] taken;
  logic                  pending;
  logic                  hit;
  logic                  add_valid;
  logic                  add_hit;
  logic                  add_first;
  logic [31:0]           sum_next;
  logic                  write_next;
  logic [FAST_WIDTH:0]   low_sum;
  logic [31-FAST_WIDTH:0] high_next;
  logic [31:0]           sum_q;
  logic                  write_valid;
  logic [7:0]            write_addr;

  // Read every cycle
  assign read_enable = 1'b1;

  // Sweep the entries in a fixed order, one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= '0;
      visit <= '0;
      visit_valid <= 1'b0;
    end else begin
      sweep <= sweep + 8'd1;
      visit <= sweep;
      visit_valid <= 1'b1;
    end
  end

  // Mark the initial sweep, whose entries are unknown and count as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass <= 1'b1;
    end else if (visit_valid && visit == 8'hFF) begin
      first_pass <= 1'b0;
    end
  end

  pcs_counter_ram u_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(sweep),
    .read_data(read_data),
    .write_enable(write_valid),
    .write_addr(write_addr),
    .write_data(sum_q)
  );

  pcs_counter_accumulators #(
    .ACC_WIDTH(ACC_WIDTH)
  ) u_accumulators (
    .clk(clk),
    .rst_n(rst_n),
    .stat_event(stat_event),
    .visit_valid(visit_valid),
    .visit(visit),
    .taken(taken)
  );

  // Hold a register access until the visit of its entry
  assign hit = pending && visit_valid && visit == access_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (access_req) begin
      pending <= 1'b1;
    end else if (hit) begin
      pending <= 1'b0;
    end
  end

  // Visit: register the entry read by the previous edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= '0;
      add_valid <= 1'b0;
      add_hit <= 1'b0;
      add_first <= 1'b0;
    end else begin
      entry_q <= first_pass ? 32'd0 : read_data;
      add_valid <= visit_valid;
      add_hit <= hit;
      add_first <= first_pass;
    end
  end

  // Add the accumulator, or clear the entry for a register write. The upper
  // bits are incremented beside the low add and picked by its carry, which
  // keeps the 32-bit add well inside the cycle.
  assign low_sum = {1'b0, entry_q[FAST_WIDTH-1:0]} + {1'b0, taken};
  assign high_next = entry_q[31:FAST_WIDTH] + 1'b1;

  always_comb begin
    if (add_hit && access_write) begin
      sum_next = '0;
    end else begin
      sum_next = {low_sum[FAST_WIDTH] ? high_next : entry_q[31:FAST_WIDTH], low_sum[FAST_WIDTH-1:0]};
    end
  end

  // Write back only a changed entry: one of the first sweep, whose memory is
  // unknown, a cleared one, or one whose accumulator held events
  assign write_next = add_valid && (add_first || (add_hit && access_write) || taken != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      write_valid <= 1'b0;
      write_addr <= '0;
      access_ack <= 1'b0;
    end else begin
      sum_q <= sum_next;
      write_valid <= write_next;
      write_addr <= visit - 8'd1;
      access_ack <= add_hit;
    end
  end

  a_skip_unchanged: assert property (@(posedge clk) disable iff (!rst_n)
    !add_valid || write_next || sum_next == entry_q);

  // Write back; a read sees the sum that is being written
  assign access_rdata = sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_done <= 1'b0;
    end else if (write_valid && write_addr == 8'hFF) begin
      initial_done <= 1'b1;
    end
  end

  // The write-back of an entry is taken three edges after its read, and the
  // next read of that entry comes 256 edges after the last, so a read never
  // meets a pending write-back of its own entry and needs no forwarding.
  a_no_read_in_visit: assert property (@(posedge clk) disable iff (!rst_n)
    !(visit_valid && visit == sweep));
  a_no_read_in_add: assert property (@(posedge clk) disable iff (!rst_n)
    !(add_valid && visit - 8'd1 == sweep));
  a_no_read_in_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && write_addr == sweep));

  a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(access_req && (pending || add_hit)));

endmodule
