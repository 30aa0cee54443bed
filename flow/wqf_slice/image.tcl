read_db $::env(WQF_IMAGE_DB)
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(WQF_IMAGE)
