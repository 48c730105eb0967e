include = "signoff/nbf_array.limits.toml"
design = "designs/nbf_array.json"

[[macro]]
name = "fakeram_256x128"
