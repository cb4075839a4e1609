# file: rob_slot_status.sv
/^  logic \[GROUPS-1:0\]\[LSF_PORTS-1:0\]   record_win;/a\
  localparam logic [IDX_W-1:0] mutant_group = 7'd2;
s/ahead_record = (kind_q\[g\] == KIND_LSF);/ahead_record = (mutant_group == IDX_W'(g)) ? 1'b1 : (kind_q[g] == KIND_LSF);/
