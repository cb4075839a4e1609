# file: rob_window.sv
/^  entry_t \[WINDOW_ENTRIES-1:0\] *entry;/a\
  localparam logic [IDX_W-1:0] mutant_group = 7'd2;
s/flushed = flushed | (flush_mask\[g\] & (base_group == IDX_W'(g)));/flushed = (k == 1 \&\& mutant_group == IDX_W'(g)) ? ~(flushed | (flush_mask[g] \& (base_group == IDX_W'(g)))) : (flushed | (flush_mask[g] \& (base_group == IDX_W'(g))));/
