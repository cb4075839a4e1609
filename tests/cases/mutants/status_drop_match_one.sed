# file: rob_slot_status.sv
/^  logic \[GROUPS-1:0\]\[LSF_PORTS-1:0\]   record_win;/a\
  localparam logic [IDX_W-1:0] mutant_group = 7'd2;\
  localparam logic [1:0] mutant_port = 2'd0;
s/drop_hit = drop_hit | (drop_valid\[j\] & (drop_group\[j\] == IDX_W'(g)));/drop_hit = drop_hit | (drop_valid[j] \& ((mutant_group == IDX_W'(g) \&\& mutant_port == 2'(j)) ? 1'b1 : (drop_group[j] == IDX_W'(g))));/
