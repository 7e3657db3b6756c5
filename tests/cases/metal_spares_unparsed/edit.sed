s/^\(    - spare_5_buf_0 [A-Za-z0-9_]*\) + FIXED (/\1 + FIXED/
