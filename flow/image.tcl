# Layout picture of a stage's DEF, drawn by openroad with QT_QPA_PLATFORM=offscreen

source [file join [file dirname [info script]] common.tcl]

set stage [setting_from_env PNR_IMAGE_STAGE 6_place]
set picture [file normalize [setting_from_env PNR_IMAGE $result_dir/$stage.png]]
set resolution [setting_from_env PNR_IMAGE_RESOLUTION 0.25]

read_lefs
read_def $result_dir/$stage.def

# The display controls only work in the GUI, whose offscreen mode writes no
# image here, so each view is set on the command.
set hidden {Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $picture
puts "wrote $picture"
