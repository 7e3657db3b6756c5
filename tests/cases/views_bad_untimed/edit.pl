$_ = "" if /^reg_wdata\[0\]\tsetup\t/;
