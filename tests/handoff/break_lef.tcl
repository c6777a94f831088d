# One planted fault in a copy of the top's abstract LEF (tclsh)
# The layer fault moves hdr_tdata[0] to M5, the notch fault draws the OVERLAP
# outline as the bounding box, and the supply fault drops the M8 straps of VDD.
lassign $argv fault input output

set channel [open $input]
set lines [split [read $channel] \n]
close $channel

foreach line $lines {
  regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height
}

set written {}
set pin ""
set layer ""
set changed 0
foreach line $lines {
  regexp {^\s*PIN (\S+)} $line -> pin
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  switch $fault {
    layer {
      if {$pin eq {hdr_tdata[0]} && [regsub {LAYER \S+ ;} $line {LAYER M5 ;} line]} {
        incr changed
      }
    }
    notch {
      if {$layer eq "OVERLAP" && [regsub {POLYGON .*;} $line "POLYGON 0 0 $width 0 $width $height 0 $height ;" line]} {
        incr changed
      }
    }
    supply {
      if {$pin eq "VDD" && $layer eq "M8" && [regexp {^\s*(LAYER|RECT) } $line]} {
        incr changed
        continue
      }
    }
    default {
      error "break_lef: unknown fault $fault"
    }
  }
  lappend written $line
}
if {!$changed} {
  error "break_lef: the $fault fault changed nothing in $input"
}

set channel [open $output w]
puts -nonewline $channel [join $written \n]
close $channel
puts "break_lef: $fault, $changed lines changed, written to $output"
