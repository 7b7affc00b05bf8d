# Archerfish-BIN, metal-only ECO variant: sign-off configuration
# The variant is the final database changed by flow/spare_eco.tcl (make spare-eco PATCH=...):
# spare cells of the base layers connected by a patch, the touched nets routed again. Every
# setting but the files and [frozen] is the flow layout's (signoff/afbin.common.toml).
include = ["signoff/afbin.limits.toml", "signoff/afbin.common.toml"]

# The synthesised netlist stays the reference: a neutral patch changes no function. A
# functional patch names its resynthesised netlist here.
[files]
synth = "build/afbin/1_synth.v"
def = "build/afbin_eco/6_final.def"
gds = "build/afbin_eco/6_final.gds"

# Against the database that the stage started from: the same cells in the same places, fill
# included, the same pins and outline, and every layer that the stage may not change held
# unchanged. The stage routes the touched nets on M2 to M4 and reaches pins on M1, so it may
# change M1, V1, M2, V2, M3, V3 and M4 (eco_layers in flow/spare_eco.tcl); the layers listed
# here, V4 to M9, keep their wires, vias and fill.
[frozen]
start = "build/afbin/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change on spare cells of the base layers, on M1 to M4"
