s/^\(    - \)req_pc\[46\]\( + NET \)req_pc\[46\] /\1req_pc[47]\2req_pc[47] /
t
s/^\(    - \)req_pc\[47\]\( + NET \)req_pc\[47\] /\1req_pc[46]\2req_pc[46] /
