read_db $::env(IMAGE_ODB)

# cells, macros and blockages, without the supply straps
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  [file normalize $::env(IMAGE_PNG)]
