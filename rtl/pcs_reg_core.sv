// Register port, core_clk half
module pcs_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_level,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        core_ack,
  output logic        core_busy,
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    ACCESS,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       req_sync;

  pcs_sync_cell u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_level),
    .q(req_sync)
  );

  // A register reset clears the request at any time. The request is taken
  // once it is seen, and issued only if it is still high in a sample taken
  // after that, so that a half-cleared address or data never reaches the bus.
  // Busy holds from taking a request until its acknowledge has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      bus_req <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_req <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync) begin
            core_busy <= 1'b1;
            bus_write <= req_write;
            bus_addr <= req_addr;
            bus_wdata <= req_wdata;
            settle <= 2'd2;
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!req_sync) begin
            core_busy <= 1'b0;
            state <= IDLE;
          end else if (settle == 2'd0) begin
            bus_req <= 1'b1;
            state <= ACCESS;
          end else begin
            settle <= settle - 2'd1;
          end
        end
        ACCESS: begin
          if (bus_ack) begin
            core_ack <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!req_sync) begin
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
