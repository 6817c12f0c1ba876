# Shift power: half of all flops toggling each shift cycle
kind = "block"
kit = "asap7"

[power]
mode = "shift"

# SRAM power in shift, per instance
macro_mw.fakeram_256x128 = 0.1
macro_mw.fakeram7_128x64 = 0.1
macro_mw.fakeram_32x46 = 0.1
