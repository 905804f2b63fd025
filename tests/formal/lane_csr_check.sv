// Lane registers from their reset, for property checks only
module lane_csr_check (
  input logic        clk,
  input logic        rst_n,
  input logic        csr_req,
  input logic        csr_write,
  input logic [11:0] csr_addr,
  input logic [31:0] csr_wdata,
  input logic        lane_lock,
  input logic        status_boundary_locked,
  input logic        status_slot_map_valid,
  input logic [3:0]  status_offset,
  input logic [1:0]  status_slot0,
  input logic [3:0]  status_port_sync,
  input logic        stopped,
  input logic [3:0]  an_complete,
  input logic [63:0] an_partner,
  input logic [7:0]  port_speed,
  input logic [35:0] buffer_fill
);

  logic started = 1'b0;

  // Start in reset. The read data's gate holds a register that is zero outside a
  // read, which is true of every state that the reset leads to, not of every state.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  pcs_lane_csr u_csr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(),
    .csr_rdata(),
    .lane_lock(lane_lock),
    .status_boundary_locked(status_boundary_locked),
    .status_slot_map_valid(status_slot_map_valid),
    .status_offset(status_offset),
    .status_slot0(status_slot0),
    .status_port_sync(status_port_sync),
    .stopped(stopped),
    .an_complete(an_complete),
    .an_partner(an_partner),
    .port_speed(port_speed),
    .buffer_fill(buffer_fill),
    .qusgmii(),
    .link_timer(),
    .run(),
    .soft_reset(),
    .an_enable(),
    .forced_speed(),
    .an_restart(),
    .an_advert()
  );

endmodule
