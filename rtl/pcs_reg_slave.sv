// Register port, reg_clk half
module pcs_reg_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CHECK,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       ack_sync;
  logic       busy_sync;

  pcs_sync_cell u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ack),
    .q(ack_sync)
  );

  // Read busy as set out of reset, so that a request cut by this reset is
  // finished by the core half before a new one is taken
  pcs_sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_busy),
    .q(busy_sync)
  );

  // A core reset clears the read data at any time. The data is taken once
  // the acknowledge is seen, and the acknowledge is passed on only if it is
  // still high in a sample taken after that, else the request waits for the
  // answer that follows the core reset. The request level falls with
  // reg_ack, so a core reset after the answer can't serve it twice, and busy
  // keeps the next request out until the core half has dropped its
  // acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      req_level <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !busy_sync) begin
            req_level <= 1'b1;
            req_write <= reg_write;
            req_addr <= reg_addr;
            req_wdata <= reg_wdata;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            reg_rdata <= core_rdata;
            settle <= 2'd2;
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!ack_sync) begin
            state <= WAIT;
          end else if (settle == 2'd0) begin
            reg_ack <= 1'b1;
            req_level <= 1'b0;
            state <= DONE;
          end else begin
            settle <= settle - 2'd1;
          end
        end
        DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
