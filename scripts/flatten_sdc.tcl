# ============================================================================
# flatten_sdc.tcl : one self-contained copy of a mode's SDC
# ============================================================================
#
# tclsh scripts/flatten_sdc.tcl SOURCE OUTPUT
#
# The layout flow copies its SDC into its own result folders, where the
# files that the SDC sources beside itself are missing. This copy has them
# written in at their place.

lassign $argv source_path output_path

proc inline {path} {
  set directory [file dirname $path]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set result ""
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source \[file join \$sdc_dir (\S+)\]\s*$} $line -> name]} {
      append result [inline [file join $directory $name]]
    } else {
      append result $line \n
    }
  }
  return $result
}

set text [inline $source_path]
if {[regexp -line {^\s*source \[file join} $text]} {
  puts stderr "flatten_sdc.tcl: a source line in $source_path is not of the form that can be written in"
  exit 1
}
set channel [open $output_path w]
puts -nonewline $channel $text
close $channel
