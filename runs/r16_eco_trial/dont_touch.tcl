# Why the ECO stage lifts dont_touch (design review, row SP-06), run r16_eco_trial
# laypnr -exit runs/r16_eco_trial/dont_touch.tcl with LAYOUT set to the start database: a
# disconnect and a connect on a spare that keeps its dont_touch, each caught and printed.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
read_kit
read_db $::env(LAYOUT)
set inst [[block] findInst spare_c108_inv0]
puts "DONT_TOUCH spare_c108_inv0 dont_touch [$inst isDoNotTouch]"
set pin [$inst findITerm A]
set failed [catch {$pin disconnect} message]
puts "DONT_TOUCH disconnect A: [expr {$failed ? "stopped: $message" : "done"}]"
set failed [catch {$pin connect [[block] findNet _033273_]} message]
puts "DONT_TOUCH connect A to _033273_: [expr {$failed ? "stopped: $message" : "done"}]"
