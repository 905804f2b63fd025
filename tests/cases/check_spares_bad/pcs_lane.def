# Bad case of the spare check: spares missing, resized, moved, taken into the design and retied, a flop's clock tied, a register out of reach
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 50000 ) ;
COMPONENTS 22 ;
    - _1601_ sg13g2_sdfrbpq_1 + PLACED ( 900000 30240 ) N ;
    - _1600_ sg13g2_sdfrbpq_1 + PLACED ( 30240 22680 ) N ;
    - clkbuf_leaf_3 sg13g2_buf_4 + PLACED ( 40000 22680 ) N ;
    - _1520_ sg13g2_inv_1 + PLACED ( 67200 15120 ) N ;
    - _1521_ sg13g2_nand2_1 + PLACED ( 67200 18900 ) FS ;
    - rebuffer12 sg13g2_buf_2 + PLACED ( 68640 15120 ) N ;
    - spare_g00_buf_0 sg13g2_buf_1 + FIXED ( 22080 18900 ) FS ;
    - spare_g00_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 27840 18900 ) FS ;
    - spare_g00_nand2_0 sg13g2_nand2_2 + FIXED ( 22080 15120 ) N ;
    - spare_g00_nor2_0 sg13g2_nor2_1 + FIXED ( 30240 15120 ) N ;
    - spare_g00_tie_0 sg13g2_tielo + FIXED ( 20160 15120 ) N ;
    - spare_g00_tie_1 sg13g2_tielo + FIXED ( 20160 18900 ) FS ;
    - spare_g00_xor2_0 sg13g2_xor2_1 + FIXED ( 24000 18900 ) FS ;
    - spare_g01_buf_0 sg13g2_buf_1 + FIXED ( 61920 18900 ) FS ;
    - spare_g01_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 67680 18900 ) FS ;
    - spare_g01_inv_0 sg13g2_inv_1 + FIXED ( 65760 15120 ) N ;
    - spare_g01_nand2_0 sg13g2_nand2_1 + FIXED ( 61920 15120 ) N ;
    - spare_g01_nor2_0 sg13g2_nor2_1 + FIXED ( 63840 15120 ) N ;
    - spare_g01_tie_0 sg13g2_tielo + FIXED ( 60000 15120 ) N ;
    - spare_g01_tie_1 sg13g2_tielo + FIXED ( 60000 18900 ) FS ;
    - spare_g01_xor2_0 sg13g2_xor2_1 + FIXED ( 63840 18900 ) FS ;
    - spare_g02_inv_0 sg13g2_inv_1 + FIXED ( 70080 15120 ) N ;
END COMPONENTS
PINS 3 ;
    - csr_ack + NET csr_ack + DIRECTION OUTPUT + USE SIGNAL ;
    - rx_word[0] + NET rx_word[0] + DIRECTION INPUT + USE SIGNAL ;
    - rx_word[1] + NET rx_word[1] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - _0398_ ( _1521_ Y ) ( spare_g01_nor2_0 B ) + USE SIGNAL ;
    - _0412_ ( spare_g01_nand2_0 Y ) ( _1520_ A ) + USE SIGNAL ;
    - clknet_leaf_3 ( clkbuf_leaf_3 X ) ( _1600_ CLK ) ( spare_g00_flop_0 CLK ) + USE CLOCK ;
    - csr_ack ( PIN csr_ack ) ( _1520_ Y ) + USE SIGNAL ;
    - net12 ( rebuffer12 X ) ( spare_g01_xor2_0 A ) ( spare_g01_xor2_0 B ) + USE SIGNAL ;
    - net20 ( spare_g00_buf_0 X ) + USE SIGNAL ;
    - rx_word[0] ( PIN rx_word[0] ) ( _1521_ A ) + USE SIGNAL ;
    - rx_word[1] ( PIN rx_word[1] ) ( _1521_ B ) + USE SIGNAL ;
    - spare_g00_low_0 ( spare_g00_tie_0 L_LO ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nor2_0 A )
      ( spare_g00_nor2_0 B ) + USE SIGNAL
      + ROUTED Metal1 ( 20880 16400 ) ( 22500 * )
      NEW Metal2 ( 22500 16400 ) ( * 17000 ) ;
    - spare_g00_low_1 ( spare_g00_tie_1 L_LO ) ( spare_g00_buf_0 A ) ( spare_g00_xor2_0 A ) ( spare_g00_xor2_0 B )
      ( spare_g00_flop_0 D ) ( spare_g00_flop_0 SCD ) ( spare_g00_flop_0 SCE ) ( spare_g00_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_g01_low_0 ( spare_g01_tie_0 L_LO ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nor2_0 A ) + USE SIGNAL ;
    - spare_g01_low_1 ( spare_g01_tie_1 L_LO ) ( spare_g01_inv_0 A ) ( spare_g01_buf_0 A ) ( rebuffer12 A )
      ( spare_g01_flop_0 D ) ( spare_g01_flop_0 SCD ) ( spare_g01_flop_0 SCE ) ( spare_g01_flop_0 RESET_B ) ( spare_g01_flop_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
