# Copy of a synthesized netlist without the flop of one beta register bit
1i\
// Made by tests/cases/checks/dropped_beta_register.sed: u_engine2.u_final.beta_metric[17] removed
/ \\u_engine2\.u_final\.beta_metric\[17\]_reg *($/,/);/d
