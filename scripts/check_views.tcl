# ============================================================================
# check_views.tcl : read one hand-off view back in the timer
# ============================================================================
#
# Run by scripts/check_views.py in a fresh sta or openroad session a view.
# VIEW_STEP names the reading, VIEW_FILE the view. Every result line starts
# with "VIEW", and the last one is "VIEW ok" when the reading ended.

set step $::env(VIEW_STEP)
set file $::env(VIEW_FILE)
set libs $::env(PLATFORM_DIR)/lib/NLDM

proc cell_libraries {corner} {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    foreach path [lsort [glob $::libs/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*]] {
      if {![string match *FAKE* $path]} {
        lappend files $path
      }
    }
  }
  foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
    lappend files $::libs/$name.lib
  }
  return $files
}

proc read_netlist {corner} {
  foreach path [cell_libraries $corner] {
    read_liberty $path
  }
  read_verilog $::env(NETLIST_FILE)
  link_design ssbm
}

proc port_count {} {
  llength [get_ports *]
}

switch -- $step {

  liberty {
    puts "VIEW begin"
    read_liberty $file
    set cells [get_lib_cells */ssbm]
    if {[llength $cells] != 1} {
      error "no cell ssbm in $file"
    }
    set names [lmap pin [get_lib_pins */ssbm/*] { get_name $pin }]
    set bits  [lsearch -all -inline -regexp $names {\[\d+\]$}]
    set buses [lsort -unique [lmap bit $bits { regsub {\[\d+\]$} $bit "" }]]
    set count [llength $bits]
    foreach name $names {
      if {$name ni $bits && $name ni $buses} {
        incr count
      }
    }
    puts "VIEW pins $count"
  }

  netlist {
    read_netlist slow
    puts "VIEW begin"
    puts "VIEW ports [port_count]"
    puts "VIEW instances [llength [get_cells *]]"
  }

  sdc {
    read_netlist slow
    puts "VIEW begin"
    read_sdc $file
    puts "VIEW clocks [llength [all_clocks]]"
    puts "VIEW core_period [format %g [get_property [get_clocks clk_core] period]]"
    puts "VIEW read"
    report_checks -path_delay min_max -format end
  }

  spef {
    read_netlist $::env(VIEW_CORNER)
    puts "VIEW begin"
    read_spef $file
    puts "VIEW nets [llength [get_nets *]]"

    # Drivers of unloaded nets have no wire, so only loaded ones count
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set loaded 0
    set dangling 0
    foreach line [split $report \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "unparsed annotation line: $line"
      }
      set loads 0
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} {
          continue
        }
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads} {
        incr loaded
      } else {
        incr dangling
      }
    }
    puts "VIEW unannotated_loaded $loaded"
    puts "VIEW unannotated_dangling $dangling"
  }

  lef {
    puts "VIEW begin"
    read_lef $::env(TECH_LEF)
    read_lef $file
    set master [[ord::get_db] findMaster ssbm]
    if {$master eq "NULL"} {
      error "no master ssbm in $file"
    }
    set signal 0
    foreach term [$master getMTerms] {
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      set type [$term getSigType]
      if {$type in {POWER GROUND}} {
        puts "VIEW supply [$term getName] [join $layers ,]"
      } else {
        incr signal
        puts "VIEW signal_layers [join $layers ,]"
      }
    }
    puts "VIEW pins $signal"
    set obstructions {}
    foreach box [$master getObstructions] {
      lappend obstructions [[$box getTechLayer] getName]
    }
    puts "VIEW obstructions [join [lsort -unique $obstructions] ,]"
  }

  default {
    error "unknown step $step"
  }
}

puts "VIEW ok"
