# Bank slot budget at line rate

# Count one bank's slots per frame
proc bank_load {length bank} {
  set words [expr {($length + 3) / 4}]
  set cells [expr {($length + 63) / 64}]
  set last_bytes [expr {$length - 64 * ($cells - 1)}]
  set last_beats [expr {($last_bytes + 7) / 8}]
  set packets [expr {4 * 8.0 / $words}]

  # Add the lane beats, link writes and free list
  # The free list is counted at its worst, one refill read in bank 4 and one spill write in banks 4
  # and 5 for every six cells.
  set beats [expr {$cells - 1 + ($bank < $last_beats ? 1 : 0)}]
  set lanes [expr {2 * $beats * $packets}]
  set links [expr {($bank >= 2) ? $packets : 0.0}]
  set blocks [expr {$cells * $packets / 6.0}]
  set free_list 0.0
  if {$bank == 4} {
    set free_list [expr {2 * $blocks}]
  } elseif {$bank == 5} {
    set free_list $blocks
  }
  return [list $lanes $links $free_list]
}

# Print the budget at 64 bytes
puts "length 64: bank, lane slots, link writes, free list, left for AHB and scrubber"
for {set bank 0} {$bank < 8} {incr bank} {
  lassign [bank_load 64 $bank] lanes links free_list
  set left [expr {8 - $lanes - $links - $free_list}]
  puts [format "  bank %d  %5.2f  %5.2f  %5.2f  %5.2f" $bank $lanes $links $free_list $left]
}

# Find each bank's worst length from 64 to 2000 bytes
puts "worst length per bank: bank, length, lane slots, link writes, free list, left"
set worst_left 8.0
for {set bank 0} {$bank < 8} {incr bank} {
  set bank_left 8.0
  for {set length 64} {$length <= 2000} {incr length} {
    lassign [bank_load $length $bank] lanes links free_list
    set left [expr {8 - $lanes - $links - $free_list}]
    if {$left < $bank_left - 1e-9} {
      set bank_left $left
      set bank_row [list $length $lanes $links $free_list $left]
    }
  }
  lassign $bank_row length lanes links free_list left
  puts [format "  bank %d  %4d  %5.2f  %5.2f  %5.2f  %5.2f" $bank $length $lanes $links $free_list $left]
  if {$left < $worst_left} {
    set worst_left $left
    set worst_length $length
    set worst_bank $bank
  }
}
puts [format "worst: bank %d at %d bytes leaves %.2f slots a frame" $worst_bank $worst_length $worst_left]
