# openroad, from a DEF: macros, cells and clock nets, without the supply grid
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
