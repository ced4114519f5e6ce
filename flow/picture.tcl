source [file join [file dirname [info script]] setup.tcl]

read_views
read_def $::env(FLOW_DEF)

# the view is drawn in a window of its own, which closes once the image is saved
set image [file normalize $::env(FLOW_IMAGE)]
gui::show [join [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Layers/*" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    "save_image -width 1000 $image"] "; "] false
