// Bad case of the spare check: the DEF's faults, and spare_g01_inv_0 left out
module pcs_lane (csr_ack,
    rx_word);
 output csr_ack;
 input [1:0] rx_word;

 wire _0398_;
 wire _0412_;
 wire clknet_leaf_3;
 wire net12;
 wire net20;
 wire spare_g00_low_0;
 wire spare_g00_low_1;
 wire spare_g01_low_0;
 wire spare_g01_low_1;

 sg13g2_sdfrbpq_1 _1600_ (.CLK(clknet_leaf_3));
 sg13g2_buf_4 clkbuf_leaf_3 (.X(clknet_leaf_3));
 sg13g2_inv_1 _1520_ (.A(_0412_),
    .Y(csr_ack));
 sg13g2_nand2_1 _1521_ (.A(rx_word[0]),
    .B(rx_word[1]),
    .Y(_0398_));
 sg13g2_buf_2 rebuffer12 (.A(spare_g01_low_1),
    .X(net12));
 sg13g2_buf_1 spare_g00_buf_0 (.A(spare_g00_low_1),
    .X(net20));
 sg13g2_nand2_2 spare_g00_nand2_0 (.A(spare_g00_low_0),
    .B(spare_g00_low_0));
 sg13g2_nor2_1 spare_g00_nor2_0 (.A(spare_g00_low_0),
    .B(spare_g00_low_0));
 sg13g2_tielo spare_g00_tie_0 (.L_LO(spare_g00_low_0));
 sg13g2_tielo spare_g00_tie_1 (.L_LO(spare_g00_low_1));
 sg13g2_xor2_1 spare_g00_xor2_0 (.A(spare_g00_low_1),
    .B(spare_g00_low_1));
 sg13g2_sdfrbpq_1 spare_g00_flop_0 (.CLK(clknet_leaf_3),
    .D(spare_g00_low_1),
    .RESET_B(spare_g00_low_1),
    .SCD(spare_g00_low_1),
    .SCE(spare_g00_low_1));
 sg13g2_buf_1 spare_g01_buf_0 (.A(spare_g01_low_1));
 sg13g2_nand2_1 spare_g01_nand2_0 (.A(spare_g01_low_0),
    .B(spare_g01_low_0),
    .Y(_0412_));
 sg13g2_nor2_1 spare_g01_nor2_0 (.A(spare_g01_low_0),
    .B(_0398_));
 sg13g2_tielo spare_g01_tie_0 (.L_LO(spare_g01_low_0));
 sg13g2_tielo spare_g01_tie_1 (.L_LO(spare_g01_low_1));
 sg13g2_xor2_1 spare_g01_xor2_0 (.A(net12),
    .B(net12));
 sg13g2_sdfrbpq_1 spare_g01_flop_0 (.CLK(spare_g01_low_1),
    .D(spare_g01_low_1),
    .RESET_B(spare_g01_low_1),
    .SCD(spare_g01_low_1),
    .SCE(spare_g01_low_1));
 sg13g2_inv_1 spare_g02_inv_0 ();
endmodule
