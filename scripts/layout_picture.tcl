# Layout picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, partitions and regions, and leave out the supply grid and pin markers
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set pixels 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
    set pixels $::env(IMAGE_WIDTH)
}
save_image -resolution [expr {$width / double($pixels)}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions true} \
    -display_option {{Shape Types/Pins} false} \
    $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
