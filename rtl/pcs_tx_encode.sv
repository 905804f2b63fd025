// Transmit 8b/10b encoder
module pcs_tx_encode
  import pcs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       symbol_data,
  input  logic       symbol_control,
  input  logic [7:0] symbol_byte,
  output logic [9:0] code_group
);

  logic       rd_positive;
  logic [7:0] group_byte;
  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] six_minus;
  logic       six_complement;
  logic       six_unbalanced;
  logic [5:0] six_code;
  logic       rd_middle;
  logic       alternate;
  logic [3:0] four_table;
  logic       four_table_complement;
  logic [3:0] four_minus;
  logic       four_complement;
  logic       four_unbalanced;
  logic [3:0] four_code;
  logic       rd_next;
  logic [9:0] group_next;

  // Finish an idle with D5.6 when the comma left the disparity negative, else D16.2.
  // Either way the idle ends at negative disparity.
  always_comb begin
    if (symbol_data || symbol_control) begin
      group_byte = symbol_byte;
    end else if (rd_positive) begin
      group_byte = D16_2;
    end else begin
      group_byte = D5_6;
    end
  end

  assign x = group_byte[4:0];
  assign y = group_byte[7:5];

  // Look up the 5b/6b code for negative disparity (abcdei from the left)
  always_comb begin
    six_complement = 1'b1;
    six_unbalanced = 1'b1;
    case (x)
      5'd0: six_minus = 6'b100111;
      5'd1: six_minus = 6'b011101;
      5'd2: six_minus = 6'b101101;
      5'd4: six_minus = 6'b110101;
      5'd8: six_minus = 6'b111001;
      5'd15: six_minus = 6'b010111;
      5'd16: six_minus = 6'b011011;
      5'd23: six_minus = 6'b111010;
      5'd24: six_minus = 6'b110011;
      5'd27: six_minus = 6'b110110;
      5'd29: six_minus = 6'b101110;
      5'd30: six_minus = 6'b011110;
      5'd31: six_minus = 6'b101011;
      5'd7: begin
        six_minus = 6'b111000;
        six_unbalanced = 1'b0;
      end
      5'd3: begin
        six_minus = 6'b110001;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd5: begin
        six_minus = 6'b101001;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd6: begin
        six_minus = 6'b011001;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd9: begin
        six_minus = 6'b100101;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd10: begin
        six_minus = 6'b010101;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd11: begin
        six_minus = 6'b110100;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd12: begin
        six_minus = 6'b001101;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd13: begin
        six_minus = 6'b101100;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd14: begin
        six_minus = 6'b011100;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd17: begin
        six_minus = 6'b100011;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd18: begin
        six_minus = 6'b010011;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd19: begin
        six_minus = 6'b110010;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd20: begin
        six_minus = 6'b001011;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd21: begin
        six_minus = 6'b101010;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd22: begin
        six_minus = 6'b011010;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd25: begin
        six_minus = 6'b100110;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      5'd26: begin
        six_minus = 6'b010110;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
      default: begin
        six_minus = 6'b001110;
        six_complement = 1'b0;
        six_unbalanced = 1'b0;
      end
    endcase

    // Override the sub-block for K28
    if (symbol_control && x == 5'd28) begin
      six_minus = 6'b001111;
      six_complement = 1'b1;
      six_unbalanced = 1'b1;
    end
  end

  assign six_code = (rd_positive && six_complement) ? ~six_minus : six_minus;
  assign rd_middle = rd_positive ^ six_unbalanced;

  // Use A7 where P7 would extend a run to five, and for every K.x.7
  always_comb begin
    if (symbol_control) begin
      alternate = 1'b1;
    end else if (rd_middle) begin
      alternate = (x == 5'd11) || (x == 5'd13) || (x == 5'd14);
    end else begin
      alternate = (x == 5'd17) || (x == 5'd18) || (x == 5'd20);
    end
  end

  // Look up the 3b/4b code for negative disparity (fghj from the left)
  always_comb begin
    four_table_complement = 1'b1;
    four_unbalanced = 1'b1;
    case (y)
      3'd0: four_table = 4'b1011;
      3'd4: four_table = 4'b1101;
      3'd3: begin
        four_table = 4'b1100;
        four_unbalanced = 1'b0;
      end
      3'd1: begin
        four_table = 4'b1001;
        four_table_complement = 1'b0;
        four_unbalanced = 1'b0;
      end
      3'd2: begin
        four_table = 4'b0101;
        four_table_complement = 1'b0;
        four_unbalanced = 1'b0;
      end
      3'd5: begin
        four_table = 4'b1010;
        four_table_complement = 1'b0;
        four_unbalanced = 1'b0;
      end
      3'd6: begin
        four_table = 4'b0110;
        four_table_complement = 1'b0;
        four_unbalanced = 1'b0;
      end
      default: begin
        if (alternate) begin
          four_table = 4'b0111;
        end else begin
          four_table = 4'b1110;
        end
      end
    endcase
  end

  // Alternate the balanced codes of control groups as well. K28.5 ends in 0101 at positive
  // disparity where D28.5 ends in 1010.
  always_comb begin
    if (symbol_control && !four_table_complement) begin
      four_minus = ~four_table;
    end else begin
      four_minus = four_table;
    end
  end

  assign four_complement = four_table_complement || symbol_control;
  assign four_code = (rd_middle && four_complement) ? ~four_minus : four_minus;
  assign rd_next = rd_middle ^ four_unbalanced;

  // Send bit a first
  assign group_next = {four_code[0], four_code[1], four_code[2], four_code[3],
                       six_code[0], six_code[1], six_code[2], six_code[3], six_code[4], six_code[5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_positive <= 1'b0;
      code_group <= '0;
    end else begin
      rd_positive <= rd_next;
      code_group <= group_next;
    end
  end

endmodule
