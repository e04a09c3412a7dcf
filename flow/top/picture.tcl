read_db $::env(PICTURE_DB)

# Cells are drawn only when a row is at least a pixel high, so the picture
# is made at 4 pixels a micron. Supply nets are left out, since the grid
# would hide the cells.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
