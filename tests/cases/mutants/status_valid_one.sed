# file: rob_slot_status.sv
s/^    assign valid_q\[g\]  = valid_r;/    assign valid_q[g]  = (g == 1) ? 1'b1 : valid_r;/
