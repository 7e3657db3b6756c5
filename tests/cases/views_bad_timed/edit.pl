s/^(reg_wdata\[0\]\tsetup\t(?:[^\t]*\t){4})(-?[\d.]+)$/$1 . sprintf("%.3f", $2 - 20)/e;
