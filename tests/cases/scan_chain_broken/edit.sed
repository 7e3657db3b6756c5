/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* \\u_regs\.predictions\[5\]\$/,/;/s/\.SI([^)]*)/.SI(1'b0)/
