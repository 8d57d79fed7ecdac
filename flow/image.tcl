# Layout picture of a placed level

read_db $::env(DATABASE)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
