read_db $::env(TOP_IMAGE_ODB)
save_image -width 2400 $::env(TOP_IMAGE)
