# Layout picture of one DEF: placed, routed, congestion, density or floorplan view

source $::env(TECH_TCL)
set view $::env(PICTURE_VIEW)
set image $::env(PICTURE_PNG)
if {$view ni {placed routed congestion density floorplan}} {
    error "picture: view must be placed, routed, congestion, density or floorplan, not $view"
}
# Pixels across the die: the heat maps stay large enough to read the macro
# names, the floorplan is drawn at the README's own size
set width_pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The congestion map is drawn from this session's own global routes, on the
# signal layers of the flow.
if {$view eq "congestion"} {
    set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
    global_route -allow_congestion
}

# Display settings work only inside the window, which gui::show opens and
# closes again.
proc draw_view {view image width_pixels} {
    gui::fit
    gui::set_display_controls "*" visible false
    foreach group {Layers/* Nets/* Instances/* {Shape Types/*} Misc/Instances/Pins {Misc/Detailed view} {Misc/Scale bar}} {
        gui::set_display_controls $group visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    switch $view {
        placed {
            gui::set_display_controls "Shape Types/Routing/*" visible false
            gui::set_display_controls "Instances/Physical/Fill cell" visible false
        }
        congestion {
            gui::set_display_controls "Nets/*" visible false
            gui::set_display_controls "Instances/StdCells/*" visible false
            gui::set_display_controls "Heat Maps/Routing Congestion" visible true
            gui::set_heatmap Routing ShowLegend 1
        }
        density {
            gui::set_display_controls "Shape Types/Routing/*" visible false
            gui::set_display_controls "Nets/*" visible false
            gui::set_display_controls "Instances/StdCells/*" visible false
            gui::set_display_controls "Heat Maps/Placement Density" visible true
            gui::set_heatmap Placement ShowLegend 1
        }
        floorplan {
            gui::set_display_controls "Layers/*" visible false
            gui::set_display_controls "Nets/*" visible false
            gui::set_display_controls "Shape Types/*" visible false
            gui::set_display_controls "Instances/Macro" visible false
            gui::set_display_controls "Instances/Physical/*" visible false
            gui::set_display_controls "Misc/Instances/Pins" visible false
            gui::set_display_controls "Misc/Scale bar" visible false
        }
    }
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set resolution [expr {$width / double($width_pixels)}]
    save_image -area [list 0 0 $width $height] -resolution $resolution $image
    set ::die_width $width
    set ::die_height $height
    set ::resolution $resolution
}

gui::show [list draw_view $view $image $width_pixels] false

# Macro names
# A macro is named by its unit and bank (u_tags.u_tag_table.u_bank1_slice2
# becomes "tag_table 1.2", u_registers.u_queue_context.u_memory2
# "queue_context 2").
proc macro_label {name} {
    set parts [split $name .]
    set unit [lindex $parts end-1]
    if {$unit eq "u_memory"} { set unit [lindex $parts end-2] }
    regsub {^u_} $unit {} unit
    if {[regexp {bank(\d+)_slice(\d+)} [lindex $parts end] -> bank slice]} {
        return "$unit $bank.$slice"
    }
    if {[regexp {(\d+)$} [lindex $parts end] -> index]} {
        return "$unit $index"
    }
    return $unit
}

# Macros and picture size
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
}
lassign [exec convert $image -format "%w %h" info:] image_width image_height

# Macro names on the heat maps
# The GUI's own instance names drown under the heat map, so each macro gets its
# name written across it, turned along the macro's long side.
if {$view in {congestion density}} {
    set font {-font DejaVu-Sans-Bold -pointsize 18}

    # Labels of narrow macros are wider than the macros, so side by side they
    # would run into each other. Each label is measured, and one whose box
    # would cross a placed label moves across its text line, a line at a time,
    # to the nearest free place.
    set placed {}
    set annotations {}
    foreach entry [lsort -index 0 $macros] {
        lassign $entry name inst
        set box [$inst getBBox]
        set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2 / $::resolution}]
        set y [expr {($::die_height - ([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2) / $::resolution}]
        set label [macro_label $name]

        lassign [exec convert {*}$font label:$label -format "%w %h" info:] text_width text_height
        set vertical [expr {[$box getDY] > 2 * [$box getDX]}]
        set angle [expr {$vertical ? 270 : 0}]
        set half_x [expr {($vertical ? $text_height : $text_width) / 2.0 + 2}]
        set half_y [expr {($vertical ? $text_width : $text_height) / 2.0 + 2}]
        set step [expr {$text_height + 4}]
        set free 0
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set center_x [expr {$vertical ? $x + $shift * $step : $x}]
            set center_y [expr {$vertical ? $y : $y + $shift * $step}]
            set left [expr {$center_x - $half_x}]
            set right [expr {$center_x + $half_x}]
            set top [expr {$center_y - $half_y}]
            set bottom [expr {$center_y + $half_y}]
            if {$left < 0 || $top < 0 || $right > $image_width || $bottom > $image_height} continue
            set free 1
            foreach other $placed {
                lassign $other other_left other_top other_right other_bottom
                if {$left < $other_right && $other_left < $right && $top < $other_bottom && $other_top < $bottom} {
                    set free 0
                    break
                }
            }
            if {$free} break
        }
        if {!$free} { error "picture: no free place for the label $label of $name" }
        lappend placed [list $left $top $right $bottom]
        lappend annotations -annotate [format "%dx%d%+d%+d" $angle $angle \
            [expr {round($center_x - $image_width / 2.0)}] [expr {round($center_y - $image_height / 2.0)}]] $label
    }
    exec convert $image -gravity Center {*}$font -fill white -stroke black -strokewidth 1 {*}$annotations $image
}

# Box and line tests for placing the floorplan's labels
proc overlaps {box others} {
    lassign $box left top right bottom
    foreach other $others {
        lassign $other other_left other_top other_right other_bottom
        if {$left < $other_right && $other_left < $right && $top < $other_bottom && $other_top < $bottom} {
            return 1
        }
    }
    return 0
}

proc gap {box other} {
    lassign $box left top right bottom
    lassign $other other_left other_top other_right other_bottom
    set gap_x [expr {max(0, $left - $other_right, $other_left - $right)}]
    set gap_y [expr {max(0, $top - $other_bottom, $other_top - $bottom)}]
    return [expr {hypot($gap_x, $gap_y)}]
}

proc crosses {segment boxes} {
    lassign $segment x0 y0 x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    foreach box $boxes {
        lassign $box left top right bottom
        set enter 0.0
        set leave 1.0
        foreach p [list [expr {-$dx}] $dx [expr {-$dy}] $dy] \
                q [list [expr {$x0 - $left}] [expr {$right - $x0}] [expr {$y0 - $top}] [expr {$bottom - $y0}]] {
            if {$p == 0} {
                if {$q <= 0} { set leave -1.0 }
            } elseif {$p < 0} {
                set enter [expr {max($enter, double($q) / $p)}]
            } else {
                set leave [expr {min($leave, double($q) / $p)}]
            }
        }
        if {$enter < $leave} { return 1 }
    }
    return 0
}

# Leader between the nearest points of a label box and its macro
proc leader {box macro} {
    set ends {}
    foreach low [lrange $box 0 1] high [lrange $box 2 3] macro_low [lrange $macro 0 1] macro_high [lrange $macro 2 3] {
        if {$high < $macro_low} {
            lappend ends [list $high $macro_low]
        } elseif {$low > $macro_high} {
            lappend ends [list $low $macro_high]
        } else {
            set middle [expr {(max($low, $macro_low) + min($high, $macro_high)) / 2.0}]
            lappend ends [list $middle $middle]
        }
    }
    lassign $ends x y
    return [list [lindex $x 0] [lindex $y 0] [lindex $x 1] [lindex $y 1]]
}

# Places for a macro's label outside the macro, best first: flat or turned,
# near the macro and across from its middle, inside the picture and clear of
# the macros. The label stands a little off its macro, so the leader from the
# label to the macro can be seen, and the leader may cross no other macro. A
# place whose middle is nearer another macro counts as 40 pixels further off.
proc label_places {box boxes text_width text_height image_width image_height} {
    lassign $box - - left top right bottom
    set center_x [expr {($left + $right) / 2.0}]
    set center_y [expr {($top + $bottom) / 2.0}]
    set others {}
    foreach other $boxes {
        if {$other ne $box} { lappend others [lrange $other 2 5] }
    }
    set blockers [list [list [expr {$left - 6}] [expr {$top - 6}] [expr {$right + 6}] [expr {$bottom + 6}]]]
    foreach other $others {
        lassign $other other_left other_top other_right other_bottom
        lappend blockers [list [expr {$other_left - 3}] [expr {$other_top - 3}] [expr {$other_right + 3}] [expr {$other_bottom + 3}]]
    }

    set reach 150
    set candidates {}
    foreach angle {0 270} {
        set half_x [expr {$angle ? $text_height / 2.0 + 2 : $text_width / 2.0 + 4}]
        set half_y [expr {$angle ? $text_width / 2.0 + 4 : $text_height / 2.0 + 2}]
        for {set x [expr {int(ceil(max($half_x + 3, $left - $reach)))}]} {$x <= min($image_width - 4 - $half_x, $right + $reach)} {incr x 3} {
            for {set y [expr {int(ceil(max($half_y + 3, $top - $reach)))}]} {$y <= min($image_height - 4 - $half_y, $bottom + $reach)} {incr y 3} {
                set label_box [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
                set gap [gap $label_box [list $left $top $right $bottom]]
                set score [expr {$gap + 0.05 * hypot($x - $center_x, $y - $center_y)}]
                lappend candidates [list $score $angle $x $y $label_box]
            }
        }
    }

    set places {}
    foreach candidate $candidates {
        lassign $candidate score angle x y label_box
        if {[overlaps $label_box $blockers]} continue
        set leader [leader $label_box [list $left $top $right $bottom]]
        if {[crosses $leader $others]} continue
        set middle [list $x $y $x $y]
        set distance [gap $middle [list $left $top $right $bottom]]
        foreach other $others {
            if {[gap $middle $other] < $distance} {
                set score [expr {$score + 40}]
                break
            }
        }
        lappend places [list $score $angle $x $y $label_box $leader]
    }
    return [lmap place [lsort -real -index 0 $places] { lrange $place 1 end }]
}

# Floorplan: die outline, macros and their names
if {$view eq "floorplan"} {
    set font {-font DejaVu-Sans-Condensed-Bold -pointsize 13}
    set colours {#4e79a7 #f28e2b #59a14f #e15759 #b07aa1 #edc948 #76b7b2 #ff9da7}

    # Macro boxes in picture pixels
    set unit_colours [dict create]
    set boxes {}
    foreach entry [lsort -index 0 $macros] {
        lassign $entry name inst
        set label [macro_label $name]
        set unit [lindex $label 0]
        if {![dict exists $unit_colours $unit]} {
            dict set unit_colours $unit [lindex $colours [expr {[dict size $unit_colours] % [llength $colours]}]]
        }
        set box [$inst getBBox]
        lappend boxes [list $label [dict get $unit_colours $unit] \
            [expr {round([ord::dbu_to_microns [$box xMin]] / $::resolution)}] \
            [expr {round(($::die_height - [ord::dbu_to_microns [$box yMax]]) / $::resolution)}] \
            [expr {round([ord::dbu_to_microns [$box xMax]] / $::resolution) - 1}] \
            [expr {round(($::die_height - [ord::dbu_to_microns [$box yMin]]) / $::resolution) - 1}]]
    }

    # Die outline and macros, one colour a unit
    set shapes [list -fill none -stroke #d0d0d0 -strokewidth 2 \
        -draw "rectangle 1,1 [expr {$image_width - 2}],[expr {$image_height - 2}]" -strokewidth 1]
    foreach box $boxes {
        lassign $box label colour left top right bottom
        lappend shapes -fill ${colour}80 -stroke $colour -draw "rectangle $left,$top $right,$bottom"
    }

    # A label goes inside its macro, turned if the macro is tall, when it
    # fits there.
    set texts {}
    set callouts {}
    foreach box $boxes {
        lassign $box label colour left top right bottom
        lassign [exec convert {*}$font label:$label -format "%w %h" info:] text_width text_height
        set center_x [expr {($left + $right) / 2.0}]
        set center_y [expr {($top + $bottom) / 2.0}]
        if {$text_width + 6 <= $right - $left && $text_height + 4 <= $bottom - $top} {
            lappend texts [list $label 0 $center_x $center_y]
        } elseif {$text_height + 4 <= $right - $left && $text_width + 6 <= $bottom - $top} {
            lappend texts [list $label 270 $center_x $center_y]
        } else {
            set places [label_places $box $boxes $text_width $text_height $image_width $image_height]
            lappend callouts [list [llength $places] $box $places]
        }
    }

    # Otherwise it goes in a box on the standard cells, clear of the labels
    # and leaders placed before it. The labels with the fewest places go
    # first, and a label that finds no place moves to the front and the
    # placing starts again.
    set order [lmap callout [lsort -integer -index 0 $callouts] { lrange $callout 1 2 }]
    for {set attempt 0} {$attempt <= [llength $order]} {incr attempt} {
        set labels {}
        set leaders {}
        set placed {}
        set stuck {}
        foreach callout $order {
            lassign $callout box places
            set free 0
            foreach place $places {
                lassign $place angle x y label_box leader
                if {[overlaps $label_box $labels] || [crosses $leader $labels]} continue
                set free 1
                foreach segment $leaders {
                    if {[crosses $segment [list $label_box]]} {
                        set free 0
                        break
                    }
                }
                if {$free} break
            }
            if {!$free} {
                set stuck $callout
                break
            }
            lassign $label_box label_left label_top label_right label_bottom
            lappend labels [list [expr {$label_left - 2}] [expr {$label_top - 2}] [expr {$label_right + 2}] [expr {$label_bottom + 2}]]
            lappend leaders $leader
            lappend placed [list $box $angle $x $y $label_box $leader]
        }
        if {$stuck eq ""} break
        set order [linsert [lsearch -all -inline -exact -not $order $stuck] 0 $stuck]
    }
    if {$stuck ne ""} { error "picture: no free place for the label [lindex $stuck 0 0]" }

    foreach entry $placed {
        lassign $entry box angle x y label_box leader
        lassign $box label colour
        lappend shapes -fill none -stroke $colour -draw [format "line %.0f,%.0f %.0f,%.0f" {*}$leader] \
            -fill #000000c0 -draw [format "rectangle %.0f,%.0f %.0f,%.0f" {*}$label_box]
        lappend texts [list $label $angle $x $y]
    }

    # The GUI leaves the background transparent. It is flattened onto black
    # and the cells are dimmed, so the macros and their names stand out.
    set annotations {}
    foreach text $texts {
        lassign $text label angle x y
        lappend annotations -annotate [format "%dx%d%+d%+d" $angle $angle \
            [expr {round($x - $image_width / 2.0)}] [expr {round($y - $image_height / 2.0)}]] $label
    }
    exec convert $image -background black -alpha remove -evaluate multiply 0.6 {*}$shapes -gravity Center {*}$font -fill white -stroke none {*}$annotations $image
}
puts "picture: $view view of $::env(PICTURE_DEF) in $image"
