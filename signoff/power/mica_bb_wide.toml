include = "signoff/power/wide.toml"
