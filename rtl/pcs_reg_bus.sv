// Register bus
module pcs_reg_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic [3:0]   csr_req,
  output logic         csr_write,
  output logic [11:0]  csr_addr,
  output logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_ack,
  input  logic [127:0] csr_rdata,
  output logic [1:0]   counter_req,
  output logic         counter_write,
  output logic [7:0]   counter_entry,
  input  logic [1:0]   counter_ack,
  input  logic [63:0]  counter_rdata,
  input  logic [1:0]   counter_done
);

  localparam logic [31:0] ID_VALUE = 32'h5043_5301;

  logic        counters_ready;
  logic        counter_hit;
  logic        local_hit;
  logic [3:0]  lane_hit;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic        source_ack;
  logic [31:0] source_rdata;
  logic        counter_wait;

  assign counters_ready = &counter_done;

  // Decode
  assign counter_hit = bus_addr[15:9] == 7'b0001_000;
  for (genvar n = 0; n < 4; n++) begin : g_lane_hit
    assign lane_hit[n] = bus_addr[15:12] == 4'(n + 2);
  end
  assign local_hit = !counter_hit && !(|lane_hit);

  // Address and data are held from the request until the acknowledge
  assign csr_write = bus_write;
  assign csr_addr = bus_addr[11:0];
  assign csr_wdata = bus_wdata;
  assign counter_write = bus_write;
  assign counter_entry = bus_addr[7:0];

  // Send the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_req <= '0;
      counter_req <= '0;
      local_ack <= 1'b0;
    end else begin
      csr_req <= {4{bus_req}} & lane_hit;
      counter_req[0] <= bus_req && counter_hit && !bus_addr[8];
      counter_req[1] <= bus_req && counter_hit && bus_addr[8];
      local_ack <= bus_req && local_hit;
    end
  end

  // Bank registers; unused addresses read 0
  always_comb begin
    local_rdata = '0;
    if (!bus_write && bus_addr == 16'h0000) begin
      local_rdata = ID_VALUE;
    end else if (!bus_write && bus_addr == 16'h0001) begin
      local_rdata = {31'd0, counters_ready};
    end
  end

  // Collect the answer
  always_comb begin
    source_ack = local_ack || (|csr_ack) || (|counter_ack);
    source_rdata = local_ack ? local_rdata : '0;
    for (int n = 0; n < 4; n++) begin
      source_rdata = source_rdata | (csr_ack[n] ? csr_rdata[32*n +: 32] : '0);
    end
    for (int b = 0; b < 2; b++) begin
      source_rdata = source_rdata | (counter_ack[b] ? counter_rdata[32*b +: 32] : '0);
    end
  end

  // Hold a counter answer until the initial sweep has ended. The banks serve
  // an access during that sweep, because an entry's first visit counts from
  // the accumulator alone, and only the acknowledge waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_wait <= 1'b0;
      bus_ack <= 1'b0;
      bus_rdata <= '0;
    end else begin
      counter_wait <= (counter_wait || (|counter_ack)) && !counters_ready;
      bus_ack <= (source_ack && (counters_ready || !(|counter_ack))) || (counter_wait && counters_ready);
      if (source_ack) begin
        bus_rdata <= source_rdata;
      end
    end
  end

endmodule
