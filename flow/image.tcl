read_db $::env(STAGE_INPUT)

# cells over the macros, without the supply straps
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
