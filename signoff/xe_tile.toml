include = "signoff/xe_tile.limits.toml"
design = "designs/xe_tile.json"
