# SHAPES OF A WIRE
# Segments and vias come from the path iterator, which skips the router's
# patches. A patch is an offset box from the last point: the decoder gives the
# point and the layer, and the raw opcodes the offsets (14 is a rectangle,
# followed by three operands), which the decoder cannot return to Tcl.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          lappend shapes [list via [[$shape getVia] getName] [$point x] [$point y]]
        } else {
          lappend shapes [list tech_via [$via getName] [$point x] [$point y]]
        }
      } else {
        lappend shapes [list segment [[$shape getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  set patch_places {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend patch_places [list [[$decoder getLayer] getName] {*}$point]
    }
  }
  set patch 0
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lassign [lindex $patch_places $patch] layer x y
      set x1 [expr {$x + [$wire getData $index]}]
      set y1 [expr {$y + [$wire getData [expr {$index + 1}]]}]
      set x2 [expr {$x + [$wire getData [expr {$index + 2}]]}]
      set y2 [expr {$y + [$wire getData [expr {$index + 3}]]}]
      lappend shapes [list segment $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      incr patch
    }
  }
  if {$patch != [llength $patch_places]} { error "patches of [[$wire getNet] getName] not understood" }
  return $shapes
}

proc wire_signature {wire} {
  set shapes [lsort [wire_shapes $wire]]
  set text [join $shapes \n]
  return [format "%d %08x%08x" [llength $shapes] [zlib crc32 $text] [zlib adler32 $text]]
}

# LISTINGS
# One line a net: name, shape count, checksum. Nets without wires read "0 -".
proc write_wire_listing {block file_name} {
  set file [open $file_name w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set signature [expr {$wire eq "NULL" ? "0 -" : [wire_signature $wire]}]
    puts $file "[list [$net getName]] $signature"
  }
  close $file
}

proc read_wire_listing {file_name} {
  set listing {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[catch {lassign $line name count sum}] || ![string is integer -strict $count] || $sum eq ""} {
      close $file
      error "line not understood in $file_name: $line"
    }
    dict set listing $name "$count $sum"
  }
  close $file
  return $listing
}

# Every net outside the allowed list must keep its wires exactly, and a net
# may appear or vanish only if it is listed. Returns the offending nets.
proc compare_wire_listings {before_file after_file allowed_file} {
  set before [read_wire_listing $before_file]
  set after [read_wire_listing $after_file]
  set allowed {}
  set file [open $allowed_file]
  foreach name [split [read $file] \n] {
    if {$name ne ""} { dict set allowed $name 1 }
  }
  close $file
  set changed {}
  dict for {name signature} $before {
    if {[dict exists $allowed $name]} continue
    if {![dict exists $after $name]} {
      puts "FAIL net $name was removed but is not in $allowed_file"
      lappend changed $name
    } elseif {[dict get $after $name] ne $signature} {
      puts "FAIL wires of $name changed ($signature, now [dict get $after $name])"
      lappend changed $name
    }
  }
  dict for {name signature} $after {
    if {![dict exists $before $name] && ![dict exists $allowed $name]} {
      puts "FAIL net $name is new but is not in $allowed_file"
      lappend changed $name
    }
  }
  puts [format "Wires: %d nets before, %d after, %d allowed to change, %d changed outside that list" \
    [dict size $before] [dict size $after] [dict size $allowed] [llength $changed]]
  return $changed
}

# STANDALONE COMPARISON
# Run with ECO_WIRES_BEFORE, ECO_WIRES_AFTER and ECO_WIRES_ALLOWED set, it
# exits 1 on any net changed outside the list or on a listing it cannot read.
if {[info exists ::env(ECO_WIRES_BEFORE)]} {
  set code [catch {
    compare_wire_listings $::env(ECO_WIRES_BEFORE) $::env(ECO_WIRES_AFTER) $::env(ECO_WIRES_ALLOWED)
  } changed]
  if {$code} {
    puts "FAIL $changed"
    exit 1
  }
  exit [expr {[llength $changed] > 0}]
}
