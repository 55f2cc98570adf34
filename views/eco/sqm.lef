# ============================================================================
# sqm.lef : sqm abstract, written by flow/final.tcl
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sqm
  FOREIGN sqm 0 0 ;
  CLASS BLOCK ;
  SIZE 3751.2 BY 956.34 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.48 0.72 629.68 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 628.64 0.72 628.84 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 627.8 0.72 628 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.96 0.72 627.16 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.12 0.72 626.32 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 625.28 0.72 625.48 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.44 0.72 624.64 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 623.6 0.72 623.8 ;
    END
  END scan_out[7]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 481.64 0.72 481.84 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 477.44 0.72 477.64 ;
    END
  END core_rst_n
  PIN fe_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 479.12 0.72 479.32 ;
    END
  END fe_clk
  PIN fe_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  515.9 0 516.1 0.72 ;
    END
  END fe_i[0]
  PIN fe_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  538.94 0 539.14 0.72 ;
    END
  END fe_i[10]
  PIN fe_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  537.98 0 538.18 0.72 ;
    END
  END fe_i[11]
  PIN fe_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  537.02 0 537.22 0.72 ;
    END
  END fe_i[1]
  PIN fe_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  536.06 0 536.26 0.72 ;
    END
  END fe_i[2]
  PIN fe_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  535.1 0 535.3 0.72 ;
    END
  END fe_i[3]
  PIN fe_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  534.14 0 534.34 0.72 ;
    END
  END fe_i[4]
  PIN fe_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  533.18 0 533.38 0.72 ;
    END
  END fe_i[5]
  PIN fe_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  532.22 0 532.42 0.72 ;
    END
  END fe_i[6]
  PIN fe_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  531.26 0 531.46 0.72 ;
    END
  END fe_i[7]
  PIN fe_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  530.3 0 530.5 0.72 ;
    END
  END fe_i[8]
  PIN fe_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  529.34 0 529.54 0.72 ;
    END
  END fe_i[9]
  PIN fe_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  528.38 0 528.58 0.72 ;
    END
  END fe_q[0]
  PIN fe_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  527.42 0 527.62 0.72 ;
    END
  END fe_q[10]
  PIN fe_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  526.46 0 526.66 0.72 ;
    END
  END fe_q[11]
  PIN fe_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  525.5 0 525.7 0.72 ;
    END
  END fe_q[1]
  PIN fe_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  524.54 0 524.74 0.72 ;
    END
  END fe_q[2]
  PIN fe_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  523.58 0 523.78 0.72 ;
    END
  END fe_q[3]
  PIN fe_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  522.62 0 522.82 0.72 ;
    END
  END fe_q[4]
  PIN fe_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  521.66 0 521.86 0.72 ;
    END
  END fe_q[5]
  PIN fe_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  520.7 0 520.9 0.72 ;
    END
  END fe_q[6]
  PIN fe_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  519.74 0 519.94 0.72 ;
    END
  END fe_q[7]
  PIN fe_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  518.78 0 518.98 0.72 ;
    END
  END fe_q[8]
  PIN fe_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  517.82 0 518.02 0.72 ;
    END
  END fe_q[9]
  PIN fe_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 475.76 0.72 475.96 ;
    END
  END fe_rst_n
  PIN fe_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  516.86 0 517.06 0.72 ;
    END
  END fe_valid
  PIN host_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 479.96 0.72 480.16 ;
    END
  END host_clk
  PIN host_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3506.3 955.62 3506.5 956.34 ;
    END
  END host_in_data[0]
  PIN host_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3440.06 955.62 3440.26 956.34 ;
    END
  END host_in_data[10]
  PIN host_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3441.02 955.62 3441.22 956.34 ;
    END
  END host_in_data[11]
  PIN host_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3441.98 955.62 3442.18 956.34 ;
    END
  END host_in_data[12]
  PIN host_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3442.94 955.62 3443.14 956.34 ;
    END
  END host_in_data[13]
  PIN host_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3443.9 955.62 3444.1 956.34 ;
    END
  END host_in_data[14]
  PIN host_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3444.86 955.62 3445.06 956.34 ;
    END
  END host_in_data[15]
  PIN host_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3445.82 955.62 3446.02 956.34 ;
    END
  END host_in_data[16]
  PIN host_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3446.78 955.62 3446.98 956.34 ;
    END
  END host_in_data[17]
  PIN host_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3447.74 955.62 3447.94 956.34 ;
    END
  END host_in_data[18]
  PIN host_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3448.7 955.62 3448.9 956.34 ;
    END
  END host_in_data[19]
  PIN host_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3449.66 955.62 3449.86 956.34 ;
    END
  END host_in_data[1]
  PIN host_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3450.62 955.62 3450.82 956.34 ;
    END
  END host_in_data[20]
  PIN host_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3451.58 955.62 3451.78 956.34 ;
    END
  END host_in_data[21]
  PIN host_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3452.54 955.62 3452.74 956.34 ;
    END
  END host_in_data[22]
  PIN host_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3453.5 955.62 3453.7 956.34 ;
    END
  END host_in_data[23]
  PIN host_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3454.46 955.62 3454.66 956.34 ;
    END
  END host_in_data[24]
  PIN host_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3455.42 955.62 3455.62 956.34 ;
    END
  END host_in_data[25]
  PIN host_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3456.38 955.62 3456.58 956.34 ;
    END
  END host_in_data[26]
  PIN host_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3457.34 955.62 3457.54 956.34 ;
    END
  END host_in_data[27]
  PIN host_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3458.3 955.62 3458.5 956.34 ;
    END
  END host_in_data[28]
  PIN host_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3459.26 955.62 3459.46 956.34 ;
    END
  END host_in_data[29]
  PIN host_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3460.22 955.62 3460.42 956.34 ;
    END
  END host_in_data[2]
  PIN host_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3461.18 955.62 3461.38 956.34 ;
    END
  END host_in_data[30]
  PIN host_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3462.14 955.62 3462.34 956.34 ;
    END
  END host_in_data[31]
  PIN host_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3463.1 955.62 3463.3 956.34 ;
    END
  END host_in_data[3]
  PIN host_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3464.06 955.62 3464.26 956.34 ;
    END
  END host_in_data[4]
  PIN host_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3465.02 955.62 3465.22 956.34 ;
    END
  END host_in_data[5]
  PIN host_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3465.98 955.62 3466.18 956.34 ;
    END
  END host_in_data[6]
  PIN host_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3466.94 955.62 3467.14 956.34 ;
    END
  END host_in_data[7]
  PIN host_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3467.9 955.62 3468.1 956.34 ;
    END
  END host_in_data[8]
  PIN host_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3468.86 955.62 3469.06 956.34 ;
    END
  END host_in_data[9]
  PIN host_in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3469.82 955.62 3470.02 956.34 ;
    END
  END host_in_first
  PIN host_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3470.78 955.62 3470.98 956.34 ;
    END
  END host_in_ready
  PIN host_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3471.74 955.62 3471.94 956.34 ;
    END
  END host_in_valid
  PIN host_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3472.7 955.62 3472.9 956.34 ;
    END
  END host_out_data[0]
  PIN host_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3473.66 955.62 3473.86 956.34 ;
    END
  END host_out_data[10]
  PIN host_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3474.62 955.62 3474.82 956.34 ;
    END
  END host_out_data[11]
  PIN host_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3475.58 955.62 3475.78 956.34 ;
    END
  END host_out_data[12]
  PIN host_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3476.54 955.62 3476.74 956.34 ;
    END
  END host_out_data[13]
  PIN host_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3477.5 955.62 3477.7 956.34 ;
    END
  END host_out_data[14]
  PIN host_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3478.46 955.62 3478.66 956.34 ;
    END
  END host_out_data[15]
  PIN host_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3479.42 955.62 3479.62 956.34 ;
    END
  END host_out_data[16]
  PIN host_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3480.38 955.62 3480.58 956.34 ;
    END
  END host_out_data[17]
  PIN host_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3481.34 955.62 3481.54 956.34 ;
    END
  END host_out_data[18]
  PIN host_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3482.3 955.62 3482.5 956.34 ;
    END
  END host_out_data[19]
  PIN host_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3483.26 955.62 3483.46 956.34 ;
    END
  END host_out_data[1]
  PIN host_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3484.22 955.62 3484.42 956.34 ;
    END
  END host_out_data[20]
  PIN host_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3485.18 955.62 3485.38 956.34 ;
    END
  END host_out_data[21]
  PIN host_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3486.14 955.62 3486.34 956.34 ;
    END
  END host_out_data[22]
  PIN host_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3487.1 955.62 3487.3 956.34 ;
    END
  END host_out_data[23]
  PIN host_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3488.06 955.62 3488.26 956.34 ;
    END
  END host_out_data[24]
  PIN host_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3489.02 955.62 3489.22 956.34 ;
    END
  END host_out_data[25]
  PIN host_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3489.98 955.62 3490.18 956.34 ;
    END
  END host_out_data[26]
  PIN host_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3490.94 955.62 3491.14 956.34 ;
    END
  END host_out_data[27]
  PIN host_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3491.9 955.62 3492.1 956.34 ;
    END
  END host_out_data[28]
  PIN host_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3492.86 955.62 3493.06 956.34 ;
    END
  END host_out_data[29]
  PIN host_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3493.82 955.62 3494.02 956.34 ;
    END
  END host_out_data[2]
  PIN host_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3494.78 955.62 3494.98 956.34 ;
    END
  END host_out_data[30]
  PIN host_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3495.74 955.62 3495.94 956.34 ;
    END
  END host_out_data[31]
  PIN host_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3496.7 955.62 3496.9 956.34 ;
    END
  END host_out_data[3]
  PIN host_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3497.66 955.62 3497.86 956.34 ;
    END
  END host_out_data[4]
  PIN host_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3498.62 955.62 3498.82 956.34 ;
    END
  END host_out_data[5]
  PIN host_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3499.58 955.62 3499.78 956.34 ;
    END
  END host_out_data[6]
  PIN host_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3500.54 955.62 3500.74 956.34 ;
    END
  END host_out_data[7]
  PIN host_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3501.5 955.62 3501.7 956.34 ;
    END
  END host_out_data[8]
  PIN host_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3502.46 955.62 3502.66 956.34 ;
    END
  END host_out_data[9]
  PIN host_out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3503.42 955.62 3503.62 956.34 ;
    END
  END host_out_first
  PIN host_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3504.38 955.62 3504.58 956.34 ;
    END
  END host_out_ready
  PIN host_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3505.34 955.62 3505.54 956.34 ;
    END
  END host_out_valid
  PIN host_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 476.6 0.72 476.8 ;
    END
  END host_rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 480.8 0.72 481 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 474.92 0.72 475.12 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 622.76 0.72 622.96 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.92 0.72 622.12 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.08 0.72 621.28 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 620.24 0.72 620.44 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 619.4 0.72 619.6 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.56 0.72 618.76 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 617.72 0.72 617.92 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 616.88 0.72 617.08 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 478.28 0.72 478.48 ;
    END
  END scan_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3728.42 11.12 3730.62 945.63 ;
        RECT  3652.82 11.12 3655.02 945.63 ;
        RECT  3577.22 11.12 3579.42 945.63 ;
        RECT  3501.62 11.12 3503.82 945.63 ;
        RECT  3426.02 11.12 3428.22 945.63 ;
        RECT  3350.42 11.12 3352.62 945.63 ;
        RECT  3274.82 11.12 3277.02 945.63 ;
        RECT  3199.22 11.12 3201.42 945.63 ;
        RECT  3123.62 11.12 3125.82 945.63 ;
        RECT  3048.02 11.12 3050.22 945.63 ;
        RECT  2972.42 11.12 2974.62 945.22 ;
        RECT  2896.82 11.12 2899.02 945.22 ;
        RECT  2821.22 11.12 2823.42 945.22 ;
        RECT  2745.62 11.12 2747.82 945.22 ;
        RECT  2670.02 11.12 2672.22 945.22 ;
        RECT  2594.42 11.12 2596.62 945.22 ;
        RECT  2518.82 11.12 2521.02 945.22 ;
        RECT  2443.22 11.12 2445.42 945.22 ;
        RECT  2367.62 11.12 2369.82 945.22 ;
        RECT  2292.02 11.12 2294.22 945.22 ;
        RECT  2216.42 11.12 2218.62 945.22 ;
        RECT  2140.82 11.12 2143.02 945.22 ;
        RECT  2065.22 11.12 2067.42 945.22 ;
        RECT  1989.62 11.12 1991.82 945.22 ;
        RECT  1914.02 11.12 1916.22 945.22 ;
        RECT  1838.42 11.12 1840.62 945.22 ;
        RECT  1762.82 11.12 1765.02 945.22 ;
        RECT  1687.22 11.12 1689.42 945.22 ;
        RECT  1611.62 11.12 1613.82 945.22 ;
        RECT  1536.02 11.12 1538.22 945.22 ;
        RECT  1460.42 11.12 1462.62 945.22 ;
        RECT  1384.82 11.12 1387.02 945.22 ;
        RECT  1309.22 11.12 1311.42 945.22 ;
        RECT  1233.62 11.12 1235.82 945.22 ;
        RECT  1158.02 11.12 1160.22 945.22 ;
        RECT  1082.42 11.12 1084.62 945.22 ;
        RECT  1006.82 11.12 1009.02 945.22 ;
        RECT  931.22 11.12 933.42 945.22 ;
        RECT  855.62 11.12 857.82 945.22 ;
        RECT  780.02 11.12 782.22 945.22 ;
        RECT  704.42 11.12 706.62 945.22 ;
        RECT  628.82 11.12 631.02 945.22 ;
        RECT  553.22 11.12 555.42 945.22 ;
        RECT  477.62 11.12 479.82 945.22 ;
        RECT  402.02 11.12 404.22 945.22 ;
        RECT  326.42 11.12 328.62 945.22 ;
        RECT  250.82 11.12 253.02 945.22 ;
        RECT  175.22 11.12 177.42 945.22 ;
        RECT  99.62 11.12 101.82 945.22 ;
        RECT  24.02 11.12 26.22 945.22 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3690.62 11.12 3692.82 945.22 ;
        RECT  3615.02 11.12 3617.22 945.22 ;
        RECT  3539.42 11.12 3541.62 945.22 ;
        RECT  3463.82 11.12 3466.02 945.22 ;
        RECT  3388.22 11.12 3390.42 945.22 ;
        RECT  3312.62 11.12 3314.82 945.22 ;
        RECT  3237.02 11.12 3239.22 945.22 ;
        RECT  3161.42 11.12 3163.62 945.22 ;
        RECT  3085.82 11.12 3088.02 945.22 ;
        RECT  3010.22 11.12 3012.42 945.22 ;
        RECT  2934.62 11.12 2936.82 945.22 ;
        RECT  2859.02 11.12 2861.22 945.22 ;
        RECT  2783.42 11.12 2785.62 945.22 ;
        RECT  2707.82 11.12 2710.02 945.22 ;
        RECT  2632.22 11.12 2634.42 945.22 ;
        RECT  2556.62 11.12 2558.82 945.22 ;
        RECT  2481.02 11.12 2483.22 945.22 ;
        RECT  2405.42 11.12 2407.62 945.22 ;
        RECT  2329.82 11.12 2332.02 945.22 ;
        RECT  2254.22 11.12 2256.42 945.22 ;
        RECT  2178.62 11.12 2180.82 945.22 ;
        RECT  2103.02 11.12 2105.22 945.22 ;
        RECT  2027.42 11.12 2029.62 945.22 ;
        RECT  1951.82 11.12 1954.02 945.22 ;
        RECT  1876.22 11.12 1878.42 945.22 ;
        RECT  1800.62 11.12 1802.82 945.22 ;
        RECT  1725.02 11.12 1727.22 945.22 ;
        RECT  1649.42 11.12 1651.62 945.22 ;
        RECT  1573.82 11.12 1576.02 945.22 ;
        RECT  1498.22 11.12 1500.42 945.22 ;
        RECT  1422.62 11.12 1424.82 945.22 ;
        RECT  1347.02 11.12 1349.22 945.22 ;
        RECT  1271.42 11.12 1273.62 945.22 ;
        RECT  1195.82 11.12 1198.02 945.22 ;
        RECT  1120.22 11.12 1122.42 945.22 ;
        RECT  1044.62 11.12 1046.82 945.22 ;
        RECT  969.02 10.71 971.22 945.22 ;
        RECT  893.42 10.71 895.62 945.22 ;
        RECT  817.82 10.71 820.02 945.22 ;
        RECT  742.22 10.71 744.42 945.22 ;
        RECT  666.62 10.71 668.82 945.22 ;
        RECT  591.02 10.71 593.22 945.22 ;
        RECT  515.42 10.71 517.62 945.22 ;
        RECT  439.82 10.71 442.02 945.22 ;
        RECT  364.22 10.71 366.42 945.22 ;
        RECT  288.62 10.71 290.82 945.22 ;
        RECT  213.02 10.71 215.22 945.22 ;
        RECT  137.42 10.71 139.62 945.22 ;
        RECT  61.82 10.71 64.02 945.22 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 3739.68 956.34 ;
    LAYER Metal2 ;
     RECT  0 0 3739.68 956.34 ;
    LAYER Metal3 ;
     RECT  0 0 3739.68 956.34 ;
    LAYER Metal4 ;
     RECT  0 0 3739.68 956.34 ;
    LAYER Metal5 ;
     RECT  0 0 3739.68 956.34 ;
    LAYER TopMetal1 ;
     RECT  0 0 3739.68 956.34 ;
  END
END sqm
END LIBRARY
