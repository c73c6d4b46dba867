# ----------------------------------------------------------------------------
# image.tcl  layout picture of one stage
# ----------------------------------------------------------------------------
# Run with `openroad -gui` under QT_QPA_PLATFORM=offscreen: without a GUI
# session every display control below is ignored. IMAGE_OUT is the picture's
# path without .png.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width $::env(IMAGE_WIDTH)
set stem  $::env(IMAGE_OUT)

gui::clear_highlights -1
gui::clear_selections
switch -- $::env(IMAGE_STAGE) {
    floorplan {
        # Blocks, straps, bumps and pins
        gui::set_display_controls "*" visible true
        gui::set_display_controls "Misc/Scale bar" visible true
        save_image -area $area -width $width $stem.png
    }
    place {
        # Cells and the straps of M5 and M6
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Misc/Instances/Names" visible true
        gui::set_display_controls "Misc/Scale bar" visible true
        gui::set_display_controls "Layers/M5" visible true
        gui::set_display_controls "Layers/M6" visible true
        gui::set_display_controls "Nets/Power" visible true
        gui::set_display_controls "Nets/Ground" visible true
        gui::set_display_controls "Shape Types/*" visible true
        save_image -area $area -width $width ${stem}_placement.png

        # Estimated congestion
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        gui::set_heatmap RUDY rebuild
        save_image -area $area -width $width ${stem}_rudy.png
    }
    route {
        # Cells, macros, and signal and clock wires on the routing layers
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        set tech [[ord::get_db] getTech]
        for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
            gui::set_display_controls "Layers/[[$tech findRoutingLayer $level] getName]" visible true
        }
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
        gui::set_display_controls "Misc/Scale bar" visible true
        save_image -area $area -width $width $stem.png
    }
    default {
        error "image.tcl: IMAGE_STAGE is floorplan, place or route, not '$::env(IMAGE_STAGE)'"
    }
}
exit
