include = "signoff/power/narrow.toml"
