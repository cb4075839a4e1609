# file: rob_window.sv
/u_output_gate (/,/);/s/\.enable    (retire_valid)/.enable    (1'b1)/
