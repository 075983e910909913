# ============================================================================
# clock_eco.tcl : metal-only change of gated register-file clock pins
# ============================================================================

# ECO_STEP marks   : keep marks of the release database
# ECO_STEP plan    : the branch of each pin, its tap choices and spares
# ECO_STEP edit    : one change made, its nets' wires taken off
# ECO_STEP route   : the change routed with every other net held fixed
# ECO_STEP finish  : extraction, rule check and database of a spliced DEF

set platform $::env(PLATFORM_DIR)
set step     $::env(ECO_STEP)

# Keep marks of the release database, which a DEF does not carry
if { $step == "marks" } {
  read_db $::env(ODB_FILE)
  set out [open $::env(MARKS_FILE) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      puts $out [list inst [$inst getName]]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isDoNotTouch] } {
      puts $out [list net [$net getName]]
    }
  }
  close $out
  exit
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  if { ![string match *SRAM* $lef] } {
    read_lef $lef
  }
}
foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$name.lef
}
read_def $::env(IN_DEF)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Names and places
# ----------------------------------------------------------------------------

proc plain { object } {
  return [string map {\\ ""} [$object getName]]
}

# Instance of a netlist name, whose brackets the database escapes
proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm { pin } {
  set cut  [string last / $pin]
  set inst [find_inst [string range $pin 0 [expr { $cut - 1 }]]]
  set iterm [$inst findITerm [string range $pin [expr { $cut + 1 }] end]]
  if { $iterm == "NULL" } {
    error "no pin $pin"
  }
  return $iterm
}

proc centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc microns { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

# The clock gate that drives a macro clock pin, and the early buffer ahead
# of it
proc branch { iterm } {
  set gate [[[$iterm getNet] getFirstOutput] getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    error "[plain [$iterm getInst]] is not driven by a clock gate"
  }
  set feed   [[$gate findITerm CLK] getNet]
  set buffer [[$feed getFirstOutput] getInst]
  return [list $gate $buffer]
}

# Spare cells of one kind by their distance from a point
proc spares_near { kind point } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [regexp "^spare_${kind}_(\\d+_\\d+)\$" [$inst getName] -> group] } {
      lappend found [list [distance [centre [lindex [$inst getITerms] 0]] $point] $group $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

# ----------------------------------------------------------------------------
# Plan: branch, tap choices and spares of each pin
# ----------------------------------------------------------------------------

# A tap further down the tree is the nearest input of a tree buffer that
# the early buffer's own net drives: the early buffer would then hang on
# that buffer's output net, one level later.
if { $step == "plan" } {
  set out [open $::env(PLAN_FILE) w]
  foreach pin $::env(ECO_PINS) {
    set iterm [find_iterm $pin]
    lassign [branch $iterm] gate buffer
    set feed_in [[$buffer findITerm A] getNet]
    set here [centre [$buffer findITerm A]]
    set best {}
    foreach load [$feed_in getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] || $inst == $buffer || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach sink [$output getITerms] {
        if { [$sink isInputSignal] } {
          set gap [distance [centre $sink] $here]
          if { $best == {} || $gap < [lindex $best 0] } {
            set best [list $gap "[$inst getName]/Y" "[[$sink getInst] getName]/[[$sink getMTerm] getName]" [$output getName]]
          }
        }
      }
    }
    lassign $best gap tap_driver tap_sink tap_net
    puts $out [list pin $pin gate [$gate getName] buffer [$buffer getName] \
      buffer_in "[$buffer getName]/A" feed [$feed_in getName] \
      tap_net $tap_net tap_sink $tap_sink tap_gap [microns $gap] \
      wire [microns [[[$iterm getNet] getWire] getLength]]]
  }
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Route: apply one change and route it alone
# ----------------------------------------------------------------------------

# CHANGE_FILE holds one line a pin: the pin, then keep, detour REACH_UM
# (the gate's output wire), feed REACH_UM (the wire from the early buffer
# to the gate), buffer or invnor
proc reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

if { $step == "edit" } {
  set touched [dict create]
  set feeds   [dict create]
  set stubs   [dict create]
  set blockages {}
  set used {}
  set log [open $::env(CHANGE_LOG) w]
  set channel [open $::env(CHANGE_FILE)]
  foreach line [split [read $channel] \n] {
    if { [string trim $line] == "" } {
      continue
    }
    lassign $line pin action value
    set iterm [find_iterm $pin]
    set net   [$iterm getNet]
    lassign [branch $iterm] gate buffer
    set gate_out [$gate findITerm GCLK]
    set point    [centre $iterm]
    set start    [centre $gate_out]
    set label    [string map {. _ [ _ ] _ \\ ""} [plain $gate]]

    switch $action {
      keep {
        continue
      }
      detour {
        # A strip on every routing layer across the straight way from the
        # gate to the pin, so that the wire goes round it, about twice the
        # strip's reach beyond the two ends longer. M5 and above are shut
        # around it, so that the detour runs on M2 to M4, whose resistance
        # for a given capacitance is about twice that of M5: the gate's
        # output slew, 6 to 9 ps under the library's limit at SS, allows
        # little added capacitance.
        lassign $start x0 y0
        lassign $point x1 y1
        set reach [expr { round($value * $dbu) }]
        set half  [expr { round(0.2 * $dbu) }]
        if { abs($x1 - $x0) >= abs($y1 - $y0) } {
          set middle [expr { ($x0 + $x1) / 2 }]
          set box [list [expr { $middle - $half }] [expr { min($y0, $y1) - $reach }] \
                        [expr { $middle + $half }] [expr { max($y0, $y1) + $reach }]]
        } else {
          set middle [expr { ($y0 + $y1) / 2 }]
          set box [list [expr { min($x0, $x1) - $reach }] [expr { $middle - $half }] \
                        [expr { max($x0, $x1) + $reach }] [expr { $middle + $half }]]
        }
        lappend blockages [list $box {M1 M2 M3 M4 M5 M6 M7}]
        set margin [expr { 2 * $dbu }]
        lappend blockages [list [list [expr { min($x0, $x1, [lindex $box 0]) - $margin }] \
          [expr { min($y0, $y1, [lindex $box 1]) - $margin }] [expr { max($x0, $x1, [lindex $box 2]) + $margin }] \
          [expr { max($y0, $y1, [lindex $box 3]) + $margin }]] {M5 M6 M7}]
        dict set touched [$net getName] $net
        puts $log [list $pin detour $value strip [lmap value $box { microns $value }] net [$net getName]]
      }
      feed {
        # The wire from the early buffer to the gate's clock pin, routed
        # again on M5 to M7 as the tree's wires are, round three walls
        # about the pin that leave it open on the side away from the
        # buffer. Capacitance added near the gate meets the whole wire's
        # resistance, so it delays the gate's clock alike at both corners
        # and leaves the gate's output slew as it is.
        set feed [[$gate findITerm CLK] getNet]
        lassign [centre [$gate findITerm CLK]] x0 y0
        lassign [centre [$buffer findITerm Y]] x1 y1
        set reach [expr { round($value * $dbu) }]
        set half  [expr { round(0.2 * $dbu) }]
        set walls {}
        if { abs($x1 - $x0) >= abs($y1 - $y0) } {
          set side [expr { $x1 > $x0 ? $x0 + $reach : $x0 - $reach }]
          lappend walls [list [expr { $side - $half }] [expr { $y0 - $reach }] [expr { $side + $half }] [expr { $y0 + $reach }]]
          foreach y [list [expr { $y0 - $reach }] [expr { $y0 + $reach }]] {
            lappend walls [list [expr { $x0 - $reach }] [expr { $y - $half }] [expr { $x0 + $reach }] [expr { $y + $half }]]
          }
        } else {
          set side [expr { $y1 > $y0 ? $y0 + $reach : $y0 - $reach }]
          lappend walls [list [expr { $x0 - $reach }] [expr { $side - $half }] [expr { $x0 + $reach }] [expr { $side + $half }]]
          foreach x [list [expr { $x0 - $reach }] [expr { $x0 + $reach }]] {
            lappend walls [list [expr { $x - $half }] [expr { $y0 - $reach }] [expr { $x + $half }] [expr { $y0 + $reach }]]
          }
        }
        foreach wall $walls {
          lappend blockages [list $wall {M1 M2 M3 M4 M5 M6 M7}]
        }
        $feed setSigType CLOCK
        dict set touched [$feed getName] $feed
        set trim [expr { $reach + round(0.6 * $dbu) }]
        dict set feeds [$feed getName] [list [expr { $x0 - $trim }] [expr { $y0 - $trim }] \
          [expr { $x0 + $trim }] [expr { $y0 + $trim }]]
        puts $log [list $pin feed $value walls [lmap wall $walls { lmap value $wall { microns $value } }] net [$feed getName]]
      }
      stub {
        # A straight stub of VALUE um continues the longest run of the
        # gate's clock wire past its end nearer the gate, where the wire's
        # whole resistance stands in front of it. Its capacitance delays the
        # gate's clock alike at both corners and leaves the gate's output
        # as it is. The splice script draws it, and the rule check decides.
        set feed [[$gate findITerm CLK] getNet]
        lassign [centre [$gate findITerm CLK]] x0 y0
        dict set touched [$feed getName] $feed
        dict set stubs [$feed getName] [list [expr { round($value * $dbu) }] $x0 $y0]
        puts $log [list $pin stub $value net [$feed getName]]
      }
      buffer {
        set spare {}
        foreach entry [spares_near buf [list [expr { ([lindex $start 0] + [lindex $point 0]) / 2 }] \
                                             [expr { ([lindex $start 1] + [lindex $point 1]) / 2 }]]] {
          if { [lindex $entry 2] ni $used } {
            set spare [lindex $entry 2]
            break
          }
        }
        lappend used $spare
        set input [$spare findITerm A]
        set tie   [$input getNet]
        set out   [new_net ${label}_eco_clock]
        reconnect $input $net
        reconnect $iterm $out
        [$spare findITerm Y] connect $out
        foreach changed [list $net $out $tie] {
          dict set touched [$changed getName] $changed
        }
        puts $log [list $pin buffer [$spare getName] tie [$tie getName] nets [list [$net getName] [$out getName]]]
      }
      invnor {
        # The group's inverter, then its NOR2 with B left on the tie net
        set pair {}
        foreach entry [spares_near inv [list [expr { ([lindex $start 0] + [lindex $point 0]) / 2 }] \
                                             [expr { ([lindex $start 1] + [lindex $point 1]) / 2 }]]] {
          set nor [$block findInst spare_nor2_[lindex $entry 1]]
          if { [lindex $entry 2] ni $used && $nor != "NULL" && $nor ni $used } {
            set pair [list [lindex $entry 2] $nor]
            break
          }
        }
        lassign $pair inverter nor
        lappend used $inverter $nor
        set tie     [[$inverter findITerm A] getNet]
        set middle  [new_net ${label}_eco_inverted]
        set out     [new_net ${label}_eco_clock]
        reconnect [$inverter findITerm A] $net
        [$inverter findITerm Y] connect $middle
        reconnect [$nor findITerm A] $middle
        reconnect $iterm $out
        [$nor findITerm Y] connect $out
        foreach changed [list $net $middle $out $tie] {
          dict set touched [$changed getName] $changed
        }
        puts $log [list $pin invnor [$inverter getName] [$nor getName] tie [$tie getName] \
          nets [list [$net getName] [$middle getName] [$out getName]]]
      }
      default {
        error "unknown change $action for $pin"
      }
    }
  }
  close $channel
  close $log

  # A gate's clock wire keeps all but its end near the gate, which the
  # splice script cuts from the DEF, so that the tree's wire stays where it
  # is and only the end is routed again
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" && ![dict exists $feeds $name] && ![dict exists $stubs $name] } {
      odb::dbWire_destroy $wire
    }
  }
  write_def $::env(EDIT_DEF)
  set out [open $::env(NETS_FILE) w]
  puts $out [join [dict keys $touched] \n]
  close $out
  set out [open $::env(TRIM_FILE) w]
  dict for {name box} $feeds {
    puts $out "$name [join $box ,]"
  }
  close $out
  set out [open $::env(STUB_FILE) w]
  dict for {name stub} $stubs {
    puts $out "$name [join $stub ,]"
  }
  close $out
  set out [open $::env(BLOCKAGE_FILE) w]
  foreach entry $blockages {
    puts $out $entry
  }
  close $out
  exit
}

if { $step == "route" } {
  set touched [dict create]
  set channel [open $::env(NETS_FILE)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name [$block findNet $name]
  }
  close $channel
  set feeds [dict create]
  set channel [open $::env(TRIM_FILE)]
  foreach line [split [string trim [read $channel]] \n] {
    if { $line != "" } {
      dict set feeds [lindex $line 0] 1
    }
  }
  close $channel
  set blockages {}
  set channel [open $::env(BLOCKAGE_FILE)]
  foreach line [split [string trim [read $channel]] \n] {
    if { $line != "" } {
      lappend blockages $line
    }
  }
  close $channel

  # Every other routed net becomes special wiring with the same shapes, so
  # that the router treats it as fixed and moves none of it
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  set held 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "ECO: $held nets held as special wiring, [dict size $touched] to route"

  foreach entry $blockages {
    lassign $entry box layers
    foreach layer $layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
    }
  }

  # The gate's output wires and the spares' nets are routed as signals on
  # M2 to M4, the gates' clock wires as clock nets on M5 to M7. The net
  # types come back with the splice, which keeps the release's own net
  # lines.
  dict for {name net} $touched {
    if { ![dict exists $feeds $name] } {
      $net setSigType SIGNAL
    }
  }
  set_routing_layers -signal M2-M4 -clock M5-M7
  global_route
  detailed_route -output_drc $::env(DRC_FILE) -droute_end_iter 64 -verbose 1

  # Violations against the detour strips are expected, since the held nets
  # run under them; any other one fails the change
  set violations 0
  if { [file exists $::env(DRC_FILE)] } {
    set channel [open $::env(DRC_FILE)]
    set text [read $channel]
    close $channel
    foreach entry [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
      if { ![string match *obstruction* $entry] } {
        incr violations
      }
    }
  }
  set unrouted 0
  dict for {name net} $touched {
    if { [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
  write_def $::env(SCRATCH_DEF)
  puts "ECO: router violations $violations, unrouted nets $unrouted"
  if { $violations > 0 || $unrouted > 0 } {
    error "the change did not route clean"
  }
  exit
}

# ----------------------------------------------------------------------------
# Finish: extraction with the flow's rules, rule check, database
# ----------------------------------------------------------------------------

if { $step == "finish" } {
  # As the flow's final report: the extraction prices wires by the timing
  # that the libraries, the flow's constraints and the propagated clocks
  # give, and takes the flow's layer and via resistances. Without them the
  # same layout read up to half again as much resistance.
  set libs $platform/lib/NLDM
  define_corners slow fast
  foreach corner {slow fast} suffix {SS FF} {
    foreach vt {LVT SLVT} {
      foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*]] {
        if { ![string match *FAKE* $file] } {
          read_liberty -corner $corner $file
        }
      }
    }
    foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $corner $libs/$name.lib
    }
  }
  read_sdc $::env(SDC_FILE)
  source [file join [file dirname [info script]] wire_rc.tcl]
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)

  # The router's own rule check around every changed net, now that the
  # other nets are ordinary wiring again
  if { [info exists ::env(NETS_FILE)] && [info exists ::env(CHECK_FILE)] } {
    set channel [open $::env(NETS_FILE)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set margin [expr { 2 * $dbu }]
    set markers 0
    set number 0
    foreach name $names {
      set net [$block findNet $name]
      if { $net == "NULL" || [$net getWire] == "NULL" } {
        error "net $name has no wire"
      }
      set box [[$net getWire] getBBox]
      set file $::env(CHECK_FILE).[incr number]
      drt::check_drc -output_file $file -box [list [microns [expr { [$box xMin] - $margin }]] \
        [microns [expr { [$box yMin] - $margin }]] [microns [expr { [$box xMax] + $margin }]] \
        [microns [expr { [$box yMax] + $margin }]]]
      set channel [open $file]
      set found [regexp -all -line {^\s*violation type} [read $channel]]
      close $channel
      puts "ECO: rule check around $name: $found"
      incr markers $found
    }
    puts "ECO: rule check markers $markers"
    if { $markers > 0 } {
      error "rule check found $markers markers"
    }
  }
  if { [info exists ::env(ODB_FILE)] } {
    set channel [open $::env(MARKS_FILE)]
    set marked 0
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line kind name
      set object [expr { $kind == "inst" ? [$block findInst $name] : [$block findNet $name] }]
      if { $object == "NULL" } {
        error "no $kind $name to mark"
      }
      $object setDoNotTouch 1
      incr marked
    }
    close $channel
    puts "ECO: $marked keep marks of the release database set again"
    write_db $::env(ODB_FILE)
  }
  exit
}

# ----------------------------------------------------------------------------
# Hold at FF: the block and the inputs of the changed pins' macros
# ----------------------------------------------------------------------------

# One mode's sign-off constraints and one corner in the session, since with
# both corners loaded the fast one can take slow delays
if { $step == "hold" } {
  set libs $platform/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_FF_nldm_*.lib*]] {
      if { ![string match *FAKE* $file] } {
        read_liberty $file
      }
    }
  }
  foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $libs/$name.lib
  }
  source [file join [file dirname [info script]] wire_rc.tcl]
  set ::clock_tree_built 1
  source $::env(MODE_SDC)
  read_spef $::env(SPEF_FILE)
  puts [format "ECO: hold FF block %.2f" [worst_slack -min]]
  foreach pin $::env(ECO_PINS) {
    set macro [find_inst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    set worst 1e30
    foreach iterm [$macro getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set slack [get_property [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] slack_min]
        if { [string is double -strict $slack] && $slack < $worst } {
          set worst $slack
        }
      }
    }
    puts [format "ECO: hold FF %s %.2f" [plain $macro] $worst]
  }
  exit
}

error "unknown ECO_STEP $step"
