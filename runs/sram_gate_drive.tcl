# SRAM pin driver delays
# Usage: CORNER=SS sta -no_splash -exit runs/sram_gate_drive.tcl (SS, TT or FF)
# Gives the figures of the driver table in the floor plan's Clocking section: the release 1.0
# pin buffer and the release 1.1 gate, each into a 26 fF macro clock pin from 30 ps of slew.

set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach pattern [list asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_*.lib* asap7sc7p5t_SEQ_SLVT_${corner}_nldm_*.lib*] {
  set found [glob -nocomplain [file join $lib_dir $pattern]]
  if {[llength $found] != 1} {
    error "[llength $found] libraries match $pattern, not one"
  }
  read_liberty [lindex $found 0]
}

# Write the two drivers as a netlist
set netlist [file join [pwd] build sram_gate_drive_$corner.v]
file mkdir [file dirname $netlist]
set stream [open $netlist w]
puts $stream "module drivers(input clk, input en, output y1, output y2);
  BUFx12f_ASAP7_75t_SL pin_buffer (.A(clk), .Y(y1));
  ICGx8DC_ASAP7_75t_SL pin_gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(y2));
endmodule"
close $stream
read_verilog $netlist
link_design drivers

# Time both into a macro clock pin
create_clock -name clk -period 909 [get_ports clk]
set_input_transition 30 [get_ports clk]
set_input_delay 0 -clock clk [get_ports en]
set_load 26 [get_ports {y1 y2}]
puts "sram_gate_drive: corner $corner"
report_dcalc -from pin_buffer/A -to pin_buffer/Y -digits 1
report_dcalc -from pin_gate/CLK -to pin_gate/GCLK -digits 1
