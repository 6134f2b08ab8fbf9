# shift mode: conditions that the tester holds
# The tester holds rst_n and ring_rst_n high through shift. Shift needs neither reset, since every
# flop takes its scan input while scan_en is high and no flop has an asynchronous reset. With the
# synchronizers bypassed, a reset pin would otherwise reach the handshake outputs that it gates in
# one combinational path, which the two 50% port budgets leave no time.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
