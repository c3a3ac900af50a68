# Layout picture of one DEF: placed, routed, congestion or density view

source $::env(TECH_TCL)
set view $::env(PICTURE_VIEW)
set image $::env(PICTURE_PNG)
if {$view ni {placed routed congestion density}} {
    error "picture: view must be placed, routed, congestion or density, not $view"
}
# Pixels across the die: the README picture is cut down from the routed view,
# the heat maps stay large enough to read the macro names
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

# Macro names on the heat maps
# The GUI's own instance names drown under the heat map, so each macro gets its
# unit and bank written across it (u_tags.u_tag_table.u_bank1_slice2 becomes
# "tag_table 1.2", u_registers.u_queue_context.u_memory2 "queue_context 2"),
# turned along the macro's long side.
if {$view in {congestion density}} {
    set font {-font DejaVu-Sans-Bold -pointsize 18}
    lassign [exec convert $image -format "%w %h" info:] image_width image_height
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
    }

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
        set parts [split $name .]
        set unit [lindex $parts end-1]
        if {$unit eq "u_memory"} { set unit [lindex $parts end-2] }
        regsub {^u_} $unit {} unit
        if {[regexp {bank(\d+)_slice(\d+)} [lindex $parts end] -> bank slice]} {
            set label "$unit $bank.$slice"
        } elseif {[regexp {(\d+)$} [lindex $parts end] -> index]} {
            set label "$unit $index"
        } else {
            set label $unit
        }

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
puts "picture: $view view of $::env(PICTURE_DEF) in $image"
