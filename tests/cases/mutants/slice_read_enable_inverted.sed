# file: rob_slice.sv
s/assign fault_read_enable = head_step & ((head != h_next) | ahead_record);/assign fault_read_enable = head_step \& (~(head != h_next) | ahead_record);/
