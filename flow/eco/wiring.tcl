# Routed wiring of a net as shapes, shared by the ECO's apply and route steps

# The decoder's getRect has no Tcl binding, so a patch's offsets from the last point are read from the wire's codes:
# the rectangle code (14) and three operands (11).
proc rect_offsets {wire index} {
  if {([$wire getOpcode $index] & 31) != 14} {
    error "wire of [[$wire getNet] getName]: no rectangle at code $index"
  }
  set offsets [list [$wire getData $index]]
  for {set step 1} {$step < 4} {incr step} {
    if {([$wire getOpcode [expr {$index + $step}]] & 31) != 11} {
      error "wire of [[$wire getNet] getName]: rectangle at code $index is cut short"
    }
    lappend offsets [$wire getData [expr {$index + $step}]]
  }
  return $offsets
}

# Every shape of a wire: {segment LAYER X1 Y1 X2 Y2} for segments and the router's patches, {via VIA X Y} for vias
# Segments and vias come from the wire's paths, which leave the patches out, so those are decoded on their own.
set wire_decoder [odb::dbWireDecoder]
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  global wire_decoder wire_paths wire_path wire_path_shape
  set shapes {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_path_shape]} {
      set shape [$wire_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  $wire_decoder begin $wire
  set layer NULL
  while {[set code [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION || $code == $odb::dbWireDecoder_SHORT} {
      set layer [$wire_decoder getLayer]
    } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$wire_decoder getPoint] x y
    } elseif {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$code == $odb::dbWireDecoder_VIA ? [$wire_decoder getVia] : [$wire_decoder getTechVia]}]
      set layer [expr {[$layer getId] == [[$via getBottomLayer] getId] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      lassign [rect_offsets $wire [$wire_decoder getJunctionId]] x1 y1 x2 y2
      lappend shapes [list segment $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    } elseif {$code == $odb::dbWireDecoder_VWIRE} {
      error "net [[$wire getNet] getName] has a virtual wire"
    }
  }
  return $shapes
}

# Layer boxes of a via at a place: {LAYER X1 Y1 X2 Y2} each
proc via_boxes {via x y} {
  return [lmap box [$via getBoxes] {
    list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
      [expr {$y + [$box yMax]}]
  }]
}
