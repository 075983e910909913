# ============================================================================
# drop_outputs.tcl : copy of a flat netlist without some output ports
# ============================================================================
#
# tclsh scripts/drop_outputs.tcl NETLIST COPY PORT...
#
# Each port leaves the module's port list, and its declaration becomes a
# wire, so the cells that drove it stay connected but drive nothing outside.

set ports [lassign $argv source_path copy_path]

set channel [open $source_path]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module " $text]]
if {$header_end < 0} {
  puts stderr "drop_outputs.tcl: no module header in $source_path"
  exit 1
}
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]

foreach port $ports {
  set escaped [string map {[ \\[ ] \\] . \\.} $port]
  if {![regsub "(\\(|,)\\s*$escaped\\s*(,|\\))" $header {\1\2} header]} {
    puts stderr "drop_outputs.tcl: $port is not in the port list"
    exit 1
  }
  regsub {\(,} $header ( header
  regsub {,\)} $header ) header
  regsub {,,} $header , header

  set declaration "(^|\\n)(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]+\\\]\\s*)?)$escaped\\s*;"
  if {[regexp "(^|\\n)\\s*wire\\s+(?:\\\[\[^\\\]\]+\\\]\\s*)?$escaped\\s*;" $body]} {
    set count [regsub $declaration $body {\1} body]
  } else {
    set count [regsub $declaration $body "\\1\\2wire\\3$port;" body]
  }
  if {$count != 1} {
    puts stderr "drop_outputs.tcl: no output declaration of $port"
    exit 1
  }
}

set channel [open $copy_path w]
puts -nonewline $channel $header$body
close $channel
