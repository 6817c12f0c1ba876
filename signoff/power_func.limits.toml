# Functional power: both lanes at full rate, from the sustained run
kind = "block"
kit = "asap7"

[power]
mode = "func"

# Activity of the sustained window, both lanes at full rate
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# SRAM power at full rate, per instance
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_128x64 = 0.9
macro_mw.fakeram_32x46 = 0.4
