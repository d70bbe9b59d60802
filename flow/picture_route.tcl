# Clock tree and route picture data

source flow/common.tcl
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$build_dir/pictures"}]
set route_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
if {![gui::enabled]} {
  error "the route picture needs the GUI, run openroad with -gui"
}
read_db $final_db
file mkdir $picture_dir
set block [ord::get_db_block]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Write the die and macros
set out [open $picture_dir/clock.txt w]
puts $out "source $final_db"
puts $out "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$inst getName] [microns [$inst getBBox]]"
  }
}

# Mark the mux cells that drive each tree
foreach tree {proc pix fab} {
  foreach inst [$block getInsts] {
    if {[string match u_clocks.u_${tree}_mux.* [$inst getName]]} {
      puts $out "mux $tree [$inst getName] [microns [$inst getBBox]]"
    }
  }
}

# Walk each tree from its mux output through buffers, inverters and clock
# gates to the sinks, one line from driver to load for every connection
foreach tree {proc pix fab} {
  set root [$block findInst u_clocks.u_${tree}_mux.u_test]
  set front {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [list [$iterm getNet] $iterm 0]
    }
  }
  set cells 0
  set sinks 0
  set nets 0
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net driver depth
      incr nets
      set from [pin_location $driver]
      set loads {}
      set leaf 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set kind ""
        if {[string match sg13g2_buf* $master] && $pin eq "A"} {
          set kind buffer
        } elseif {[string match sg13g2_inv* $master] && $pin eq "A"} {
          set kind inverter
        } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
          set kind gate
        }
        if {$kind eq ""} {
          incr sinks
        } else {
          set leaf 0
          incr cells
          puts $out "cell $tree $kind [$inst getName] $master [microns [$inst getBBox]] [expr {$depth + 1}]"
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $output [expr {$depth + 1}]]
            }
          }
        }
        lappend loads [pin_location $iterm]
      }
      foreach to $loads {
        puts $out "wire $tree $depth $leaf $from $to"
      }
    }
    set front $next
  }
  puts $out "tree $tree $cells $sinks $nets"
  puts "Tree $tree: $cells buffers, inverters and gates, $sinks sinks, $nets nets"
}
close $out
puts "Wrote $picture_dir/clock.txt"

# Show wires and macros, leave fill and pins out
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [microns [$block getDieArea]] -width $route_width $picture_dir/route_screen.png
puts "Saved $picture_dir/route_screen.png"

# Save each routing layer alone, small, to read its colour for the legend
gui::set_display_controls "Instances/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/$layer" visible true
  save_image -area [microns [$block getDieArea]] -width 300 $picture_dir/route_layer_$layer.png
}
puts "Saved the layer samples in $picture_dir"
