# Picture of the whole chip
read_db $::env(IMAGE_DB)

# Draw the pads, macros and placed cells without wires or fill
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {{Tracks/Pref} false} \
    -display_option {{Tracks/Non Pref} false} -display_option {{Misc/Scale bar} true} -display_option {{Misc/Instances/Names} false} \
    $::env(IMAGE_FILE)
puts "chip picture: wrote $::env(IMAGE_FILE)"
