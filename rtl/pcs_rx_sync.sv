// Slot synchronization state machine
module pcs_rx_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic reseed,
  input  logic [1:0] credit,
  input  logic credit_comma,
  input  logic credit_even,
  input  logic comma,
  input  logic invalid,
  input  logic set_data,
  input  logic parity_pending,
  output logic in_sync,
  output logic erring,
  output logic parity_watch,
  output logic parity_changed,
  output logic parity_held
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
  logic       parity_unknown;
  logic       parity_open;
  logic       wrong_parity;
  logic       parity_watch_next;

  // Take the parity from the first comma in sync after a new slot map. The slot may
  // now carry another port, whose commas fall at the other parity, and losing sync
  // on them would count as erring and clear the new map. The pulse also applies to
  // the group that arrives with it.
  assign parity_open = state[3] & (parity_unknown | reseed);

  // Classify the group; rx_even tells the parity of the previous group
  assign wrong_parity = comma & rx_even & ~parity_open;
  assign bad = invalid | wrong_parity;
  assign good_run = (good_count == 2'd3);

  // Step the state machine once a group. Unlike figure 36-9, a comma counts toward
  // acquisition only when the data group of an idle or a configuration set follows it.
  always_comb begin
    case (state)
      LOSS_OF_SYNC: state_next = comma ? COMMA_DETECT_1 : LOSS_OF_SYNC;
      COMMA_DETECT_1: state_next = set_data ? ACQUIRE_SYNC_1 : LOSS_OF_SYNC;
      ACQUIRE_SYNC_1: state_next = bad ? LOSS_OF_SYNC : (comma ? COMMA_DETECT_2 : ACQUIRE_SYNC_1);
      COMMA_DETECT_2: state_next = set_data ? ACQUIRE_SYNC_2 : LOSS_OF_SYNC;
      ACQUIRE_SYNC_2: state_next = bad ? LOSS_OF_SYNC : (comma ? COMMA_DETECT_3 : ACQUIRE_SYNC_2);
      COMMA_DETECT_3: state_next = set_data ? SYNC_ACQUIRED_1 : LOSS_OF_SYNC;
      SYNC_ACQUIRED_1: state_next = bad ? SYNC_ACQUIRED_2 : SYNC_ACQUIRED_1;
      SYNC_ACQUIRED_2: state_next = bad ? SYNC_ACQUIRED_3 : SYNC_ACQUIRED_2A;
      SYNC_ACQUIRED_2A: state_next = bad ? SYNC_ACQUIRED_3 : (good_run ? SYNC_ACQUIRED_1 : SYNC_ACQUIRED_2A);
      SYNC_ACQUIRED_3: state_next = bad ? SYNC_ACQUIRED_4 : SYNC_ACQUIRED_3A;
      SYNC_ACQUIRED_3A: state_next = bad ? SYNC_ACQUIRED_4 : (good_run ? SYNC_ACQUIRED_2 : SYNC_ACQUIRED_3A);
      SYNC_ACQUIRED_4: state_next = bad ? LOSS_OF_SYNC : SYNC_ACQUIRED_4A;
      SYNC_ACQUIRED_4A: state_next = bad ? LOSS_OF_SYNC : (good_run ? SYNC_ACQUIRED_3 : SYNC_ACQUIRED_4A);
      default: state_next = LOSS_OF_SYNC;
    endcase

    // Acquire again from a comma at the wrong parity. A slip by whole code groups can
    // hand the slot another port's groups, whose idles have the other parity, and the
    // commas of one short idle gap then suffice.
    if (state[3] & wrong_parity) begin
      state_next = COMMA_DETECT_1;
    end

    // Start with the commas that the aligner already counted at this slot. When the
    // last of them is the current group, start in the comma state that it enters.
    if (restart) begin
      case (credit)
        2'd2: state_next = credit_comma ? COMMA_DETECT_2 : ACQUIRE_SYNC_2;
        2'd1: state_next = credit_comma ? COMMA_DETECT_1 : ACQUIRE_SYNC_1;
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
    if (parity_open & comma) begin
      rx_even_next = 1'b1;
    end
    if (restart & |credit) begin
      rx_even_next = credit_even;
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

  // Watch the parity. In sync, the watch is set by a comma at the known parity, but not
  // while the slot map holds a parity change that no other slot has answered yet, and a
  // comma that takes the parity after a new slot map leaves it clear. The watch is kept
  // through the acquisition that a comma at the wrong parity starts, up to the data group
  // after its second comma. A single bit error can make one comma at the wrong parity,
  // but the port's own commas then fall at the other parity of that acquisition and end it.
  always_comb begin
    case (state_next)
      COMMA_DETECT_1, ACQUIRE_SYNC_1, COMMA_DETECT_2: parity_watch_next = parity_watch;
      ACQUIRE_SYNC_2: parity_watch_next = parity_watch & (state == COMMA_DETECT_2);
      default: parity_watch_next = state[3] & state_next[3]
                                   & (comma ? ~parity_open & (parity_watch | ~parity_pending) : parity_watch);
    endcase
    if (restart | reseed) begin
      parity_watch_next = 1'b0;
    end
  end

  // Flag the port's idles at the other parity after the second comma of that acquisition,
  // and a comma at the watched parity
  assign parity_changed = parity_watch & (state == ACQUIRE_SYNC_2);
  assign parity_held = parity_watch & state[3] & comma & ~rx_even & ~parity_open;

  // Mark the groups after a bad one, until four good groups in a row, and the group on
  // which the slot leaves sync. A slot whose new port sends its comma at the other parity
  // leaves sync at once, and would otherwise never count.
  assign erring = (state[3] & (state[2:0] != 3'b000)) | (in_sync & ~state[3]);

  // Report the status under which each group arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LOSS_OF_SYNC;
      rx_even <= 1'b0;
      good_count <= 2'd0;
      in_sync <= 1'b0;
      parity_unknown <= 1'b0;
      parity_watch <= 1'b0;
    end else begin
      state <= state_next;
      parity_watch <= parity_watch_next;
      rx_even <= rx_even_next;
      good_count <= good_count_next;
      in_sync <= state[3];

      // Hold the parity open from the pulse to the next comma
      if (comma) begin
        parity_unknown <= 1'b0;
      end else if (reseed) begin
        parity_unknown <= 1'b1;
      end
    end
  end

endmodule
