include = ["signoff/nbf_array.limits.toml", "signoff/nbf_array.bumps.toml"]
design = "designs/nbf_array.json"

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

# The locked bench once more, on a case of its own: an empty job at the head
# of an import buffer with the next job's atoms behind it in that buffer
# (model/make_cases.py, build_empty_head). The bench names the case after
# its test, so it runs as short_jobs from tests/empty_head. The bench may
# have twelve runs and has them all, so this run is a bench of its own.
[[extra_bench]]
top = "nbf_array_tb"
files = ["tb/nbf_array_tb.sv"]
plusargs = ["+test=short_jobs +cases=tests/empty_head"]

[files]
synth = "build/nbf_array/synth/nbf_array.v"
def = "build/nbf_array/eco/nbf_array.def"
gds = "build/nbf_array/gds/nbf_array.gds"

# RECOVERY GOALS
# Release 1.3's targets for power, cells, wire and IR drop at the top, set
# from its plan (doc/specification.rst, Power and cells of the top) before
# its first sign-off run. The tiles and SRAMs count as in 1.2, so the power
# goal leaves the top's own cells 9.8 mW. The IR goal is on the worse rail.
[[goal]]
figure = "power_mw"
max = 125.8

[[goal]]
figure = "placed_cells"
max = 41000

[[goal]]
figure = "wire_length_um"
max = 1150000

[[goal]]
figure = "ir_drop_pct"
max = 2.0
