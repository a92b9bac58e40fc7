# Slew limit of the buffer library

namespace eval slew_limit {}

# Read default_max_transition from the buffer libraries among some Liberty files, in ps
proc slew_limit::buffers {files} {
  set limits {}
  foreach file $files {
    if {![string match asap7sc7p5t_INVBUF_* [file tail $file]]} continue
    set chan [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $chan
    }
    set head [read $chan 20000]
    close $chan
    if {![regexp {time_unit\s*:\s*"?1ps"?} $head]} {
      error "slew_limit: $file does not state its times in ps"
    }
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $head -> limit]} {
      lappend limits $limit
    }
  }
  set limits [lsort -unique -real $limits]
  if {[llength $limits] != 1} {
    error "slew_limit: expected one default_max_transition in the buffer libraries, found {$limits}"
  }
  return [lindex $limits 0]
}
