# ============================================================================
# check_floorplan.tcl : floorplan, pin, macro, scan and layer targets
# ============================================================================

# Run by OpenROAD without arguments, it checks each layout in a session of
# its own (FLOORPLAN_DEF, PLACED_DEF, ROUTED_DEF) and the flow settings in
# FLOW_CONFIG's folder, then prints one line a check and the totals. A part
# whose session fails or prints no verdict counts as failed.

set targets {
  start_util      0.66
  util_tolerance  0.005
  aspect_min      1.0
  aspect_max      1.5
  chains          80
  chain_max       450
  top_layer       M7
  slvt_share_max  0.35
  row_min_um      14.0
}

set sides {
  west  {rx_* clk_rx rst_rx_n}
  east  {rpt_*}
  south {clk_core clk_shift rst_core_n test_mode scan_*}
}

set results {}

source [file join [file dirname [info script]] pin_table.tcl]

proc verdict { ok name detail } {
  global results
  set word [expr { $ok ? "PASS" : "FAIL" }]
  puts "$word  $name  $detail"
  lappend results $ok
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc plain { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc load_layout { def } {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    if { ![string match *SRAM* $lef] } {
      read_lef $lef
    }
  }
  foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$name.lef
  }
  read_def $def
}

proc is_macro { inst } {
  return [expr { [[$inst getMaster] getType] == "BLOCK" }]
}

proc is_physical { inst } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# OCC that clocks a pin, through clock gates, buffers and inverters
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set output [$net getFirstOutput]
    if { $output == "NULL" } {
      return none
    }
    set driver [$output getInst]
    if { [regexp {^(u_occ_[a-z]+)\.u_merge$} [plain $driver] -> occ] } {
      return $occ
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Pins that a net leads to through buffers and inverters (clock inverters
# among them), which repair puts on long scan wires in pairs
proc loads_through_buffers { net { inverted 0 } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set flip [expr { $inverted ^ [regexp {^(INV|CKINV)} $master] }]
      set found [concat $found [loads_through_buffers [[$inst findITerm Y] getNet] $flip]]
    } elseif { !$inverted } {
      lappend found $iterm
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

proc check_settings { } {
  global targets
  set folder [file dirname $::env(FLOW_CONFIG)]
  set settings [dict create]
  foreach file [glob $folder/*.mk] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
        dict set settings $name $value
      }
    }
    close $channel
  }
  foreach {name expected} [list SSBM_START_UTIL [dict get $targets start_util] \
    MAX_ROUTING_LAYER [dict get $targets top_layer] SSBM_SCAN_CHAINS [dict get $targets chains]] {
    set value [expr { [dict exists $settings $name] ? [dict get $settings $name] : "unset" }]
    verdict [expr { $value == $expected }] "setting_$name" "$value, target $expected"
  }
  set value [expr { [dict exists $settings SSBM_SCAN_MAX_FLOPS] ? [dict get $settings SSBM_SCAN_MAX_FLOPS] : 1e9 }]
  verdict [expr { $value <= [dict get $targets chain_max] }] setting_SSBM_SCAN_MAX_FLOPS \
    "$value, at most [dict get $targets chain_max]"
  set low [expr { [dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset" }]
  verdict [regexp {^M[1-7]$} $low] setting_MIN_ROUTING_LAYER "$low, within M1 to M7"
}

# ----------------------------------------------------------------------------
# Floorplan: utilization, outline, macros, rows, pins
# ----------------------------------------------------------------------------

proc check_floorplan { } {
  global targets sides
  load_layout $::env(FLOORPLAN_DEF)
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]

  # Starting utilization: cells and macros over the core, taps left out
  set area 0.0
  foreach inst [$block getInsts] {
    if { [is_physical $inst] } {
      continue
    }
    set master [$inst getMaster]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set util [expr { $area / $core_area }]
  set goal [dict get $targets start_util]
  verdict [expr { abs($util - $goal) <= [dict get $targets util_tolerance] }] start_utilization \
    [format "%.2f%% of %.0f um2, target %.0f%%" [expr { 100 * $util }] $core_area [expr { 100 * $goal }]]

  set aspect [expr { double([$core dy]) / [$core dx] }]
  verdict [expr { $aspect >= [dict get $targets aspect_min] && $aspect <= [dict get $targets aspect_max] }] \
    core_aspect [format "%.3f (%.2f x %.2f um)" $aspect [um [$core dx]] [um [$core dy]]]

  # Macros: orientation, grid, inside the core, no overlap, pins on tracks
  set grid   [[$block getTech] getManufacturingGrid]
  set tracks [$block findTrackGrid [[$block getTech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] track_origin track_count track_step
  set tracks [$block findTrackGrid [[$block getTech] findLayer M3]]
  lassign [$tracks getGridPatternX 0] m3_origin m3_count m3_step
  set macros {}
  set bad    {}
  foreach inst [$block getInsts] {
    if { ![is_macro $inst] } {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 } {
      lappend bad "[plain $inst] orientation [$inst getOrient]"
    }
    if { $x % $grid || $y % $grid } {
      lappend bad "[plain $inst] off the manufacturing grid"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] } {
      lappend bad "[plain $inst] outside the core"
    }
    set pin_edge [expr { [$inst getOrient] == "R0" ? [$box xMin] : [$box xMax] }]
    if { ($pin_edge - $m3_origin) % $m3_step } {
      lappend bad "[plain $inst] pin edge off the M3 tracks"
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
        continue
      }
      set pin [$iterm getBBox]
      set centre [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      if { ($centre - $track_origin) % $track_step } {
        lappend bad "[plain $inst] pin [[$iterm getMTerm] getName] off the M4 tracks"
        break
      }
    }
  }
  foreach a $macros {
    foreach b $macros {
      if { $a < $b } {
        set p [$a getBBox]
        set q [$b getBBox]
        if { [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax] } {
          lappend bad "[plain $a] overlaps [plain $b]"
        }
      }
    }
  }
  verdict [expr { [llength $macros] > 0 && $bad == {} }] macros \
    "[llength $macros] macros, R0 or MY, on grid, pins on M4 and pin edges on M3 tracks, inside the core[expr { $bad == {} ? "" : ": [join [lrange $bad 0 4] {; }]" }]"

  # Keep-outs: a soft blockage along every macro's pin edge
  set missing {}
  foreach inst $macros {
    set box   [$inst getBBox]
    set edge  [expr { [$inst getOrient] == "R0" ? [$box xMin] : [$box xMax] }]
    set found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if { [$blockage isSoft] && ([$area xMax] == $edge || [$area xMin] == $edge)
           && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
        set found 1
      }
    }
    if { !$found } {
      lappend missing [plain $inst]
    }
  }
  verdict [expr { $missing == {} }] pin_keepouts \
    "soft blockage on the pin edge of every macro[expr { $missing == {} ? "" : ", missing: [join $missing {, }]" }]"

  # Rows: none shorter than a tap's reach
  set short 0
  foreach row [$block getRows] {
    if { [um [[$row getBBox] dx]] < [dict get $targets row_min_um] } {
      incr short
    }
  }
  verdict [expr { $short == 0 }] short_rows "$short rows under [dict get $targets row_min_um] um"

  # Pins on their edges and on routing layers M1 to M7, supply pins on M9
  set wrong {}
  set count 0
  set supply {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply [[$box getTechLayer] getName]
        }
      }
      continue
    }
    set side ""
    dict for {edge patterns} $sides {
      foreach pattern $patterns {
        if { [string match $pattern $name] && $side == "" } {
          set side $edge
        }
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr count
        set layer [[$box getTechLayer] getName]
        set at [expr { [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" \
          : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside" }]
        if { $at != $side || ![regexp {^M[1-7]$} $layer] } {
          lappend wrong "$name on $at $layer"
        }
      }
    }
  }
  verdict [expr { $count > 0 && $wrong == {} }] pin_sides \
    "$count pins[expr { $wrong == {} ? " on their edges, M1 to M7" : ": [join [lrange $wrong 0 5] {; }]" }]"
  verdict [expr { $supply != {} && [lsort -unique $supply] == "M9" }] supply_pins \
    "[llength $supply] supply pin shapes on [lsort -unique $supply]"

  # Outline and every signal pin shape as in the released block's table
  set expected {}
  set channel [open $::env(PIN_TABLE)]
  foreach line [split [read $channel] \n] {
    if { $line != "" && ![string match #* $line] } {
      lappend expected [split $line \t]
    }
  }
  close $channel
  set actual [pin_rows $block]
  set moved {}
  foreach row $actual {
    if { [lsearch -exact $expected $row] < 0 } {
      lappend moved [join [lrange $row 0 2] " "]
    }
  }
  foreach row $expected {
    if { [lsearch -exact $actual $row] < 0 && [lsearch -exact $moved [join [lrange $row 0 2] " "]] < 0 } {
      lappend moved "[join [lrange $row 0 2] " "] missing"
    }
  }
  verdict [expr { [llength $expected] > 1 && $moved == {} }] pin_plan \
    "[llength $actual] rows against [llength $expected] of [file tail $::env(PIN_TABLE)][expr { $moved == {} ? "" : ", moved: [join [lrange $moved 0 5] {; }]" }]"
}

# ----------------------------------------------------------------------------
# Placed: keep-outs held, scan chains
# ----------------------------------------------------------------------------

proc check_placed { } {
  global targets
  load_layout $::env(PLACED_DEF)
  set block [ord::get_db_block]
  set halo  [expr { round(1.08 * [$block getDbUnitsPerMicron]) }]

  # No cell within the rows' halo around a macro
  set macros [lmap inst [$block getInsts] {expr { [is_macro $inst] ? $inst : [continue] }}]
  set inside 0
  foreach inst [$block getInsts] {
    if { [is_macro $inst] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if { [$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
           && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax] } {
        incr inside
        break
      }
    }
  }
  verdict [expr { $inside == 0 }] macro_halos "$inside cells within 1.08 um of a macro"

  # Test enables of the clock gates. The OCCs' gates keep the RTL's tie,
  # which holds the functional clock out of shift, and so do the gates in
  # front of macros, which are on no chain. Every other gate takes scan_en,
  # through buffers only, so that its registers shift.
  set gates 0
  set wrong {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    incr gates
    set net  [[$inst findITerm SE] getNet]
    set name [plain $inst]
    set kept [expr { [string match u_occ_* $name] || [feeds_only_macros $inst] }]
    if { $kept ? ![tie_low $net] : ![from_port $net scan_en] } {
      lappend wrong $name
    }
  }
  verdict [expr { $gates > 0 && $wrong == {} }] gate_test_enables \
    "$gates clock gates, [llength $wrong] with the wrong test enable [lrange $wrong 0 3]"

  # The chains are checked on the last layout given, since the order
  # changes after the tree
  if { ![info exists ::env(ROUTED_DEF)] || $::env(ROUTED_DEF) == "" } {
    check_chains $block
  }
}

# A net driven by a tie-low cell
proc tie_low { net } {
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    return 0
  }
  return [string match TIELO* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}

# A net that a port drives, not inverted, through buffers and the inverter
# pairs that repair puts on a long net (clock inverters among them)
proc from_port { net port } {
  set inverted 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return [expr { !$inverted }]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set inverted [expr { $inverted ^ [regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]] }]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A clock gate whose gated clock reaches macro pins and nothing else
proc feeds_only_macros { gate } {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_macro [$iterm getInst]] } {
      return 0
    }
  }
  return 1
}

# Chains traced from each scan input, against the stitcher's report
proc check_chains { block } {
  global targets
  set flops [dict create]
  foreach inst [$block getInsts] {
    if { [$inst findITerm SI] != "NULL" } {
      dict set flops [$inst getName] 0
    }
  }
  set chains 0
  set problems {}
  set lengths {}
  set traced [dict create]
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
      continue
    }
    incr chains
    set length 0
    set domains {}
    set last ""
    set loads [loads_through_buffers [$bterm getNet]]
    while { [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] == "SI" } {
      set flop [[lindex $loads 0] getInst]
      if { [dict get $flops [$flop getName]] } {
        lappend problems "chain $index loops at [plain $flop]"
        break
      }
      dict set flops [$flop getName] 1
      incr length
      lappend domains [clock_source [$flop findITerm CLK]]
      if { [regexp {^u_(occ|rst)_} [plain $flop]] } {
        lappend problems "chain $index holds [plain $flop]"
      }
      set last $flop
      set loads {}
      foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if { [[$iterm getMTerm] getName] == "SI" } {
          lappend loads $iterm
        }
      }
      if { $loads == {} } {
        set loads [lmap iterm [loads_through_buffers [[$flop findITerm QN] getNet]] \
          {expr { [[$iterm getMTerm] getName] == "SI" ? $iterm : [continue] }}]
      }
    }
    lappend lengths $length
    set unique [lsort -unique $domains]
    if { $last != "" } {
      dict set traced $index [list [string range [lindex $unique 0] 6 end] $length \
        [plain [[lindex [loads_through_buffers [$bterm getNet]] 0] getInst]] [plain $last]]
    }
    if { [llength $unique] != 1 || $unique == "none" } {
      lappend problems "chain $index spans domains {$unique}"
    }
    if { $length > [dict get $targets chain_max] } {
      lappend problems "chain $index holds $length flops"
    }
    if { $last != "" && [regexp {u_sync[^.]*\.stage\[0\]} [plain $last]] } {
      lappend problems "chain $index ends on [plain $last]"
    }

    # The tail reaches the scan output gate of the same index
    set tail_ok 0
    if { $last != "" } {
      foreach iterm [loads_through_buffers [[$last findITerm QN] getNet]] {
        if { [plain [$iterm getInst]] == "g_scan_out\[$index\].u_scan_out.u_gate" } {
          set tail_ok 1
        }
      }
    }
    if { !$tail_ok } {
      lappend problems "chain $index does not end at scan_out\[$index\]"
    }
  }
  set left [llength [lsearch -all [dict values $flops] 0]]
  if { $left } {
    lappend problems "$left scan flops on no chain"
  }
  verdict [expr { $chains == [dict get $targets chains] && $problems == {} }] scan_chains \
    [format "%d chains, %d to %d flops, one domain each%s" $chains \
      [::tcl::mathfunc::min {*}$lengths] [::tcl::mathfunc::max {*}$lengths] \
      [expr { $problems == {} ? "" : ": [join [lrange $problems 0 4] {; }]" }]]

  # The stitcher's own report agrees chain by chain
  set disagree {}
  set listed 0
  if { [file readable $::env(CHAIN_REPORT)] } {
    set channel [open $::env(CHAIN_REPORT)]
    foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
      if { ![regexp {^(\d+)\s+(\w+)\s+(\d+)\s+(\S+) / (\S+)$} $line -> index domain length first last] } {
        lappend disagree "unreadable line: $line"
        continue
      }
      incr listed
      if { ![dict exists $traced $index] } {
        lappend disagree "chain $index not traced"
      } elseif { [dict get $traced $index] != [list $domain $length $first $last] } {
        lappend disagree "chain $index: listed {$domain $length $first $last}, traced {[dict get $traced $index]}"
      }
    }
    close $channel
  }
  verdict [expr { $listed == $chains && $disagree == {} }] chain_report \
    "$listed chains listed in [file tail $::env(CHAIN_REPORT)][expr { $disagree == {} ? ", as traced" : ": [join [lrange $disagree 0 2] {; }]" }]"
}

# ----------------------------------------------------------------------------
# Routed: signal layers and Vt mix
# ----------------------------------------------------------------------------

proc check_routed { } {
  global targets
  load_layout $::env(ROUTED_DEF)
  set block [ord::get_db_block]
  check_chains $block

  # Signal wiring above M7, read from the DEF's NETS section
  set high 0
  set section ""
  set flagged 0
  set channel [open $::env(ROUTED_DEF)]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^(SPECIALNETS|NETS)\s} $line -> section] } {
      continue
    }
    if { [string match "END *NETS*" $line] } {
      set section ""
      continue
    }
    if { $section != "NETS" } {
      continue
    }
    if { [regexp {^\s*- } $line] } {
      set flagged 0
    }
    if { !$flagged && [regexp {(ROUTED|NEW)\s+(M8|M9|Pad)\s} $line] } {
      incr high
      set flagged 1
    }
  }
  close $channel
  verdict [expr { $high == 0 }] signal_layers "$high signal nets above [dict get $targets top_layer]"

  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if { [is_macro $inst] || [is_physical $inst] } {
      continue
    }
    incr cells
    if { [string match *_SL [[$inst getMaster] getName]] } {
      incr slvt
    }
  }
  set share [expr { $cells ? double($slvt) / $cells : 1.0 }]
  verdict [expr { $cells > 0 && $share <= [dict get $targets slvt_share_max] }] slvt_share \
    [format "%.1f%% of %d cells, at most %.0f%%" [expr { 100 * $share }] $cells \
      [expr { 100 * [dict get $targets slvt_share_max] }]]
}

# ----------------------------------------------------------------------------
# Parts, each in a session of its own
# ----------------------------------------------------------------------------

if { [info exists ::env(CHECK_PART)] } {
  check_$::env(CHECK_PART)
  puts "PART [llength [lsearch -all $results 1]] [llength [lsearch -all $results 0]]"
  exit
}

set passed 0
set failed 0
set parts [list settings FLOW_CONFIG floorplan FLOORPLAN_DEF placed PLACED_DEF routed ROUTED_DEF]
foreach {part input} $parts {
  if { ![info exists ::env($input)] || $::env($input) == "" } {
    if { $part == "routed" } {
      puts "SKIP  $part  no routed layout given"
      continue
    }
    puts "FAIL  $part  $input is not given"
    incr failed
    continue
  }
  if { ![file readable $::env($input)] } {
    puts "FAIL  $part  $::env($input) cannot be read"
    incr failed
    continue
  }
  set ::env(CHECK_PART) $part
  set status [catch { exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1 } output]
  unset ::env(CHECK_PART)
  set counted 0
  foreach line [split $output \n] {
    if { [regexp {^(PASS|FAIL)  } $line] } {
      puts $line
    } elseif { [regexp {^PART (\d+) (\d+)$} $line -> good bad] } {
      incr passed $good
      incr failed $bad
      set counted 1
    }
  }
  if { !$counted } {
    puts "FAIL  $part  the check did not finish: [lindex [split [string trim $output] \n] end]"
    incr failed
  }
}

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
