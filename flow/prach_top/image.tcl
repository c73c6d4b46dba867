# ----------------------------------------------------------------------------
# image.tcl  top level picture of one stage
# ----------------------------------------------------------------------------
# Run with `openroad -gui` under QT_QPA_PLATFORM=offscreen. IMAGE_STAGE picks
# what is drawn: floorplan shows partitions, straps, bumps and pins; route
# shows the cells and the signal and clock wires of M2 to M7.

read_db $::env(IMAGE_ODB)
set die  [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
              [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::clear_highlights -1
gui::clear_selections
switch -- $::env(IMAGE_STAGE) {
    floorplan {
        gui::set_display_controls "*" visible true
    }
    route {
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        foreach layer {M2 M3 M4 M5 M6 M7} {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    default {
        error "image.tcl: IMAGE_STAGE is floorplan or route"
    }
}
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)
exit
