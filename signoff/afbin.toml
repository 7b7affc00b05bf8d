# Archerfish-BIN, flat block: sign-off configuration
# Modes, macros, ports, crossings and exclusions are in signoff/afbin.common.toml, which the
# ECO variant (signoff/afbin_eco.toml) shares.
include = ["signoff/afbin.limits.toml", "signoff/afbin.common.toml"]

[files]
synth = "build/afbin/1_synth.v"
def = "build/afbin/6_final.def"
gds = "build/afbin/6_final.gds"
