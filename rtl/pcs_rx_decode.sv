// Slot 8b/10b decoder
module pcs_rx_decode (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       reseed,
  input  logic [9:0] group,
  output logic [7:0] symbol,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       marker,
  output logic       comma_k28_5,
  output logic       comma,
  output logic       invalid,
  output logic       set_data
);

  import pcs_pkg::*;

  logic [5:0] six;
  logic [3:0] four;

  logic [4:0] six_value;
  logic       six_minus;
  logic       six_plus;
  logic       six_unbalanced;
  logic       six_k28;

  logic [2:0] four_value;
  logic       four_minus;
  logic       four_plus;
  logic [2:0] k28_value_minus;
  logic [2:0] k28_value_plus;
  logic       k28_four_minus;
  logic       k28_four_plus;

  logic       alternate_minus;
  logic       alternate_plus;
  logic       special_seven;
  logic       four_ok_minus;
  logic       four_ok_plus;

  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_forces;
  logic       six_sets;
  logic       four_forces;
  logic       four_sets;

  logic [7:0] table_byte;
  logic       table_control;
  logic       table_valid_minus;
  logic       table_valid_plus;
  logic       table_comma;
  logic       table_marker;
  logic       table_k28_5;
  logic       table_forces;
  logic       table_sets;

  logic       disparity_positive;
  logic       disparity_known;
  logic       disparity_checked;
  logic       one_column;
  logic       valid_column;
  logic       valid_now;

  // Split into abcdei and fghj, first bit on the left
  assign six = {group[0], group[1], group[2], group[3], group[4], group[5]};
  assign four = {group[6], group[7], group[8], group[9]};

  // Look up 5b/6b
  always_comb begin
    six_value = 5'd0;
    six_minus = 1'b0;
    six_plus = 1'b0;
    six_unbalanced = 1'b1;
    six_k28 = 1'b0;
    case (six)
      6'b100111: begin six_value = 5'd0;  six_minus = 1'b1; end
      6'b011000: begin six_value = 5'd0;  six_plus = 1'b1; end
      6'b011101: begin six_value = 5'd1;  six_minus = 1'b1; end
      6'b100010: begin six_value = 5'd1;  six_plus = 1'b1; end
      6'b101101: begin six_value = 5'd2;  six_minus = 1'b1; end
      6'b010010: begin six_value = 5'd2;  six_plus = 1'b1; end
      6'b110001: begin six_value = 5'd3;  six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b110101: begin six_value = 5'd4;  six_minus = 1'b1; end
      6'b001010: begin six_value = 5'd4;  six_plus = 1'b1; end
      6'b101001: begin six_value = 5'd5;  six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b011001: begin six_value = 5'd6;  six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b111000: begin six_value = 5'd7;  six_minus = 1'b1; six_unbalanced = 1'b0; end
      6'b000111: begin six_value = 5'd7;  six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b111001: begin six_value = 5'd8;  six_minus = 1'b1; end
      6'b000110: begin six_value = 5'd8;  six_plus = 1'b1; end
      6'b100101: begin six_value = 5'd9;  six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b010101: begin six_value = 5'd10; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b110100: begin six_value = 5'd11; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b001101: begin six_value = 5'd12; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b101100: begin six_value = 5'd13; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b011100: begin six_value = 5'd14; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b010111: begin six_value = 5'd15; six_minus = 1'b1; end
      6'b101000: begin six_value = 5'd15; six_plus = 1'b1; end
      6'b011011: begin six_value = 5'd16; six_minus = 1'b1; end
      6'b100100: begin six_value = 5'd16; six_plus = 1'b1; end
      6'b100011: begin six_value = 5'd17; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b010011: begin six_value = 5'd18; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b110010: begin six_value = 5'd19; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b001011: begin six_value = 5'd20; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b101010: begin six_value = 5'd21; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b011010: begin six_value = 5'd22; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b111010: begin six_value = 5'd23; six_minus = 1'b1; end
      6'b000101: begin six_value = 5'd23; six_plus = 1'b1; end
      6'b110011: begin six_value = 5'd24; six_minus = 1'b1; end
      6'b001100: begin six_value = 5'd24; six_plus = 1'b1; end
      6'b100110: begin six_value = 5'd25; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b010110: begin six_value = 5'd26; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b110110: begin six_value = 5'd27; six_minus = 1'b1; end
      6'b001001: begin six_value = 5'd27; six_plus = 1'b1; end
      6'b001110: begin six_value = 5'd28; six_minus = 1'b1; six_plus = 1'b1; six_unbalanced = 1'b0; end
      6'b101110: begin six_value = 5'd29; six_minus = 1'b1; end
      6'b010001: begin six_value = 5'd29; six_plus = 1'b1; end
      6'b011110: begin six_value = 5'd30; six_minus = 1'b1; end
      6'b100001: begin six_value = 5'd30; six_plus = 1'b1; end
      6'b101011: begin six_value = 5'd31; six_minus = 1'b1; end
      6'b010100: begin six_value = 5'd31; six_plus = 1'b1; end
      6'b001111: begin six_value = 5'd28; six_minus = 1'b1; six_k28 = 1'b1; end
      6'b110000: begin six_value = 5'd28; six_plus = 1'b1; six_k28 = 1'b1; end
      default: six_unbalanced = 1'b1;
    endcase
  end

  // Look up 3b/4b for data, by the disparity at the start of the sub-block
  always_comb begin
    four_value = 3'd0;
    four_minus = 1'b0;
    four_plus = 1'b0;
    case (four)
      4'b1011: begin four_value = 3'd0; four_minus = 1'b1; end
      4'b0100: begin four_value = 3'd0; four_plus = 1'b1; end
      4'b1001: begin four_value = 3'd1; four_minus = 1'b1; four_plus = 1'b1; end
      4'b0101: begin four_value = 3'd2; four_minus = 1'b1; four_plus = 1'b1; end
      4'b1100: begin four_value = 3'd3; four_minus = 1'b1; end
      4'b0011: begin four_value = 3'd3; four_plus = 1'b1; end
      4'b1101: begin four_value = 3'd4; four_minus = 1'b1; end
      4'b0010: begin four_value = 3'd4; four_plus = 1'b1; end
      4'b1010: begin four_value = 3'd5; four_minus = 1'b1; four_plus = 1'b1; end
      4'b0110: begin four_value = 3'd6; four_minus = 1'b1; four_plus = 1'b1; end
      4'b1110: four_value = 3'd7;
      4'b0001: four_value = 3'd7;
      4'b0111: four_value = 3'd7;
      4'b1000: four_value = 3'd7;
      default: four_value = 3'd0;
    endcase
  end

  // Look up 3b/4b for K28, by the disparity at the start of the sub-block
  always_comb begin
    k28_value_minus = 3'd0;
    k28_four_minus = 1'b1;
    case (four)
      4'b1011: k28_value_minus = 3'd0;
      4'b0110: k28_value_minus = 3'd1;
      4'b1010: k28_value_minus = 3'd2;
      4'b1100: k28_value_minus = 3'd3;
      4'b1101: k28_value_minus = 3'd4;
      4'b0101: k28_value_minus = 3'd5;
      4'b1001: k28_value_minus = 3'd6;
      4'b0111: k28_value_minus = 3'd7;
      default: k28_four_minus = 1'b0;
    endcase
  end

  always_comb begin
    k28_value_plus = 3'd0;
    k28_four_plus = 1'b1;
    case (four)
      4'b0100: k28_value_plus = 3'd0;
      4'b1001: k28_value_plus = 3'd1;
      4'b0101: k28_value_plus = 3'd2;
      4'b0011: k28_value_plus = 3'd3;
      4'b0010: k28_value_plus = 3'd4;
      4'b1010: k28_value_plus = 3'd5;
      4'b0110: k28_value_plus = 3'd6;
      4'b1000: k28_value_plus = 3'd7;
      default: k28_four_plus = 1'b0;
    endcase
  end

  // Pick D.x.A7 or D.x.P7 as the transmitter must
  always_comb begin
    alternate_minus = 1'b0;
    alternate_plus = 1'b0;
    special_seven = 1'b0;
    case (six_value)
      5'd17: alternate_minus = 1'b1;
      5'd18: alternate_minus = 1'b1;
      5'd20: alternate_minus = 1'b1;
      5'd11: alternate_plus = 1'b1;
      5'd13: alternate_plus = 1'b1;
      5'd14: alternate_plus = 1'b1;
      5'd23: special_seven = 1'b1;
      5'd27: special_seven = 1'b1;
      5'd29: special_seven = 1'b1;
      5'd30: special_seven = 1'b1;
      default: special_seven = 1'b0;
    endcase
  end

  // Check the 4b sub-block for each disparity at its start
  always_comb begin
    if (six_k28) begin
      four_ok_minus = k28_four_minus;
      four_ok_plus = k28_four_plus;
    end else begin
      case (four)
        4'b0111: four_ok_minus = alternate_minus | special_seven;
        4'b1110: four_ok_minus = ~alternate_minus;
        default: four_ok_minus = four_minus;
      endcase
      case (four)
        4'b1000: four_ok_plus = alternate_plus | special_seven;
        4'b0001: four_ok_plus = ~alternate_plus;
        default: four_ok_plus = four_plus;
      endcase
    end
  end

  // Count ones for the running disparity rules
  assign six_ones = 3'(group[0]) + 3'(group[1]) + 3'(group[2]) + 3'(group[3]) + 3'(group[4]) + 3'(group[5]);
  assign four_ones = 3'(group[6]) + 3'(group[7]) + 3'(group[8]) + 3'(group[9]);
  assign six_forces = (six_ones != 3'd3) | (six == 6'b000111) | (six == 6'b111000);
  assign six_sets = (six_ones > 3'd3) | (six == 6'b000111);
  assign four_forces = (four_ones != 3'd2) | (four == 4'b0011) | (four == 4'b1100);
  assign four_sets = (four_ones > 3'd2) | (four == 4'b0011);

  // Register the table stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_byte <= 8'h00;
      table_control <= 1'b0;
      table_valid_minus <= 1'b0;
      table_valid_plus <= 1'b0;
      table_comma <= 1'b0;
      table_marker <= 1'b0;
      table_k28_5 <= 1'b0;
      table_forces <= 1'b0;
      table_sets <= 1'b0;
    end else begin
      table_byte[4:0] <= six_value;
      if (six_k28) begin
        table_byte[7:5] <= (six == 6'b001111) ? k28_value_plus : k28_value_minus;
      end else begin
        table_byte[7:5] <= four_value;
      end
      table_control <= six_k28 | (special_seven & ((four == 4'b0111) | (four == 4'b1000)));
      table_valid_minus <= six_minus & (six_unbalanced ? four_ok_plus : four_ok_minus);
      table_valid_plus <= six_plus & (six_unbalanced ? four_ok_minus : four_ok_plus);
      table_comma <= ({six, group[6]} == 7'b0011111) | ({six, group[6]} == 7'b1100000);
      table_marker <= ({six, four} == 10'b001111_1001) | ({six, four} == 10'b110000_0110);
      table_k28_5 <= ({six, four} == 10'b001111_1010) | ({six, four} == 10'b110000_0101);
      table_forces <= six_forces | four_forces;
      table_sets <= four_forces ? four_sets : six_sets;
    end
  end

  // Check against the running disparity. Until it is seeded again after a reset, a
  // move or a new slot map, a group of either column is taken, because the groups
  // before it may have been decoded at another boundary or come from another port.
  // The new map's pulse already applies to the group decoded with it.
  assign disparity_checked = disparity_known & ~reseed;
  assign valid_column = disparity_positive ? table_valid_plus : table_valid_minus;
  assign valid_now = disparity_checked ? valid_column : (table_valid_minus | table_valid_plus);
  assign invalid = ~valid_now;
  assign comma = table_comma;

  // Pass only the data group of an idle or a configuration set, the one group that a port
  // sends after a comma. False commas from two ports' repeated bytes come with a D24 group.
  assign set_data = valid_now & ~table_control
                    & ((table_byte == D5_6) | (table_byte == D16_2) | (table_byte == D21_5) | (table_byte == D2_2));

  // Update the disparity from every received group. A comma, or any group that is
  // valid at one disparity only, sets it by its own sub-blocks and so seeds it.
  assign one_column = table_valid_minus ^ table_valid_plus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_positive <= 1'b0;
      disparity_known <= 1'b0;
      symbol <= 8'h00;
      control <= 1'b0;
      code_error <= 1'b0;
      disparity_error <= 1'b0;
      marker <= 1'b0;
      comma_k28_5 <= 1'b0;
    end else begin
      if (table_forces) begin
        disparity_positive <= table_sets;
      end
      if (restart) begin
        disparity_known <= 1'b0;
      end else if (table_comma | one_column) begin
        disparity_known <= 1'b1;
      end else if (reseed) begin
        disparity_known <= 1'b0;
      end
      symbol <= valid_now ? table_byte : K28_4;
      control <= table_control | ~valid_now;
      code_error <= ~table_valid_minus & ~table_valid_plus;
      disparity_error <= ~valid_now & (table_valid_minus | table_valid_plus);
      marker <= table_marker & valid_now;

      // Flag a K28.5 from its bits alone, so that a disparity error doesn't hide it.
      // One bit error can't make it from a K28.1.
      comma_k28_5 <= table_k28_5;
    end
  end

endmodule
