# Chintz-LCE slice partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 72000                    # twice the planned 36,000 cells of one slice

[limits]
ir_drop_pct = 1.0                # the slice's share of the 3% static drop; the top takes 2.0

[routing]
top_layer = "M6"                 # partitions route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }   # drop is analyzed with 3 mW per SRAM macro

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407               # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]  # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                  # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.022]
