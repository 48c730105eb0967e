include = ["signoff/nbf_array.limits.toml", "signoff/nbf_array.bumps.toml", "signoff/nbf_array_eco1.frozen.toml"]
design = "designs/nbf_array_eco1.json"

# Release 1.2 is the routed 1.1 top with the table read-back ECO
# (eco/eco1_table_readback), checked against the same locked limits. The
# [frozen] table is in nbf_array_eco1.frozen.toml, written by
# 'make nbf_array_eco1-frozen'.

# The top holds eight tiles and twelve SRAMs, so its tools get twice the
# usual time.
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/nbf_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbf_array.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "nbf_tile"
lef = "build/nbf_tile/views/nbf_tile.lef"
gds = "build/nbf_tile/gds/nbf_tile.gds"
lib = { slow = "build/nbf_tile/views/nbf_tile_ss.lib", typical = "build/nbf_tile/views/nbf_tile_tt.lib", fast = "build/nbf_tile/views/nbf_tile_ff.lib" }

# Scan flops are swapped in and stitched after the floorplan, so the RTL has
# the scan ports but no chains. The RTL ties the tiles' scan inputs to 0 and
# the stitcher joins them to the top's chains, so they are held at 0 too.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "g_tile*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# The kit's SRAM view carries a clock-pin energy, which reads 4.09 to
# 4.10 mW for each SRAM on the workload. The addition is per master, so
# every SRAM comes to 5.0 mW, the specification's figure for a table SRAM.
# The four buffer SRAMs are then 1 mW each above their 4 mW, and the IR
# figures at the top are estimates for that reason.
[power]
macro_mw.fakeram_256x128 = 0.9

# The slave answers IDLE and BUSY alike, with OKAY and no wait, so it reads
# only the bit that marks a transfer.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY are answered alike; htrans[1] alone marks a NONSEQ or SEQ transfer"

# CLOCK CROSSINGS
# The AHB slave on fab_clk reaches the register block on core_clk by a
# four-phase handshake. Only the request, the acknowledge and the core ready
# flag cross through synchronizers; everything else is held while they move.
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ahb_slave.req_q", "u_host.u_regs.ack_q", "u_host.u_regs.armed"]
reason = "request, acknowledge and core ready flag of the handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb_slave.hold_addr", "u_host.u_ahb_slave.hold_write", "u_host.u_ahb_slave.hold_wdata"]
reason = "held from before the request rises until the acknowledge is seen; the core acts on them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.rsp_rdata", "u_host.u_regs.rsp_error"]
reason = "held from before the acknowledge rises until the next request; the slave takes them only after its synchronized acknowledge"

[files]
synth = "build/nbf_array_eco1/synth/nbf_array.v"
def = "build/nbf_array_eco1/layout/nbf_array.def"
gds = "build/nbf_array_eco1/gds/nbf_array.gds"

# ECO GOALS
# From the ECO's plan (doc/eco1_table_readback.rst), set before its
# sign-off run. Added: 1,357 cells of the new cones and flops, and repair
# buffers on 1,024 read nets of 150 to 350 um at about one buffer every
# 80 um, up to 5,500 in all. Removed: the old cones of the 442 changed
# registers and macro pins, up to 1,000. No 1.1 cell moves or changes
# size. Rerouted: every net whose pins change, with the repair's, up to
# 9,000.
[[goal]]
figure = "cells_added"
max = 5500

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9000
