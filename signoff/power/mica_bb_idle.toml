# idle power is reported beside the modes, with no goal
include = "signoff/power/idle.toml"
