`verilator_config
// The package's parameters serve other units
lint_off -rule UNUSEDPARAM -file "*/afbin_pkg.sv"
// The crossbar has steered the hit by viewport, so the writer reads no viewport field
lint_off -rule UNUSEDSIGNAL -file "*/afbin_blw.sv" -match "*'append'*"
