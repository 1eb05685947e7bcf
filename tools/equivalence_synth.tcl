# Synthesis with stages for equivalence

# Usage: gatesyn tools/equivalence_synth.tcl OUTPUT_FOLDER BANK_QUEUE_DEPTH STAGES_FOLDER
# synth.tcl runs unchanged, so the netlist comes out byte for byte as the one that is placed.
# Only synthesize gets -stages, which guides eqcheck and leaves the netlist as it is.
set stages [file normalize [lindex $argv 2]]
file delete -force $stages
file mkdir $stages

rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::stages
}

source [file join [file dirname [file normalize [info script]]] synth.tcl]
puts "stages written to $stages"
