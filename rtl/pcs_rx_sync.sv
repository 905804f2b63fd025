// Slot synchronization state machine
module pcs_rx_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic [1:0] credit,
  input  logic comma,
  input  logic invalid,
  input  logic data,
  output logic in_sync
);

  // States of Clause 36 figure 36-9; bit 3 marks sync acquired
  localparam logic [3:0] LOSS_OF_SYNC = 4'b0000;
  localparam logic [3:0] COMMA_DETECT_1 = 4'b0001;
  localparam logic [3:0] ACQUIRE_SYNC_1 = 4'b0010;
  localparam logic [3:0] COMMA_DETECT_2 = 4'b0011;
  localparam logic [3:0] ACQUIRE_SYNC_2 = 4'b0100;
  localparam logic [3:0] COMMA_DETECT_3 = 4'b0101;
  localparam logic [3:0] SYNC_ACQUIRED_1 = 4'b1000;
  localparam logic [3:0] SYNC_ACQUIRED_2 = 4'b1001;
  localparam logic [3:0] SYNC_ACQUIRED_2A = 4'b1010;
  localparam logic [3:0] SYNC_ACQUIRED_3 = 4'b1011;
  localparam logic [3:0] SYNC_ACQUIRED_3A = 4'b1100;
  localparam logic [3:0] SYNC_ACQUIRED_4 = 4'b1101;
  localparam logic [3:0] SYNC_ACQUIRED_4A = 4'b1110;

  logic [3:0] state;
  logic [3:0] state_next;
  logic       rx_even;
  logic       rx_even_next;
  logic [1:0] good_count;
  logic [1:0] good_count_next;
  logic       bad;
  logic       good_run;

  // Classify the group; rx_even tells the parity of the previous group
  assign bad = invalid | (comma & rx_even);
  assign good_run = (good_count == 2'd3);

  // Step the state machine once a group
  always_comb begin
    case (state)
      LOSS_OF_SYNC: state_next = comma ? COMMA_DETECT_1 : LOSS_OF_SYNC;
      COMMA_DETECT_1: state_next = data ? ACQUIRE_SYNC_1 : LOSS_OF_SYNC;
      ACQUIRE_SYNC_1: state_next = bad ? LOSS_OF_SYNC : (comma ? COMMA_DETECT_2 : ACQUIRE_SYNC_1);
      COMMA_DETECT_2: state_next = data ? ACQUIRE_SYNC_2 : LOSS_OF_SYNC;
      ACQUIRE_SYNC_2: state_next = bad ? LOSS_OF_SYNC : (comma ? COMMA_DETECT_3 : ACQUIRE_SYNC_2);
      COMMA_DETECT_3: state_next = data ? SYNC_ACQUIRED_1 : LOSS_OF_SYNC;
      SYNC_ACQUIRED_1: state_next = bad ? SYNC_ACQUIRED_2 : SYNC_ACQUIRED_1;
      SYNC_ACQUIRED_2: state_next = bad ? SYNC_ACQUIRED_3 : SYNC_ACQUIRED_2A;
      SYNC_ACQUIRED_2A: state_next = bad ? SYNC_ACQUIRED_3 : (good_run ? SYNC_ACQUIRED_1 : SYNC_ACQUIRED_2A);
      SYNC_ACQUIRED_3: state_next = bad ? SYNC_ACQUIRED_4 : SYNC_ACQUIRED_3A;
      SYNC_ACQUIRED_3A: state_next = bad ? SYNC_ACQUIRED_4 : (good_run ? SYNC_ACQUIRED_2 : SYNC_ACQUIRED_3A);
      SYNC_ACQUIRED_4: state_next = bad ? LOSS_OF_SYNC : SYNC_ACQUIRED_4A;
      SYNC_ACQUIRED_4A: state_next = bad ? LOSS_OF_SYNC : (good_run ? SYNC_ACQUIRED_3 : SYNC_ACQUIRED_4A);
      default: state_next = LOSS_OF_SYNC;
    endcase

    // Start with the commas that the aligner already counted at this slot
    if (restart) begin
      case (credit)
        2'd2: state_next = ACQUIRE_SYNC_2;
        2'd1: state_next = ACQUIRE_SYNC_1;
        default: state_next = LOSS_OF_SYNC;
      endcase
    end
  end

  // Apply the entry actions of the next state
  always_comb begin
    case (state_next)
      COMMA_DETECT_1: rx_even_next = 1'b1;
      COMMA_DETECT_2: rx_even_next = 1'b1;
      COMMA_DETECT_3: rx_even_next = 1'b1;
      default: rx_even_next = ~rx_even;
    endcase
    if (restart & |credit) begin
      rx_even_next = 1'b0;
    end
    case (state_next)
      SYNC_ACQUIRED_2: good_count_next = 2'd0;
      SYNC_ACQUIRED_3: good_count_next = 2'd0;
      SYNC_ACQUIRED_4: good_count_next = 2'd0;
      SYNC_ACQUIRED_2A: good_count_next = good_count + 2'd1;
      SYNC_ACQUIRED_3A: good_count_next = good_count + 2'd1;
      SYNC_ACQUIRED_4A: good_count_next = good_count + 2'd1;
      default: good_count_next = good_count;
    endcase
  end

  // Report the status under which each group arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LOSS_OF_SYNC;
      rx_even <= 1'b0;
      good_count <= 2'd0;
      in_sync <= 1'b0;
    end else begin
      state <= state_next;
      rx_even <= rx_even_next;
      good_count <= good_count_next;
      in_sync <= state[3];
    end
  end

endmodule
