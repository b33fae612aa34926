source $::env(NLS_FLOW)nls_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
lassign [nls_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set margin $::env(NLS_CORE_MARGIN)

# A speed grade takes every signal pin from release 1.0's layout, because the
# pin placer follows the netlist and moved 301 of them in the grade's first
# layout. The pins are fixed, so that the pin placement after global
# placement leaves them where they are.
if {[info exists ::env(NLS_PINS_FROM)]} {
  set tech [[ord::get_db] getTech]
  set handle [open $::env(NLS_PINS_FROM)]
  set in_pins 0
  set name ""
  set placed 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {$dbu / $units}]
    } elseif {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {!$in_pins} {
      continue
    } elseif {[regexp {^\s*- (\S+) \+ NET .*\+ USE SIGNAL} $line -> name]} {
      set shape ""
    } elseif {[regexp {^\s*- } $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || $shape eq ""} {
        error "pins: $name of $::env(NLS_PINS_FROM) has no port or no shape here"
      }
      lassign $shape layer x1 y1 x2 y2
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}] \
        [expr {($x + $x2) * $scale}] [expr {($y + $y2) * $scale}]
      $pin setPlacementStatus FIRM
      incr placed
      set name ""
    }
  }
  close $handle
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] has no pin in $::env(NLS_PINS_FROM)"
    }
  }
  puts "pins: $placed pins taken from $::env(NLS_PINS_FROM)"
  return
}

# the macro rows on the south and east edges leave these spans free
set south_row 0.0
set south_end [expr {0.55 * $width}]
set north_row 0.0
if {[llength [nls_masters_of fakeram_256x64]] > 0} {
  lassign [nls_macro_size fakeram_256x64] bank_width bank_height
  lassign [nls_macro_size fakeram7_128x64] reference_width reference_height
  set south_row [expr {2 * $bank_height}]
  set north_row [expr {2 * $bank_height}]
  set south_end [expr {$margin + [nls_pair_row_width $bank_width 4] + $reference_width + 10}]
}

# clock root and reset on the north edge, at the keep-out's east boundary
place_pin -pin_name clk_core -layer M5 -location [list [expr {$keepout_x2 + 1.0}] $height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$keepout_x2 + 3.0}] $height] -force_to_die_boundary

# ingress on the west edge, between the south row and the keep-out
set ingress [concat [get_ports {ing_data[*]}] [get_ports {ing_valid[*]}] [get_ports clk_d2_out]]
set_io_pin_constraint -pin_names $ingress \
  -region [format "left:%.2f-%.2f" [expr {$margin + $south_row + 4}] [expr {$keepout_y1 - 4}]]
set_io_pin_constraint -group -order -pin_names [get_ports {ing_data[*]}]

# correction on the east edge, below the power clusters
set correction [concat [get_ports {corr_word[*]}] [get_ports corr_valid] [get_ports clk_d4_out]]
set_io_pin_constraint -pin_names $correction \
  -region [format "right:%.2f-%.2f" [expr {$margin + 4}] [expr {$height - $margin - $north_row - 4}]]
set_io_pin_constraint -group -order -pin_names [get_ports {corr_word[*]}]

# fabric and scan on the south edge, east of the LTE groups and reference memories
set south [get_ports {hclk hresetn ahb_* tck scan_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $south_end [expr {$width - $margin - 4}]]
foreach bus {ahb_haddr ahb_hwdata ahb_hrdata scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [get_ports "$bus\[*\]"]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.2
