# file: rob_pointers.sv
s/assign last_group = (head_step == tail) & (head_step_phase == tail_phase);/assign last_group = (head_step == tail) \& 1'b0;/
