# ----------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed level
# ----------------------------------------------------------------------

source flow/common.tcl
read_db $build/placed.odb

# Standard cells are drawn only above a size on screen, so the top needs a
# wider image than the tile for its cells to show
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/placed_picture.png
