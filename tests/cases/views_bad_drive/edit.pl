s/^((?:\S+\s+){2}(?:setup|hold)\s+(?:\S+\s+){3})(\S+)/$1 . sprintf("%*s", length($2), "0.000")/e;
