/^  sg13g2_[a-z0-9_]* build_done_reg ($/,/^  );$/s/\.RESET_B(core_rst_n)/.RESET_B(1'b1)/
