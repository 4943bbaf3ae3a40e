# Four-state runs with the kit's cell and memory models in their functional
# form. The netlist runs leave the cells' specify blocks out, whose delays are
# all zero anyway.
XPROP_SIM = poppy sim -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 4 --top xprop_tb
SCAN_SIM  = poppy sim -DFUNCTIONAL -nospecify --seed 1 --threads 4 --top scan_shift_tb
RESET_SIM = poppy sim -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 4 --top reset_domains_tb
