# Shift power: half of all flops toggling each shift cycle
kind = "block"
kit = "asap7"

[power]
mode = "shift"

# Activity of the shift window, once every chain holds random data, so that
# each flop toggles in half of the shift cycles
workload = "test=shift"
from_ns = "shift_power_start_ns"
to_ns = "shift_power_end_ns"

# SRAM power in shift, per instance
macro_mw.fakeram_256x128 = 0.1
macro_mw.fakeram7_128x64 = 0.1
macro_mw.fakeram_32x46 = 0.1
