# file: rob_fault_drain.sv
/^  localparam int PAIRS/a\
\
  localparam logic [IDX_W-1:0] mutant_group = 7'd2;\
  localparam logic [IDX_W-1:0] mutant_other = 7'd3;\
  localparam logic [1:0] mutant_site = 2'd0;
s/^\( *input logic \[IDX_W-1:0\]  group\));/\1, input logic mutate, input logic [IDX_W-1:0] mutant_g, input logic [IDX_W-1:0] other);/
s/hit = hit | (mask\[g\] & (group == IDX_W'(g)));/hit = hit | (mask[g] \& ((mutate \&\& mutant_g == IDX_W'(g)) ? 1'b0 : (group == IDX_W'(g))));/
s/mask_bit(flush_mask, entry_group\[e\])/mask_bit(flush_mask, entry_group[e], e == mutant_site, mutant_group, mutant_other)/
s/mask_bit(flush_mask, land_group_q\[j\])/mask_bit(flush_mask, land_group_q[j], 1'b0, mutant_group, mutant_other)/
