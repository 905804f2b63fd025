VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1410240 710640 ) ;
ROW ROW_0 CoreSite 9600 7560 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 11340 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 15120 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 18900 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 22680 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 9600 26460 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 9600 30240 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 9600 34020 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 9600 37800 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 9600 41580 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 9600 45360 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 9600 49140 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 9600 52920 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 9600 56700 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 9600 60480 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 9600 64260 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 9600 68040 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 9600 71820 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 9600 75600 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 9600 79380 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 9600 83160 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 9600 86940 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 9600 90720 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 9600 94500 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 9600 98280 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 9600 102060 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 9600 105840 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 9600 109620 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 9600 113400 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 9600 117180 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 9600 120960 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 9600 124740 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 9600 128520 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 9600 132300 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 9600 136080 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 9600 139860 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 9600 143640 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 9600 147420 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 9600 151200 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 9600 154980 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 9600 158760 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 9600 162540 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 9600 166320 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 9600 170100 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 9600 173880 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 9600 177660 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 9600 181440 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 9600 185220 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 9600 189000 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 9600 192780 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 9600 196560 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 9600 200340 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 9600 204120 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 9600 207900 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 9600 211680 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 9600 215460 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 9600 219240 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 9600 223020 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 9600 226800 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 9600 230580 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 9600 234360 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 9600 238140 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 9600 241920 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 9600 245700 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 9600 249480 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 9600 253260 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 9600 257040 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 9600 260820 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 9600 264600 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 9600 268380 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 9600 272160 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 9600 275940 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 9600 279720 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 9600 283500 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 9600 287280 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 9600 291060 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 9600 294840 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 9600 298620 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 9600 302400 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 9600 306180 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 9600 309960 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 9600 313740 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 9600 317520 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 9600 321300 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 9600 325080 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 9600 328860 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 9600 332640 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 9600 336420 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 9600 340200 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 9600 343980 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 9600 347760 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 9600 351540 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 9600 355320 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 9600 359100 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 9600 362880 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 9600 366660 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 9600 370440 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 9600 374220 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 9600 378000 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 9600 381780 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 9600 385560 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 9600 389340 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 9600 393120 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 9600 396900 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 9600 400680 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 9600 404460 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 9600 408240 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 9600 412020 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 9600 415800 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 9600 419580 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 9600 423360 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 9600 427140 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 9600 430920 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 9600 434700 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 9600 438480 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 9600 442260 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 9600 446040 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 9600 449820 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 9600 453600 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 9600 457380 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 9600 461160 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 9600 464940 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 9600 468720 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 9600 472500 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 9600 476280 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 9600 480060 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 9600 483840 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 9600 487620 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 9600 491400 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 9600 495180 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 9600 498960 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 9600 502740 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 9600 506520 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 9600 510300 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 9600 514080 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 9600 517860 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 9600 521640 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 9600 525420 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 9600 529200 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 9600 532980 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 9600 536760 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 9600 540540 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 9600 544320 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 9600 548100 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 9600 551880 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 9600 555660 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 9600 559440 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 9600 563220 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 9600 567000 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 9600 570780 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 9600 574560 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 9600 578340 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 9600 582120 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 9600 585900 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 9600 589680 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 9600 593460 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 9600 597240 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 9600 601020 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 9600 604800 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 9600 608580 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 9600 612360 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 9600 616140 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 9600 619920 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 9600 623700 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 9600 627480 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 9600 631260 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 9600 635040 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 9600 638820 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 9600 642600 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 9600 646380 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 9600 650160 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 9600 653940 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 9600 657720 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 9600 661500 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 9600 665280 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 9600 669060 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 9600 672840 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 9600 676620 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 9600 680400 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 9600 684180 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 9600 687960 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 9600 691740 N DO 2898 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 9600 695520 FS DO 2898 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 9600 699300 N DO 2898 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - g_buffer\[0\].u_ram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 275520 566105 ) N ;
    - g_buffer\[1\].u_ram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 715680 566105 ) N ;
    - g_buffer\[2\].u_ram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 275520 7560 ) FS ;
    - g_buffer\[3\].u_ram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 715680 7560 ) N ;
    - u_rx.word_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 300510 ) N ;
    - u_tx.word_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1200480 300510 ) N ;
END COMPONENTS
PINS 5 ;
    - lane_rx_clk + NET lane_rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 355320 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1409880 355320 ) N ;
    - rx_word\[0\] + NET rx_word\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1409880 300300 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1409880 400260 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1409880 410340 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 265520 546105 ) ( 705470 703080 ) ;
    - PLACEMENT RECT ( 705680 546105 ) ( 1145630 703080 ) ;
    - PLACEMENT RECT ( 265520 7560 ) ( 705470 164530 ) ;
END BLOCKAGES
NETS 5 ;
    - lane_rx_clk ( PIN lane_rx_clk ) ( u_rx.word_q\[0\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_tx.word_q\[0\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( u_rx.word_q\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_link ( u_rx.word_q\[0\]$_DFF_PN0_ Q ) ( u_tx.word_q\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out\[0\] ) ( u_tx.word_q\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
