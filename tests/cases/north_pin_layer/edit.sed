/^    - req_valid + NET /,/;$/s/+ LAYER M5 /+ LAYER M3 /
