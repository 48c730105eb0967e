include = "signoff/nbf_tile.limits.toml"
design = "designs/nbf_tile.json"

# The tile is tested where it stands, in the top's bench, whose SRAMs need
# their model.
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/nbf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbf_tile.shift.sdc"]

# Tile ports are registered next to their pins, so the top is given 60% of
# the cycle outside the tile.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.408]
output_ns = [0.0, 0.408]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan flops are swapped in and stitched after the floorplan, so the RTL has
# the scan ports but no chains.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

[files]
synth = "build/nbf_tile/synth/nbf_tile.v"
def = "build/nbf_tile/eco/nbf_tile.def"
gds = "build/nbf_tile/gds/nbf_tile.gds"
