# Scan flops and pins

# Replace every flop by its scan twin
# scan_replace must run before the power grid exists, so it sits here and not after it.
scan_replace

# Spread a group of pins along one edge
# Pins go at equal steps between two points of the edge, on the layer's track grid.
proc place_pin_row {names side from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      north {
        set x [expr {0.48 * round($position / 0.48)}]
        place_pin -pin_name $name -layer Metal4 -location [list $x $die_y1] -pin_size {0.24 1.2} -force_to_die_boundary
      }
      south {
        set x [expr {0.48 * round($position / 0.48)}]
        place_pin -pin_name $name -layer Metal4 -location [list $x 0] -pin_size {0.24 1.2} -force_to_die_boundary
      }
      west {
        set y [expr {0.42 * round($position / 0.42)}]
        place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.2 0.24} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# List the ports that match, in bus order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Measure the lane quarters
# The lanes share the core east of the control region, a quarter each from west to east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
set lanes_x0 [expr {$core_x0 + $::env(FLOOR_WEST_REGION)}]
set quarter [expr {($core_x1 - $lanes_x0) / 4.0}]

# Place the receive lane pins
foreach lane {0 1 2 3} {
  set x0 [expr {$lanes_x0 + $lane * $quarter}]
  place_pin_row [port_names "rx${lane}_*"] north [expr {$x0 + 0.2 * $quarter}] [expr {$x0 + 0.8 * $quarter}]
}

# Place the transmit and status pins
foreach lane {0 1 2 3} {
  set x0 [expr {$lanes_x0 + $lane * $quarter}]
  place_pin_row [port_names "tx${lane}_*"] south [expr {$x0 + 0.15 * $quarter}] [expr {$x0 + 0.70 * $quarter}]
  place_pin_row [port_names "mod${lane}_*"] south [expr {$x0 + 0.72 * $quarter}] [expr {$x0 + 0.85 * $quarter}]
}

# Place the core clock and reset
set centre [expr {($core_x0 + $core_x1) / 2.0}]
place_pin_row {clk rst_n} north [expr {$centre - 10.0}] [expr {$centre + 10.0}]

# Place AHB-Lite and the interrupt
set host_ports [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata* irq}]
place_pin_row $host_ports west [expr {0.40 * $die_y1}] [expr {0.92 * $die_y1}]

# Place the test ports
set test_ports [port_names {test_clk scan_mode scan_en scan_in* scan_out*}]
place_pin_row $test_ports west [expr {0.08 * $die_y1}] [expr {0.36 * $die_y1}]
