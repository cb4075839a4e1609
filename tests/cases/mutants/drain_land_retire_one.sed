# file: rob_fault_drain.sv
/^  localparam int PAIRS/a\
\
  localparam logic [1:0] mutant_port = 2'd0;
s/land_compete\[j\] = land_valid\[j\] & ~(retire_clear & (land_group_q\[j\] == retired_group));/land_compete[j] = land_valid[j] \& ((mutant_port == 2'(j)) ? 1'b1 : ~(retire_clear \& (land_group_q[j] == retired_group)));/
