# file: cqe_pointer.sv
# says: flop u_pointer.
# The read ready is no longer loaded low while idle_q is high, so it stays high as the
# gate closes and a ptr_rd beat is taken on an edge that the gate holds back.
s/\(ptr_rd_ready\(_q\)\{0,1\} *<= *~write_wait\) *& *~core_idle *;/\1;/
