include = "signoff/tiree_gwi_100_eco2.limits.toml"
design = "designs/tiree_gwi_100_eco2.json"

# releases 1.5 and 1.6: the metal-only ECO stage on the grade's final layout of release 1.4, with the
# patched RTL synthesized by the grade's settings as the reference of the equivalence check
[vars]
stage = "11_eco2"

[files]
synth = "build/eco2/synth/tiree_gwi.v"
def = "build/eco2/pnr/results/$stage.def"
gds = "build/eco2/pnr/results/$stage.gds"

# power on the sustained workload's steady state, in full mode
[power]
workload = "test=workload,cases="
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# modes, the main one first
[[mode]]
name = "full"
sdc = ["constraints/grade100/full.sdc"]

[[mode]]
name = "monitor"
sdc = ["constraints/grade100/monitor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade100/shift.sdc"]

# memories
# The layout reads run-time copies of the kit's LEF in which every input pin has a gate
# area, so that antenna repair sees the memories' inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade100/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco2/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade100/pnr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/eco2/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the memory view limits its address and mask pins to 0.04 ns, which no cell of the kit meets; they are held to the constraints' 0.5 ns instead"

# clock multiplexer
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "rate_sel is asynchronous and is synchronized by two registers on each side of the clk_core multiplexer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_mux.hi_token", "u_clocks.u_core_mux.lo_token"]
reason = "each side's token bit is synchronized by two registers into the other side's clock"

[[crossing]]
scheme = "other"
from = ["u_clocks.u_core_mux.lo_reset_seen"]
reason = "two falling edges of clk_lo after a reset the monitor side clears the full side's enable asynchronously; a running clk_hi has cleared it on its own falling edge by then, so the clear acts only on a clk_hi stopped high, and it is released while the full side cannot hold the token"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_acq_n"]
to = ["u_clocks.u_core_flush_sync.meta", "u_clocks.u_acq_hold_sync.meta"]
reason = "a reset reaches the other domain as a flush level through a two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_acq_n"]
modes = ["full", "monitor"]
reason = "each reset is asserted asynchronously and released through a two-register synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_acq_n"]
modes = ["shift"]
reason = "test_mode holds every internal reset released, so the resets reach only the synchronizers' own registers in test"

# stream FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo.write_gray", "u_input.u_fifo.read_gray", "u_output.u_fifo.write_gray", "u_output.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, synchronized by two registers"

[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo.storage", "u_output.u_fifo.storage"]
reason = "a FIFO word is read only once the write pointer that covers it has been synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_input.core_up"]
reason = "the core side's out-of-reset level, synchronized by two registers into clk_acq"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow"

# a metal-only change of release 1.4: every cell in its place, fill included, and li1, mcon, via4
# and met5 as they were
[frozen]
start = "build/grade100/pnr/results/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["li1", "mcon", "via4", "met5"]
reason = "releases 1.5 and 1.6 are made from spare cells and pins of release 1.4 in met1 to met4 and their vias alone, so that the masks below met1 and the grid stay"

# the ECO's own targets: no cell added, removed, resized or moved, and exactly the nets that the
# stage touches rerouted (its own count of 36, from its plan and compare report, run eco2-route-2)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 36
max = 36
