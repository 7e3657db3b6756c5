/^ *NAND2x1_ASAP7_75t_R spare_3_nand2_0 /,/;/s/\.A(metal_mode3)/.A(spare_3_low)/
