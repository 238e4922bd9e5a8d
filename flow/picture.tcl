# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and signal wiring, without the supply straps
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
puts "picture: $::env(LAYOUT_PICTURE)"
