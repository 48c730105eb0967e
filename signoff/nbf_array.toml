include = "signoff/nbf_array.limits.toml"
design = "designs/nbf_array.json"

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
lib = { slow = "build/nbf_tile/views/nbf_tile_ss.lib", typical = "build/nbf_tile/views/nbf_tile_tt.lib", fast = "build/nbf_tile/views/nbf_tile_ff.lib" }
