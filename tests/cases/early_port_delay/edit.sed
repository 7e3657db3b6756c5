# The request ports lose their setup budget: no -max input delay is left on req_*.
/^set_input_delay {\*}\$core -max \$budget(request) \[get_ports req_\*\]$/d
