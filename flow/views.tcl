# Hand-off views

set corner $::env(VIEW_CORNER)
if {$corner ni {ss ff}} {
  error "views: VIEW_CORNER must be ss or ff, not $corner"
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set view_dir $flow_dir/views
file mkdir $view_dir
set design inverurie_vtx

# Read the technology, the three Vt flavours and the bank macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef

# Read this corner's libraries alone
# With both corners loaded, a model written for the fast corner takes the slow corner's
# clock-to-output. The bank's one typical view serves both.
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib*]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x28.lib

# Open the routed and filled layout
read_db $flow_dir/11_final.odb
source $platform/setRC.tcl

# Write the abstract and the netlist without fill and taps
# Both are written ahead of extraction, which drops the router's patches.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: abstract written"
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical_only $master
      }
    }
  }
  write_verilog -remove_cells $physical_only $view_dir/$design.v
  puts "views: netlist written"
}

# Open the monitor keep-out in the abstract
# The abstract obstructs every layer over the whole outline, so the keep-out is cut out of every
# obstruction, and on M8 and M9 only the block's own supply shapes inside it are obstructed
# again. The keep-out is the layout's placement blockage in the northeast corner of the die.
proc cut_rect {rect keepout} {
  lassign $rect x1 y1 x2 y2
  lassign $keepout kx1 ky1 kx2 ky2
  if {$x2 <= $kx1 || $x1 >= $kx2 || $y2 <= $ky1 || $y1 >= $ky2} {
    return [list $rect]
  }
  set pieces {}
  if {$x1 < $kx1} {
    lappend pieces [list $x1 $y1 $kx1 $y2]
  }
  if {$x2 > $kx2} {
    lappend pieces [list $kx2 $y1 $x2 $y2]
  }
  set middle_x1 [expr {max($x1, $kx1)}]
  set middle_x2 [expr {min($x2, $kx2)}]
  if {$y1 < $ky1} {
    lappend pieces [list $middle_x1 $y1 $middle_x2 $ky1]
  }
  if {$y2 > $ky2} {
    lappend pieces [list $middle_x1 $ky2 $middle_x2 $y2]
  }
  return $pieces
}
proc lef_rect {rect} {
  global dbu
  return "     RECT  [join [lmap value $rect {expr {$value / double($dbu)}}] { }] ;"
}

if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq ""} {
    error "views: no placement blockage in the northeast corner of the die"
  }
  lassign $keepout kx1 ky1 kx2 ky2

  # Collect the supply shapes on M8 and M9 inside the keep-out
  set supply [dict create M8 {} M9 {}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || ![dict exists $supply [[$box getTechLayer] getName]]} {
          continue
        }
        set x1 [expr {max([$box xMin], $kx1)}]
        set y1 [expr {max([$box yMin], $ky1)}]
        set x2 [expr {min([$box xMax], $kx2)}]
        set y2 [expr {min([$box yMax], $ky2)}]
        if {$x1 < $x2 && $y1 < $y2} {
          dict lappend supply [[$box getTechLayer] getName] [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }

  # Rewrite the obstructions
  set channel [open $view_dir/$design.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set in_obstruction 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      dict for {layer shapes} $supply {
        if {[llength $shapes]} {
          lappend out "    LAYER $layer ;"
          foreach rect $shapes {
            lappend out [lef_rect $rect]
          }
        }
      }
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
      set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      set pieces [cut_rect $rect $keepout]
      if {$pieces ne [list $rect]} {
        incr cut
      }
      foreach piece $pieces {
        lappend out [lef_rect $piece]
      }
      continue
    } elseif {$in_obstruction && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
      error "views: the abstract's obstruction line '[string trim $line]' cannot be cut"
    }
    lappend out $line
  }
  set channel [open $view_dir/$design.lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "views: keep-out [lrange [lef_rect $keepout] 1 4] cut from $cut obstructions,\
    [llength [concat {*}[dict values $supply]]] supply shapes obstructed on M8 and M9"
}

# Extract the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
puts "views: parasitics of $corner written"

# Read the hand-off constraints of the functional mode
# They carry no input driver, since a driver's delay would enter every arc of the model and the
# top drives the ports with its own cells. Their clocks are propagated through the built tree.
read_sdc $view_dir/${design}_func_1500.sdc

# Read the parasitics again, since the SDC sets the output loads after them
read_spef $view_dir/${design}_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "views: timing model of $corner written"
