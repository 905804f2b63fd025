// Lane registers
module pcs_lane_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        lane_lock,
  input  logic        status_boundary_locked,
  input  logic        status_slot_map_valid,
  input  logic [3:0]  status_offset,
  input  logic [1:0]  status_slot0,
  input  logic [3:0]  status_port_sync,
  input  logic        stopped,
  input  logic [3:0]  an_complete,
  input  logic [63:0] an_partner,
  input  logic [7:0]  port_speed,
  input  logic [35:0] buffer_fill,
  output logic        qusgmii,
  output logic [17:0] link_timer,
  output logic        run,
  output logic        soft_reset,
  output logic [3:0]  an_enable,
  output logic [7:0]  forced_speed,
  output logic [3:0]  an_restart,
  output logic [63:0] an_advert
);

  localparam logic [11:0] LANE_CONFIG = 12'h000;
  localparam logic [11:0] LINK_TIMER = 12'h001;
  localparam logic [11:0] LANE_RX_STATUS = 12'h002;
  localparam logic [11:0] LANE_CONTROL = 12'h003;
  localparam logic [3:0] PORT_CONFIG = 4'h0;
  localparam logic [3:0] PORT_STATUS = 4'h1;
  localparam logic [3:0] AN_ADVERT = 4'h2;
  localparam logic [3:0] AN_PARTNER = 4'h3;
  localparam logic [3:0] BUFFER_FILL = 4'h4;

  logic [12:8] status_raw;
  logic [12:8] status_sync;
  logic [7:0]  status_live;
  logic [7:0]  status_held;
  logic        status_send;
  logic        status_toggle;
  logic        status_toggle_sync;
  logic        status_taken;
  logic        status_taken_sync;
  logic [7:0]  status_word;
  logic        request_pending;
  logic        read_pending;
  logic [11:0] read_addr;
  logic        write_now;
  logic [3:0]  port_write;
  logic [1:0]  read_port;
  logic        read_port_valid;
  logic [31:0] read_value;
  logic [3:0]  port_sync;
  logic        config_clk;
  logic        read_clk;
  logic        read_enable;
  logic [31:0] csr_rdata_next;

  // Synchronize each port's sync and the lock, one cell a bit. The bits keep their old
  // numbers, so that the cells keep the instance names that the layout settings give.
  assign status_raw = {lane_lock, status_port_sync};

  for (genvar b = 8; b < 13; b++) begin : g_status_sync
    pcs_sync_cell u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(status_raw[b]),
      .q(status_sync[b])
    );
  end

  assign port_sync = status_sync[11:8];

  // Hold the boundary and slot map status on the lane clock until the core side has taken it.
  // A read then returns a value that the lane had, where bits synchronized one by one could
  // mix two values when the boundary moves.
  assign status_live = {status_slot0, status_offset, status_slot_map_valid, status_boundary_locked};
  assign status_send = status_live != status_held && status_taken_sync == status_toggle;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      status_held <= 8'd0;
      status_toggle <= 1'b0;
    end else if (status_send) begin
      status_held <= status_live;
      status_toggle <= !status_toggle;
    end
  end

  pcs_sync_cell u_taken_sync (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .d(status_taken),
    .q(status_taken_sync)
  );

  // Take the held word when its toggle arrives, and answer with the toggle
  pcs_sync_cell u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_toggle),
    .q(status_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_taken <= 1'b0;
      status_word <= 8'd0;
    end else begin
      status_taken <= status_toggle_sync;
      if (status_toggle_sync != status_taken) begin
        status_word <= status_held;
      end
    end
  end

  // Write in the request cycle
  assign write_now = csr_req && csr_write;

  for (genvar p = 0; p < 4; p++) begin : g_port_write
    assign port_write[p] = write_now && csr_addr[11:4] == 8'(p + 1) && csr_addr[3:0] == PORT_CONFIG;
  end

  // Gate the configuration registers' clock between writes
  pcs_clock_gate u_config_gate (
    .clk(clk),
    .enable(write_now || !rst_n),
    .test_enable(scan_en),
    .clk_gated(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      qusgmii <= 1'b0;
      link_timer <= 18'd200000;
      run <= 1'b1;
      soft_reset <= 1'b0;
    end else begin
      if (write_now && csr_addr == LANE_CONFIG) begin
        qusgmii <= csr_wdata[0];
      end
      if (write_now && csr_addr == LINK_TIMER) begin
        link_timer <= csr_wdata[17:0];
      end
      if (write_now && csr_addr == LANE_CONTROL) begin
        run <= csr_wdata[0];
        soft_reset <= csr_wdata[1];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic advert_write;

    assign advert_write = write_now && csr_addr[11:4] == 8'(p + 1) && csr_addr[3:0] == AN_ADVERT;

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        forced_speed[2*p+1:2*p] <= 2'b10;
        an_enable[p] <= 1'b1;
        an_advert[16*p+15:16*p] <= 16'h4001;
      end else begin
        if (port_write[p]) begin
          forced_speed[2*p+1:2*p] <= csr_wdata[1:0];
          an_enable[p] <= csr_wdata[2];
        end
        if (advert_write) begin
          an_advert[16*p+15:16*p] <= csr_wdata[15:0];
        end
      end
    end

    // Keep the restart pulse on the free clock, because it must clear itself
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        an_restart[p] <= 1'b0;
      end else begin
        an_restart[p] <= port_write[p] && csr_wdata[3];
      end
    end
  end

  // Read in the cycle after the request and answer in the next
  assign read_port = 2'(read_addr[5:4] - 2'd1);
  assign read_port_valid = read_addr[11:4] >= 8'd1 && read_addr[11:4] <= 8'd4;

  always_comb begin
    read_value = 32'd0;
    if (read_addr == LANE_CONFIG) begin
      read_value[0] = qusgmii;
    end else if (read_addr == LINK_TIMER) begin
      read_value[17:0] = link_timer;
    end else if (read_addr == LANE_RX_STATUS) begin
      read_value[7:0] = status_word;
      read_value[8] = stopped;
      read_value[9] = status_sync[12];
    end else if (read_addr == LANE_CONTROL) begin
      read_value[0] = run;
      read_value[1] = soft_reset;
    end else if (read_port_valid) begin
      case (read_addr[3:0])
        PORT_CONFIG: begin
          read_value[1:0] = forced_speed[2*read_port+:2];
          read_value[2] = an_enable[read_port];
        end
        PORT_STATUS: begin
          read_value[0] = port_sync[read_port];
          read_value[1] = an_complete[read_port];
          read_value[2] = an_partner[16*read_port+15];
          read_value[4:3] = port_speed[2*read_port+:2];
        end
        AN_ADVERT: read_value[15:0] = an_advert[16*read_port+:16];
        AN_PARTNER: read_value[15:0] = an_partner[16*read_port+:16];
        BUFFER_FILL: read_value[8:0] = buffer_fill[9*read_port+:9];
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      read_pending <= 1'b0;
      read_addr <= 12'd0;
      csr_ack <= 1'b0;
    end else begin
      request_pending <= csr_req;
      read_pending <= csr_req && !csr_write;
      read_addr <= csr_addr;
      csr_ack <= request_pending;
    end
  end

  // Gate the read data's clock outside the read and the cycle that clears it
  assign csr_rdata_next = read_pending ? read_value : 32'd0;
  assign read_enable = read_pending || csr_ack || !rst_n;

  pcs_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .clk_gated(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_rdata <= 32'd0;
    end else begin
      csr_rdata <= csr_rdata_next;
    end
  end

  a_read_gate: assert property (@(posedge clk) disable iff (!rst_n)
    read_enable || csr_rdata_next == csr_rdata);

endmodule
