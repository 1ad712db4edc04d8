# M7 straps cut back to pads where an M8 strap lies over them, so that M7 carries only the
# vias between M6 and M8

set block [ord::get_db_block]

set pads 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    set covers {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      switch [[$sbox getTechLayer] getName] {
        M7 { lappend straps $sbox }
        M8 { lappend covers $sbox }
      }
    }
    foreach strap $straps {
      set layer [$strap getTechLayer]
      set shape [$strap getWireShapeType]
      foreach cover $covers {
        set x0 [expr {max([$strap xMin], [$cover xMin])}]
        set x1 [expr {min([$strap xMax], [$cover xMax])}]
        set y0 [expr {max([$strap yMin], [$cover yMin])}]
        set y1 [expr {min([$strap yMax], [$cover yMax])}]
        if {$x0 < $x1 && $y0 < $y1} {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
          incr pads
        }
      }
      odb::dbSBox_destroy $strap
    }
  }
}

puts "M7 power: $pads pads under M8, no straps"
