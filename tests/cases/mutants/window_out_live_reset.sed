# file: rob_window.sv
s/^      out_live <= 1'b0;/      out_live <= retire_entry.live;/
