# Spare settings of the bad case: two groups of eight cells
set spare_prefix spare
set spare_rows {
    {tie sg13g2_tielo nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1}
    {tie sg13g2_tielo buf sg13g2_buf_1 xor2 sg13g2_xor2_1 flop sg13g2_sdfrbpq_1}
}
set spare_tie_fanout 8
set spare_clock_pin CLK
set spare_groups 2
set spare_reach 300.0
