# ============================================================================
# eco.tcl : hold repair and Vt recovery on the routed block
# ============================================================================

set hold_margin [expr { [info exists ::env(SSBM_ECO_HOLD_PS)] ? $::env(SSBM_ECO_HOLD_PS) : 5 }]
set port_hold_margin [expr { [info exists ::env(SSBM_ECO_PORT_HOLD_PS)] ? $::env(SSBM_ECO_PORT_HOLD_PS) : 12 }]
set vt_margin   [expr { [info exists ::env(SSBM_ECO_VT_MARGIN_PS)] ? $::env(SSBM_ECO_VT_MARGIN_PS) : 40 }]
set report_file $::env(SSBM_ECO_REPORT)
set report_root [file rootname $report_file]

set step_mark  [clock milliseconds]
set step_times {}

proc step_done { name } {
  global step_mark step_times
  set now [clock milliseconds]
  lappend step_times $name [expr { ($now - $step_mark) / 1000.0 }]
  set step_mark $now
}

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

set libs $::env(PLATFORM_DIR)/lib/NLDM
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
read_db $::env(ODB_FILE)

# Port budgets count from the built tree, as in cts_post.tcl. Any port
# delays already loaded are cleared first, because the SDC adds its own with
# -add_delay.
suppress_message STA 3442
foreach clock [all_clocks] {
  unset_input_delay  -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
unsuppress_message STA 3442
set ::clock_tree_built 1
source $::env(SSBM_FLOW_SDC)
source $::env(FLOW_DIR)/wire_rc.tcl

# DONT_USE_CELLS of flow/config.mk, unless the caller gives its own
set dont_use [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) :
  "*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*" }]
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
step_done read

# ----------------------------------------------------------------------------
# Timing, Vt and leakage figures
# ----------------------------------------------------------------------------

proc is_slvt { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isFiller] && [string match *_ASAP7_75t_SL [$master getName]] }]
}

# Ends under the hold margin at the fast corner, as pin and slack. Ends fed
# from an input port keep a wider margin: sign-off's shift mode read the
# ingress flops 0.6 ps short where this stage had read them above 5 ps (run
# layout_r38), since it times the tester's inputs from the mean of all
# clk_shift registers, and the ingress flops sit late on the rx tree.
proc hold_misses { margin port_margin } {
  set misses [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max [expr { max($margin, $port_margin) }] \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin   [get_property $path endpoint]
    set name  [get_full_name $pin]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set limit [expr { [string first / $start] < 0 ? $port_margin : $margin }]
    if { $slack < $limit && ![dict exists $misses $name] } {
      dict set misses $name [list $pin $slack]
    }
  }
  return [dict values $misses]
}

# Leakage at the slow corner, in mW, from the total line of report_power
proc slow_leakage { file } {
  report_power -corner slow > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if { [lindex $line 0] == "Total" && [string is double -strict [lindex $line 3]] } {
      return [expr { [lindex $line 3] * 1e3 }]
    }
  }
  return -1
}

proc figures { label } {
  global block hold_margin port_hold_margin report_root
  set slvt 0
  foreach inst [$block getInsts] {
    incr slvt [is_slvt $inst]
  }
  return [dict create \
    endpoints [llength [hold_misses $hold_margin $port_hold_margin]] \
    setup_ss  [worst_slack -max -corner slow] \
    setup_ff  [worst_slack -max -corner fast] \
    hold_ss   [worst_slack -min -corner slow] \
    hold_ff   [worst_slack -min -corner fast] \
    slvt      $slvt \
    leakage   [slow_leakage ${report_root}_power_$label.rpt]]
}

# Parasitics of the routed wires, read back for each corner
proc extract_routed { rules spef } {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_routed $rules ${report_root}_before.spef
set before [figures before]
step_done extract

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

set fill_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers

foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set pin_count([$net getName]) [llength [$net getITerms]]
}

# ----------------------------------------------------------------------------
# Gated macro clocks inside the registers' span
# ----------------------------------------------------------------------------

# A gated macro's early buffer is chosen before routing, and routed, its pin
# can land a few ps outside the registers' span at one corner (run
# layout_r35: 5 ps before the first register at FF). Such a buffer takes
# the next smaller or larger size while the other corner stays inside, and
# is placed and routed again with the hold buffers.
# Pins and registers are compared by their late arrivals at each corner,
# as the clock check reads them. With both corners loaded a pin's early
# arrival is the fast corner's, and at FF it ran 3 to 8 ps ahead of the
# late one, so an early reading put pins inside the span that the check
# found outside it (release 1.2.1).
source $::env(FLOW_DIR)/common.tcl
# The clock check reads the same pins without derates and port drivers, and
# a pin 2 ps inside here read 1 ps late there (run layout_r40)
set span_margin 3
set sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
           BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

proc late_arrival { pin scene } {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } {
    error "ECO: no late clk_core arrival at [get_full_name $pin] at $scene"
  }
  return $late
}

set slow_arrivals {}
set fast_arrivals {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
       || [ssbm_clock_source $clock] != "u_occ_core" } {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  lappend slow_arrivals [late_arrival $pin slow]
  lappend fast_arrivals [late_arrival $pin fast]
}
set slow_last  [expr { [::tcl::mathfunc::max {*}$slow_arrivals] - $span_margin }]
set fast_first [expr { [::tcl::mathfunc::min {*}$fast_arrivals] + $span_margin }]
puts [format "ECO: registers' span, late arrivals, ends at %.1f ps at SS and starts at %.1f ps at FF" \
  [expr { $slow_last + $span_margin }] [expr { $fast_first - $span_margin }]]

proc macro_arrivals { gate } {
  set slow -1e30
  set fast 1e30
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slow [expr { max($slow, [late_arrival $pin slow]) }]
      set fast [expr { min($fast, [late_arrival $pin fast]) }]
    }
  }
  return [list $slow $fast]
}

set resized {}
foreach buffer [$block getInsts] {
  if { ![string match *_early_clock_buffer [$buffer getName]] } {
    continue
  }
  set gate [[lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] \
    {expr { [$iterm isInputSignal] ? $iterm : [continue] }}] 0] getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] || ![ssbm_macro_gate $gate] } {
    continue
  }
  set original [[$buffer getMaster] getName]
  lassign [macro_arrivals $gate] slow fast
  puts [format "ECO: %s %s, pins at %.1f ps at SS and %.1f ps at FF" [$buffer getName] $original $slow $fast]
  set step 0
  if { $fast < $fast_first && $slow < $slow_last } {
    set step -1
  } elseif { $slow > $slow_last && $fast > $fast_first } {
    set step 1
  }
  set index [lsearch -exact $sizes $original]
  while { $step != 0 && $index >= 0 && $index + $step >= 0 && $index + $step < [llength $sizes] } {
    set master [[ord::get_db] findMaster [lindex $sizes [expr { $index + $step }]]]
    set current [$buffer getMaster]
    $buffer swapMaster $master
    lassign [macro_arrivals $gate] new_slow new_fast
    # A step that takes the other corner's pin within the margin of its end
    # of the span is taken back
    if { ($step < 0 && $new_slow > $slow_last) || ($step > 0 && $new_fast < $fast_first) } {
      $buffer swapMaster $current
      break
    }
    incr index $step
    set slow $new_slow
    set fast $new_fast
    if { ($step < 0 && $fast >= $fast_first) || ($step > 0 && $slow <= $slow_last) } {
      break
    }
  }
  if { [[$buffer getMaster] getName] != $original } {
    lappend resized "[$buffer getName] $original -> [[$buffer getMaster] getName]"
    unset placed([$buffer getName])
  }
}
foreach line $resized {
  puts "ECO: $line"
}
step_done macro_clocks

# ----------------------------------------------------------------------------
# Port buffers and slew
# ----------------------------------------------------------------------------

# Timing repair may split an input port's net and leave logic on the port
# itself (scan_en fed a synchronizer flop directly in layout_r42), which the
# sign-off fails. Such a port gets a buffer of its own again, which takes
# every load of the net.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}]
  set first [expr { $loads == {} ? "" : [[[[lindex $loads 0] getInst] getMaster] getName] }]
  if { $loads == {} || ([llength $loads] == 1 && [regexp {^(BUF|HB)} $first]) } {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name ${name}_eco_port_buffer -net_name ${name}_eco_port_net
  lappend port_buffers [$bterm getName]
}
foreach name $port_buffers {
  puts "ECO: port $name buffered again"
}

# A buffer or inverter whose output runs slow at SS takes the next larger
# size. This stage's extraction read 275 ps on a BUFx2 into two SRAM data
# pins, whose LVT twin sign-off read at 324.8 ps against the libraries' 320
# (layout_r42), so the bound stands well under the limit.
set slew_bound [expr { [info exists ::env(SSBM_ECO_SLEW_PS)] ? $::env(SSBM_ECO_SLEW_PS) : 260 }]
set drive_steps {
  BUF {x2 x3 x4 x5 x8 x12 x16f}
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
}
set upsized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(L|SL)$} $master -> family size vt] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set slew [get_property [get_pins "[$inst getName]/Y"] slew_max]
  if { ![string is double -strict $slew] || $slew <= $slew_bound } {
    continue
  }
  set steps [dict get $drive_steps $family]
  set index [lsearch -exact $steps $size]
  if { $index < 0 || $index + 1 >= [llength $steps] } {
    continue
  }
  set bigger [[ord::get_db] findMaster "${family}[lindex $steps [expr { $index + 1 }]]_ASAP7_75t_$vt"]
  if { $bigger == "NULL" } {
    continue
  }
  $inst swapMaster $bigger
  unset placed([$inst getName])
  lappend upsized [format "%s %s -> %s (%.1f ps)" [$inst getName] $master [$bigger getName] $slew]
}
foreach line $upsized {
  puts "ECO: $line"
}
step_done ports_and_slew

# repair_timing -hold also pads ends that meet the margin narrowly, so the
# platform's hold buffer goes in by insert_buffer, before the load pin of
# each end that misses. An end is buffered only while it keeps 25 ps of
# setup, about twice the buffer's delay at SS.
set hold_cell   BUFx2_ASAP7_75t_L
set setup_guard 25
set rounds      0
set held_back   [dict create]
global_route -start_incremental
while { $rounds < 8 } {
  set inserted 0
  foreach miss [hold_misses $hold_margin $port_hold_margin] {
    lassign $miss pin slack
    set name  [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if { [dict exists $held_back $name] } {
      continue
    }
    if { ![string is double -strict $setup] || $setup < $setup_guard ||
         [catch { insert_buffer -buffer_cell $hold_cell -load_pins $pin \
                    -buffer_name eco_hold -net_name eco_hold_net }] } {
      dict set held_back $name $slack
      continue
    }
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
  incr rounds
}
step_done hold_buffers

# Every cell that stood before is locked, so that legalization moves only
# the new buffers, into the gaps of the fill
set locked {}
foreach inst [$block getInsts] {
  if { [info exists placed([$inst getName])] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
step_done placement

# Nets of new or moved cells, and nets whose pins changed
set buffers 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists placed($name)] && $placed($name) == [list [$inst getLocation] [$inst getOrient]] } {
    continue
  }
  incr buffers [expr { ![info exists placed($name)] }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
# A resized macro clock buffer is placed again but is no new buffer
incr buffers -[expr { [llength $resized] + [llength $upsized] + [llength $port_buffers] }]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![info exists pin_count($name)] || $pin_count($name) != [llength [$net getITerms]] } {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set touched $name $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
step_done global_route

# The kit has no antenna rules, so no antenna round follows the route
set drc_file ${report_root}_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
step_done detailed_route

# A report that holds text but no violation line is counted as failed
set violations 0
if { [file exists $drc_file] } {
  set channel [open $drc_file]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type} $text]
  if { $violations == 0 && [string trim $text] != "" } {
    set violations -1
  }
}

filler_placement $fill_masters
global_connect
check_placement
step_done fill

extract_routed $rules ${report_root}_hold.spef
set after_hold [figures hold]
step_done extract_again

# ----------------------------------------------------------------------------
# Threshold voltage recovery at the slow corner
# ----------------------------------------------------------------------------

# Worst setup and hold slack over the signal pins of a cell. Pin slacks take
# the worst corner, so each bound is held at both corners.
proc pin_slacks { inst } {
  set setup 1e30
  set hold  1e30
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "" } {
      continue
    }
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if { [string is double -strict $slack] && $slack < [set $kind] } {
        set $kind $slack
      }
    }
  }
  return [list $setup $hold]
}

# Clock tree cells keep their Vt, since a slower tree cell moves the skew of
# every register below it
set vt_slew_bound 200
set remaining {}
foreach inst [$block getInsts] {
  if { ![is_slvt $inst] || [$inst isDoNotTouch] } {
    continue
  }
  set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if { $twin == "NULL" } {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      set clocked 1
    }
  }
  # An LVT twin drives more slowly, and a swapped BUFx2 into two SRAM pins
  # broke the 320 ps slew limit in sign-off (layout_r42), so a cell whose
  # output already runs slow keeps its SLVT
  set output [$inst findITerm Y]
  if { !$clocked && $output != "NULL" && [$output getNet] != "NULL" } {
    set slew [get_property [get_pins "[$inst getName]/Y"] slew_max]
    if { [string is double -strict $slew] && $slew > $vt_slew_bound } {
      set clocked 1
    }
  }
  if { !$clocked } {
    lappend remaining [list $inst [$inst getMaster] $twin]
  }
}

# Batches go from the most slack down. A swap is undone when its cell falls
# to the setup margin or below the hold margin, and a whole batch when the
# block's worst slack at either corner drops.
set batch_size 2000
set batches    {}
set swapped    0
while { 1 } {
  set ranked {}
  foreach entry $remaining {
    lassign [pin_slacks [lindex $entry 0]] setup hold
    if { $setup > $vt_margin && $setup < 1e29 && $hold >= $hold_margin } {
      lappend ranked [list $setup $entry]
    }
  }
  if { $ranked == {} } {
    break
  }
  set batch [lmap item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr { $batch_size - 1 }]] {
    lindex $item 1
  }]
  set taken [dict create]
  foreach entry $batch {
    dict set taken [lindex $entry 0] 1
  }
  set left {}
  foreach entry $remaining {
    if { ![dict exists $taken [lindex $entry 0]] } {
      lappend left $entry
    }
  }
  set remaining $left

  set setup_bound [expr { min([worst_slack -max -corner slow], $vt_margin) - 0.01 }]
  set hold_bound  [expr { min([worst_slack -min -corner fast], $hold_margin) - 0.01 }]
  foreach entry $batch {
    lassign $entry inst slvt_master lvt_master
    $inst swapMaster $lvt_master
  }
  set kept {}
  set undone 0
  foreach entry $batch {
    lassign $entry inst slvt_master lvt_master
    lassign [pin_slacks $inst] setup hold
    if { $setup <= $vt_margin || $hold < $hold_margin } {
      $inst swapMaster $slvt_master
      incr undone
    } else {
      lappend kept $entry
    }
  }
  if { [worst_slack -max -corner slow] < $setup_bound || [worst_slack -min -corner fast] < $hold_bound } {
    foreach entry $kept {
      lassign $entry inst slvt_master lvt_master
      $inst swapMaster $slvt_master
    }
    incr undone [llength $kept]
    set kept {}
  }
  incr swapped [llength $kept]
  lappend batches [list [llength $batch] [llength $kept] $undone \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
set after_vt [figures vt]
step_done vt_recovery

# ----------------------------------------------------------------------------
# Report and checks
# ----------------------------------------------------------------------------

set failures {}
if { $violations != 0 } {
  lappend failures "detailed routing left violations ($violations, see $drc_file)"
}
foreach corner {ff ss} {
  if { [dict get $after_vt hold_$corner] < 0 } {
    lappend failures [format "hold at %s is %.2f ps" [string toupper $corner] [dict get $after_vt hold_$corner]]
  }
}
if { [dict get $after_vt setup_ss] < 0 } {
  lappend failures [format "setup at SS is %.2f ps" [dict get $after_vt setup_ss]]
}

if { $failures == {} } {
  write_db $::env(ECO_ODB_FILE)
} else {
  write_db [file rootname $::env(ECO_ODB_FILE)]-failed.odb
}
step_done write

set report [open $report_file w]
puts $report "ECO on $::env(ODB_FILE)"
puts $report "Hold margin $hold_margin ps at FF ($port_hold_margin ps from ports), Vt margin $vt_margin ps at SS, parasitics extracted with [file tail $rules]\n"
puts $report [format "%-30s %12s %12s %12s" "" before "after hold" "after Vt"]
foreach {key label format} [list \
  endpoints "hold ends under margin, FF" %12d \
  setup_ss  "setup WNS SS (ps)"                   %12.2f \
  setup_ff  "setup WNS FF (ps)"                   %12.2f \
  hold_ss   "hold WNS SS (ps)"                    %12.2f \
  hold_ff   "hold WNS FF (ps)"                    %12.2f \
  slvt      "SLVT cells"                          %12d \
  leakage   "leakage SS (mW)"                     %12.3f] {
  puts $report [format "%-30s $format $format $format" $label \
    [dict get $before $key] [dict get $after_hold $key] [dict get $after_vt $key]]
}
puts $report ""
puts $report [format "%-30s %12d" "hold buffers inserted" $buffers]
puts $report [format "%-30s %12d" "buffer rounds" $rounds]
puts $report [format "%-30s %12d" "ends left unbuffered" [dict size $held_back]]
puts $report [format "%-30s %12d" "nets routed again" [dict size $touched]]
puts $report [format "%-30s %12d" "router violations" $violations]
puts $report [format "%-30s %12d" "cells swapped to LVT" $swapped]
puts $report [format "%-30s %12d" "input ports buffered again" [llength $port_buffers]]
foreach name $port_buffers {
  puts $report "  $name"
}
puts $report [format "%-30s %12d" "drivers upsized for slew" [llength $upsized]]
foreach line $upsized {
  puts $report "  $line"
}
puts $report [format "%-30s %12d" "gated macro buffers resized" [llength $resized]]
foreach line $resized {
  puts $report "  $line"
}

puts $report "\n[format "%-6s %8s %8s %8s %12s %12s" batch tried kept undone "setup SS" "hold FF"]"
set number 0
foreach entry $batches {
  lassign $entry tried kept undone setup hold
  puts $report [format "%-6d %8d %8d %8d %12.2f %12.2f" [incr number] $tried $kept $undone $setup $hold]
}

puts $report "\n[format "%-16s %10s" step seconds]"
set total 0.0
foreach {name seconds} $step_times {
  puts $report [format "%-16s %10.1f" $name $seconds]
  set total [expr { $total + $seconds }]
}
puts $report [format "%-16s %10.1f" total $total]
puts $report "\n[expr { $failures == {} ? "PASS" : "FAIL: [join $failures {; }]" }]"
close $report

if { $failures != {} } {
  error "ECO failed: [join $failures {; }]"
}
