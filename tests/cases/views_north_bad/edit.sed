s/^\(  [A-Z]* \)req_valid$/\1req_pc[47]/
t
s/^\(  [A-Z]* \)req_pc\[47\]$/\1req_valid/
