set flat_dir $::env(FLAT_DIR)
set view_dir $::env(VIEW_DIR)
set limit 10.0
set failures 0

set groups {
  "layer input" {lyr_*}
  "weight load" {wgt_*}
  "pilot errors" {plt_*}
  "samples" {smp_*}
  "pass-through in" {ul_in_*}
  "pass-through out" {ul_out_*}
  "apb in" {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
  "apb out" {apb_prdata* apb_pready apb_pslverr}
  "scan in" {scan_in*}
  "scan out" {scan_out*}
  "resets" {rst_*}
  "test controls" {scan_en test_mode}
  "clocks" {clk_*}
}

proc group_of {port} {
  foreach {name patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $name
      }
    }
  }
  return "other"
}

# {port {figure value}} from one side's table
proc read_figures {file} {
  if {![file readable $file]} {
    error "missing $file"
  }
  set input [open $file]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  set figures {}
  foreach line $lines {
    if {[catch {lassign $line kind port} message] || [llength $line] % 2} {
      error "unreadable line in $file: $line"
    }
    foreach {figure value} [lrange $line 2 end] {
      if {$value ne "untimed" && ![string is double -strict $value]} {
        error "unreadable figure in $file: $line"
      }
      dict set figures $port "$figure [expr {$kind eq "output" ? "arrival" : $kind eq "clock" ? "insertion" : "slack"}]" $value
    }
  }
  if {![dict size $figures]} {
    error "no figures in $file"
  }
  return $figures
}

foreach corner $::env(VIEW_CORNERS) {
  foreach mode $::env(VIEW_MODES) {
    if {[catch {
      set flat [read_figures $flat_dir/flat_${corner}_$mode.txt]
      set view [read_figures $view_dir/view_${corner}_$mode.txt]
    } message]} {
      puts "FAIL $corner $mode: $message"
      incr failures
      continue
    }

    # worst difference by group, view less flat
    set worst {}
    set by_figure {}
    set problems {}
    set untimed {}
    foreach port [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
      set group [group_of $port]
      dict incr untimed $group 0
      if {![dict exists $flat $port] || ![dict exists $view $port]} {
        dict lappend problems $group "$port on one side only"
        continue
      }
      dict for {figure flat_value} [dict get $flat $port] {
        if {![dict exists $view $port $figure]} {
          dict lappend problems $group "$port $figure on one side only"
          continue
        }
        set view_value [dict get $view $port $figure]
        if {$flat_value eq "untimed" && $view_value eq "untimed"} {
          dict incr untimed $group
          continue
        }
        if {$flat_value eq "untimed" || $view_value eq "untimed"} {
          dict lappend problems $group "$port $figure timed on one side only (flat $flat_value, view $view_value)"
          continue
        }
        set difference [expr {$view_value - $flat_value}]
        if {![dict exists $by_figure $group $figure] || abs($difference) > abs([dict get $by_figure $group $figure])} {
          dict set by_figure $group $figure $difference
        }
        if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
          dict set worst $group [list $difference $port $figure]
        }
      }
    }

    foreach {group patterns} $groups {
      if {![dict exists $untimed $group]} {
        puts "FAIL $corner $mode $group: no port on either side"
        incr failures
        continue
      }
      set count [llength [lsearch -all [lmap port [dict keys $flat] {group_of $port}] $group]]
      set note ""
      if {[dict get $untimed $group]} {
        set note ", [dict get $untimed $group] figures untimed on both sides"
      }
      if {[dict exists $problems $group]} {
        set list [dict get $problems $group]
        puts "FAIL $corner $mode $group: [llength $list] figures not compared, first [lindex $list 0]$note"
        incr failures
        continue
      }
      if {![dict exists $worst $group]} {
        puts "INFO $corner $mode $group: $count ports, untimed on both sides"
        continue
      }
      lassign [dict get $worst $group] difference port figure
      set verdict [expr {abs($difference) > $limit ? "FAIL" : "PASS"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      set figures [lmap {name value} [dict get $by_figure $group] {format "%s %+.1f" $name $value}]
      puts [format "%s %s %s %s: worst %+.1f ps at %s (%s), by figure %s, %d ports%s" \
              $verdict $corner $mode $group $difference $port $figure [join $figures ", "] $count $note]
    }
    if {[dict exists $problems other] || [dict exists $worst other]} {
      puts "FAIL $corner $mode: ports outside every group"
      incr failures
    }
  }
}

if {$failures} {
  puts "views compare: FAIL, $failures lines over $limit ps or not compared"
  exit 1
}
puts "views compare: PASS, every difference within $limit ps"
