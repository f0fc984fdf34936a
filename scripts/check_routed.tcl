# openroad -exit scripts/check_routed.tcl, with DEF_FILE, PLATFORM_DIR and CHECKS set
set failures 0
source [file dirname [info script]]/check_lib.tcl

proc finish {} { close_checks "routed check" }

set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : ""}]
if {[llength $checks] == 0} {
  result checks 0 "CHECKS names no check"
  finish
}
foreach name $checks {
  if {$name ni {slvt fanout balance layers chains}} {
    result checks 0 "unknown check $name"
    finish
  }
}

# layout
check layout {
  read_layout $::env(PLATFORM_DIR) $::env(DEF_FILE)
}
if {$failures > 0} finish
source [file dirname [info script]]/../flow/scan_lib.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the first few offenders, for a result line
proc examples {items} {
  if {[llength $items] == 0} { return "" }
  return " ([join [lrange $items 0 4] {; }])"
}

# SLVT share of the standard cells, without fill, decap and tap cells and the SRAMs
# The spare cells are left out too, since their LVT would only lower the
# share, and each must be LVT.
if {"slvt" in $checks} {
  check slvt_share {
    set counts {L 0 R 0 SL 0}
    set other 0
    set spares 0
    set spares_not_lvt {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set type [$master getType]
      if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
      if {[string match spare_* [$inst getName]]} {
        incr spares
        if {![string match *_L [$master getName]]} { lappend spares_not_lvt "[$inst getName] [$master getName]" }
        continue
      }
      if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
      } else {
        incr other
      }
    }
    set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + $other}]
    if {$total == 0} { error "no standard cells in the layout" }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "INFO slvt_share: %d LVT, %d RVT, %d SLVT, %d of no flavour, and %d spares, %d of them not LVT%s" \
      [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other $spares [llength $spares_not_lvt] \
      [examples $spares_not_lvt]]
    result slvt_share [expr {$share <= 32.0 && [llength $spares_not_lvt] == 0}] \
      [format "%d of %d standard cells are SLVT, %.1f%% (at most 32%%), %d spare cells not LVT" \
        [dict get $counts SL] $total $share [llength $spares_not_lvt]]
  }
}

if {"fanout" in $checks} {
  check fanout {
    set limit 24
    set rows {}
    foreach inst [$block getInsts] {
      if {![is_datapath_register $inst] || [string match spare_* [$inst getName]]} continue
      set name [$inst getName]
      set net [pin_net $inst QN]
      set direct 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr direct }
        }
      }
      lappend rows [list [fanout_loads $net] $direct [string map {\\ {}} $name]]
    }
    if {[llength $rows] == 0} { error "no datapath registers found" }
    set rows [lsort -integer -decreasing -index 0 $rows]
    set over [lmap row $rows { if {[lindex $row 0] <= $limit} continue; set row }]
    foreach row [lrange $rows 0 9] {
      lassign $row loads direct name
      puts [format "INFO fanout: %4d loads, %2d on its own net, %s" $loads $direct $name]
    }
    if {[info exists ::env(FANOUT_REPORT)]} {
      set report [open $::env(FANOUT_REPORT) w]
      puts $report "loads pins register"
      foreach row $over { puts $report [join $row " "] }
      close $report
    }
    lassign [lindex $rows 0] worst_loads worst_direct worst_name
    result fanout [expr {[llength $over] == 0}] \
      "[llength $over] of [llength $rows] datapath registers drive more than $limit loads, the most $worst_loads ($worst_name)"
  }
}

# Only the adder stages of the lanes and the rotator are bounded. The
# transport stages (vector copy, rotator input, phasor and output registers)
# and the phasor generator's stages are listed beside them. Where the layout
# has no rounding register (jtx_1g2), the rounding lies in the stage into the
# output register, which is then bounded too.
proc stage_of {name} {
  if {[regexp {^site\[(\d+)\]\.u_lane\.(.*)$} $name -> site rest]} {
    foreach {pattern stage} {
      {^vector_copy\d*\[} copy {\.stage1_(sum|carry)\[} stage1 {\.stage2_(sum|carry)\[} stage2
      {\.stage3_total\[} stage3 {^hold[01]\[} hold
    } {
      if {[regexp $pattern $rest]} { return [list "site\[$site\].u_lane" $stage] }
    }
  } elseif {[regexp {^u_rotator\.(.*)$} $name -> rest]} {
    foreach {pattern stage} {
      {^in_(sum_ri|sum_rq|phasor)\d*\[} input {^g_site\[\d+\]\.phasor\[} phasor
      {\.split_(first|second|third|fourth)\[} split {\.tree_(sum|carry)\[} tree
      {\.total\[} add {\.round_value\[} round {^smp_data\[} output
    } {
      if {[regexp $pattern $rest]} { return [list u_rotator $stage] }
    }
  } elseif {[regexp {^u_phasor\.(.*)$} $name -> rest]} {
    foreach {pattern stage} {
      {^g_site\[\d+\]\.(angle|snapshot)\[} angle {^stage1_} table {^product_} product {^stage2_} terms
      {^stage3_} correct
    } {
      if {[regexp $pattern $rest]} { return [list u_phasor $stage] }
    }
  }
  return {}
}

if {"balance" in $checks} {
  check balance {
    set libraries $::env(PLATFORM_DIR)/lib/NLDM
    foreach flavour {LVT RVT SLVT} {
      set files [glob -nocomplain $libraries/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]
      if {[llength $files] == 0} { error "no slow $flavour library in $libraries" }
      foreach file $files { read_liberty $file }
    }
    read_liberty $libraries/fakeram_256x128.lib
    read_spef $::env(SPEF_FILE)

    # A SPEF of another layout leaves most drivers unannotated. Outputs that
    # drive nothing never are, so up to 1% of the nets is accepted.
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "no parasitic annotation report"
    }
    set nets [llength [$block getNets]]
    puts "INFO balance: $unannotated drivers without parasitics in $nets nets"
    if {$unannotated > 0.01 * $nets} { error "$unannotated drivers without parasitics, the SPEF does not match the DEF" }

    # functional constraints as sign-off reads them after the clock tree
    unset -nocomplain ::env(SIGNOFF_MODE)
    set ::env(JTX_SDC_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    set bounded {stage1 stage2 stage3 hold split tree add round}
    set worst {}
    set core_clock [get_clocks clk_core]
    foreach path_end [find_timing_paths -path_delay max -from $core_clock -to $core_clock \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![regexp {^(.*)/D$} [get_full_name [$path_end pin]] -> capture]} continue
      set group [stage_of $capture]
      if {$group eq ""} continue
      set slack [sta::time_sta_ui [$path_end slack]]
      if {[dict exists $worst $group] && [lindex [dict get $worst $group] 0] <= $slack} continue

      # data path alone: arrival less the launch clock's arrival at its register
      set start [[[$path_end path] start_path] pin]
      set latency ""
      foreach pin [get_pins -of_objects [$start instance]] {
        if {[regexp {/CLK$} [get_full_name $pin]]} {
          set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
          set latency [sta::time_sta_ui [$clock_path arrival]]
        }
      }
      if {$latency eq ""} continue
      set delay [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $latency}]
      dict set worst $group [list $slack $delay [regsub {/[^/]*$} [get_full_name $start] {}] $capture]
    }

    puts [format "INFO balance: %-18s %-7s %9s %9s  %s" unit stage "delay ps" "slack ps" "launch -> capture"]
    set low ""
    set high ""
    set missing {}
    set unit_worst {}
    # Each stage that has registers in the layout must have a timed path;
    # the speed grades differ in their stages (split and product only in
    # jtx_1g2, round only in jtx).
    set units {}
    set present {}
    foreach inst [$block getInsts] {
      set group [stage_of [string map {\\ {}} [$inst getName]]]
      if {$group ne ""} {
        dict set units [lindex $group 0] 1
        dict set present $group 1
      }
    }
    set rounding_in_output [expr {[dict exists $units u_rotator] && ![dict exists $present {u_rotator round}]}]
    foreach unit [lsort -dictionary [dict keys $units]] {
      set unit_bounded $bounded
      if {$unit eq "u_rotator" && $rounding_in_output} { lappend unit_bounded output }
      set stages [dict get {lane {copy stage1 stage2 stage3 hold} u_rotator {input phasor split tree add round output}
        u_phasor {angle table product terms correct}} [expr {[string match site* $unit] ? "lane" : $unit}]]
      foreach stage $stages {
        set group [list $unit $stage]
        if {![dict exists $present $group]} continue
        if {![dict exists $worst $group]} {
          if {$stage in $unit_bounded} { lappend missing "$unit $stage" }
          continue
        }
        lassign [dict get $worst $group] slack delay launch capture
        set note [expr {$stage in $unit_bounded ? "" : " (not bounded)"}]
        if {$stage eq "output" && $stage in $unit_bounded} { set note " (with the rounding)" }
        puts [format "INFO balance: %-18s %-7s %9.1f %9.1f  %s -> %s%s" $unit $stage $delay $slack $launch $capture $note]
        if {$stage ni $unit_bounded} continue
        if {![dict exists $unit_worst $unit] || $delay > [lindex [dict get $unit_worst $unit] 0]} {
          dict set unit_worst $unit [list $delay "$unit $stage"]
        }
      }
    }
    if {[llength $missing] > 0 || [dict size $unit_worst] == 0} { error "no timed path found for [lrange $missing 0 4]" }

    # The worst path of each lane and of the rotator, over their adder
    # stages, must lie within 200 ps of each other.
    dict for {unit entry} $unit_worst {
      if {$low eq "" || [lindex $entry 0] < [lindex $low 0]} { set low $entry }
      if {$high eq "" || [lindex $entry 0] > [lindex $high 0]} { set high $entry }
    }
    set spread [expr {[lindex $high 0] - [lindex $low 0]}]
    result balance [expr {$spread <= 200.0}] \
      [format "worst adder stage of each lane and the rotator from %.1f ps (%s) to %.1f ps (%s), %.1f ps apart (at most 200)" \
        [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1] $spread]
  }
}

# routing layers
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# how far a shape reaches beyond the nearest of the pin boxes, in database units
proc reach {shape boxes} {
  lassign $shape lx ly ux uy
  set best ""
  foreach box $boxes {
    lassign $box pin_lx pin_ly pin_ux pin_uy
    set outside [expr {max(0, $pin_lx - $lx, $ux - $pin_ux, $pin_ly - $ly, $uy - $pin_uy)}]
    if {$best eq "" || $outside < $best} { set best $outside }
  }
  if {$best eq ""} { return 1e12 }
  return $best
}

proc level {layer} { $layer getRoutingLevel }

if {"layers" in $checks} {
  check layers {
    # clock nets, and the nets before them through buffers and clock gates
    # A net from a tie cell is no clock, though the spare flops' clock pins
    # are on the tie-low net of their island.
    set clock_nets {}
    set tied_clock_pins 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] $net; continue }
      set tied 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr tied_clock_pins }
        }
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          dict set clock_nets [$net getName] $net
          break
        }
      }
    }
    set queue [dict values $clock_nets]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_buffer $inst] && ![regexp {^ICG} [[$inst getMaster] getName]]} continue
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} continue
          if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
          set source [$input getNet]
          if {$source eq "NULL" || [dict exists $clock_nets [$source getName]]} continue
          dict set clock_nets [$source getName] $source
          lappend queue $source
        }
      }
    }

    # A clock wire below M4 may reach one routing cell beyond a pin of its
    # net, as a pin access does.
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "the DEF has no GCELLGRID" }
    set grid_x [$grid getGridX]
    set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set m1_width [[[ord::get_db_tech] findLayer M1] getWidth]

    set signal_shapes 0
    set above {}
    set m1_off_pin {}
    set clock_shapes 0
    set clock_low {}
    set clock_length {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set name [$net getName]
      set is_clock [dict exists $clock_nets $name]
      set boxes [pin_boxes $net]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set bottom [level [$via getBottomLayer]]
            set top [level [$via getTopLayer]]
            set layer_name [[$via getTopLayer] getName]
          } else {
            set bottom [level [$shape getTechLayer]]
            set top $bottom
            set layer_name [[$shape getTechLayer] getName]
          }
          incr signal_shapes
          if {$top > 7} { lappend above "$name $layer_name" }

          # A via to M1 must land inside a pin, and an M1 wire must stay
          # within one M1 width of one.
          if {$bottom == 1} {
            if {[$shape isVia]} {
              set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
              set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
              set outside [reach [list $x $y $x $y] $boxes]
            } else {
              set outside [reach $box $boxes]
            }
            if {$outside > ($top == 1 ? $m1_width : 0)} {
              lappend m1_off_pin [format "%s at (%.3f %.3f)" $name [microns [lindex $box 0]] [microns [lindex $box 1]]]
            }
          }

          if {!$is_clock} continue
          incr clock_shapes
          if {![$shape isVia]} {
            dict incr clock_length $layer_name [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
          }
          if {$top < 4} {
            set outside [reach $box $boxes]
            if {$outside > $gcell} { lappend clock_low [list $outside $name $layer_name] }
          }
        }
      }
    }
    if {$signal_shapes == 0} { error "the DEF has no routed wires" }

    result signal_layers [expr {[llength $above] == 0 && [llength $m1_off_pin] == 0}] \
      "$signal_shapes signal and clock shapes, [llength $above] above M7[examples $above],\
 [llength $m1_off_pin] on M1 off the pins[examples $m1_off_pin]"

    set lengths [lmap layer {M1 M2 M3 M4 M5 M6 M7} {
      format "%s %.0f" $layer [microns [expr {[dict exists $clock_length $layer] ? [dict get $clock_length $layer] : 0}]]
    }]
    puts "INFO clock_layers: clock wire length in um: [join $lengths {, }]"
    set clock_low [lsort -real -decreasing -index 0 $clock_low]
    set farthest [lmap item [lrange $clock_low 0 4] {
      lassign $item outside name layer_name
      format "%s %s %.2f um" $name $layer_name [microns $outside]
    }]
    result clock_layers [expr {[llength $clock_low] == 0 && $clock_shapes > 0}] \
      [format "%d clock nets, %d shapes, %d below M4 farther than %.2f um (one routing cell) from a pin of their net%s,\
 %d clock pins tied" \
        [dict size $clock_nets] $clock_shapes [llength $clock_low] [microns $gcell] [examples $farthest] $tied_clock_pins]

    # Supply wires lie on M1 and M2 as followpins, on M5 and M8 over the
    # SRAMs and on M9, with the via stacks between them. The via-fill pads of
    # a stack must sit on one of its vias.
    set sram_boxes {}
    set halo [expr {2.0 * $dbu}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend sram_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set supply_shapes 0
    set misplaced {}
    set supply_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        if {[$net isSpecial]} { lappend misplaced "[$net getName] is a special net" }
        continue
      }
      incr supply_nets
      if {[$net getWire] ne "NULL"} { lappend misplaced "[$net getName] has signal routing" }
      set via_centres {}
      set pads {}
      foreach special [$net getSWires] {
        foreach box [$special getWires] {
          incr supply_shapes
          set centre "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
          if {[$box isVia]} {
            dict set via_centres $centre 1
            continue
          }
          set layer_name [[$box getTechLayer] getName]
          if {[$box getWireShapeType] eq "DRCFILL"} {
            lappend pads [list $centre $layer_name]
            continue
          }
          set where [format "%s %s at (%.3f %.3f)" [$net getName] $layer_name [microns [$box xMin]] [microns [$box yMin]]]
          if {$layer_name ni {M1 M2 M5 M8 M9}} {
            lappend misplaced $where
          } elseif {$layer_name in {M5 M8}} {
            if {[reach [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $sram_boxes] > 0} {
              lappend misplaced "$where off the SRAMs"
            }
          }
        }
      }
      foreach pad $pads {
        lassign $pad centre layer_name
        if {![dict exists $via_centres $centre]} {
          lappend misplaced "[$net getName] $layer_name pad at ($centre) off its vias"
        }
      }
    }
    result supply_layers [expr {[llength $misplaced] == 0 && $supply_nets > 0}] \
      "$supply_nets supply nets, $supply_shapes shapes, [llength $misplaced] off the grid's layers and places[examples $misplaced]"
  }
}

if {"chains" in $checks} {
  check chains {
    set trace [trace_chains $block]
    set lengths [dict get $trace lengths]
    set bad [dict get $trace bad]
    set stitched [dict get $trace stitched]
    set scan_flops [dict get $trace scan_flops]
    if {[info exists ::env(CHAIN_FILE)]} {
      set file [open $::env(CHAIN_FILE) w]
      for {set chain 0} {$chain < [dict get $trace chains]} {incr chain} {
        puts $file [format %x [dict get $lengths $chain]]
      }
      close $file
    }
    set counts [dict values $lengths]
    result chains [expr {[llength $bad] == 0 && $stitched == $scan_flops}] \
      "[dict get $trace chains] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops (at most 400),\
 $stitched of $scan_flops scan flops stitched[examples $bad]"
  }

  # Registers off the chains: the reset synchronizers and synchronizer
  # stages, the spare flops on their island's tie-low, and a spare flop that a
  # metal change list (ECO_CHANGES) clocks, which is then functional but not
  # tested by scan. Any other register without a scan flop fails.
  check off_chain {
    set change_list [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]
    set listed {}
    set outputs {}
    if {$change_list ne ""} {
      set file [open $change_list]
      set lines [split [read $file] "\n"]
      close $file
      set number 0
      foreach line $lines {
        incr number
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        set verb [lindex $words 0]
        if {$verb in {create create_net} && [llength $words] == 2} continue
        if {$verb eq "revision" && [llength $words] == 3} continue
        if {$verb eq "disconnect" && [llength $words] == 2} continue
        if {$verb ne "connect" || [llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
          error "$change_list line $number not understood: $line"
        }
        set inst [string map {\\ {}} $inst]
        if {![regexp {^spare_\w+_dff\d+$} $inst]} continue
        if {$pin eq "CLK"} { dict set listed $inst [string map {\\ {}} [lindex $words 2]] }
        if {$pin eq "QN"} { dict set outputs $inst [string map {\\ {}} [lindex $words 2]] }
      }
    }

    set synchronizers [synchronizer_stages $block]
    set stages 0
    set tied 0
    set used {}
    set other {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(DFF|DHL|DLL)} $master]} continue
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp {^DFFASR} $master] || [dict exists $synchronizers [$inst getName]]} {
        incr stages
        continue
      }
      set clock [pin_net $inst CLK]
      set clock_name [expr {$clock eq "NULL" ? "" : [string map {\\ {}} [$clock getName]]}]
      if {[dict exists $listed $name]} {
        set root [clock_root $inst]
        if {$clock_name ne [dict get $listed $name] || $root eq ""} {
          lappend other "$name clocked by '$clock_name', listed on [dict get $listed $name]"
          continue
        }
        set function [expr {[dict exists $outputs $name] ? [dict get $outputs $name] : "QN unlisted"}]
        puts "INFO off_chain: $name ($function), used by $change_list, clocked by $root on $clock_name"
        lappend used $name
        continue
      }
      if {[regexp {^spare_(\w+)_dff\d+$} $name -> island] && $clock_name eq "spare_${island}_lo"} {
        incr tied
        continue
      }
      set root [clock_root $inst]
      lappend other "$name clocked by [expr {$root eq "" ? "'$clock_name'" : $root}]"
    }
    foreach name [dict keys $listed] {
      if {[$block findInst $name] eq "NULL"} { lappend other "$name listed but not in the layout" }
    }
    set source [expr {$change_list eq "" ? "a change list (none given)" : $change_list}]
    result off_chain [expr {[llength $other] == 0}] \
      "registers on no chain: $stages synchronizer stages, $tied spare flops on their tie-low,\
 [llength $used] used by $source[expr {[llength $used] > 0 ? " ([join $used { }])" : ""}],\
 [llength $other] unexpected[examples $other]"
  }
}

finish
