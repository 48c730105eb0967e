include = "signoff/nbf_tile.limits.toml"
design = "designs/nbf_tile.json"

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
