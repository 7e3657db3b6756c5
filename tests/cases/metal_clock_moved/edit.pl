s/^(gen_table\[0\]\S+\s+\d+\s+)(-?\d+\.\d)/$1 . sprintf("%.1f", $2 + 1.0)/e;
