# Layout picture of one DEF: placed, routed or congestion view

source $::env(TECH_TCL)
set view $::env(PICTURE_VIEW)
set image $::env(PICTURE_PNG)
if {$view ni {placed routed congestion}} {
    error "picture: view must be placed, routed or congestion, not $view"
}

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
proc draw_view {view image} {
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
            gui::set_display_controls "Heat Maps/Routing Congestion" visible true
            gui::set_heatmap Routing ShowLegend 1
        }
    }
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 600.0}] $image
}

gui::show [list draw_view $view $image] false
puts "picture: $view view of $::env(PICTURE_DEF) in $image"
