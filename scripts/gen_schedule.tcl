#!/usr/bin/env tclsh
# ==============================================================================
# gen_schedule.tcl : modulo schedule of the filter engine
# ==============================================================================

set latency_limit 160
set lane_counts   {2 3 4}
set max_lanes     4

# ------------------------------------------------------------------------------
# Pipeline timing
# ------------------------------------------------------------------------------

# A term issued at t reaches the multiplier at t+1, the sum at t+2 and the
# rounding stage at t+3, so an op of n terms writes its result at t+n+2.
set write_delay 2

# The reciprocal reads its divisor the cycle after the write and hands r and
# e to the lanes four cycles after the write.
set recip_delay 4

# Column k is written into the context at the end of cycle 3+k.
set column_delay 3

# ------------------------------------------------------------------------------
# Operand and destination codes (must match fzm_cmac_lane and the engine)
# ------------------------------------------------------------------------------

# A operand: G[j][m] 0..15, c[m] 16..19, v[j] 20..22, lane L result 24+L
proc a_code_g {j m} { expr {$j * 4 + $m} }
proc a_code_c {m}   { expr {16 + $m} }
proc a_code_v {j}   { expr {20 + $j} }
set a_forward 24

# B operand: h[k][m] 0..15, v[j] 16..18, reciprocal 19, lane copy 20,
# hold 21
proc b_code_h {k m} { expr {$k * 4 + $m} }
proc b_code_v {j}   { expr {16 + $j} }
set b_recip 19
set b_copy  20
set b_hold  21

# Addend: none 0, h[k][m] 1..16, G[j][m] 17..32, d[k] 33..36
proc addend_code_h {k m} { expr {1 + $k * 4 + $m} }
proc addend_code_g {j m} { expr {17 + $j * 4 + $m} }
proc addend_code_d {k}   { expr {33 + $k} }

# Destination: G[j][m] 0..15, c[m] 16..19, v[j] 20..22, reciprocal 23
set dest_recip 23

# Rounding shift plus three, as the lane applies it
set shift_v      14
set shift_c      12
set shift_a      9
set shift_update 14
set shift_gain   7
set shift_scale  20
set shift_f      18

# ------------------------------------------------------------------------------
# Schedule state
# ------------------------------------------------------------------------------

proc reset_state {interval lanes pass} {
  global state lane_table recip_table copy_table placed
  array unset state
  set state(pass)     $pass
  array unset lane_table
  array unset recip_table
  array unset copy_table
  set placed {}
  set state(interval) $interval
  set state(lanes)    $lanes
  set state(failed)   0

  # Column capture writes h, d and, for column 0, c
  for {set k 0} {$k < 4} {incr k} {
    set write [expr {$::column_delay + $k}]
    for {set m 0} {$m < 4} {incr m} {
      register_write h$k$m $write
    }
    register_write d$k $write
  }
  for {set m 0} {$m < 4} {incr m} {
    register_write c$m $::column_delay
  }
}

proc register_write {name cycle {lane -1}} {
  global state
  set state(write,$name) $cycle
  set state(lane,$name)  $lane
  set state(reads,$name) {}
}

proc register_read {name cycle} {
  global state
  lappend state(reads,$name) $cycle
}

proc ready_of {name} {
  global state
  if {[info exists state(write,$name)]} {
    return [expr {$state(write,$name) + 1}]
  }
  return 0
}

# A operands can also be taken from a lane's rounding stage in the cycle of
# the write
proc forward_ready_of {name} {
  global state
  if {[info exists state(write,$name)] && $state(lane,$name) >= 0} {
    return $state(write,$name)
  }
  ready_of $name
}

# Earliest write cycle allowed for a destination
proc write_floor {name} {
  global state
  set floor 0
  if {[info exists state(write,$name)]} {
    set floor [expr {$state(write,$name) + 1}]
  }
  if {[info exists state(reads,$name)]} {
    foreach read $state(reads,$name) {
      if {$read > $floor} {
        set floor $read
      }
    }
  }
  return $floor
}

# Random pass-over of a free candidate, so that trials differ
proc pass_over {} {
  global state
  expr {$state(pass) > 0.0 && rand() < $state(pass)}
}

proc lane_free {cycle lane} {
  global state lane_table
  set slot [expr {$cycle % $state(interval)}]
  expr {![info exists lane_table($slot,$lane)]}
}

proc run_free {cycle lane count} {
  for {set i 0} {$i < $count} {incr i} {
    if {![lane_free [expr {$cycle + $i}] $lane]} {
      return 0
    }
  }
  return 1
}

proc recip_free {cycle} {
  global state recip_table
  set slot [expr {$cycle % $state(interval)}]
  expr {![info exists recip_table($slot)]}
}

# ------------------------------------------------------------------------------
# Operations
# ------------------------------------------------------------------------------

# term: {a_code a_reg b_code b_reg negate_i negate_q}
proc make_op {name terms addend addend_reg dest dest_reg shift args} {
  set op [dict create name $name terms $terms addend $addend addend_reg $addend_reg \
    dest $dest dest_reg $dest_reg shift $shift use_exponent 0 conj 0 wide 0 \
    unbias 0 row -1]
  foreach {key value} $args {
    dict set op $key $value
  }
  return $op
}

# Sort terms by operand readiness and give the earliest issue cycle
proc order_terms {op} {
  set keyed {}
  foreach term [dict get $op terms] {
    lassign $term a_code a_reg b_code b_reg
    set ready [forward_ready_of $a_reg]
    if {$b_reg ne ""} {
      set ready [expr {max($ready, [ready_of $b_reg])}]
    }
    lappend keyed [list $ready $term]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set earliest 0
  set terms {}
  set i 0
  foreach entry $keyed {
    set earliest [expr {max($earliest, [lindex $entry 0] - $i)}]
    lappend terms [lindex $entry 1]
    incr i
  }
  if {[dict get $op addend_reg] ne ""} {
    set earliest [expr {max($earliest, [ready_of [dict get $op addend_reg]])}]
  }
  set count [llength $terms]
  set floor [write_floor [dict get $op dest_reg]]
  set earliest [expr {max($earliest, $floor - $count - $::write_delay)}]
  dict set op terms $terms
  return [list $op $earliest]
}

proc commit_op {op cycle lane} {
  global state lane_table placed
  set count [llength [dict get $op terms]]
  set i 0
  set terms {}
  foreach term [dict get $op terms] {
    lassign $term a_code a_reg b_code b_reg
    if {[info exists state(write,$a_reg)] && $state(write,$a_reg) == $cycle + $i} {
      lset term 0 [expr {$::a_forward + $state(lane,$a_reg)}]
    }
    lappend terms $term
    register_read $a_reg [expr {$cycle + $i}]
    if {$b_reg ne ""} {
      register_read $b_reg [expr {$cycle + $i}]
    }
    set slot [expr {($cycle + $i) % $state(interval)}]
    set lane_table($slot,$lane) [dict get $op name]
    incr i
  }
  if {[dict get $op addend_reg] ne ""} {
    register_read [dict get $op addend_reg] $cycle
  }
  dict set op terms $terms
  set write [expr {$cycle + $count + $::write_delay}]
  register_write [dict get $op dest_reg] $write $lane
  dict set op cycle $cycle
  dict set op lane $lane
  dict set op write $write
  lappend placed $op
  return $op
}

# Place an op on the first lane free for all its terms
proc place_op {op} {
  global state
  lassign [order_terms $op] op earliest
  set count [llength [dict get $op terms]]
  set limit [expr {2 * $state(interval)}]
  for {set cycle $earliest} {$cycle + $count + $::write_delay < $limit} {incr cycle} {
    for {set lane 0} {$lane < $state(lanes)} {incr lane} {
      if {[run_free $cycle $lane $count] && ![pass_over]} {
        return [commit_op $op $cycle $lane]
      }
    }
  }
  set state(failed) 1
  return {}
}

# Place a divisor (a or gain) and claim its slot in the reciprocal unit
proc place_divisor {op} {
  global state recip_table
  lassign [order_terms $op] op earliest
  set count [llength [dict get $op terms]]
  set limit [expr {2 * $state(interval)}]
  for {set cycle $earliest} {$cycle + $count + $::write_delay + $::recip_delay + 4 < $limit} {incr cycle} {
    set write [expr {$cycle + $count + $::write_delay}]
    if {![recip_free [expr {$write + 1}]]} {
      continue
    }
    for {set lane 0} {$lane < $state(lanes)} {incr lane} {
      if {[run_free $cycle $lane $count] && ![pass_over]} {
        set op [commit_op $op $cycle $lane]
        set recip_table([expr {($write + 1) % $state(interval)}]) [dict get $op name]
        set state(result,[dict get $op name]) [expr {$write + $::recip_delay}]
        return $op
      }
    }
  }
  set state(failed) 1
  return {}
}

# The reciprocal result is taken straight into the B register in the cycle
# it leaves the unit, or later from the lane's own copy, which is reserved
# from the load to the last use.
proc copy_free {first last lane owner} {
  global state copy_table
  for {set cycle $first} {$cycle <= $last} {incr cycle} {
    set slot [expr {$cycle % $state(interval)}]
    if {[info exists copy_table($slot,$lane)] && $copy_table($slot,$lane) ne $owner} {
      return 0
    }
  }
  return 1
}

proc place_scale {op divisor} {
  global state copy_table
  set result $state(result,$divisor)
  lassign [dict get $op terms] term
  lassign $term a_code a_reg
  set earliest [expr {max($result, [forward_ready_of $a_reg])}]
  set floor [write_floor [dict get $op dest_reg]]
  set earliest [expr {max($earliest, $floor - 1 - $::write_delay)}]
  set limit [expr {2 * $state(interval)}]
  for {set cycle $earliest} {$cycle + 1 + $::write_delay < $limit} {incr cycle} {
    for {set lane 0} {$lane < $state(lanes)} {incr lane} {
      if {![run_free $cycle $lane 1]} {
        continue
      }
      if {$cycle == $result} {
        set state(scale,$cycle,$lane) $divisor
        return [commit_op $op $cycle $lane]
      }
      set previous [expr {$cycle - 1}]
      if {[info exists state(scale,$previous,$lane)] && $state(scale,$previous,$lane) eq $divisor} {
        set state(scale,$cycle,$lane) $divisor
        lset term 2 $::b_hold
        dict set op terms [list $term]
        return [commit_op $op $cycle $lane]
      }
      if {![copy_free [expr {$result + 1}] $cycle $lane $divisor]} {
        continue
      }
      for {set c [expr {$result + 1}]} {$c <= $cycle} {incr c} {
        set copy_table([expr {$c % $state(interval)}],$lane) $divisor
      }
      set state(load,$divisor,$lane) $result
      set state(scale,$cycle,$lane) $divisor
      lset term 2 $::b_copy
      dict set op terms [list $term]
      return [commit_op $op $cycle $lane]
    }
  }
  set state(failed) 1
  return {}
}

proc place_row {divisor scales} {
  set op [place_divisor $divisor]
  if {$op eq ""} {
    return {}
  }
  set placed_scales {}
  foreach scale $scales {
    set result [place_scale $scale [dict get $op name]]
    if {$result eq ""} {
      return {}
    }
    lappend placed_scales $result
  }
  return [list $op $placed_scales]
}

# ------------------------------------------------------------------------------
# One filter in program order
# ------------------------------------------------------------------------------

proc scale_ops {row kind} {
  set scales {}
  for {set m 0} {$m < 4} {incr m} {
    if {$kind eq "recursion"} {
      set term [list [a_code_c $m] c$m $::b_recip "" 0 0]
      lappend scales [make_op "s$row.$m" [list $term] 0 "" [a_code_g $row $m] G$row$m \
        $::shift_scale use_exponent 1 conj 1]
    } else {
      set term [list [a_code_g $row $m] G$row$m $::b_recip "" 0 0]
      lappend scales [make_op "f$row.$m" [list $term] 0 "" [a_code_g $row $m] G$row$m \
        $::shift_f use_exponent 1 unbias 1 row $row]
    }
  }
  return $scales
}

proc divisor_op {k} {
  set terms {}
  for {set m 0} {$m < 4} {incr m} {
    lappend terms [list [a_code_c $m] c$m [b_code_h $k $m] h$k$m 0 1]
  }
  make_op "a$k" $terms [addend_code_d $k] d$k $::dest_recip recip $::shift_a wide 1
}

proc gain_op {i} {
  set terms {}
  for {set m 0} {$m < 4} {incr m} {
    lappend terms [list [a_code_g $i $m] G$i$m [b_code_h $i $m] h$i$m 0 0]
  }
  make_op "g$i" $terms 0 "" $::dest_recip recip $::shift_gain wide 1 unbias 1
}

proc schedule_filter {interval lanes {pass 0.0}} {
  global state
  reset_state $interval $lanes $pass

  # Step 0
  place_row [divisor_op 0] [scale_ops 0 recursion]

  for {set k 1} {$k < 4} {incr k} {

    # Projections, newest row first
    set rows [concat [expr {$k - 1}] [lrange {0 1 2} 0 [expr {$k - 2}]]]
    foreach j $rows {
      set terms {}
      for {set m 0} {$m < 4} {incr m} {
        lappend terms [list [a_code_g $j $m] G$j$m [b_code_h $k $m] h$k$m 0 0]
      }
      place_op [make_op "v$k.$j" $terms 0 "" [a_code_v $j] v$j $::shift_v]
    }

    # Residual column
    for {set m 0} {$m < 4} {incr m} {
      set terms {}
      for {set j 0} {$j < $k} {incr j} {
        lappend terms [list [a_code_v $j] v$j [b_code_h $j $m] h$j$m 1 1]
      }
      place_op [make_op "c$k.$m" $terms [addend_code_h $k $m] h$k$m [a_code_c $m] c$m $::shift_c]
    }

    # Divisor, reciprocal and new row
    place_row [divisor_op $k] [scale_ops $k recursion]

    # Row updates
    for {set j 0} {$j < $k} {incr j} {
      for {set m 0} {$m < 4} {incr m} {
        set term [list [a_code_g $k $m] G$k$m [b_code_v $j] v$j 1 1]
        place_op [make_op "u$k.$j.$m" [list $term] [addend_code_g $j $m] G$j$m \
          [a_code_g $j $m] G$j$m $::shift_update]
      }
    }
  }

  # Unbiasing, rows in the order they become final
  set order {}
  foreach i {0 1 2 3} {
    set ready 0
    for {set m 0} {$m < 4} {incr m} {
      set ready [expr {max($ready, [ready_of G$i$m])}]
    }
    lappend order [list $ready $i]
  }
  set row_ready {}
  foreach entry [lsort -integer -index 0 $order] {
    set i [lindex $entry 1]
    set result [place_row [gain_op $i] [scale_ops $i unbias]]
    if {$result eq ""} {
      return
    }
    set last 0
    foreach scale [lindex $result 1] {
      set last [expr {max($last, [dict get $scale write])}]
    }
    lappend row_ready [list $last $i]
  }
  set state(row_ready) [lsort -integer -index 0 $row_ready]

  # Write-back, one row a cycle from the cycle after the row is final
  set handshake 0
  foreach entry $state(row_ready) {
    set handshake [expr {max([lindex $entry 0] + 2, $handshake + 1)}]
  }
  set state(latency) $handshake
}

# Smallest interval with a schedule inside the latency limit, from a greedy
# trial and seeded trials that pass over free slots at random. An interval
# is screened with the first trials and searched in full once one fits.
set pass_rates   {0.02 0.05 0.1 0.15 0.25}
set screen_count 1000
set trial_count  3000

proc trial {interval lanes number} {
  global state
  if {$number == 0} {
    schedule_filter $interval $lanes 0.0
  } else {
    expr {srand($number)}
    set rate [lindex $::pass_rates [expr {$number % [llength $::pass_rates]}]]
    schedule_filter $interval $lanes $rate
  }
  if {$state(failed)} {
    return 0
  }
  if {$state(latency) > $::latency_limit || $state(latency) > 2 * $interval - 1} {
    return 0
  }
  return $state(latency)
}

proc find_schedule {lanes} {
  global state

  # Two contexts need the latency within two intervals, so a block alone
  # bounds the interval from below as well as the lane count does
  schedule_filter 400 $lanes 0.0
  set lower [expr {max((136 + $lanes - 1) / $lanes, ($state(latency) + 2) / 2)}]

  for {set interval $lower} {$interval <= $::latency_limit} {incr interval} {
    set best 0
    set best_number 0
    for {set number 0} {$number <= $::trial_count} {incr number} {
      if {$number > $::screen_count && $best == 0} {
        break
      }
      set latency [trial $interval $lanes $number]
      if {$latency > 0 && ($best == 0 || $latency < $best)} {
        set best $latency
        set best_number $number
      }
    }
    if {$best > 0} {
      trial $interval $lanes $best_number
      set state(trial) $best_number
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Control words
# ------------------------------------------------------------------------------

proc bits {value width} {
  set text ""
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    append text [expr {($value >> $i) & 1}]
  }
  return $text
}

proc to_hex {text} {
  set pad [expr {(4 - [string length $text] % 4) % 4}]
  set text "[string repeat 0 $pad]$text"
  set hex ""
  for {set i 0} {$i < [string length $text]} {incr i 4} {
    append hex [format %x [expr "0b[string range $text $i [expr {$i + 3}]]"]]
  }
  return $hex
}

# Fill per-slot fields from the placed ops
proc build_words {} {
  global state placed word
  array unset word
  set interval $state(interval)
  foreach op $placed {
    set lane  [dict get $op lane]
    set cycle [dict get $op cycle]
    set terms [dict get $op terms]
    set count [llength $terms]
    set i 0
    foreach term $terms {
      lassign $term a_code a_reg b_code b_reg negate_i negate_q
      set issue [expr {$cycle + $i}]
      set slot  [expr {$issue % $interval}]
      set phase [expr {$issue / $interval}]
      set first [expr {$i == 0}]
      set addend [expr {$first ? [dict get $op addend] : 0}]

      set word(issue,$slot,$lane) [list 1 $phase [dict get $op unbias] $first $a_code $b_code \
        $negate_i $negate_q $addend]
      set word(label,$slot,$lane) [dict get $op name]

      set sum_slot [expr {($issue + 2) % $interval}]
      set last [expr {$i == $count - 1}]
      set word(sum,$sum_slot,$lane) [list [dict get $op conj] \
        [expr {$last ? [dict get $op shift] : 0}] [expr {$last ? [dict get $op use_exponent] : 0}]]
      incr i
    }
    set write_slot [expr {[dict get $op write] % $interval}]
    set word(write,$write_slot,$lane) [list 1 [dict get $op dest] [dict get $op wide]]
  }
  foreach key [array names state load,*] {
    lassign [split $key ,] tag divisor lane
    set slot [expr {$state($key) % $interval}]
    set word(load,$slot,$lane) 1
  }
  foreach entry $state(row_ready) {
    lassign $entry cycle row
    set slot [expr {$cycle % $interval}]
    set phase [expr {$cycle / $interval}]
    if {![info exists word(rows,$slot)]} {
      set word(rows,$slot) [list 0 $phase]
    }
    lassign $word(rows,$slot) mask row_phase
    set word(rows,$slot) [list [expr {$mask | (1 << $row)}] $phase]
  }
}

proc word_text {slot} {
  global word
  set text ""
  for {set lane [expr {$::max_lanes - 1}]} {$lane >= 0} {incr lane -1} {
    if {[info exists word(issue,$slot,$lane)]} {
      lassign $word(issue,$slot,$lane) valid phase unbias first a_code b_code negate_i negate_q addend
    } else {
      lassign {0 0 0 0 0 0 0 0 0} valid phase unbias first a_code b_code negate_i negate_q addend
    }
    append text [bits $valid 1] [bits $phase 1] [bits $unbias 1] [bits $first 1] \
      [bits $a_code 5] [bits $b_code 5] [bits $negate_i 1] [bits $negate_q 1] [bits $addend 6]
  }
  for {set lane [expr {$::max_lanes - 1}]} {$lane >= 0} {incr lane -1} {
    if {[info exists word(sum,$slot,$lane)]} {
      lassign $word(sum,$slot,$lane) conj shift use_exponent
    } else {
      lassign {0 0 0} conj shift use_exponent
    }
    append text [bits $conj 1] [bits $shift 5] [bits $use_exponent 1]
  }
  for {set lane [expr {$::max_lanes - 1}]} {$lane >= 0} {incr lane -1} {
    if {[info exists word(write,$slot,$lane)]} {
      lassign $word(write,$slot,$lane) valid dest wide
    } else {
      lassign {0 0 0} valid dest wide
    }
    append text [bits $valid 1] [bits $dest 5] [bits $wide 1]
  }
  for {set lane [expr {$::max_lanes - 1}]} {$lane >= 0} {incr lane -1} {
    append text [expr {[info exists word(load,$slot,$lane)] ? 1 : 0}]
  }
  if {[info exists word(rows,$slot)]} {
    lassign $word(rows,$slot) mask phase
  } else {
    lassign {0 0} mask phase
  }
  append text [bits $mask 4] [bits $phase 1]
  return $text
}

proc word_label {slot} {
  global word state
  set labels {}
  for {set lane 0} {$lane < $state(lanes)} {incr lane} {
    if {[info exists word(label,$slot,$lane)]} {
      lappend labels [format %-7s $word(label,$slot,$lane)]
    } else {
      lappend labels [format %-7s -]
    }
  }
  string trimright [join $labels " "]
}

# ------------------------------------------------------------------------------
# Package
# ------------------------------------------------------------------------------

proc write_package {path} {
  global state
  set word_width [expr {$::max_lanes * (22 + 7 + 7 + 1) + 5}]
  set results {}
  set tables {}
  foreach lanes $::lane_counts {
    if {![find_schedule $lanes]} {
      puts stderr "no schedule for $lanes lanes within $::latency_limit cycles"
      exit 1
    }
    build_words
    lappend results [list $lanes $state(interval) $state(latency)]
    set lines {}
    for {set slot 0} {$slot < $state(interval)} {incr slot} {
      lappend lines [format "      7'd%-3d: word = %d'h%s;  // %s" $slot $word_width \
        [to_hex [word_text $slot]] [word_label $slot]]
    }
    lappend tables [list $lanes [join $lines \n]]
    puts [format "lanes %d  interval %d  latency %d  trial %d" $lanes $state(interval) \
      $state(latency) $state(trial)]
  }

  set file [open $path w]
  puts $file "// ============================================================================"
  puts $file "// fzm_schedule_pkg.sv : filter engine schedule, generated"
  puts $file "// ============================================================================"
  puts $file ""
  puts $file "// Written by scripts/gen_schedule.tcl. Change the generator and run it again."
  puts $file ""
  puts $file "package fzm_schedule_pkg;"
  puts $file ""
  puts $file "  localparam int MAX_LANES = $::max_lanes;"
  puts $file ""
  puts $file "  // Issue stage of one lane"
  puts $file "  typedef struct packed {"
  puts $file "    logic       valid;"
  puts $file "    logic       phase;"
  puts $file "    logic       unbias;"
  puts $file "    logic       first;"
  puts $file "    logic \[4:0\] a_select;"
  puts $file "    logic \[4:0\] b_select;"
  puts $file "    logic       b_negate_i;"
  puts $file "    logic       b_negate_q;"
  puts $file "    logic \[5:0\] addend_select;"
  puts $file "  } issue_t;"
  puts $file ""
  puts $file "  // Sum stage of one lane"
  puts $file "  typedef struct packed {"
  puts $file "    logic       conj;"
  puts $file "    logic \[4:0\] shift;"
  puts $file "    logic       use_exponent;"
  puts $file "  } sum_t;"
  puts $file ""
  puts $file "  // Rounding stage of one lane"
  puts $file "  typedef struct packed {"
  puts $file "    logic       valid;"
  puts $file "    logic \[4:0\] dest;"
  puts $file "    logic       wide;"
  puts $file "  } write_t;"
  puts $file ""
  puts $file "  // Control word of one cycle"
  puts $file "  typedef struct packed {"
  puts $file "    issue_t \[MAX_LANES-1:0\] issue;"
  puts $file "    sum_t   \[MAX_LANES-1:0\] sum;"
  puts $file "    write_t \[MAX_LANES-1:0\] write;"
  puts $file "    logic   \[MAX_LANES-1:0\] copy_load;"
  puts $file "    logic   \[3:0\]           row_final;"
  puts $file "    logic                   row_phase;"
  puts $file "  } word_t;"
  puts $file ""
  puts $file "  // Operand codes"
  puts $file "  localparam logic \[4:0\] A_C          = 5'd16;"
  puts $file "  localparam logic \[4:0\] A_V          = 5'd20;"
  puts $file "  localparam logic \[4:0\] A_FORWARD    = 5'd$::a_forward;"
  puts $file "  localparam logic \[4:0\] B_V          = 5'd16;"
  puts $file "  localparam logic \[4:0\] B_RECIP      = 5'd$::b_recip;"
  puts $file "  localparam logic \[4:0\] B_COPY       = 5'd$::b_copy;"
  puts $file "  localparam logic \[4:0\] B_HOLD       = 5'd$::b_hold;"
  puts $file "  localparam logic \[5:0\] ADDEND_H     = 6'd1;"
  puts $file "  localparam logic \[5:0\] ADDEND_G     = 6'd17;"
  puts $file "  localparam logic \[5:0\] ADDEND_D     = 6'd33;"
  puts $file "  localparam logic \[4:0\] DEST_C       = 5'd16;"
  puts $file "  localparam logic \[4:0\] DEST_V       = 5'd20;"
  puts $file "  localparam logic \[4:0\] DEST_RECIP   = 5'd$::dest_recip;"
  puts $file ""
  puts $file "  // Interval and latency"
  puts $file "  function automatic int engine_interval(input int lanes);"
  puts $file "    case (lanes)"
  foreach entry $results {
    lassign $entry lanes interval latency
    puts $file "      $lanes: return $interval;"
  }
  puts $file "      default: return 0;"
  puts $file "    endcase"
  puts $file "  endfunction"
  puts $file ""
  puts $file "  function automatic int filter_latency(input int lanes);"
  puts $file "    case (lanes)"
  foreach entry $results {
    lassign $entry lanes interval latency
    puts $file "      $lanes: return $latency;"
  }
  puts $file "      default: return 0;"
  puts $file "    endcase"
  puts $file "  endfunction"
  foreach entry $tables {
    lassign $entry lanes lines
    puts $file ""
    puts $file "  // Lanes $lanes, one line a slot: operation on each lane at issue"
    puts $file "  function automatic word_t schedule_word_$lanes\(input logic \[6:0\] slot);"
    puts $file "    logic \[[expr {$word_width - 1}]:0\] word;"
    puts $file "    case (slot)"
    puts $file $lines
    puts $file "      default: word = '0;"
    puts $file "    endcase"
    puts $file "    return word_t'(word);"
    puts $file "  endfunction"
  }
  puts $file ""
  puts $file "  function automatic word_t schedule_word(input int lanes, input logic \[6:0\] slot);"
  puts $file "    case (lanes)"
  foreach entry $results {
    lassign $entry lanes interval latency
    puts $file "      $lanes: return schedule_word_$lanes\(slot);"
  }
  puts $file "      default: return '0;"
  puts $file "    endcase"
  puts $file "  endfunction"
  puts $file ""
  puts $file "endpackage"
  close $file
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc write_report {lanes} {
  global state placed
  if {![find_schedule $lanes]} {
    puts stderr "no schedule for $lanes lanes"
    exit 1
  }
  set rule "=========  ====  =====  =====  ======="
  puts "Interval $state(interval), latency $state(latency)."
  puts ""
  puts $rule
  puts "Op         Lane  Issue  Terms  Written"
  puts $rule
  foreach op [lsort -command {apply {{x y} {
      expr {[dict get $x cycle] - [dict get $y cycle]}}}} $placed] {
    puts [format "%-9s  %4d  %5d  %5d  %7d" [dict get $op name] [dict get $op lane] \
      [dict get $op cycle] [llength [dict get $op terms]] [dict get $op write]]
  }
  puts $rule
  puts ""
  foreach entry $state(row_ready) {
    puts "Row [lindex $entry 1] final at [lindex $entry 0]."
  }
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

# With -report LANES the cycle table of one lane count is printed as
# reStructuredText; otherwise the package is written, by default into rtl/.
set script_dir [file dirname [file normalize [info script]]]
if {[lindex $argv 0] eq "-report"} {
  write_report [lindex $argv 1]
} else {
  set output [file join $script_dir .. rtl fzm_schedule_pkg.sv]
  if {[llength $argv] > 0} {
    set output [lindex $argv 0]
  }
  write_package $output
}
