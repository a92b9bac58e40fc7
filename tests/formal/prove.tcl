#!/usr/bin/env tclsh
# Mutant proof runner

if {[llength $argv] != 4} {
  puts stderr "usage: prove.tcl MUTANT output proved|counterexample OUT_DIR"
  exit 2
}
lassign $argv name kind expect out_dir

# The output stage is the only level proved here
if {$kind ne "output"} {
  puts "prove: FAIL unknown kind $kind"
  exit 1
}
set formal tests/formal
set rtl [file normalize rtl]
set work [file normalize [file join $out_dir $name]]
file delete -force $work
file mkdir $work

# Make the mutated module beside the original
if {[catch {exec tclsh $formal/make_mutant.tcl $name $work/mutant -rename} message]} {
  puts "prove: FAIL $name: $message"
  exit 1
}
puts $message

# Prove the output stage against its mutant
set top output_miter
set mode prove
set engine "abc scorr; dc2; pdr"
set sources {rsc_pkg.sv rsc_slice_pkg.sv rf_blackbox.sv rsc_slice_word.sv rsc_slice_output.sv}
set mutant_file [lindex [glob $work/mutant/*.sv] 0]
set module_file [file tail $mutant_file]

# Write the task
set handle [open $work/$name.sby w]
puts $handle "\[options\]\nmode $mode"
puts $handle "\n\[engines\]\n$engine\n\n\[script\]"
puts $handle "read_slang --top $top $sources mutant_$module_file ${top}.sv"
puts $handle "hierarchy -top $top\nproc\nflatten\nzinit -all\ncd $top"

# Cut the handle table: the original's read data is free in every cycle, and the mutant's copy reads the same
# data. That is exact while both copies drive the table alike, which the compared outputs show.
puts $handle "delete u_gold.u_handle u_gate.u_handle"
puts $handle "connect -set u_gate.handle_read_data u_gold.handle_read_data"
puts $handle "cd ..\nsetundef -undriven -anyseq\n\n\[files\]"
foreach source $sources {
  if {[file exists $formal/$source]} {
    puts $handle [file normalize $formal/$source]
  } else {
    puts $handle $rtl/$source
  }
}
puts $handle "mutant_$module_file $mutant_file"
puts $handle [file normalize $formal/${top}.sv]
close $handle

# Run it and keep the tool's own lines
puts "prove: $name: sby $mode, engine '$engine', log $work/sby.log"
catch {exec sby -f $work/$name.sby > $work/sby.log 2>@1}
set handle [open $work/sby.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
  if {[regexp {summary:|DONE} $line]} {
    puts $line
  }
}
if {![regexp {DONE \((\w+), rc=\d+\)} $log -> status]} {
  set status ERROR
}

# Judge
# A proof is a PASS in prove mode, a counterexample is a FAIL with a trace, and anything else is undecided
set verdict undecided
if {$status eq "PASS" && $mode eq "prove"} {
  set verdict proved
} elseif {$status eq "FAIL" && [file exists $work/$name/engine_0/trace.vcd]} {
  set verdict counterexample
}
if {$verdict eq $expect} {
  puts "prove: PASS $name: $verdict, as expected"
  exit 0
}
puts "prove: FAIL $name: $verdict ($status), expected $expect"
exit 1
